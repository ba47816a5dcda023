# Linz-MLSE

Linz-MLSE is the joint two-carrier maximum-likelihood sequence detector of a
satellite gateway's interference-mitigation receiver. Eight identical tiles
each separate a QPSK wanted carrier from an overlapping 8PSK interferer, one
joint symbol per cycle of an 850 MHz clock, and give two 6-bit LLRs for the
wanted decoder and three for the interferer decoder. Each tile runs an
8-state, radix-8 trellis over all 256 joint hypotheses, with modulo path
metrics, per-bit reliabilities, wanted competitors that limit each wanted
soft value by the best path through another interferer label, and a survivor
window of 12 stages. The top level distributes samples and coefficients,
hosts a configuration register ring on its own clock, and packs the results
onto two valid-only streams. The design is implemented in ASAP7 with
standard cells only.

![Routed top: the eight tiles with their units, the top's own logic by module in the strips, clock cells in black and the trunk and H-tree in red](runs/top_clock_layers.png)

## Status

Both levels were built again from RTL for the wanted competitors (the
specification's sections Add-compare-select and Symbol decision and LLRs),
with the LLR rounding half away from zero in the RTL and the STATUS
handshake repaired against core and ring resets. The tile (`mlse_tile`) is
164.16 um square with 97,121 synthesized cells and 101,454 placed
instances after its ECO stage, at 50.6% routed utilization. The top
(`mlse_top`) is 384 x 720 um, with eight tiles at 8.64 um channels and
11,496 placed instances of its own.

The present layout: the tile's stages were built from an empty `build/`
folder with the clock tree of commit 190f7a3 (copies of far branch points,
run record `runs/mlse_tile_far_branches.rst`), then its ECO stage and views
(`make tile-views`); the top was built from synthesis on those views with
its clock nets on M6 and M7 (commit 37c9b1c, run record
`runs/top_clock_layers.rst`, `make top-eco`). The later commits change run
records, documents, the pending list, the tile testbench, the stage
stamps of the build and the hand-off read-back, none of which changes the
layout. The figures below
come from the sign-off runs of commits 17e71b5 (top) and 7d99042 (tile,
with the extended `core_reset` run), both recorded in
`runs/signoff.csv` (`signoff run signoff/mlse_tile.toml --record` and
`signoff run signoff/mlse_top.toml --record`), and from `tests/targets` and
`tests/sim` on their parasitics and netlists. The tile's sign-off is OPEN
on its size alone (26 checks passed). The top's is OPEN only because the
tile's is (`levels`), with its other 28 checks passed.
Neither level is signed off, for the reasons under Open. No release has
been made of this layout. Release 1.0 (commit aa6ef10, record
`runs/release_1_0.rst`) is the last signed-off layout, of the design before
the wanted competitors.

| Target | Limit | Tile | Top | Measured by |
|---|---|---|---|---|
| setup at SS 0.63 V 100 C, 5% OCV | 1.176 ns, 35 ps uncertainty | +4.5 ps | +66.6 ps (coefficients to tile 7) | sign-off |
| hold, every corner and mode | 8 ps uncertainty | +11.6 ps | +12.5 ps (FF, both modes) | sign-off |
| slew | 0.32 ns | passes | passes at every corner and mode | sign-off |
| clock slew | 60 ps at TT | passes (28.0 ps worst) | passes | sign-off |
| throughput | 850 Msym/s a pair, 6.8 Gsym/s | 850 Msym/s | 6,800 Msym/s | bench workload |
| latency, sample port to LLR port | window depth + 16 | 21 cycles (depth + 9) | 25 cycles (depth + 13) | bench workload |
| LLR calibration, wanted bits at LLR magnitudes from 8 | under 1% wrong in each bin of four (the specification's) | | 0.02% at 8 to 11 (2 of 8,823), 0 above | bench workload |
| static IR drop per rail | 3% at 1.25 x peak (tile 0.4%, top 2.0%) | VDD 0.299%, VSS 0.266% | top VDD 1.09%, VSS 1.30%; per placement VDD 1.58 to 1.74%, VSS 1.86 to 1.96% | sign-off, tests/targets ir |
| clock insertion, every flop of clk | 590 ps | 230.5 ps from the tile pin at SS (budget 230, missed by 0.5 ps) | 566.4 ps SS, 458.6 TT, 402.1 FF (flat); in the die the tile reads 226.6 ps from its pin at SS | tests/targets clock-tile, clock-flat |
| clock skew, every flop of clk | 100 ps (40 in a tile) | 38.8 ps SS, 35.2 TT, 33.5 FF | 78.0 ps SS, 61.7 TT, 52.8 FF (flat) | tests/targets clock-tile, clock-flat |
| tile clock pins, spread | 15 ps | | 15.4 ps SS (missed), 12.9 TT, 11.4 FF; 307.5 to 322.8 ps from the port at SS against the budget of 300 (missed) | tests/targets clock-flat |
| top flops inside the tile flops' range | budget | | 488.5 to 566.4 ps against 495.7 to 549.5 ps at SS (missed) | tests/targets clock-flat |
| flat timing across the hierarchy | met | | both modes at SS and FF: setup +4.5 ps at SS (inside tile 0), hold +11.7 ps at FF (inside tile 4); across a tile's edge setup +31.8 ps and hold +17.8 ps | tests/targets flat-timing |
| SLVT share of instances | 25% | 17.1% | 7.5% of the top's own, 17.0% of the die | tests/targets vt |
| tile routed utilization | 54% | 50.6% | | make tile-check-final |
| channels between tiles | 12 um | | 8.64 um, every tile R0 | tests/targets floorplan |
| DRC and LVS | clean | DRC passes on 58 of 289 windows in each of two draws (seeds 1 and 2), LVS passes | DRC passes on 562 of 2,808 windows, LVS passes | sign-off |
| placed instances, without fill and taps | about 228,000 planned | 101,454 (size check: 90,379 cells against 81,000, open) | 11,496 own, 823,128 on the die | sign-off size, tests/targets vt |
| scan shift through every chain | every chain | 5 chains | 43 chains, 73,514 flops, 2,302 shift cycles | tests/sim scan-sim |
| four-state reset simulation | no control output unknown | passes on the final netlist | passes on the final netlist | tests/sim reset-netlist |
| workload power | 9 to 11 mW a tile estimated | 51.1 mW at TT | 414.1 mW at TT (8 x 51.1 mW in the tiles, 5.4 mW of its own) | sign-off |

## What is closed and what is open

Closed:
- RTL of both levels, written to the specification in `doc/`, with
  self-checking testbenches against a bit-exact reference model (12 runs at
  each level) and 100% line and branch coverage at both levels (tile 360 of
  360 lines and 87 of 87 branches). The top's `workload` run checks the
  calibration of the LLRs on a strong-interference signal model: wanted bits
  at LLR magnitudes 8 to 11 are wrong 0.02% of the time (13.6% before the
  wanted competitors), and the interferer LLRs are unchanged.
- The wanted competitors, reviewed as the plan's other changes were
  (`doc/design_review.rst`, rows E1 to E6), in the specification, the model
  (with a second decoder that traces back) and the RTL.
- A core reset no longer stops the renewal of STATUS or changes the held
  status word under its capture, and a ring reset no longer changes the
  control word under its capture. Both benches test it.
- Mutants: tile 28 of 30 and 20 of 20 in its recorded sign-off and 27 of
  30 and 20 of 20 in a second draw (`--seed 2`, before the tile's
  `core_reset` run was extended, and 28 of 30 after it in a `--only mutants`
  run of the same draw); top 26 of 30 and 18 of 20 in its sign-off run, with
  the survivors of the earlier layout. The survivors are listed below.
- The tile from RTL to GDS, with a scripted ECO stage on the routed database
  (874 hold buffers, every signal wire routed again on the kept guides, 0
  router markers). Its sign-off passes every check but the size (SIGNOFF
  OPEN). Its views are written one corner a session.
- The top from RTL to GDS on the tile's views, with its ECO stage: floorplan
  on the 164.16 um tile (die 384 x 720 um, 8.64 um channels), grid up to M9
  fed under each bump pad, clock trunk and H-tree on M6 and M7, and the ECO
  stage (30 hold buffers, 2 buffers for far clock loads, 0 router markers).
  Its sign-off (`signoff run signoff/mlse_top.toml --record`, 13 cores,
  1 h 39 min) passes every check (DRC and LVS included) and is OPEN only on
  the tile's verdict.
- Own checks on the present layout: SLVT share (tile 17.1%, top's own 7.5%,
  die 17.0%), channels of 8.64 um with every tile R0, the tile's routed
  utilization (50.6%), flat clock insertion and skew at SS, TT and FF (566.4 and 78.0 ps at SS against 590 and 100), the drop of every tile placement (VDD 1.58 to 1.74%, VSS 1.86 to 1.96% against 3%), scan shift through all 43 chains of the top's final netlist and the 5 of the tile's, the four-state reset simulation of both final netlists, flat timing in both modes at SS and FF, and the checks' fault inputs (`make -f tests/targets/Makefile faults`, `make -f tests/sim/Makefile sim-faults`), each failing on its bad input.
- Hand-off views of `mlse_top` (`make handoff`) from the two recorded
  sign-off runs, each read back once with the tool that would use it. The
  Liberty views read 60.1 ps optimistic in setup at SS and 19.2 ps in hold
  at FF against sign-off at the compared ports, because they carry no
  derates. The hold of the `clk` inputs is not compared, since no hold
  report of sign-off starts at one.
- Integration notes for the chip team (`doc/integration.rst`), on the
  present layout.

Open, with its figure in `signoff/pending`:
- The tile's size: 90,379 cells in its sign-off (buffers and ties aside)
  against at most 81,000 for the locked ceiling of 54,000, because the
  wanted competitors add about 23,000 cells (`mlse_tile:size:cells`). The
  limit predates the change, so it no longer states the tile's size.
- The plan's clock budgets, not the limits (`clock-tile`,
  `top-clock-tree`): at SS the tile's pin to flop insertion is 230.5 ps
  against 230 (its skew, 38.8 ps, meets its 40), the tile clock pins lie 307.5 to 322.8 ps after the port against 300 and 15.4 ps apart against 15, and the top's own flops reach 7.2 ps before and 16.9 ps after the tile flops' range (flat, on sign-off's parasitics). In the die the tile's pin to flop insertion is 226.6 ps and its skew 38.4 ps, both within their budgets. The top's taps were balanced on placement parasitics, which read the tile pins 35 ps later than extraction does (run record `runs/top_clock_layers.rst`).

Not run on the present layout: `make signoff` as a whole from an empty
folder. Its steps were run one by one, as listed in the run records, and
the four sessions of flat timing ran as two processes side by side (the
`func` sessions through `make -f tests/targets/Makefile flat-timing`, the
`shift` sessions with the same script and settings by hand).

Surviving mutants, each read against the RTL:
- Tile survivor 16 sets a clamped candidate difference to 32 in place of 0
  on the diagonal entry of state 4, which is negative only in the cycle
  after a core reset edge, when no LLR reads it. Survivor 17 sets bit 1 of a
  17-bit rotation sum ahead of an addition of 256, whose bits 16 to 9 alone
  are stored, so only a carry out of bits 1 to 8 could reach a stored bit,
  and none does.
- Top survivors 1 (`rtl/bm_array.sv`, a bit that a signed compare with zero
  does not read), 10 (bit 4 of the rounding bias, 0 in every cycle), 22
  (`rtl/proj_frontend.sv`, bit 0 of an operand of an addition of 512 whose
  bits 16 to 10 alone are stored) and 26, 90 and 99 (the path-metric reset
  of `rtl/acs_array.sv`, which sign-off proves equivalent in the tile's own
  draw). None has a test that catches it.

- The tile's second draw (`--seed 2`, not recorded) left survivors 3, 9
  and 27. Survivor 9 holds the test enable of the status hold register's
  clock gate at 1, so the held status word reloads while a request is
  raised. The tile's `core_reset` run now reads STATUS in every ring cycle
  around 25 core resets and catches it (the same draw run again with
  `--only mutants`). Survivors 3 and 27 are equivalent by reasoning, and no
  test catches them. Survivor 3 adds the winner's own previous soft value
  to the wanted competitor of state 4, and the LLR already takes the
  minimum with that value, since the decided label is the winner of the
  following state on the best path. Survivor 27 makes the lower clamp of
  `partial_plus_i[1]` (`rtl/bm_array.sv`) give +76 in place of -76, and
  with every point component within -45 to 45 both leave an axis distance
  of 31 or more, which saturates the term to 60 either way. RTL copies with
  each change ran beside the present RTL for 1,000,000 random cycles with
  no difference at any port.

Known weaknesses:
- The tile's setup slack is +4.5 ps at SS, on the wanted competitors' path
  from the window's soft values through the winner's previous bit, an adder
  and the minimum tree. The routed tile sits at 50.6% utilization, under
  the 54% of the plan, because the outline still assumes 10% growth after
  synthesis.
- Sign-off's DRC runs the deck on a draw of windows: the tile's on 58 of
  289 in each of two draws, the top's on one draw of 562 of 2,808.
- The tile's `MIN_CLK_ROUTING_LAYER` (M4) stands in the routing section of
  its configuration, whose hash does not rebuild the floorplan where the
  platform reads it; the top's now stands in its floorplan section.
- After a one-cycle ring reset in one phase of six, the status handshake
  toggles its request every ring cycle and no longer holds the status word
  steady while the request crosses; the capture comes at least about 5 ns
  after the word is reloaded, so it rests on the ratio of the two clocks.
- The Liberty views carry no OCV (`write_timing_model` ignores the SDC's
  derates). The hand-off SDCs are plain OpenSTA constraints written on the
  signed layout at SS (`flow/lib/plain_sdc.tcl`).
- `duplicates` lists, among others, the two clamps of `rtl/acs_array.sv`
  (the reliabilities' and the candidate differences'), two stimulus shapes of
  `model/gen_cases.py` and two STATUS checks of the top bench.
- CI (`.ci/run` in a fresh clone of commit 54aa980 with an empty HOME)
  passed 15 of 15 checks in 2,979 s on 6 cores beside the tile's sign-off,
  over the aim of 20 minutes on so few cores (1,205 s on 12 cores at commit
  8ae933b).

## Tools

The project needs the installed `signoff` command (its sign-off), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts for ASAP7, Verilator, Icarus
Verilog, KLayout and Python 3. None of their files are copied here.

## Use

| Command | What it does |
|---|---|
| `make ci` | every check of a landing (the test command of CI) |
| `make signoff` | both levels from a clean checkout to GDS, their sign-off and the own checks on the final data |
| `RECORD=1 RELEASE=1 make signoff` | the release run: also records both sign-offs, runs `--release` and builds the hand-off views |
| `make tile-final tile-views` | the tile from RTL to GDS and its views |
| `make top-final` | the top from RTL to GDS on the tile's views |
| `make top-eco` | the ECO stage on the routed top, whose result sign-off reads |
| `make handoff` | the hand-off views of `mlse_top` into `build/handoff/`, read back once |
| `make top-die-picture` | the picture of the routed die above |
| `make cases` | the test cases from the reference model |
| `make llr-symmetry` | every scale and value through `llr_former` |
| `signoff run signoff/mlse_tile.toml` | the tile's sign-off |
| `signoff run signoff/mlse_top.toml` | the top's sign-off (needs the tile's run under `build/signoff`) |

`RECORD=1` writes both sign-off runs to `runs/signoff.csv`, and `RELEASE=1`
adds a `--release` run of each level and builds the hand-off views from
those runs. Each check leaves its log and verdict in `build/release/`.

The LLR rounding of the specification was first made as an ECO on the
routed release 1.0 databases. That ECO is not used by the present layout,
which has the rounding in its RTL. Its scripts and patches stay in
`eco/llr_rounding/` and run at commit c9d11c2, where `make llr-tile-eco`
places the new cones but its routing ends with 4 router markers (run record
`runs/release_1_1_eco.rst`).

## RTL freeze

RTL is frozen at commit 1eefc14, the last change that a report called for
(the STATUS and control handshakes against resets, after the wanted
competitors of design review rows E1 to E6). A later RTL change
needs a reason from a report, a review or a failing test, named in its
commit.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the testbenches of both levels |
| `model/` | the reference model and the case generator |
| `tests/` | generated cases, the project's own simulations and target checks |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, floorplan, grid, scan, clock, placement and routing scripts |
| `eco/` | the rounding ECO on release 1.0, kept outside the build |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs, run records and pictures |
