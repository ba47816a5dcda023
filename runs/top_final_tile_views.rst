================================
Top on the final tile views
================================

The layout of the run record *Wanted competitors* had its top placed and
routed on the tile's views from before the tile's ECO stage, with the tile
cell of the top's GDS replaced by script before sign-off, and flat timing in
``shift`` at FF missed hold at one scan output::

  FAIL hold  worst    -13.8 ps, total       -13.8 ps, ring_reset.reset_sync.sync_out$_DFF_P_/QN -> scan_out[42]

The top's sign-off, on the tiles' views, passed that output. Flat timing
counts the port budgets from the mean clock arrival over every flop of the
die, the tiles' included, so it reads the scan outputs against a later
reference. The top's ECO stage (``flow/mlse_top/eco.tcl``) now repairs hold
with the scan outputs' minimum delay raised by 20 ps, and restores it before
the slew repair.

``RECORD=1 make signoff`` at commit b85937f rebuilt the top's routing, final
and ECO stages on the tile's final views and GDS (placement and the clock
tree had already been built on those views), reused the tile's stages,
whose inputs were unchanged, and ran both sign-offs, the own checks and the
hand-off views. It ended ``14 passed, 3 failed``: the two sign-offs are OPEN
(tile on its size, top on ``levels``) and ``clock-tile`` misses the plan's
budgets at SS, each listed in ``signoff/pending``. Both sign-offs were
recorded in ``runs/signoff.csv``.

Top
===

Global routing reached 0 overflow, and detailed routing went from 2,220
violations after the first pass to 0 after five. The ECO stage printed::

  eco before: slow setup 80.6 ps, hold 28.0 ps
  eco before: fast setup 376.4 ps, hold 5.0 ps
  eco: 69 hold buffers and 5 other new cells inserted, 0 cells resized
  eco: router markers 2235 after the first pass, 0 at the end
  eco after: slow setup 62.6 ps, hold 32.1 ps
  eco after: fast setup 376.7 ps, hold 14.0 ps

Sign-off ended::

  SIGNOFF OPEN mlse_top (not signed off): 28 passed; open: levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Wanted competitors
     - This run
   * - top setup at SS
     - +80.6 ps
     - +62.6 ps (coefficients to tile 7)
   * - top hold
     - +7.4 ps
     - +9.6 ps (``shift`` at FF, ``scan_in[0]``)
   * - ``scan_out[42]`` output hold, ``shift`` at FF, sign-off
     - passed
     - +33.4 ps
   * - flat timing, ``shift`` at FF, hold
     - -13.8 ps
     - +10.1 ps (inside tile 2)
   * - flat timing, ``func`` at SS, setup and hold
     - +5.6, +31.5 ps
     - +5.6, +31.3 ps
   * - flat insertion and skew at SS
     - 581.1, 79.1 ps
     - 573.7, 71.2 ps
   * - tile clock pins at SS
     - 317.6 to 334.0 ps, 16.4 ps apart
     - 316.3 to 335.6 ps, 19.3 ps apart
   * - top flops against tile flops at SS
     - 502.0 to 581.1 against 511.6 to 571.0 ps
     - 502.6 to 573.7 against 510.3 to 572.5 ps
   * - IR drop, VDD and VSS
     - 1.09%, 1.30%
     - 1.09%, 1.30%
   * - power at TT
     - 414.4 mW
     - 414.4 mW
   * - top's own instances
     - 11,789
     - 11,770

DRC ran on 562 of the die's 2,808 windows with no violation judged, LVS
passed, and mutants were 26 of 30 and 18 of 20. Flat timing passes in both
modes at SS and FF, the per-placement drop (VDD 1.58 to 1.74%, VSS 1.86 to
1.96%), SLVT share (die 16.9%), floorplan, four-state reset simulation and
scan shift through all 43 chains (2,302 cycles) pass on the final netlists,
and the fault inputs fail as they must. The hand-off views were written
from these two sign-off runs and read back.

Tile
====

The tile's stages were not rebuilt. Its sign-off gave the figures of the
run record *Wanted competitors* again (OPEN on the size, setup +5.6 ps,
hold +10.1 ps, 51.1 mW) and was recorded. The first run of this round,
without ``RECORD=1``, failed ``record`` because ``runs/signoff.csv`` still
held release 1.0's figures.

The top's pin spread grew from 16.4 to 19.3 ps at SS with the new routing,
and ``clock-tile`` still misses at SS (240.8 ps and 43.5 ps against 230 and
40). Neither was worked on in this run.

Not run: a build from an empty ``build/`` folder, the ``--release`` runs,
and a second draw of DRC windows.

.. image:: top_final_tile_views.png
