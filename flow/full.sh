#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

IMAGE=${1:-release}
BUILD=${BUILD:-build}
PYTHON=${PYTHON:-python3}
SLOTS=${FULL_SLOTS:-5}

# JOBS
# A job is a name and its make arguments, separated by colons. The jobs of
# one group run one after another because they share a build folder. The
# last group starts when every other group has ended.
case "$IMAGE" in
release)
    FULL=$BUILD/full
    KNOWN=tests/known_misses_full.txt
    synth_group="lint:lint synth:synth"
    pnr_group="reports:reports pack:pack release-image:release-image"
    last_group=""
    groups=(
        "model-release:model-release:MODEL_JOBS=6"
        "sim-full:sim-full sim-closed-full:sim-closed-full sim-closed-wander:sim-closed-wander"
        "sim-gate-flat:sim-gate-flat sim-gate-flat-planted:sim-gate-flat-planted"
        "coverage:coverage"
        "sim-x:sim-x"
    )
    unit=""
    guard_taps=24
    lookahead=1
    ;;
field)
    # The golden rebuild runs beside the field seeds, and the dual-boot image
    # needs both bitstreams, so it comes last.
    FULL=$BUILD/full-field
    KNOWN=tests/known_misses_field.txt
    taps="TAPS=26:IMAGE=1"
    synth_group="lint:lint field-synth:field-synth"
    pnr_group="field-pnr:field-pnr field-pack:field-pack"
    last_group="field-image:field-image"
    groups=(
        "golden:golden"
        "model-field:model-field:MODEL_JOBS=6"
        "sim-full:sim-full:$taps sim-closed-full:sim-closed-full:$taps sim-closed-wander:sim-closed-wander:$taps"
        "sim-gate-flat:sim-gate-flat:$taps sim-gate-flat-planted:sim-gate-flat-planted:$taps"
        "coverage:coverage:$taps"
        "sim-x:sim-x:$taps"
    )
    unit="-field"
    guard_taps=26
    lookahead=0
    ;;
*)
    echo "flow/full.sh: unknown image '$IMAGE', expected release or field" >&2
    exit 2
    ;;
esac

# UNITS OUT OF CONTEXT
# The canceller and solver targets of the field image carry its suffix; the
# guard takes the lag count of its estimate from GUARD_TAPS.
for seed in 1 2 3 4; do
    groups+=("canceller-ooc$unit-$seed:canceller-ooc$unit:CXL_SEED=$seed")
done
for seed in 1 2 3; do
    groups+=("guard-ooc-$seed:guard-ooc:GUARD_SEED=$seed:GUARD_TAPS=$guard_taps")
done
for seed in 1 2 3 4; do
    groups+=("solver-ooc$unit-$seed:solver-ooc$unit:SLV_SEED=$seed")
    [ "$lookahead" -eq 1 ] && groups+=("solver-ooc-lookahead-$seed:solver-ooc-lookahead:SLV_SEED=$seed")
done

list_jobs() {
    local group job
    for group in "$synth_group" "$pnr_group" "${groups[@]}" $last_group; do
        for job in $group; do echo "${job%%:*}"; done
    done
}

if [ "${2:-}" = --list ]; then
    list_jobs
    exit 0
fi

# CLEAN START
# Every folder that a full-size target writes goes, so that nothing of an
# earlier run is taken for a result of this one. The field run also rebuilds
# the golden image, so it empties the whole build except the release summary.
if [ "$IMAGE" = release ]; then
    seed_folders=$(make -s --no-print-directory full-seed-folders)
    rm -rf "$FULL" "$BUILD"/flow $seed_folders "$BUILD"/tb "$BUILD"/gate "$BUILD"/model/release \
        "$BUILD"/canceller/ooc* "$BUILD"/guard/ooc* "$BUILD"/solver/ooc*
else
    find "$BUILD"/ -mindepth 1 -maxdepth 1 ! -name full -exec rm -rf {} +
fi
mkdir -p "$FULL"
git describe --always --dirty > "$FULL/commit.txt" 2>/dev/null || echo unknown > "$FULL/commit.txt"
list_jobs > "$FULL/jobs.txt"

# A target that is not yet written fails with a line that says so, instead
# of only make's own message.
run() {
    local name=$1 target=$2 start=$SECONDS status
    shift
    make "$@" > "$FULL/$name.log" 2>&1 < /dev/null
    status=$?
    if [ "$status" -ne 0 ] && grep -q "No rule to make target '$target'" "$FULL/$name.log"; then
        echo "FAIL $name: there is no make target $target on this commit" >> "$FULL/$name.log"
    fi
    echo "$status" > "$FULL/$name.status"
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
    $PYTHON flow/full.py --build "$BUILD" --run "$(basename "$FULL")" --known "$KNOWN" \
        --output "$FULL/summary.txt"
    local status=$?
    cat "$FULL/summary.txt"
    exit $status
}

# SYNTHESIS
# Everything after it needs the netlist, so a failure here ends the run.
run_group "$synth_group"
synth_job=${synth_group##* }
[ "$(cat "$FULL/${synth_job%%:*}.status")" -eq 0 ] || judge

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

[ -n "$last_group" ] && run_group "$last_group"

judge
