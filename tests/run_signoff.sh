#!/usr/bin/env bash
# Builds every level from its sources to GDS, runs signoff on each and the
# project's own checks on the final data, and ends with "N passed, N failed".
# RECORD=1 writes both sign-off runs to runs/signoff.csv.
# RELEASE=1 adds a run of each level with --release (folders under
# build/release_signoff, since --release and --record go in runs of their own)
# and builds the hand-off views from those runs.
#
# Cores: the tile's flow takes eight threads; once it is built, its sign-off
# runs on cores 0-7 beside the top's flow (cores 8-13, TOP_CPUS). The top's
# recorded run takes cores 0-7 and its release run, started once the recorded
# run's mutant proofs are done, cores 8-14; the own checks follow the
# recorded run on cores 0-7.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/release
CHECK_LOGS=build/release
source tests/checks.sh

record=()
if [ "${RECORD:-0}" = 1 ]; then
  record=(--record)
fi
release=${RELEASE:-0}
release_runs=build/release_signoff
final_runs=(TILE_RUN=build/signoff/mlse_tile TOP_RUN=build/signoff/mlse_top TILE_VIEWS=build/mlse_tile/views)

# tile
check tile-build make tile-views

# the tile's sign-off runs, beside the top's flow
(
  check_after tile-build tile-signoff verdict PASS taskset -c 0-7 signoff run signoff/mlse_tile.toml "${record[@]}"
  check_after tile-build tile-utilization make tile-check-final
  if [ "$release" = 1 ]; then
    check_after tile-signoff tile-release verdict PASS taskset -c 0-7 \
      signoff run signoff/mlse_tile.toml --release --out "$release_runs/mlse_tile"
  fi
) &
tile_runs=$!

# top, on the tile's views and GDS
check_after tile-build top-build make top-eco
wait "$tile_runs"

if [ "$release" = 1 ]; then
  (
    # the recorded run's two mutant proofs take about 16 GB together: start after them
    sleep 1800
    check_after top-build top-release verdict PASS taskset -c 8-14 \
      signoff run signoff/mlse_top.toml --release --out "$release_runs/mlse_top"
  ) &
  top_release=$!
fi
# the top's sign-off reads the tile's run whatever its verdict, and counts
# that verdict in its own check of the levels
check_after top-build top-signoff verdict PASS taskset -c 0-7 signoff run signoff/mlse_top.toml "${record[@]}"
check_after top-build top-clock make top-clock-report

# own checks on the final data
for target in clock-tile clock-flat flat-timing vt floorplan ir; do
  check_after top-build "target-$target" taskset -c 0-7 make -f tests/targets/Makefile "$target" "${final_runs[@]}"
done
check_after top-build target-faults taskset -c 0-7 make -f tests/targets/Makefile faults "${final_runs[@]}"
check_after top-build reset-netlist taskset -c 0-7 make -f tests/sim/Makefile reset-netlist
check_after top-build scan-shift taskset -c 0-7 make -f tests/sim/Makefile scan-sim
check simulation-faults make -f tests/sim/Makefile sim-faults

# hand-off views, from the release runs when there are some
if [ "$release" = 1 ]; then
  wait "$top_release"
  check_after top-release handoff make handoff HANDOFF_CPUS=0-7 \
    HANDOFF_TOP_SIGNOFF="$release_runs/mlse_top" HANDOFF_TILE_SIGNOFF="$release_runs/mlse_tile"
else
  # from the sign-off runs, whatever their verdicts, which the summary gives
  check_after top-build handoff make handoff HANDOFF_CPUS=0-7
fi

summary
