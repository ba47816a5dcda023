=================================
Tile: copies of far branch points
=================================

The routed tile of the wanted competitors missed the plan's clock budgets at
SS: 240.8 ps from the clock pin to the latest flop against 230 ps, and 43.5
ps of skew against 40 (``clock-tile`` in ``signoff/pending``). The tile was
built again from an empty ``build/`` folder, and its clock tree stage was
read flop by flop before any change.

Cause
=====

On placement parasitics, ``make -f tests/targets/Makefile clock-tile
PLACED=1`` on the clock tree stage read 251.0 ps and 38.6 ps at SS. The
latest 37 flops were the sample and coefficient port registers at the west
edge. The tree builder had hung their four leaf buffers on one branch point
at (59, 32) um, 54 to 94 um away, beside four near leaves. That net carried
39.6 fF, and its far leaves reached their inputs 48 to 54 ps after the
branch point's input, where a near leaf takes about 25 ps. The register tree
below the other branch points ended 13 ps earlier, and the gated subtrees
were within 10 ps of the ungated flops' mean.

The delay buffers that the tree builder puts at the root for balancing were
not the cause. Taking all 19 of them out and balancing again
(``make tile-cts``, stopped before its end) left the gated branches at 275
to 287 ps in the flow's own timing, against 267 ps before, because those
buffers also drive the long root wires.

Fix
===

``split_far_branches`` (``flow/lib/clock_balance.tcl``) runs first in the
tile's POST_CTS hook. Each tree buffer of ``clk`` with two or more leaf
buffers over 45 um away gets a copy on its own input net, placed midway
between the buffer and their centroid, which drives them. A single far load
keeps its branch point, because a copy for it alone came 33 ps earlier and
set a new earliest flop. ``balance_gates`` now adds a delay buffer to a gate
only when its flops are more than 8 ps early, half of the buffer's 15 ps,
where 5 ps had left some gates up to 10 ps late. The run made five copies
and nine gate delay buffers::

    balance: 5 tree buffers copied beside their far loads
    balance: 5072 ungated flops of clk at 267.0 ps
    balance: 9 delay buffers ahead of the gates

Clock tree stage
================

Each row is one run of the clock tree stage from the same placement, read
by the ``clock-tile`` target on placement parasitics without derates. The
first three rows changed the tree builder's settings alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Pin to flop, SS
     - Skew, SS
     - Latest flop
   * - as built before
     - 251.0 ps
     - 38.6 ps
     - ``coef_port[2]``
   * - ``CTS_CLUSTER_SIZE`` 20, ``CTS_CLUSTER_DIAMETER`` 30
     - 249.1 ps
     - 37.9 ps
     - ``coef_port[1]``
   * - ``CTS_CLUSTER_SIZE`` 10, ``CTS_CLUSTER_DIAMETER`` 20
     - 248.0 ps
     - 52.4 ps
     - ``coef_port[35]``
   * - ``CTS_BUF_DISTANCE`` 40
     - 253.8 ps
     - 40.9 ps
     - ``coef_port[2]``
   * - copies at the centroid, single far loads too
     - 241.1 ps
     - 43.2 ps
     - ``branch_metrics/magnitude_valid``
   * - copies midway, two or more far loads, gates at 8 ps
     - 239.6 ps
     - 34.6 ps
     - ``branch_metrics/magnitude_valid``

The last row is the flow as committed. At TT it reads 192.2 ps and 31.8 ps,
and at FF 168.5 ps and 30.6 ps (203.5 and 37.4, 180.0 and 37.8 before).
Timing after the stage's repair is unchanged in the flow's estimate (setup
+6.0 ps, hold +15.0 ps), with 4,912 hold buffers against 5,057.

The latest flop is now ``branch_metrics/magnitude_valid``, placed 28 um from
its leaf buffer among the west port registers. The last routed tile, built
by the same flow before this change, read 240.8 ps where this estimate reads
251.0 ps, so the budget of 230 ps is met only if routing gains as much
again.

Global routing
==============

Global routing reached 0 overflow after three extra iterations, with
677,730 um of wire. Its repair took setup from -30.7 to +0.05 ps, on the
competitors' path into ``window/competitor_stage``, and put in 446 hold
buffers, as the run before this change did (-30.9 to +1.0 ps).

Detailed routing went from 32,070 violations after the first pass to 0
after eight (4,376, 3,156, 61, 10, 7, 7, 0), in 1 hour 49 minutes on eight
threads with 30.7 GB at most.

Routed tile
===========

``make -f tests/targets/Makefile clock-tile`` on the routed tile before its
ECO stage, with the flow's netlist and extracted parasitics
(``6_final.v`` and ``6_final.spef``):

::

  FAIL pin to flop insertion        230.5 ps, limit 230.0 ps (252.6 ps at branch_metrics/magnitude_valid$_SDFF_PP0_/CLK less 22.1 ps at the pin)
  PASS tile skew                     38.8 ps, limit  40.0 ps (213.8 to 252.6 ps)

At TT it reads 185.7 ps and 35.1 ps, and at FF 163.4 ps and 33.4 ps, both
passing. The tile before this change read 240.8 ps and 43.5 ps at SS after
its ECO stage, on sign-off's parasitics, so the two figures rest on
different extractions.

ECO stage and sign-off
======================

``make tile-views`` ran the tile's ECO stage and wrote its views, 8,398 s
on eight threads, with 32.7 GB at most in the ECO's detailed routing. The
ECO printed::

  eco before: slow setup 3.3 ps, hold 8.7 ps
  eco before: fast setup 266.2 ps, hold -0.5 ps
  eco before: 13 slew and 0 capacitance violations
  eco: 0 buffers for far clock loads
  eco: 874 hold buffers and 26 other new cells inserted, 1 cells resized
  eco: router markers 32403 after the first pass, 0 at the end
  eco after: slow setup 4.5 ps, hold 34.3 ps
  eco after: fast setup 266.0 ps, hold 11.6 ps
  eco after: 0 slew and 0 capacitance violations

``signoff run signoff/mlse_tile.toml --record`` on cores 0 to 7 (1,904 s)
ended::

  SIGNOFF OPEN mlse_tile (not signed off): 26 passed; open: size; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with setup +4.5 ps at SS, hold +11.6 ps at FF, 51.1 mW at TT, IR drop
0.299%, 101,454 placed cells at 50.6% routed utilization, DRC passing on 58
of 289 windows and mutants 28 of 30 and 20 of 20. ``make tile-check-final``
passed.

``make -f tests/targets/Makefile clock-tile TILE_RUN=build/signoff/mlse_tile``,
on sign-off's netlist and parasitics::

  FAIL pin to flop insertion        230.5 ps, limit 230.0 ps (252.3 ps at branch_metrics/magnitude_valid$_SDFF_PP0_/CLK less 21.8 ps at the pin)
  PASS tile skew                     38.8 ps, limit  40.0 ps (213.5 to 252.3 ps)

TT reads 185.7 and 35.2 ps and FF 163.4 and 33.5 ps, both passing. The
same target on the flow's parasitics after the ECO gave the same figures.
The ECO split no clock load, since its split works on clock slews over 55
ps, and the latest flop's leaf net has none. The budget at SS stays missed
by 0.5 ps (``clock-tile`` in ``signoff/pending``).

Not run
=======

The top on this tile is recorded in the run record *Top clock on M6 and
M7*. No change was made for the 0.5 ps of the clock-tile budget.
