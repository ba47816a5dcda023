# Linz-MLSE

Linz-MLSE is the joint two-carrier maximum-likelihood sequence detector of a
satellite gateway's interference-mitigation receiver. Eight identical tiles
each separate a QPSK wanted carrier from an overlapping 8PSK interferer, one
joint symbol per cycle of an 850 MHz clock, and give two 6-bit LLRs for the
wanted decoder and three for the interferer decoder. Each tile runs an
8-state, radix-8 trellis over all 256 joint hypotheses, with modulo path
metrics, per-bit reliabilities and a survivor window of 12 stages. The top
level distributes samples and coefficients, hosts a configuration register
ring on its own clock, and packs the results onto two valid-only streams. The
design is implemented in ASAP7 with standard cells only.

![Routed tile, units coloured: front end (blue), branch-metric array (orange), add-compare-select array (green), survivor window (red), LLR formation (purple)](runs/mlse_tile_second_route.png)

## Status

The tile (`mlse_tile`, 138.24 um square) is routed and passes sign-off:
`signoff run signoff/mlse_tile.toml` gives SIGNOFF PASS (recorded in
`runs/signoff.csv`). The top (`mlse_top`, 336 x 624 um) is routed with its
eight tiles, has a GDS, and has had one full sign-off run in both modes,
which fails (`runs/top_second_route.rst`). A second top, rebuilt with the
repairs that run called for, has been judged by every check but DRC and
still misses hold, slew, clock slew and the VDD drop by small amounts.
**The design is not signed off.** RTL is frozen at commit c947bf7.

Tile figures come from the tile built at commit dc0de16 and signed off in
b3102dd. Top figures marked "run 4" come from the top built at commit
a5e00cd; those marked "run 5" from the top built at commit 8077576, with
the final stage of 7689493. Each names its record in `runs/`.

| Target | Limit | Tile | Top | Run |
|---|---|---|---|---|
| setup at SS 0.63 V 100 C, 5% OCV | 1.176 ns, 35 ps uncertainty | +71.6 ps | passes at every corner and mode (run 4 and run 5) | tile sign-off, top sign-off |
| hold, every corner and mode | 8 ps uncertainty | +7.2 ps | -29.3 ps on 59 endpoints (run 4); -9.9 ps on 8 endpoints in shift, -0.5 ps on 1 in func (run 5) | tile sign-off, top sign-off |
| slew | 0.32 ns | passes | 46 pins over, worst 0.483 ns (run 4); 9 pins, worst 0.468 ns (run 5) | top sign-off |
| clock slew | 60 ps at TT | passes | 18 flops, worst 170.9 ps (run 4); 6 flops, worst 74.6 ps (run 5) | top sign-off |
| throughput | 850 Msym/s a pair, 6.8 Gsym/s | 850 Msym/s | 6,800 Msym/s | bench workload |
| latency, sample port to LLR port | window depth + 16 | 21 cycles (depth + 9) | 25 cycles (depth + 13) | bench workload |
| static IR drop per rail | 3% at 1.25 x peak (tile 0.4%, top 2.0%) | 0.347% at workload power | top VDD 2.21%; per placement VDD 2.89 to 3.14%, VSS 2.48 to 2.60% (run 5); not computed in run 4 | tile and top sign-off, tests/targets ir |
| clock insertion, every flop of clk | 590 ps | 222.2 ps from the tile pin at SS (budget 230) | 520.4 ps SS, 436.3 TT, 394.3 FF (run 4, flat); 529.2 ps SS (run 5) | tests/targets clock-tile, clock-flat |
| clock skew, every flop of clk | 100 ps (40 in a tile) | 49.6 ps at SS | 111.1 ps SS, 102.1 TT, 99.2 FF (run 4, flat); 112.8 ps SS (run 5) | tests/targets clock-tile, clock-flat |
| flat timing across the hierarchy | met | | func SS setup +6.1 ps, hold +6.2 ps; shift SS hold +5.4 ps; FF hold -16.6 ps in both modes (run 4) | tests/targets flat-timing |
| SLVT share of instances | 25% | 17.5% | 9.1% of the top's own, 17.4% of the die (run 4) | tests/targets vt |
| tile routed utilization | 54% | 54.1% | | tile-check-final |
| channels between tiles | 12 um | | 8.64 um, every tile R0 (run 4) | tests/targets floorplan |
| routing layers | tile M1 to M6, top M1 to M7 | M2 to M6 | M2 to M7, M8 and M9 power only | sign-off routing |
| placed instances, without fill and taps | about 228,000 planned | 76,170 | 7,725 own, 617,085 on the die (run 4) | tests/targets vt |
| scan shift through every chain | every chain | 5 chains, 7,130 flops | 43 chains (run 4 and run 5 netlists) | tests/sim |
| four-state reset simulation | no control output unknown | passes on the final netlist | passes on the run 4 and run 5 netlists | tests/sim |
| workload power | 9 to 11 mW a tile estimated | 37.5 mW at TT | | tile sign-off |

## What is closed and what is open

Closed:
- RTL of both levels, written to the specification in `doc/`, with
  self-checking testbenches against a bit-exact reference model (11 runs at
  the tile, 12 at the top) and 100% line and branch coverage at both levels.
  The mutant draws catch 29 of 30 and 20 of 20 at the tile, 26 of 30 and 16
  of 20 at the top.
- The tile from RTL to GDS with SIGNOFF PASS at 54.1% routed utilization,
  and its LEF and per-corner Liberty for the top, each corner written in a
  session of its own.
- The top from RTL to GDS on the tile's views: floorplan, grid up to M9 with
  the bump array, hand-built clock trunk and H-tree, routing with no
  remaining router markers, and a full sign-off run in both modes (run 4).
- The project's own checks on the final data of the tile and of run 4: scan
  shift simulation of every
  chain (the tile's five, and all 43 at the top through the eight copies),
  the four-state reset simulation on both netlists, flat timing, flat clock
  insertion and skew at three corners, SLVT shares, the tile's utilization,
  channels, origins and pin sides. On run 5 only the scan shift and reset
  simulations, the flat clock check and the per-placement drop have run.
- `make signoff`, which rebuilds both levels from the sources to GDS and
  runs sign-off and the own checks on the final data (`tests/run_signoff.sh`).

Open, each with its figure in `signoff/pending`:
- The top's last timing and electrical items (run 5): 8 hold endpoints in
  shift at FF (worst -9.9 ps), 9 pins over the slew limit at SS on long
  placement buffers, and 6 flops over the clock slew limit at TT (74.6 ps).
  They need one more repair round on the routed top.
- The top's IR drop: VDD 2.21% at tile 0 on run 5 against the top's 2.0%
  share, and 3.07 to 3.14% at tiles 0 to 5 when each placement's drop is
  taken as 1.25 times the top's and the tile's worst (tests/targets ir,
  limit 3%); VSS passes at every placement. DRC has not been run on run 5.
- Clock skew over every flop of clk: 111.1 ps at SS on run 4 against 100 ps.
  The tile pins of rows 2 and 3 come 25 ps after those of rows 0 and 1, and
  the top's earliest flops lie 32 ps before the tiles'. The tile's own skew
  is 49.6 ps against its 40 ps budget; a trial that delays the early gates
  brought it to 34.0 ps at the tree (`runs/mlse_tile_second_route.rst`).
- Flat hold at FF: -16.6 ps in both modes on the top's sample scan path
  (run 4), the same path and figure that sign-off reads; not yet run on run 5.
- The sizes of the plan did not hold. The tile is 76,170 placed instances,
  not 27,000, because each of the 256 axis terms of the branch-metric array
  costs about 115 cells (`runs/trial_synthesis.rst`). Sign-off's size check
  on the synthesized netlist passes. Peak power is 37.5 mW a tile at the
  workload, about four times the estimate.
- Known weaknesses: `flow/lib/scan.tcl` and `flow/mlse_top/scan.tcl` repeat
  the clock trace; run 5 was built before `flow/mlse_top/balance.tcl`
  joined the supply pins of its buffers ahead of holding them (in run 5 the
  final stage joined them), so the committed flow has not yet rebuilt the
  top from the tree; CI takes about 45 minutes against the 20-minute aim.

## Tools

The project needs the installed `signoff` command (its sign-off), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts for ASAP7, Verilator, Icarus
Verilog, KLayout and Python 3. None of their files are copied here.

## Use

| Command | What it does |
|---|---|
| `make ci` | every check of a landing (the test command of CI) |
| `make signoff` | both levels from a clean checkout to GDS, sign-off and the own checks on the final data |
| `make tile-final tile-views` | the tile from RTL to GDS and its views |
| `make top-final` | the top from RTL to GDS on the tile's views |
| `make cases` | the test cases from the reference model |
| `signoff run signoff/mlse_tile.toml` | the tile's sign-off |
| `signoff run signoff/mlse_top.toml` | the top's sign-off (needs the tile's run under `build/signoff`) |

`make signoff` chains the steps that were run one by one for the figures
above (about five hours in all on this machine); it has not yet been run
end to end from a clean checkout. `RECORD=1` writes both sign-off runs to
`runs/signoff.csv`.

## RTL freeze

RTL is frozen at commit c947bf7, the last change that a report called for
(one clock gate for each pair of target states in the branch-metric array,
from the tile's clock insertion). A later RTL change needs a reason from a
report, a review or a failing test, named in its commit.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the testbenches of both levels |
| `model/` | the reference model and the case generator |
| `tests/` | generated cases, the project's own simulations and target checks |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, floorplan, grid, scan, clock, placement and routing scripts |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs, run records and pictures |
