======================================
Tile: delay ahead of the early gates
======================================

The signed-off tile of the second route met its pin-to-flop insertion but
not its own skew: 49.6 ps at SS against the 40 ps budget, because the tree
builder left the subtrees of the branch-metric clock gates 20 to 50 ps ahead
of the ungated flops (*Tile second route*).

Fix
===

``balance_gates`` in ``flow/mlse_tile/clock.tcl`` runs first in the
POST_CTS hook. It takes the mean arrival of the ungated flops of ``clk`` on
placement parasitics without derates, and puts ``BUFx4f`` delay buffers ahead
of the clock pin of every gate whose flops arrive more than 5 ps earlier, one
at a time, at most 12 a gate. The procs that walk the tree and add the delay
are in ``flow/lib/clock_balance.tcl``, shared with the top. The tile was run
again from its clock tree stage (``make tile-views``, eight threads), with
placement and everything before it unchanged.

The step's own lines from ``4_1_cts.log``::

    balance: 3656 ungated flops of clk at 253.2 ps
    balance: acs/metric_gate.icg, 144 flops from 232.1 to 262.4 ps, 2 delay buffers
    balance: 20 delay buffers ahead of the gates
    [INFO RSZ-0032] Inserted 4336 hold buffers.

Results
=======

Sign-off figures from ``signoff run signoff/mlse_tile.toml --record``
(``runs/signoff.csv``), clock figures from ``make -f tests/targets/Makefile
clock-tile`` on that run's netlist and parasitics, without derates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second route
     - This run
   * - tile skew at SS / TT / FF
     - 49.6 / 47.1 / 47.0 ps
     - 27.7 / 27.8 / 30.0 ps
   * - pin to latest flop at SS
     - 222.2 ps
     - 222.7 ps
   * - setup slack at SS
     - +71.6 ps
     - +67.7 ps
   * - hold slack at FF
     - +7.2 ps
     - +7.4 ps
   * - hold buffers
     - 4,505
     - 4,336
   * - placed cells
     - 76,170
     - 76,006
   * - utilization
     - 54.1%
     - 54.1%
   * - IR drop, worst rail
     - 0.347%
     - 0.345%
   * - workload power at TT
     - 37.5 mW
     - 37.5 mW
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS

Ungated flops span 210.1 to 237.7 ps at SS, so the tile's own skew is now
the spread of its ungated tree. The tile's views were written again from
this run, one corner a session, and the top is rebuilt on them.

Not run
=======

The tile was not timed flat here; the top's records carry that.
