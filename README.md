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

![Routed top after the ECO (run 7): the eight tiles with their units, the top's own logic by module in the strips, clock cells in black and the trunk and H-tree in red](runs/top_third_route.png)

## Status

The tile (`mlse_tile`, 138.24 um square) passes sign-off: `signoff run
signoff/mlse_tile.toml` gives SIGNOFF PASS, recorded in `runs/signoff.csv`.
The top (`mlse_top`, 336 x 624 um, eight tiles) was rebuilt from synthesis
(run 6) and repaired by the ECO stage on its routed database (run 7), and
`signoff run signoff/mlse_top.toml` on run 7 gives SIGNOFF PASS, also recorded.
The project's own checks of the assembled die (flat timing, flat clock,
per-placement drop, SLVT share, floorplan, scan and reset simulations) pass
on run 7. RTL is frozen at commit c947bf7.

The tile figures come from the tile built at commit 229fbd0 (*Tile: delay
ahead of the early gates*). The top figures come from run 6, built from the flow of
commit bf30e57 on that tile's views, and run 7, run 6 after the ECO stage of commit
1130f4a, signed off at commit af27468 (*Top third route*). Later commits up
to the one that carries this README change no design, flow or constraint
file that these runs read.

| Target | Limit | Tile | Top (run 7 unless named) | Measured by |
|---|---|---|---|---|
| setup at SS 0.63 V 100 C, 5% OCV | 1.176 ns, 35 ps uncertainty | +67.7 ps | +219.3 ps | sign-off |
| hold, every corner and mode | 8 ps uncertainty | +7.4 ps | +8.6 ps | sign-off |
| slew | 0.32 ns | passes | passes at every corner and mode | sign-off |
| clock slew | 60 ps at TT | passes | passes (0 of 1,394 register clock pins over) | sign-off |
| throughput | 850 Msym/s a pair, 6.8 Gsym/s | 850 Msym/s | 6,800 Msym/s | bench workload |
| latency, sample port to LLR port | window depth + 16 | 21 cycles (depth + 9) | 25 cycles (depth + 13) | bench workload |
| static IR drop per rail | 3% at 1.25 x peak (tile 0.4%, top 2.0%) | 0.345% | top VDD 0.98%, VSS 1.18%; per placement VDD 1.52 to 1.59%, VSS 1.83 to 1.90% | sign-off, tests/targets ir |
| clock insertion, every flop of clk | 590 ps | 222.7 ps from the tile pin at SS (budget 230) | 512.1 ps SS, 420.0 TT, 376.9 FF (flat) | tests/targets clock-tile, clock-flat |
| clock skew, every flop of clk | 100 ps (40 in a tile) | 27.7 ps SS, 27.8 TT, 30.0 FF | 53.1 ps SS, 46.2 TT, 47.1 FF (flat) | tests/targets clock-tile, clock-flat |
| tile clock pins, spread | 15 ps | | 9.2 ps SS, 8.5 TT, 8.0 FF | make top-clock-report |
| top flops inside the tile flops' range | budget | | 468.2 to 522.3 ps against 466.5 to 514.4 ps at SS (8 ps late at the top end) | make top-clock-report |
| flat timing across the hierarchy | met | | func SS setup +70.5 ps, hold +20.4 ps; FF hold +7.4 ps in func and shift; tile-edge paths hold +13.8 ps at FF, setup +181.2 ps at SS | tests/targets flat-timing |
| SLVT share of instances | 25% | 17.6% | 7.5% of the top's own, 17.4% of the die | tests/targets vt |
| tile routed utilization | 54% | 54.1% | | sign-off placement |
| channels between tiles | 12 um | | 8.64 um, every tile R0 | tests/targets floorplan |
| DRC and LVS | clean | passes | DRC passes on 429 of 2,142 windows that sign-off drew, LVS passes | sign-off |
| placed instances, without fill and taps | about 228,000 planned | 76,006 | 11,217 own, 619,265 on the die | tests/targets vt |
| scan shift through every chain | every chain | 5 chains | 43 chains, 1,834 shift cycles | tests/sim scan-sim |
| four-state reset simulation | no control output unknown | passes on the final netlist | passes on the final netlist | tests/sim reset-netlist |
| workload power | 9 to 11 mW a tile estimated | 37.5 mW at TT | 305.3 mW at TT | sign-off |

## What is closed and what is open

Closed:
- RTL of both levels, written to the specification in `doc/`, with
  self-checking testbenches against a bit-exact reference model (11 runs at
  the tile, 12 at the top) and 100% line and branch coverage at both levels
  (CI now runs coverage with the mutants).
- The tile from RTL to GDS with SIGNOFF PASS at 54.1% routed utilization.
  Its clock step delays the early clock gates' subtrees, which brought its
  own skew from 49.6 to 27.7 ps (`runs/mlse_tile_gate_balance.rst`). Its LEF
  and Liberty views are written one corner a session.
- The top from RTL to GDS on the tile's views: floorplan, grid up to M9 fed
  along the straps under each bump pad, hand-built clock trunk and H-tree
  with balanced arms, the top's flops built to the tile flops' arrival,
  repeaters every 100 um on long nets, and a scripted ECO stage on the routed
  database (`make top-eco`) that repairs the last hold, slew and clock-slew
  items and routes every signal net again (`runs/top_third_route.rst`).
- The project's own checks on the final data of both levels (above).
- Hand-off views: `make handoff` writes the merged GDS, the LEF abstract
  with its supply pins on the bump array, Liberty at SS, TT and FF (one
  corner a session, no driving cell), the netlists and SPEF of both levels
  and the SDC of both modes into `build/handoff/`, checks them against the
  sign-off runs and reads each back; run on run 7, with every view read back
  (`doc/integration.rst`).
- Integration notes for the chip team (`doc/integration.rst`).

Open, each with its figure in `signoff/pending` where it is a target:
- The top's latest flops (the core reset copies behind far-leaf clock
  buffers) lie 8 ps after the tile flops' range at SS, against the clock
  budget that they lie inside it (`top-clock-tree`). Flat skew and insertion
  pass at every corner.

- Surviving mutants: sign-off's mutant draws catch 29 of 30 at the tile,
  and 26 of 30 and 16 of 20 (control) at the top. The survivors (listed in
  each sign-off log: path-metric reset, the loader's capture and abandon
  logic, two clamp and magnitude bits) need better tests; the check passes
  on its own bar, but a surviving mutant is not a closed item.

Known weaknesses:
- Sign-off's DRC of the top runs the deck on a draw of 429 of the die's
  2,142 windows (`--seed` draws others); no other draw has been run. 771,991
  markers in 17 rules that stock blocks break too are not judged.
- The Liberty views carry no OCV: `write_timing_model` ignores the SDC's
  derates, so a user must apply its own. The handed-off SDCs source the
  sign-off tool's helper file and read only where it is installed.
- The ECO stage destroys the wires of every signal net and routes the whole
  block again on the kept guides (about 25 minutes for the top), because
  routing only the changed nets left over 145,000 router markers. The tile's
  ECO file has not been run; the tile needed no ECO.
- The far-leaf clock buffers of `flow/mlse_top/leaves.tcl` sit halfway to
  their flops, which left one flop 100 um from its buffer in run 6; the ECO
  stage split that load. `duplicates` lists five pairs added this round: the
  ECO's far-load split and `leaves.tcl`, the tile's and the top's ECO
  sequences, the bump geometry of `abstract.tcl` and `bump_sources.tcl`,
  and two short library and picture preambles.
- Hold buffers did not fall with the clock fix (3,179 in run 6 against 3,099
  in run 5): most sit on the top's flop-to-flop scan paths, repaired to a
  30 ps margin at FF.
- `make signoff` has not yet been run end to end from a clean checkout; its
  steps were run one by one for the figures above. CI was last measured at
  18 minutes (1,099 s for 14 checks) in a fresh clone with an empty HOME on six cores, at commit 4216116.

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
| `make top-eco` | the ECO stage on the routed top, whose result sign-off reads |
| `make handoff` | the hand-off views of `mlse_top` into `build/handoff/`, read back once |
| `make top-die-picture` | the picture of the routed die above |
| `make cases` | the test cases from the reference model |
| `signoff run signoff/mlse_tile.toml` | the tile's sign-off |
| `signoff run signoff/mlse_top.toml` | the top's sign-off (needs the tile's run under `build/signoff`) |

`make signoff` chains the steps that were run one by one for the figures
above (about five hours in all on this machine): the tile to its views and
sign-off, the top to its ECO result and sign-off, and the own checks. It has
not yet been run end to end from a clean checkout. `RECORD=1` writes both
sign-off runs to `runs/signoff.csv`.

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
