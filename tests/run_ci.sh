#!/usr/bin/env bash
# Runs every check of a landing and ends with one line "N passed, N failed".
# A check that cannot run counts as failed.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
CHECK_LOGS=build/ci
source tests/checks.sh

cases_current() {
  rm -rf build/ci/cases
  python3 model/gen_cases.py --output build/ci/cases
  diff -r -q tests/cases build/ci/cases --exclude README.rst
}

check lock signoff lock
check model python3 model/check_model.py
check cases-current cases_current
check tile-function verdict PARTIAL signoff run signoff/mlse_tile.toml --only lock,design,bench,mutants --out build/ci/tile_function
check top-function verdict PARTIAL signoff run signoff/mlse_top.toml --only lock,design,bench,mutants --out build/ci/top_function
check reset-simulation make -f tests/sim/Makefile reset-rtl
check reset-fault make -f tests/sim/Makefile reset-fault
check tile-place make tile-place
check tile-floorplan make tile-check-floorplan
check tile-floorplan-fault make tile-check-floorplan-fault
check tile-early verdict PARTIAL make tile-early
check top-early verdict PARTIAL make top-early TILE_VIEWS=build/top_flow/abstract

summary
