#!/usr/bin/env bash
# Runs every check of a landing and ends with one line "N passed, N failed".
# A check that cannot run counts as failed.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
CHECK_LOGS=build/ci
source tests/checks.sh

# The top's flow pins itself to TOP_CPUS, which defaults to CPUs that a
# smaller machine does not have, so it gets every CPU this job may use.
cpus="$(taskset -cp $$ | sed 's/.*: //')"
echo "$(nproc) CPUs (${cpus})"

cases_current() {
  rm -rf build/ci/cases
  python3 model/gen_cases.py --output build/ci/cases
  diff -r -q tests/cases build/ci/cases --exclude README.rst
}

# The top's early check reads provisional tile views made from the tile's
# floorplan, so it runs beside the tile's placement. The checks on the placed
# tile share its stamps, so they run one after the other.
flow_checks() {
  check tile-floorplan-stage make tile-floorplan
  check_after tile-floorplan-stage top-early verdict PARTIAL make top-early TILE_VIEWS=build/top_flow/abstract \
    TOP_CPUS="$cpus" &
  check_after tile-floorplan-stage tile-place make tile-place
  check_after tile-place tile-floorplan make tile-check-floorplan
  check_after tile-place tile-floorplan-fault make tile-check-floorplan-fault
  check_after tile-place tile-early verdict PARTIAL make tile-early
  wait
}

# The rest runs one check at a time, at a lower priority, so that the flow
# keeps its cores. Each function run proves its mutants with Yosys, which
# took up to 8 GB each on the top, so they are not run side by side.
function_checks() {
  renice -n 10 -p $BASHPID >/dev/null
  check lock signoff lock
  check stage-hash bash tests/stage_hash.sh
  check model python3 model/check_model.py
  check cases-current cases_current
  check reset-simulation make -f tests/sim/Makefile reset-rtl
  check reset-fault make -f tests/sim/Makefile reset-fault
  check llr-symmetry make -f tests/sim/Makefile llr-symmetry
  check tile-function verdict PARTIAL signoff run signoff/mlse_tile.toml --only lock,design,bench,mutants,coverage \
    --out build/ci/tile_function
  check top-function verdict PARTIAL signoff run signoff/mlse_top.toml --only lock,design,bench,mutants,coverage \
    --out build/ci/top_function
}

flow_checks &
function_checks &
wait

summary
