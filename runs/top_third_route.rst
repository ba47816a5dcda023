================
Top third route
================

.. image:: top_third_route.png
   :width: 300

The picture is the routed die after the ECO: the tiles' units (front end
blue, branch-metric array orange, add-compare-select green, survivor window
red, LLR formation purple), the top's own logic by module at the west, east
and centre strips, the clock cells in black and the trunk and H-tree in red
(``make top-die-picture``).

Run 6 rebuilt the top from synthesis on the views of the gate-balanced tile
(*Tile: delay ahead of the early gates*) with four changes, each at a cause
that run 5 showed. Run 7 is the new ECO stage on run 6's routed database,
and run 8 is the sign-off of its result.

Causes and fixes
================

Tile pins of rows 2 and 3 late
------------------------------

On run 5's extraction the root net's upper arm was 12 ps slower than its
lower arm, with the same 147 um of M5 on each side::

  clock_branch_lower   A 183.0 ps   Y 213.5 ps
  clock_branch_upper   A 195.2 ps   Y 228.0 ps

The upper arm carried about twice the coupling to the channel's other wires,
all of it lumped at its far end. Each arm now has a repeater at its middle
(``clock_middle_lower`` and ``clock_middle_upper``), so that both arms are
two short, equal stages.

The top's flops early
---------------------

On run 5 the top's 839 flops of ``clk`` spanned 424 to 538 ps at SS against
tile flops that started near 475 ps. ``flow/mlse_top/balance.tcl`` built the
taps to the tile pins plus the tile view's insertion with the SDC's derates
applied to the top's arrivals only, and matched each tap's mean, which left
whole leaves 40 to 80 ps early. The balancing now reads arrivals without
derates, brings each tap to just under the target, and then puts a chain of
delay buffers between every leaf net that is still more than 8 ps early and
its flops (``delay_chain`` in ``flow/mlse_top/leaves.tcl``)::

  balance: tile clock pins at 309.6 ps, target for the top's flops 514.6 ps
  balance: the top's 839 flops of clk at 505.5 to 547.8 ps (target 514.6)

Slew on long nets
-----------------

Run 5's worst slew was a coefficient net of about 285 um up the central
channel with one buffer at its middle. Repair after global routing now
limits every wire to 100 um (``repair_design -max_wire_length 100`` in
``flow/mlse_top/route_repair.tcl``), which put 1,715 buffers on 826 nets.

Drop on VDD
-----------

See design review R21: M8 and M9 at 1.8 um on a 6 um pitch, and the bump
pads fed along the whole length of the straps under them. The grid passes
the deck on the 429 of 2,142 windows that run 6's sign-off drew.

Clock slew after run 6
----------------------

Run 6's sign-off left one register clock pin over 60 ps at TT::

  fail slew/func/TT: 80.609 ps (at most 60), bank.commit_ack_sync.stage1$_DFF_P_/CLK

That flop is the only load of ``clock_leaf_26``, a far-leaf buffer that
``split_far_leaves`` places halfway, about 100 um from it. The ECO stage
(``make top-eco``, ``flow/mlse_top/eco.tcl``) split such loads again, repaired
hold at a 15 ps margin and slew at 20%, destroyed every signal wire and
routed again on the kept guides::

  eco: clock_far_0 takes 1 loads of clock_leaf_26_net
  eco: 108 hold buffers and 2 other new cells inserted, 0 cells resized
  eco: router markers 1872 after the first pass, 0 at the end
  eco after: 0 register clock pins over 55 ps of slew

Results
=======

Sign-off figures come from ``signoff run signoff/mlse_top.toml --record``
on run 6 and on run 7 (``runs/signoff.csv`` holds run 7's). Clock and drop
figures come from ``tests/targets`` on each run's sign-off netlist and
parasitics, and from ``make top-clock-report`` where named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5
     - Run 6
     - Run 7 (ECO)
   * - setup, worst at SS
     - +137.9 ps
     - +218.3 ps
     - +219.3 ps
   * - hold, worst at FF
     - -9.9 ps (shift)
     - +2.5 ps
     - +8.6 ps
   * - pins over the slew limit
     - 9, worst 0.468 ns
     - 0
     - 0
   * - register clock pins over 60 ps at TT
     - 6, worst 74.6 ps
     - 1, 80.6 ps
     - 0
   * - top's VDD / VSS drop
     - 2.21% / 1.74%
     - 0.98% / 1.18%
     - 0.98% / 1.18%
   * - drop per placement, 1.25 x (top + tile)
     - VDD 3.07 to 3.14%
     - VDD 1.52 to 1.59%, VSS 1.83 to 1.90%
     - VDD 1.52 to 1.59%, VSS 1.83 to 1.90%
   * - DRC
     - not run
     - passes, 429 of 2,142 windows drawn
     - passes, 429 of 2,142 windows drawn
   * - flat insertion at SS / TT / FF
     - 529.2 ps at SS
     - 513.0 / 420.8 / 377.2 ps
     - 512.1 / 420.0 / 376.9 ps
   * - flat skew at SS / TT / FF
     - 112.8 ps at SS
     - 54.0 / 47.1 / 47.5 ps
     - 53.1 / 46.2 / 47.1 ps
   * - tile clock pins, spread at SS / TT / FF (``top-clock-report``)
     - 18.1 ps at SS
     -
     - 9.2 / 8.5 / 8.0 ps
   * - flat timing, func at SS
     - +6.1 / +6.2 ps (run 4)
     - +70.5 / +20.4 ps
     - +70.5 / +20.4 ps
   * - flat timing, hold at FF, func / shift
     - -16.6 / -16.6 ps (run 4)
     -
     - +7.4 / +7.4 ps
   * - workload power at TT
     - 304.6 mW
     - 305.3 mW
     - 305.3 mW
   * - hold buffers (tree, global route, ECO)
     - 2,913 + 186
     - 2,948 + 231
     - 2,948 + 231 + 108
   * - verdict
     - FAIL
     - FAIL (stale pending rows, one clock slew pin)
     - SIGNOFF PASS

The three parts of the clock budget at SS, TT and FF on run 7: the tile's
own skew is 27.7, 27.8 and 30.0 ps (budget 40), the tile pins lie within
9.2, 8.5 and 8.0 ps of each other (budget 15), and the top's flops span
468.2 to 522.3 ps at SS against tile flops of 466.5 to 514.4 ps, 381.3 to
428.3 against 382.4 to 428.1 ps at TT, and 336.3 to 379.2 against 339.1 to
384.9 ps at FF. The tile-flop range of ``top-clock-report`` is the tile
pin's arrival plus the tile view's clock tree paths, which carry the view's
derates, and the report reads the flow's own extraction.


Hold buffers did not fall: 2,948 at the clock tree stage and 231 after
global routing on run 6, against 2,913 and 186 on run 5. On the clock tree
trial of this round (run 5's placement, the new tree), counted by the pin
that each chain ends on, most of them sit on the scan inputs of the top's own
flops (447 chains on ``bank.coef_word``, 118 on ``packer.llri``), where one
flop's output reaches the next flop's scan input with no logic between them
and the flow repairs hold to a 30 ps margin at FF. None ends on a tile's
sample or coefficient pin, and 12 end on a tile's scan input.

Not run or open
===============

- The top's latest flops, the core reset copies behind far-leaf clock
  buffers, lie 8 ps after the tile flops' range at SS (``make
  top-clock-report``), against the budget that they lie inside it. Flat skew
  passes with 47 ps to spare.
- Run 6's sign-off still listed pending rows for slack, electrical and drop,
  which it had closed, so it failed on those rows. The first sign-off of
  run 7 was stopped after its clocks check, for the same reason on the clock
  slew row. The second was stopped by the kernel for lack of memory, while
  its mutant proofs ran beside the scan simulation's build and the flat
  clock checks. The third is the one recorded.
- Run 6's flat timing was run only in ``func`` at SS. Run 7's flat clock
  check first read the parasitics of the sign-off attempt that was stopped
  for memory; it was run again on the recorded sign-off's and gave the same
  figures at all three corners.
- The tile's ECO file has not been run. ``make signoff`` was not run end to
  end; its steps were run one by one here.
