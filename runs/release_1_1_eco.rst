==========================================
Release 1.1: rounding ECO, first attempts
==========================================

Release 1.1 rounds each LLR half away from zero (the specification's section
on symbol decision and LLRs) and is made as an ECO on release 1.0's
databases. The machine was replaced before these runs, so release 1.0 was
rebuilt first from commit b6addb6 (``make tile-views``, ``make top-eco``).
The top's ECO stage printed the same lines as in the release 1.0 record
(108 hold buffers and 2 other new cells, 1,872 router markers after the
first pass, 0 at the end), and the tile's stage hashes matched.

Function
========

The patched RTL, model, generator, benches and cases (``make llr-source``)
were run through ``signoff run --only lock,design,bench,mutants,coverage`` on
both 1.1 configurations, and through ``make llr-model`` and
``make llr-symmetry``.

.. list-table::
   :header-rows: 1

   * - Check
     - Tile
     - Top
   * - bench runs
     - 12 of 12 pass (new run ``rounding``, g = 24)
     - 12 of 12 pass
   * - coverage, lines and branches
     - 313 of 313, 72 of 72
     - 367 of 367, 86 of 86
   * - mutants, default draw
     - 29 of 30, 20 of 20
     - 26 of 30, 18 of 20
   * - mutants, ``--seed 2`` (mutants alone)
     - 27 of 30, 20 of 20
     - 28 of 30, 16 of 20
   * - values with p = 8 mod 16, positive and negative
     - ``rounding`` 1,715 and 1,655, ``workload`` (g = 10) 1,867 and 1,839
     - ``registers`` (g = 40) 11,316 and 11,264, ``workload`` (g = 9)
       1,505 and 1,472

On release 1.0's ``llr_former`` the patched benches fail (tile ``rounding``
1,205 errors, ``workload`` 5,666, first at v = 3, g = 24: 4 where 1.1 gives 5),
and ``make llr-symmetry`` fails with 19,723 errors in 163,840 LLRs, at the 240
scales that are not multiples of 16 and at none of the others. The model's
new checks fail on the release 1.0 model (first at v = -63, g = 1).

Survivors of the default draw: tile 14 and top 1, 22, 26, 90 and 99 are the
release 1.0 survivors at the same lines, read in *Release 1.0*. Top 10 is
new: bit 4 of the bias stuck at 0 in ``product + bias``. The bias is
8 - s, 01000 or 00111, so that bit is 0 in every cycle and no output can
differ. No drawn mutant reached the rounding otherwise. Five rounding
mutants tried outside sign-off (a bias of 8, 7 - s, 9 - s, 12 - s, the sign
taken from bit 5) were each caught by ``workload``, ``core_reset`` and
``make llr-symmetry``. The survivors of the ``--seed 2`` draw (tile 9, 22,
28; top 3, 29, 91, 93, 94, 105) have not been read yet.

Tile ECO
========

``make llr-tile-synth`` synthesizes the patched copy as the tile is
synthesized. The whole synthesis also changed ``acs_array`` (16,509 to
15,823 cells) and ``sova_window`` (8,060 to 8,081), whose RTL is the same,
while release 1.0 synthesized again came out byte for byte the same. So the
netlist named as files.synth is release 1.0's with module ``llr_former``
(2,945 to 3,112 cells) taken from the patched synthesis, and the target
fails if any other module or source differs.

``make llr-tile-eco`` on the routed release 1.0 tile found the 30 LLR output
registers by their ports, and traced the new and old fan-in cones to
register outputs and the ``scale`` port::

  llr eco: before: LLR registers: setup 220.0 ps (slow), hold 76.5 ps (fast)
  llr eco: before: design: WNS 67.7 ps, TNS 0.0 ps (slow), hold 7.4 ps, hold TNS 0.0 ps (fast)
  llr eco: new cone: 2512 cells, 43 leaf nets
  llr eco: old cone: 2231 cells, 2215 of them serve only the LLR registers, 16 are shared

The new cells were legalized with every start cell locked (0 moved, 0
resized), and no setup repair was needed (LLR setup 132.0 ps on placement
estimates). 56 nets with changed pins and the 2,512 new nets were left to
route.

Routing did not converge. Five runs (logs kept under
``build/llr_rounding/try``, not committed) varied the order of pin access and
global routing, unrouted the 2,569 nets that cross the new cells' area as
well, and connected the new cells' supplies. Global routing left 191 to 482
edges of overflow with ``-allow_congestion``. Each detailed route passed
about 870,000 markers at 30% of its first pass, used 27 to 29.5 GB, and the
last ended the pass at 2.26 million markers and then crashed::

  Completing 30% with 870054 violations.
  Completing 100% with 2261258 violations.
  Error: checkConnectivity break, net _011_
  make[1]: *** [/opt/orfs/flow/Makefile:839: run] Error 139

The breaks are on nets that the ECO did not touch, so the router does not
take the kept wires of unchanged nets as they are. The top's ECO stage met
the same (145,000 markers with kept wires) and destroys every signal wire,
which would change every wire of the tile and is not taken here.

Next
====

Route the 2,568 changed and new nets in a session of their own, from the
patched DEF with every other net held as special wires, and put their
wiring back into the database. Then fill, extraction, the ECO's views,
sign-off of both 1.1 configurations (the tile's [frozen] table with its
removed cells, goals on cells added and nets rerouted from the 2,512 cells of
the new cones), and the own checks on the 1.1 data. ``signoff/pending``
holds the item as ``llr-rounding-eco``.

DRC windows of release 1.0
==========================

``signoff run --only drc`` on release 1.0's configurations, read back by
``eco/llr_rounding/drc_windows.py``, drew 40 of the tile's 196 windows and 429
of the top's 2,142, each passing. The 1.1 sign-off with ``--seed 2`` has not
run, so the two draws together are not counted yet. The windows of each
draw, as column and row of the 10 um grid, are in
``runs/release_1_0_drc_windows.txt``.

The ``--seed 2`` survivors were read against the mutated netlists, and none
has a new test yet: tile 22, top 29 and top 93, 94 and 105 change no output
by that reading; tile 9 makes ``STATUS`` follow the core side earlier, still
inside the specification's 16 ring cycles; tile 28, top 3 (a best-state flag
that ignores one state) and top 91 (the commit acknowledge 4 cycles after
``coef_ld`` instead of 8) look catchable by stimuli that were not built or
run. The reading also found that the specification does not say what
``STATUS`` shows during a core reset, while the tile bench expects the value
from before the reset.
