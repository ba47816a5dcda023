#!/usr/bin/env bash
# Builds every level from its sources to GDS, runs signoff on each and the
# project's own checks on the final data, and ends with "N passed, N failed".
# RECORD=1 writes both sign-off runs to runs/signoff.csv.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/release
CHECK_LOGS=build/release
source tests/checks.sh

record=()
if [ "${RECORD:-0}" = 1 ]; then
  record=(--record)
fi
final_runs=(TILE_RUN=build/signoff/mlse_tile TOP_RUN=build/signoff/mlse_top TILE_VIEWS=build/mlse_tile/views)

# tile
check tile-build make tile-views
check tile-signoff verdict PASS signoff run signoff/mlse_tile.toml "${record[@]}"
check tile-utilization make tile-check-final

# top, on the tile's views and GDS
check top-build make top-eco
check top-signoff verdict PASS signoff run signoff/mlse_top.toml "${record[@]}"
check top-clock make top-clock-report

# own checks on the final data
for target in clock-tile clock-flat flat-timing vt floorplan ir; do
  check "target-$target" make -f tests/targets/Makefile "$target" "${final_runs[@]}"
done
check target-faults make -f tests/targets/Makefile faults "${final_runs[@]}"
check reset-netlist make -f tests/sim/Makefile reset-netlist
check scan-shift make -f tests/sim/Makefile scan-sim
check simulation-faults make -f tests/sim/Makefile sim-faults

summary
