#!/usr/bin/env bash
# ============================================================================
# ci_checks.sh    integration checks, tile flow and early sign-off
# ============================================================================

set -u
cd "$(dirname "$0")/.."

export THREADS=${THREADS:-8}
export TMPDIR=/tmp

for command in yosys openroad signoff verilator gcc; do
    command -v "$command" > /dev/null || { echo "ci: $command is not installed"; exit 1; }
done
: "${FLOW_HOME:?ci: FLOW_HOME must name the OpenROAD flow scripts folder with the asap7 platform}"

mkdir -p build/ci
failed=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        echo "ci: $name FAILED in $((SECONDS - start)) s (build/ci/$name.log)"
        tail -15 "build/ci/$name.log"
        failed+=("$name")
    fi
}

# ----------------------------------------------------------------------------
# Design and bench checks, beside the flow
# ----------------------------------------------------------------------------

# Sign-off's prover needs 14 to 26 of its 20 CPU seconds for one tile
# mutant, which then survives; the tile's draw passes either way (R38).
# The tile's mutants run by themselves after the model steps, and the
# project's longer proof of that mutant follows them.
step_background() {
    local name=$1
    shift
    ( "$@" > "build/ci/$name.log" 2>&1; echo $? > "build/ci/$name.status" ) &
}

start=$SECONDS
step_background checks_siso_tile signoff run signoff/siso_tile.toml -j 3 \
    --only lock,design,bench,coverage --out build/signoff/ci_siso_tile

# ----------------------------------------------------------------------------
# Model, its bounds, the generated cases and the directed ones
# ----------------------------------------------------------------------------

step model_tests python3 -m pytest -q tests/model
step model_bounds python3 -m model.bounds
step cases_current python3 tests/gen_cases.py --check
step test_directed make test-directed
step test_banks make test-banks
wait
step mutants_siso_tile signoff run signoff/siso_tile.toml -j 3 --only mutants \
    --out build/signoff/ci_siso_tile_mutants
step mutant_proof env SIGNOFF_FOLDER=build/signoff/ci_siso_tile_mutants \
    python3 flow/checks/mutant_proof.py siso_tile

step_background checks_magnesite_siso signoff run signoff/magnesite_siso.toml -j 3 \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci_magnesite_siso

# ----------------------------------------------------------------------------
# Tile through placement, top netlist
# ----------------------------------------------------------------------------

# The 1000 MHz grade's tile is placed beside the release tile on 4 threads,
# which with the tile's 8 and the top's 3 sign-off jobs fills the 15 cores.
# Its thread count is set here, because load.tcl takes THREADS and the
# Makefile fixes THREADS_siso_tile at 8.
step_background place_tile_1000 make GRADE=1000 THREADS=4 THREADS_siso_tile=4 place-tile stitch-tile
grade_placement=$!

step place_tile make place-tile stitch-tile
step synth_top make synth-top

# ----------------------------------------------------------------------------
# Early sign-off and floorplan targets
# ----------------------------------------------------------------------------

step early_siso_tile signoff run signoff/siso_tile.toml --early build/siso_tile/stitch.odb
step early_magnesite_siso signoff run signoff/magnesite_siso.toml --early build/magnesite_siso/synth.v
step check_floorplan make check-floorplan

# ----------------------------------------------------------------------------
# 1000 MHz grade: early sign-off and outline of the placed tile
# ----------------------------------------------------------------------------

wait "$grade_placement"
step early_siso_tile_1000 signoff run signoff/siso_tile_1000.toml --early build/siso_tile_1000/stitch.odb
step check_floorplan_1000 make GRADE=1000 check-floorplan

wait
for name in checks_siso_tile checks_magnesite_siso place_tile_1000; do
    status=$(cat "build/ci/$name.status" 2> /dev/null || echo 1)
    if [ "$status" -eq 0 ]; then
        echo "ci: $name passed"
    else
        echo "ci: $name FAILED (build/ci/$name.log)"
        tail -15 "build/ci/$name.log"
        failed+=("$name")
    fi
done

echo "ci: $((SECONDS - start)) s in all"
total=$(grep -c '^step\( \|_background \)[a-z]' "$0")
echo "ci: $((total - ${#failed[@]})) passed, ${#failed[@]} failed"
if [ ${#failed[@]} -gt 0 ]; then
    echo "ci: failed: ${failed[*]}"
    exit 1
fi
