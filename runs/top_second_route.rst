=================
Top second route
=================

.. image:: top_second_route.png
   :width: 300

The top was rebuilt from synthesis on the views of the 138.24 um tile
(``runs/mlse_tile_second_route.rst``), with the placement and ring clock of
``runs/top_route_density.rst``, through ``make top-final`` on four threads.
It is the first top with a routed database and GDS, and the first run of
``signoff run signoff/mlse_top.toml`` in full. Two faults stopped it on the
way and were fixed in the flow before the run that sign-off judged.

Floorplan
=========

The die is 336 x 624 um, with tile origins at (24, 12) and (170.88, 12) um
and 146.88 um higher for each further row, and 8.64 um channels. The bump
array is 7 x 13 at 48 um pitch, and ``signoff/mlse_top.toml`` has its 182
feed points again from ``make top-bump-sources``.

Clock rule
==========

The router's passes left 93 to 120 markers, all of them ``Rect Only`` on
the M5 segments of the trunk and H-tree, after the first pass::

  Viol/Layer          M5
  Rect Only           93

The plan's rule doubled the width as well as the spacing, and the kit
allows no wire of twice the minimum width on M5 to M7 (the deck's M5.W.3,
and the width tables in the technology LEF). The rule now keeps the double
spacing only (design review R20), and the run was started again from the
clock tree. The router then went from 2,106 markers to 353, 173 and 0 in
four passes and 19 minutes, with 281,328 um of wire.

Netlist names
=============

Sign-off's structure and crossings checks could not read the netlist::

  ERROR: Cannot add cell `\clock_branch_lower' because a signal with the same
  name was already created

``flow/mlse_top/clock.tcl`` names each tree net after its driver, which a
Verilog netlist cannot declare twice. The final stage now renames the 78
such nets with a ``_net`` suffix (``flow/mlse_top/names.tcl``).

Sign-off
========

``signoff run signoff/mlse_top.toml --record`` on this database (seven
cores) ends in SIGNOFF FAIL, with 22 checks passed. Setup slack is
+137.3 ps, the workload power 304.4 mW, and the figures are in
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, placement, crossings, parasitics,
       corners, rtl, bench, macros, equiv, constrained, exceptions, sdc,
       coverage, power, mutants, lvs, levels, goals
     - pass
   * - drc
     - passes on 429 of the die's 2,142 windows (86 minutes); 615,975
       markers lie in the 17 rules that stock blocks also break
   * - routing
     - fails only because the pending row ``mlse_top:routing`` no longer
       fails, so the row is gone
   * - slack
     - setup passes at every corner and mode; hold misses by 12.7 ps at SS
       (``smp_q[47]``), 16.6 ps at FF on 16 scan paths in the sample
       registers, and 29.3 ps at FF in ``shift`` on 59 endpoints
   * - electrical
     - 46 pins over the 0.32 ns slew limit at SS, worst 0.483 ns at a
       placement buffer (``place3062/A``) on the sample bus
   * - clocks
     - 18 ring registers over the 60 ps clock slew limit at TT, worst
       170.9 ps, on one leaf net that spans 178 um
   * - grid and ir
     - 222 delay buffers that ``flow/mlse_top/balance.tcl`` added have their
       supply pins on no net, so the grid check fails and the drop cannot be
       computed
   * - gatesim
     - ``commit_reset_sweep`` fails from three of four start states on both
       netlists, from a fault in the bench (below)

The gatesim fault was the bench's: with a random start value of 1, the
initial ``clk = 0`` was a falling edge that the bench counted, so its
stream started one period early and every COMMIT word came a cycle late.
The bench now declares its clocks low; all 96 gatesim runs then pass
(``signoff --only lock,design,gatesim``: 24 of 24).

Own checks on this database
===========================

``make -f tests/targets/Makefile clock-flat flat-timing`` on the netlists
and parasitics of both sign-off runs, without derates:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - insertion, every flop of ``clk``
     - 520.4 ps
     - 436.3 ps
     - 394.3 ps
   * - skew, every flop of ``clk``
     - 111.1 ps
     - 102.1 ps
     - 99.2 ps
   * - tile ``clk`` pins apart
     - 29.2 ps
     - 
     - 26.2 ps
   * - top's own flops
     - 409.3 to 498.0 ps
     - 
     - 295.1 to 369.3 ps
   * - tile flops
     - 441.7 to 520.4 ps
     - 
     - 321.1 to 394.3 ps

The limits are 590 ps and 100 ps. Two things add to the skew: the tile
pins of rows 2 and 3 arrive 25 ps after those of rows 0 and 1, and the
earliest of the top's own flops lie 32 ps before the earliest tile flop.
The tile's own skew (49.4 ps) is the rest.

The scan shift simulation flushed all 43 chains of this netlist (Verilator,
1,834 shift cycles, every compared bit correct), and the four-state reset
simulation of the netlist passed.

What followed
=============

The flow now gives far flops of a leaf net a buffer of their own
(``flow/mlse_top/leaves.tcl``), connects the supply pins of the buffers that
balancing adds, and repairs hold with 30 ps of margin and slew with 20%. A
scripted repair on the routed database (incremental placement and route)
was tried first: its router pass went from 48,752 to 108,879 markers,
because the wires of the changed nets had not been removed, and it was
stopped in favour of a run from the clock tree.

Run 5
=====

The top was rebuilt from the clock tree with those changes (``make
top-final``, commit 8077576, final stage of 7689493). The tree step added 24
leaf buffers for 59 far flops and 2,913 hold buffers at the 30 ps margin
(1,217 at 15 ps), and the router went from 2,260 markers to 0 in seven
passes. The global_connect in ``flow/mlse_top/balance.tcl`` comes after the
tree buffers are held with dont_touch, so it joined none of them (440
supply pins still on no net); ``flow/mlse_top/names.tcl`` now joins them in
the final stage.

Sign-off ran on this database with every check but DRC (``--only``, four
cores, 24 minutes), so its verdict is a partial one:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 4
     - Run 5
   * - hold, worst
     - -29.3 ps, 59 endpoints (shift, FF)
     - -9.9 ps, 8 endpoints (shift, FF); -0.5 ps, 1 (func, FF)
   * - setup
     - +137.3 ps
     - +137.9 ps
   * - slew over 0.32 ns
     - 46 pins, worst 0.483 ns
     - 9 pins, worst 0.468 ns
   * - clock slew over 60 ps
     - 18 flops, worst 170.9 ps
     - 6 flops, worst 74.6 ps
   * - grid
     - 444 supply pins on no net
     - pass
   * - IR drop
     - not computed
     - VDD 2.21% at tile 0 (limit 2.0%), VSS passes
   * - gatesim
     - bench fault
     - pass, 24 of 24
   * - workload power
     - 304.4 mW
     - 304.6 mW
   * - verdict
     - SIGNOFF FAIL, 22 passed
     - SIGNOFF FAIL, 23 passed, DRC not run

The routing check failed in both only on the stale pending row, which is
gone. Flat clock on run 5 (tests/targets clock-flat) read 529.2 ps of
insertion and 112.8 ps of skew at SS; the latest flop is now a core reset
copy under tile 4, which its leaf buffer made later. The scan shift
simulation flushed all 43 chains of run 5's netlist.

Not run
=======

The per-placement IR check (tests/targets ir) could not run on run 4, whose
drop was not computed, and was not run on run 5. DRC and the flat timing
were not run on run 5, and no repair round has yet been run on it.
