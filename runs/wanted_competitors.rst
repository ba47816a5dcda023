==================================
Wanted competitors: the new layout
==================================

The wanted-bit LLRs were overconfident whenever the interferer symbol was
uncertain. A wanted soft value compared the winning transition only with the
other wanted bit under the same two interferer labels, while with a strong
interferer the nearest path with the other wanted bit usually has another
current interferer label as well (a wanted sign moves the joint point by 2A,
about 116 LSB, and an interferer label by at most 2|h0|, about 75 LSB). The
specification now limits each wanted soft value by the wanted competitor of
the next stage (Add-compare-select, Symbol decision and LLRs), and the top's
``workload`` run checks the calibration on a strong-interference signal
model. Both levels were built again from RTL, with the LLR rounding half away
from zero in the RTL, and the STATUS handshake repaired against core and ring
resets.

Calibration
===========

The ``workload`` run of the top bench (sigma 19.8 LSB, g = 5, eight pairs at
full rate, 3,042 cycles), wanted and interferer bits by LLR magnitude, on the
RTL before the change (commit 0124674) and after it (commit 1eefc14):

.. list-table::
   :header-rows: 1

   * - abs(LLR)
     - wanted, before
     - wanted, after
     - interferer, before and after
   * - 0 to 3
     - 4 bits, 0 wrong
     - 12,323 bits, 17.87%
     - 64,364 bits, 25.55%
   * - 4 to 7
     - 334 bits, 20.36%
     - 9,844 bits, 0.63%
     - 6,151 bits, 0.75%
   * - 8 to 11
     - 5,763 bits, 13.60%
     - 8,823 bits, 0.02%
     - 520 bits, 0.00%
   * - 12 to 15
     - 15,469 bits, 6.71%
     - 7,577 bits, 0.00%
     - 5 bits, 0.00%
   * - 16 to 19
     - 25,790 bits, 1.07%
     - 8,793 bits, 0.00%
     - none

The interferer LLRs are the same bit for bit. The bench fails before the
change and passes after it.

Sizes
=====

Synthesis of the tile (``build/mlse_tile/reports/synth_stat.txt``) against
the tile of release 1.0:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.0
     - Now
   * - ``acs_array``
     - 16,509
     - 23,606
   * - ``sova_window``
     - 8,060
     - 24,414
   * - ``llr_former``
     - 2,945
     - 3,198
   * - ``ring_stop``
     - 265
     - 283
   * - tile
     - 73,399 cells, 9,067 um2
     - 97,121 cells, 11,829 um2

The competitors add the previous metrics, the delayed branch metrics and the
candidate differences to the add-compare-select array (904 flops and 64
three-operand subtractions), and 16 adder and minimum trees and ten stages
of competitors (960 flops) to the window. The outline follows from the cell
area: a die of 164.16 um square (138.24 before), and a top of 384 x 720 um
(336 x 624 before).

Tile
====

The outline came out at 164.16 um from 11,829 um2 of synthesized cell area.
Placement estimated the competitors' path as the worst (+34.8 ps window to
window at placement, with the recursion at +118.6 ps). Global routing
reached 0 overflow after three extra iterations; repair at global routing
took the competitors' path from -30.9 to +1.0 ps. Detailed routing went
from 32,611 violations after the first pass to 0 after five.

The first detailed routing of this run was killed by the kernel at 27.7 GB
(out of memory beside the mutant runs of the benches) and was run again
alone. Sign-off of the routed tile then failed three checks:

::

  fail cells: 90379 cells (at most 81000), buffers and ties aside; 54000 planned
  fail slew/func/SS: 15 pins over; worst acs/place6390/A 0.3328 ns (at most 0.32)
  fail hold/func/FF: -0.018187 ns (at least 0), scan_in[0] to branch_metrics/soft_value_0[2]$_DFF_P_/SI

The tile's ECO stage (``make tile-eco``, now part of the tile's build) found
877 hold endpoints under its 15 ps margin after extraction and 15 slew
misses, and printed::

  eco: 956 hold buffers and 62 other new cells inserted, 1 cells resized
  eco after: slow setup 5.6 ps, hold 32.7 ps
  eco after: fast setup 251.5 ps, hold 10.1 ps
  eco after: 0 slew and 0 capacitance violations

Sign-off of the ECO's database is OPEN on the size alone (26 checks
passed): setup +5.6 ps at SS on ``window/soft_stage`` to
``window/competitor_stage``, hold +10.1 ps, IR 0.300% on VDD and 0.267% on
VSS, 51.1 mW at TT on the new workload, DRC on 58 of 289 windows and LVS
clean, mutants 28 of 30 and 20 of 20. The tile's own clock check misses the
plan's budgets at SS (pin to flop 240.8 ps against 230, skew 43.5 ps
against 40) and passes at TT and FF.

Top
===

The top's plan gave a die of 384 x 720 um with 8.64 um channels. The
clock trunk needs four stages, and the flow's clock step put the tile clock
pins at 352.8 ps before routing (budget 300). The top's ECO stage printed::

  eco before: slow setup 77.3 ps, hold 17.7 ps
  eco before: fast setup 363.7 ps, hold -9.4 ps
  eco: 99 hold buffers and 13 other new cells inserted, 0 cells resized
  eco after: slow setup 79.8 ps, hold 31.5 ps
  eco after: fast setup 363.0 ps, hold 8.9 ps

The top was built on the tile views written before the tile's ECO stage.
The ECO changed no pin or outline, and the LEF written after it is the same
file, but the Liberty views and the GDS changed. Sign-off read the views
written after the ECO. Its first run was killed by the kernel (out of
memory) while a ``make`` of the die picture, whose stamps had gone stale
with the new views, began to rebuild the top; that rebuild was stopped
before routing, and the top's routed and ECO databases are those of the run
described here. The second run failed LVS because the top's GDS still held
the tile drawn before the ECO (``gds/cells: mlse_tile is not drawn as in its
library``). The tile cell was then replaced by the ECO tile's GDS
(``eco/llr_rounding/replace_gds.py``) and sign-off was run a third time. The
flow now merges the ECO tile's GDS into the top (``flow/mlse_top/config.mk``),
and ``make signoff`` builds the tile's ECO ahead of its views, but no clean
run of it has been made.

Own checks on this layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock-flat, SS
     - pass: insertion 581.1 ps, skew 79.1 ps; tile pins 317.6 to 334.0 ps
       (16.4 ps apart), pin to flop 236.9 to 237.0 ps, top flops 502.0 to
       581.1 ps against tile flops 511.6 to 571.0 ps
   * - clock-tile
     - fail at SS (240.8 ps and 43.5 ps against the budgets of 230 and 40),
       pass at TT and FF
   * - vt
     - pass: tile 17.1%, top's own 7.4%, die 16.9% SLVT
   * - floorplan
     - pass: channels 8.64 um
   * - ir, per placement
     - pass: VDD 1.58 to 1.74%, VSS 1.86 to 1.96%
   * - reset-netlist, scan shift (tile)
     - pass, 5 chains
   * - reset-netlist, scan shift (top)
     - pass, 43 chains, 2,302 shift cycles
   * - flat-timing, ``func``
     - pass: SS setup +5.6 ps and hold +31.5 ps, FF setup +371.1 ps and hold
       +8.9 ps
   * - flat-timing, ``shift``
     - SS pass (hold +31.5 ps); FF fail, hold -13.8 ps from ``ring_reset.reset_sync.sync_out`` to ``scan_out[42]``
   * - faults, sim-faults
     - pass (each check fails on its bad input)
   * - handoff
     - views written and read back from the sign-off runs of this layout

The third run of the top's sign-off ended::

  SIGNOFF OPEN mlse_top (not signed off): 28 passed; open: levels

with setup +80.6 ps at SS (coefficients to tile 7), hold +7.4 ps (``shift``
at FF), IR 1.09% on VDD and 1.30% on VSS, 414.4 mW at TT, DRC on 562 of
2,808 windows and LVS clean, and mutants 26 of 30 and 18 of 20. ``levels``
is open because the tile's run is OPEN on its size. Neither sign-off was
recorded in ``runs/signoff.csv``, which keeps release 1.0's signed-off
figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This layout
   * - tile, synthesized cells
     - 73,399
     - 97,121
   * - tile, placed instances
     - 76,006
     - 101,741
   * - tile outline
     - 138.24 um
     - 164.16 um
   * - tile setup, hold
     - +67.7, +7.4 ps
     - +5.6, +10.1 ps
   * - tile power at TT
     - 37.5 mW
     - 51.1 mW
   * - die
     - 336 x 624 um
     - 384 x 720 um
   * - top setup, hold
     - +219.3, +8.6 ps
     - +80.6, +7.4 ps
   * - flat insertion and skew at SS
     - 512.1, 53.1 ps
     - 581.1, 79.1 ps
   * - block power at TT
     - 305.3 mW
     - 414.4 mW

Not run: a clean ``make signoff`` of this commit, the ``--release`` runs,
and a second draw of DRC windows. CI of this commit was not run here.

