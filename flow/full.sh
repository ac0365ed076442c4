#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
PYTHON=${PYTHON:-python3}
FULL=$BUILD/full
SLOTS=${FULL_SLOTS:-5}

# JOBS
# A job is a name and its make arguments, separated by colons. The jobs of
# one group run one after another because they share a build folder.
pnr_group="reports:reports pack:pack release-image:release-image"
groups=(
    "model-release:model-release:MODEL_JOBS=6"
    "sim-full:sim-full sim-closed-full:sim-closed-full sim-closed-wander:sim-closed-wander"
    "sim-gate-flat:sim-gate-flat sim-gate-flat-planted:sim-gate-flat-planted"
    "coverage:coverage"
    "sim-x:sim-x"
)
for seed in 1 2 3 4; do
    groups+=("canceller-ooc-$seed:canceller-ooc:CXL_SEED=$seed")
done
for seed in 1 2 3; do
    groups+=("guard-ooc-$seed:guard-ooc:GUARD_SEED=$seed")
done
for seed in 1 2 3 4; do
    groups+=("solver-ooc-$seed:solver-ooc:SLV_SEED=$seed")
    groups+=("solver-ooc-lookahead-$seed:solver-ooc-lookahead:SLV_SEED=$seed")
done

# CLEAN START
# Every folder that a full-size target writes goes, so that nothing of an
# earlier run is taken for a result of this one.
seed_folders=$(make -s --no-print-directory full-seed-folders)
rm -rf "$FULL" "$BUILD"/flow $seed_folders "$BUILD"/tb "$BUILD"/gate "$BUILD"/model/release \
    "$BUILD"/canceller/ooc* "$BUILD"/guard/ooc* "$BUILD"/solver/ooc*
mkdir -p "$FULL"
git describe --always --dirty > "$FULL/commit.txt" 2>/dev/null || echo unknown > "$FULL/commit.txt"
for group in "lint:lint synth:synth" "$pnr_group" "${groups[@]}"; do
    for job in $group; do echo "${job%%:*}"; done
done > "$FULL/jobs.txt"

run() {
    local name=$1 start=$SECONDS
    shift
    make "$@" > "$FULL/$name.log" 2>&1 < /dev/null
    echo $? > "$FULL/$name.status"
    echo "$((SECONDS - start))" > "$FULL/$name.seconds"
}

run_group() {
    local job words
    for job in $1; do
        IFS=: read -r -a words <<< "$job"
        run "${words[@]}"
    done
}

judge() {
    $PYTHON flow/full.py --build "$BUILD" --known tests/known_misses_full.txt --output "$FULL/summary.txt"
    local status=$?
    cat "$FULL/summary.txt"
    exit $status
}

# SYNTHESIS
# Everything after it needs the netlist, so a failure here ends the run.
run_group "lint:lint synth:synth"
[ "$(cat "$FULL/synth.status")" -eq 0 ] || judge

# PLACE AND ROUTE, BITSTREAM AND FLASH IMAGE
# The four seeds take four cores for about two hours, the longest part.
run_group "$pnr_group" &

# EVERYTHING ELSE, A FEW AT A TIME
# The campaign takes six cores of its own.
for group in "${groups[@]}"; do
    while [ "$(jobs -rp | wc -l)" -gt "$SLOTS" ]; do wait -n; done
    run_group "$group" &
done
wait

judge
