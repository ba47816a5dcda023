=========================
Top clock on M6 and M7
=========================

The top missed the plan's budget from the ``clk`` port to the tile clock
pins at SS: 316.3 to 335.6 ps against 300 ps on the layout of the run record
*Top on the final tile views* (``top-clock-tree`` in ``signoff/pending``).
The trunk and the H-tree have nine buffer stages with arms of 86 to 113 um
between them, so most of each stage's delay is wire.

Cause
=====

The top's clock nets were routed on M5 to M7 (``MIN_CLK_ROUTING_LAYER``
M5). A trial on this machine placed the top on provisional tile views
(``make top-views``, the tile's outline and pins from its floorplan, with
the tile insertion set to 237 ps on the command line, since those views
carry none) and built its clock tree. Global routing of two copies of that
clock tree stage, each with the flow's repair after global routing on three
threads, printed the guides of every tree net by layer. With M5 to M7, every
vertical arm lay on M5: the trunk's north run (``clock_trunk_2`` and
``clock_trunk_3``, 113 and 112 um), the root arms (173 um each way) and the
branch arms (174 um). The horizontal arms lay on M6. The platform's layer
resistance is 19.3 ohm/um on M5 against 12.5 on M7.

.. list-table:: Clock arrivals at SS after global routing, on global
   routing parasitics, without derates
   :header-rows: 1

   * - Clock layers
     - Vertical arms
     - Root output
     - Tile clock pins
     - Setup after repair
   * - M5 to M7
     - M5
     - 213.6 ps
     - 385.2 to 388.0 ps
     - +0.3 ps
   * - M6 and M7
     - M7
     - 189.5 ps
     - 337.2 to 339.9 ps
     - -3.3 ps

Global routing parasitics read later than sign-off's extraction: the layout
of the earlier run read 316.3 to 335.6 ps at the pins after extraction. The
gain of 48 ps is 12% of the arrival at the pins.

Fix
===

``MIN_CLK_ROUTING_LAYER`` is M6 in ``flow/mlse_top/config.mk``. It now
stands in the floorplan section, because the platform's global routing
script that reads it runs at the floorplan; in the routing section a change
of it would have rerun routing alone, without effect. The tile's setting
(M4) still stands in its routing section.

Not run in this trial: detailed routing, extraction and sign-off.

Top on the final tile views
===========================

``make top-eco`` on the tile's final views (run record *Tile: copies of far
branch points*) built the top from synthesis with this setting, on six
threads (cores 8 to 13), in 7,548 s. Global routing reached 0 overflow, and
its repair left setup at +74.6 ps in the flow's estimate. Detailed routing
went from 1,701 violations after the first pass to 0 after five, with
327,428 um of wire. The routed DEF puts every vertical arm of the trunk and
the H-tree on M7 (``clock_trunk_2`` and ``clock_trunk_3`` 112 and 111 um,
``clock_root`` 172 um, ``clock_branch_lower`` and ``clock_branch_upper`` 172
um each) and the horizontal arms on M6. The ECO stage printed::

  eco before: slow setup 72.8 ps, hold 39.4 ps
  eco before: fast setup 343.1 ps, hold 4.3 ps
  eco: 2 buffers for far clock loads
  eco: 30 hold buffers and 20 other new cells inserted, 0 cells resized
  eco: router markers 2093 after the first pass, 0 at the end
  eco after: slow setup 66.6 ps, hold 38.2 ps
  eco after: fast setup 334.8 ps, hold 12.5 ps
  eco after: 18 register clock pins over 55 ps of slew

The ECO's list of clock slews, on the flow's estimate, ends at 63.4 ps on
``packer.wanted[7]``.

``make top-clock-report``, on the flow's extracted parasitics without
derates:

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Run record *Top on the final tile views*
     - This run
   * - tile clock pins
     - 316.3 to 335.6 ps
     - 309.7 to 325.1 ps
   * - pin spread
     - 19.3 ps
     - 15.3 ps
   * - top flops
     - 502.6 to 573.7 ps
     - 497.3 to 576.0 ps
   * - tile flops
     - 510.3 to 572.5 ps
     - 493.3 to 558.7 ps
   * - insertion and skew, every flop
     - 573.7 and 71.2 ps
     - 576.0 and 82.7 ps

At TT the pins read 255.6 to 268.6 ps (12.9 apart) and at FF 227.7 to
239.1 ps (11.5 apart). The earlier figures were read by
``tests/targets clock-flat`` on sign-off's parasitics, these on the flow's.

After extraction the gain is 9 ps at the mean pin, not the 48 ps of global
routing's estimate: the platform's layer resistances, which that estimate
uses, set M5 at 1.5 times M7, and the extracted wires of the two layers lie
closer. The pins still miss the plan's 300 ps, and their spread is 0.3 ps
over its 15 ps. The top's own flops now end 17.3 ps after the tile flops,
whose range moved 14 to 17 ps earlier with the pins and with the tile's shorter
insertion (230.5 ps against 240.8). The top's taps were balanced at the
clock tree stage to the pins' mean plus the middle of the tile view's
insertion (209 ps) on placement parasitics, which read the pins at 352.8
ps, 35 ps later than extraction does. The next step is to balance the taps
on extracted parasitics in the ECO stage, or to take the tile flops' range
rather than its middle as the target.

Sign-off and own checks
=======================

``signoff run signoff/mlse_top.toml --record`` ran first on all 15 cores
from the top's ECO stage and the tile's recorded run, and was stopped in
DRC at the close of a session, with reports for 454 of its 562 windows. It
was run again to its end on 13 cores (1 h 39 min) and recorded::

    PASS  drc          3 of 3 items passed, 5914 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN mlse_top (not signed off): 28 passed; open: levels

Every check of the top passed, and it is open only because the tile's own
sign-off is (on its size). Setup is +66.6 ps at SS (``coef[12]`` into tile
7), hold +12.5 ps at FF in both modes, the drop 1.09% on VDD and 1.30% on
VSS, and the workload power 414.1 mW. DRC ran on 562 of the die's 2,808
windows, with 1,027,560 markers in 17 rules that stock blocks break too
left unjudged. The mutants left survivors 1, 10, 22, 26, 90 and 99, those
of the earlier layout.

``tests/targets clock-flat`` on its parasitics passed at every corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - insertion, every flop
     - 566.4 ps
     - 458.6 ps
     - 402.1 ps
   * - skew, every flop
     - 78.0 ps
     - 61.7 ps
     - 52.8 ps
   * - tile clock pins, spread
     - 15.4 ps
     - 12.9 ps
     - 11.4 ps

At SS the tile pins lie 307.5 to 322.8 ps from the port, each tile reads
226.6 ps from its pin to its latest flop and 38.4 ps of skew, and the top's
own flops span 488.5 to 566.4 ps against tile flops of 495.7 to 549.5 ps,
7.2 ps before and 16.9 ps after them. Against the run record *Top on the
final tile views*, the pins are 8.8 to 12.8 ps earlier and 3.9 ps closer
together, and the top's latest flop is 15.7 ps further after the tile flops.

The drop of every tile placement passed (VDD 1.58 to 1.74%, VSS 1.86 to
1.96%), as did the SLVT share (die 17.0%), the floorplan, scan shift through
all 43 chains of the top's final netlist and the 5 of the tile's (2,302
shift cycles), and the four-state reset simulation of both final netlists.
Flat timing passed in all four sessions, each 34 to 42 minutes on one
core. The ``func`` sessions ran through ``make -f tests/targets/Makefile
flat-timing``, and the ``shift`` sessions with the same script and
settings by hand beside them, to end within the session.

.. list-table::
   :header-rows: 1

   * - Session
     - Setup
     - Hold
     - Across a tile's edge
   * - ``func`` at SS
     - +4.5 ps (inside tile 0)
     - +36.8 ps
     - setup +31.8 ps (``coef[12]`` into tile 7)
   * - ``func`` at FF
     - +346.2 ps
     - +11.7 ps (inside tile 4)
     - hold +17.8 ps (LLRs of tile 2 into the packer)
   * - ``shift`` at SS
     - +930.0 ps
     - +36.8 ps
     -
   * - ``shift`` at FF
     - +1,043.9 ps
     - +11.7 ps
     -

The checks' fault inputs (``make -f tests/targets/Makefile faults`` and
``make -f tests/sim/Makefile sim-faults``) each failed on their bad inputs,
as they must.

Hand-off views
==============

``make handoff HANDOFF_CPUS=0-7`` wrote the views from the two recorded
sign-off runs and stopped in the read-back::

    not compared: ports of clk in hold, no input path in sign-off's SS report
    not compared: ports of ring_clk in hold, no input path in sign-off's SS report
    FAIL sign-off: no data port path in the SS hold report

Sign-off's SS hold report of this layout holds ten register paths and no
input port, so the hold comparison had no port to read. Hold is signed off
at FF, where the report starts at ``ring_in[18]``, so the read-back now
compares setup on the SS view with sign-off's SS report and hold on the FF
view with its FF report, and fails as before when a report gives no data
port. The second run passed every part of the read-back:

.. list-table::
   :header-rows: 1

   * - Port
     - Sign-off
     - View
   * - ``ring_in[16]``, setup at SS
     - required 9,659.3 ps, slack +5,129.1 ps
     - required 9,719.3 ps, slack +5,189.2 ps
   * - ``ring_in[18]``, hold at FF
     - required 275.0 ps, slack +26.2 ps
     - required 255.9 ps, slack +45.4 ps

No hold report of sign-off starts at a ``clk`` input, so those inputs are
not compared in hold.
