===========
Release 1.0
===========

Release 1.0 is commit aa6ef10. A clean clone of it, with an empty
``build/``, ran::

  RECORD=1 RELEASE=1 make signoff

from 12:46 on one machine of 15 cores and 48 GB. The run builds the tile from
RTL to its views, signs it off with ``--record`` and again with
``--release``, builds the top from RTL through its ECO stage on the tile's
views, signs it off both ways, runs the project's own checks on the final
data and builds the hand-off views from the release runs. Sign-off was
version 1.6d.

An earlier attempt of this run was stopped when its machine was shut down
during the tile's detailed route. The run recorded here started again from an
empty ``build/``.

Checks
======

The times are those of ``build/release/NAME.verdict``. The tile's sign-off
runs shared cores 0 to 7 with nothing else, beside the top's flow on cores 8
to 11. The top's recorded sign-off ran on cores 0 to 7 and its release run on
cores 8 to 14, from 30 minutes after it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - ``tile-build`` (``make tile-views``)
     - pass
     - 6,712 s
   * - ``tile-signoff`` (``--record``)
     - SIGNOFF PASS, 27 passed
     - 1,272 s
   * - ``tile-utilization`` (``make tile-check-final``)
     - pass
     - 30 s
   * - ``tile-release`` (``--release``)
     - SIGNOFF PASS, 28 passed
     - 1,161 s
   * - ``top-build`` (``make top-eco``)
     - pass
     - 7,102 s
   * - ``top-signoff`` (``--record``)
     - SIGNOFF PASS, 29 passed
     - 6,509 s
   * - ``top-release`` (``--release``)
     - SIGNOFF PASS, 30 passed
     - 7,324 s
   * - ``top-clock`` (``make top-clock-report``)
     - pass
     - 91 s
   * - ``target-clock-tile``
     - pass
     - 157 s
   * - ``target-clock-flat``
     - pass
     - 1,046 s

The script runs the own checks one after another on cores 0 to 7 after the
recorded sign-off, and builds the hand-off views last. To finish sooner, the
own checks after flat timing and the hand-off views were also started outside
the script as soon as the release runs ended, with the script's own targets
and arguments, on cores 8 to 14 and on the same databases, while the
script's flat timing ran. The table gives those runs' results, and flat
timing's from the script.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - ``target-flat-timing`` (run by the script)
     - pass in ``func`` and ``shift`` at SS and FF
     - 3,624 s
   * - ``target-vt``
     - pass
     - 11 s
   * - ``target-floorplan``
     - pass
     - 2 s
   * - ``target-ir``
     - pass
     - 4 s
   * - ``target-faults``
     - pass (each check fails on its bad input)
     - 252 s
   * - ``reset-netlist``
     - pass
     - 610 s
   * - ``scan-shift``
     - pass, 43 chains of the top and 5 of the tile
     - 525 s
   * - ``simulation-faults``
     - pass (the scan and reset simulations fail on their bad inputs)
     - 208 s
   * - ``handoff`` (``make handoff`` from the ``--release`` runs)
     - pass, every view read back
     - about 10 minutes

The script then ran the same checks itself on cores 0 to 7, with the same
results (``reset-netlist`` 762 s, ``scan-shift`` 209 s, ``simulation-faults``
199 s, ``handoff`` 105 s with the views already built), and closed with::

  checks 36568 s in all, run 26781 s

  19 passed, 0 failed

Both ``--release`` runs passed their ``record`` check (20 of 20 items), which
compares their figures with ``runs/signoff.csv``. DRC took most of the top's
time (6,502 s of the recorded run and 7,316 s of the release run, which ran
side by side on 8 and 7 cores).

Rebuild against the earlier runs
================================

Every figure that sign-off prints for the tile equals that of the tile run
of *Tile: delay ahead of the early gates* (setup +67.7 ps, hold +7.4 ps,
37.508 mW, 354,147 um of wire), and every figure of the top equals that of
top run 7 in *Top third route* (setup +219.3 ps, hold +8.6 ps, 305.27 mW,
285,038 um of wire). ``--record`` wrote both levels' rows of
``runs/signoff.csv`` with the values that they held.

The top's flow printed the same lines as top runs 6 and 7::

  balance: tile clock pins at 309.6 ps, target for the top's flops 514.6 ps
  balance: the top's 839 flops of clk at 505.5 to 547.8 ps (target 514.6)
  eco: clock_far_0 takes 1 loads of clock_leaf_26_net
  eco: clock_far_1 takes 12 loads of clock_leaf_23_net
  eco: 108 hold buffers and 2 other new cells inserted, 0 cells resized
  eco: router markers 1872 after the first pass, 0 at the end

``make top-die-picture`` on the release run's databases wrote a PNG that is
byte for byte the picture of top run 7 (``runs/top_third_route.png``).

Sign-off's own lines
====================

Tile::

  pass drop/VDD 0.299 % (at most 0.4), 2.09 mV at clkbuf_4_11__f_clk_regs (124.848, 109.35)
  pass drop/VSS 0.34543 % (at most 0.4), 2.42 mV at clkbuf_4_3__f_clk_regs (81.108, 28.62)
  pass all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
  pass control 100 % (at least 70), 20 of 20 caught (7 others proved equivalent)
  note: the deck ran on 40 of the die's 196 windows; --seed draws others

Top::

  pass setup/func/SS 0.21927 ns (at least 0), loader.coef_register.q[27]$_DFF_P_/QN to pair_tile[7].tile/coef[27]
  pass hold/func/FF 0.014663 ns (at least 0), ring_reset.reset_n_copies[0]$_DFF_P_/QN to bank.stop_core.ring_out[16]$_SDFF_PP0_/SI
  pass slew/func/TT 38.978 ps (at most 60), samples.captured_i[1]$_DFF_P_/CLK; 0 of 1394 pins over
  pass drop/VDD 0.97671 % (at most 2), 6.84 mV at pair_tile[4].tile (93.12, 374.697)
  pass drop/VSS 1.1756 % (at most 2), 8.23 mV at pair_tile[5].tile (240, 374.313)
  pass all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
  pass control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
  note: survivors were not tried for differences that no output uses: the design is too large
  note: the deck ran on 429 of the die's 2142 windows; --seed draws others
  pass opens 0 of 11847 nets open

Surviving mutants
=================

Sign-off lists one survivor at the tile and five at the top. They were read
against the RTL as follows. No test catches any of them.

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - Reading
   * - tile 14
     - bit 1 of the sum of the two rotation products stuck at 1, ahead of
       the rounding constant 256 (``rtl/proj_frontend.sv`` line 236)
     - where bit 1 is 0 the change only sets it, and 256 has no bit below
       bit 8, so no carry moves and only bit 1 of the sum changes, while
       only bits from bit 9 up are kept; equivalent, but sign-off's proof
       gave no verdict
   * - top 1
     - bit 2 of a distance stuck at 0 at the input of ``distance < 0``
       (``rtl/bm_array.sv`` line 35)
     - a signed compare with zero reads the sign bit alone; equivalent
   * - top 22
     - bit 0 of the negated product inverted, ahead of the rounding
       constant 512 (``rtl/proj_frontend.sv`` line 93)
     - 512 has no bit below bit 9, so only bit 0 of the sum changes, and
       only bits from bit 10 up are kept; equivalent
   * - top 26, 90, 99
     - the path-metric reset of one tile (``rtl/acs_array.sv`` line 84):
       its reset input stuck at 0 (26), or its reset value stuck at 1 (90,
       99)
     - sign-off's own proofs at the tile found the same changes to that
       line equivalent in its draw there (tile mutants 96, 99, 100, 102,
       105, 112 and 115); at the top it tried no survivor for equivalence

Own checks and exit criteria
============================

Every own check gave the figures of top run 7. Flat timing in ``func`` at SS
reads setup +70.5 ps and hold +20.4 ps, and hold at FF is +7.4 ps in both
modes. The flat
clock tree reads 512.1, 420.0 and 376.9 ps of insertion and 53.1, 46.2 and
47.1 ps of skew at SS, TT and FF, and the tile alone 27.7, 27.8 and 30.0 ps of
skew. SLVT is 17.6% of the tile's instances, 7.5% of the top's own and 17.4%
of the die's 619,265. Every tile is R0 with 8.64 um channels.

The static drop at each of the eight placements at 1.25 times peak power, on
both rails, is in :doc:`release_1_0_drop`, written by
``tests/targets/ir_placements.py --table`` from the release run's sign-off
reports: at most 1.59% on VDD (tiles 0, 2, 3, 4 and 5) and 1.90% on VSS
(tiles 1 and 5), against 3%.

The scan shift simulation (``make -f tests/sim/Makefile scan-sim``) ran on
the final netlists of the release run and flushed every chain with no
compared bit wrong::

  SCAN PASS: 43 chains, 1834 shift cycles
  SCAN PASS: 5 chains, 1834 shift cycles

The first line is the top's netlist with the eight tiles' under it, the
second the tile alone. The four-state reset simulation on the top's final
netlist printed ``RESET CHECK PASS`` after 1,263 core cycles and 145 ring
cycles.

The hand-off views' read-back (``build/handoff/sources.txt`` and the
read-back logs) names the two ``--release`` runs as their sources, both
SIGNOFF PASS with no check left out, and gives the figures that
*Integration notes* quotes for top run 7::

  abstract: outline 336.000 x 624.000 um, sign-off's die 336.000 x 624.000 um
  abstract: 519 signal pins, 0 netlist ports without a pin, 0 pins not in the netlist
  sign-off: clk register arrival 512.0 ps late at SS
  worst setup through the view at SS: +317.8 ps, block/llrw[35] -> llrw[35]
  readback liberty: PASS

Not run or open
===============

- The plan's clock budget that the top's flops lie inside the tile flops'
  range is missed, as on top run 7. ``make top-clock-report`` on the release
  databases::

    slow: tile pins 281.1 to 290.3 ps (spread 9.2), top flops 468.2 to 522.3 ps (mean 487.4, 839 flops)
    slow: tile flops 466.5 to 514.4 ps, top flops inside them: no

- DRC ran on the drawn windows only, 40 of 196 at the tile and 429 of 2,142
  at the top. No other draw was run.
- CI ran in a fresh clone of aa6ef10 with an empty HOME on cores 8 to 13
  beside the tile's flow: 14 checks passed in 1,295 s, against the aim of
  about 20 minutes.
