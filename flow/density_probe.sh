#!/bin/sh
# Placement at a higher density with the release RTL.
#
#   sh flow/density_probe.sh <folder> <paths> [seeds] [timeout]
#
# Extracts the release commit of flow/golden.csv into <folder>/src, builds the
# normalization products of the solvers of paths 0 to <paths> - 1 in LUTs
# (SCALE_DSP off, as the 26-tap image must), keeps the others on MULT18X18D,
# synthesizes the whole design and runs its place and route on the seeds
# (default "5 4") side by side, each stopped after <timeout> seconds (default
# 4800). <paths> of 4 gives every solver the LUT form and frees eight
# multipliers, which the floorplan of the field image then leaves unused.
# Nothing else changes, so the logic cells grow by the LUT products alone.
# It needs the history of the repository. Read the result in
# <folder>/src/build/flow/synth/utilization.txt and
# <folder>/src/build/pnr-<seed>/nextpnr.log.
set -e
out=$1
paths=$2
seeds=${3:-5 4}
limit=${4:-4800}
case "$paths" in
    1|2|3|4) ;;
    *) echo "density_probe: <paths> must be 1 to 4, not '$paths'" >&2; exit 2 ;;
esac
field_floorplan=$(pwd)/flow/floorplan_field.csv

rm -rf "$out/src"
mkdir -p "$out"
python3 scripts/golden.py extract --table flow/golden.csv --out "$out/src"
cd "$out/src"
grep -q 'solver_path #(.TAPS(TAPS)) slv (' rtl/repeater_top.v \
    || { echo "density_probe: the solver instance of the release commit is not the expected one" >&2; exit 2; }
sed -i "s/solver_path #(.TAPS(TAPS)) slv (/solver_path #(.TAPS(TAPS), .SCALE_DSP(p >= $paths)) slv (/" \
    rtl/repeater_top.v
# With every solver in LUTs the release table would constrain no multiplier
# of its solver_lmul rows and the field table fits; otherwise the release
# table keeps the remaining products beside their canceller.
if [ "$paths" = 4 ]; then cp "$field_floorplan" flow/floorplan.csv; fi
make synth > synth.out 2>&1
targets=""
for seed in $seeds; do targets="$targets build/pnr-$seed/nextpnr.status"; done
# The release makefile has no time limit of its own, so the whole make runs
# in a session of its own and the session is stopped after the limit.
setsid make -j"$(echo $seeds | wc -w)" $targets > pnr.out 2>&1 &
run=$!
setsid sh -c "sleep $limit; kill -- -$run 2> /dev/null" &
watchdog=$!
wait "$run" || true
kill -- -"$watchdog" 2> /dev/null || true
for seed in $seeds; do
    if [ -f build/pnr-$seed/nextpnr.status ]; then
        echo "seed $seed: nextpnr status $(cat build/pnr-$seed/nextpnr.status)"
    else
        echo "seed $seed: stopped after $limit s"
    fi
    grep -E "TRELLIS_COMB:|Strict legalising [0-9]{4,}|Max frequency for clock +'clk_cxl" \
        build/pnr-$seed/nextpnr.log || true
done
