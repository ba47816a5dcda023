==================
Tile second route
==================

.. image:: mlse_tile_second_route.png
   :width: 300

The tile was rebuilt from synthesis with two changes that the first routed
tile called for (``runs/mlse_tile_first_route.rst``):

- Its routed utilization read 47.6% against 54%, because the outline allowed
  25% of growth from scan, the tree and repair, and the tile grew 10%. The
  outline now allows 10% (``flow/mlse_tile/outline.tcl``): the synthesized
  cell area of 9,067 um2 needs a core side of 135.90 um, so the die is
  138.24 um (16 x 8.64 um) in place of 146.88 um. The placement density rose
  from 0.50 to 0.60 to stay above the placed utilization.
- Its clock reached the latest flop 244.8 ps after the pin at the slow
  corner, against the 230 ps budget, with the two wide branch-metric stages
  (1,344 and 1,280 flops) each behind one clock gate on the deepest
  subtrees. Each of those stages now has four gates, one for each pair of
  target states (``rtl/bm_array.sv``), 320 to 336 flops each.

The run is ``make tile-views`` from a clean tile folder, on 8 threads. Its
router was killed once for lack of memory 41 minutes in, while a top trial
and a third job ran beside it, and was started again from the global route.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - First route (146.88 um)
     - Second route (138.24 um)
   * - synthesized cells
     - 72,549
     - 73,399
   * - placed cells, without fill and taps
     - 75,611
     - 76,170
   * - routed utilization (tile-check-final)
     - 47.6%
     - 54.1%
   * - hold buffers after the tree
     -
     - 4,505
   * - router markers, first pass and last
     - 
     - 22,452 and 0 after 19 passes
   * - wire length
     - 380,545 um
     - 354,238 um
   * - sign-off setup at SS
     - +73.8 ps
     - +71.6 ps
   * - sign-off hold at FF
     - +9.3 ps
     - +7.2 ps
   * - IR drop, worst rail
     - 0.326%
     - 0.347% (VSS)
   * - workload power at TT
     - 37.8 mW
     - 37.5 mW
   * - pin to latest flop at SS (tests/targets)
     - 244.8 ps
     - 222.2 ps
   * - tile skew at SS (tests/targets)
     - 32.8 ps
     - 49.6 ps
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS

The sign-off figures come from ``signoff run signoff/mlse_tile.toml
--record`` (``runs/signoff.csv``); the clock figures from ``make -f
tests/targets/Makefile clock-tile`` on that run's netlist and parasitics.

Clock skew
==========

The split gates shortened the insertion by 22.6 ps, but their subtrees are
now shallower than the ungated tree, and the tile's own skew rose past its
40 ps budget. Arrivals at the slow corner by gate, midway between early and
late, without derates:

.. list-table::
   :header-rows: 1

   * - Branch
     - Flops
     - Arrival (ps)
   * - ``branch_metrics/magnitude_gates[2]``
     - 320
     - 187.7 to 201.3
   * - ``branch_metrics/metric_gates[0]``
     - 336
     - 190.2 to 200.9
   * - other branch-metric gates
     - 1,968
     - 197.3 to 220.5
   * - ungated
     - 3,656
     - 210.2 to 237.3

The tree builder balances gated branches against the ungated tree only
coarsely. A trial at the clock tree stage, in a folder of its own from the
same placement, put delay buffers (``BUFx4f``, about 15 ps each) ahead of
every ``clk`` gate whose flops came more than 5 ps before the ungated mean,
before the flow's own repair. Figures at the slow corner on placement
parasitics, without derates:

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off tree
     - With delay ahead of the gates
   * - flops of ``clk``
     - 204.4 to 260.7 ps
     - 226.8 to 260.7 ps
   * - skew
     - 56.3 ps
     - 34.0 ps
   * - delay buffers
     - 
     - 20
   * - setup after repair
     - +100.8 ps
     - +90.4 ps
   * - hold buffers
     - 4,505
     - 4,336

The latest flop does not move, so the insertion stays. The step is not in
the committed flow, because the tile signed off here and the top built on
its views come from the flow without it, so the row ``tile-clock-tree``
stays in ``signoff/pending``.

Not run
=======

The tile's own skew was not repaired in this run, and the tile was not
timed flat here (see the top's records).
