===================================
Top detailed routing and ring clock
===================================

The first routed run of the top (``runs/top_first_route.rst``) stopped in
detailed routing with 6,184 markers after two passes. This record covers
the cause, the placement and ring clock changes that followed, and a trial
of them on the previous tile views (146.88 um tile, die 384 x 672 um).

Where the markers were
======================

One router pass on the globally routed database, with its marker file
(``detailed_route -droute_end_iter 1 -output_drc``), gave 5,206 markers.
Sorted by place, 4,925 of them lay in the west strip, at x 8 to 16 um and
y 24 to 72 um, beside tile 0::

  west 4925, vertical channel 145, horizontal channels 86, south 40, east 10

The box of 10 x 50 um there held the coefficient bank and the ring reset
logic. Its cell area grew stage by stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells in the box
     - Cell area
   * - global placement
     - 1,042
     - 34%
   * - detailed placement
     - 1,844
     - 56%
   * - clock tree and hold repair
     - 2,213
     - 66%
   * - global routing
     - 2,238
     - 66%

The detailed placer keeps other cells out of the 6.48 um bands that hold
the sample registers beside each tile, so the cells that global placement
had put there were pushed west into the strip. A cell beside a tile has no
M2 to M6 to its east, and at 66% the strip could not be routed. The global
router reported no overflow, because its cells are larger than the strip's
local crowding.

Placement change
================

The top's cells fill a few percent of its core, so the placement density
is now 0.35, every cell gets two sites of padding in global and detailed
placement, and the placement optimizer is off, because it ignored the
padding::

  [WARNING DPL-0011] Padding check failed (5).
  [ERROR DPL-0033] detailed placement checks failed.

The same box then read 17% after global placement, 24% after detailed
placement and 27% after the clock tree.

Ring clock
==========

With the new placement the hold repair after the tree inserted 3,251
buffers, against 1,224 before, and stalled on the ring stop's registers::

        0 |       0 |       0 |            0 |    +0.0% | -477.925 | -19124.131 | bank.stop_core.ring_out[27]$_SDFF_PP0_/D

The tree builder had cloned the tap of the ungated ring registers twice,
because the tiles' ring reset copies sit under their tiles, up to 470 um
from the tap. The clones were not among the nets given to the builder, so
they got no tree, and one of them drove 43 registers over one net::

   845.8  884.1 ^ clone_1_clock_ring_flops/Y (BUFx16f_ASAP7_75t_SL)
   403.7 1287.9 ^ bank.stop_core.ring_out[27]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)

Each tile's reset copy now hangs on the buffer under that tile's
``ring_clk`` pin, and no tap is cloned. The row chain still reached the
pins in ring order, from 163.0 ps at tile 0 to 393.6 ps at tile 7 at the
slow corner, so each tile-to-tile ring path needed hold buffers. Every pin
is now delayed to the latest, and both ring taps of the top to the pins
plus the tile view's ring insertion:

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, placement parasitics)
     - Taps cloned
     - Reset copies on the row chain
     - Copies on the pin buffers, pins balanced
   * - tile ``ring_clk`` pins
     - 245.1 to 431.7 ps
     - 213.1 to 605.6 ps
     - 390.5 to 399.5 ps
   * - top's ring registers
     - 338.0 ps
     - 215.7 ps
     - 476.6 and 481.4 ps
   * - delay buffers on the ring clock
     - 16
     - 2
     - 100
   * - hold buffers after the tree
     - 3,251
     - 1,184
     - 1,032
   * - worst hold before repair
     - -477.9 ps
     - -275.2 ps
     - -59.9 ps

The hold buffers left are mostly on the sample inputs, whose minimum input
delay of 0 counts from the mean clock arrival of the top's flops.

Detailed routing trial
======================

The trial ran the router on the reset copies hung on the row chain (the
middle column above), with the new placement:

.. list-table::
   :header-rows: 1

   * - Router markers
     - First routed run
     - Trial
   * - first pass
     - 9,443
     - about 2,700
   * - after the second pass
     - 6,184
     - about 600
   * - after the twentieth pass
     -
     - 102

The trial was stopped in its twentieth pass, because the tile's own router,
running beside it, was killed for lack of memory (a third job held 16 GB).
It shows that the router converges; the remaining markers and the routed
timing are judged on the run with the new tile.

Not run
=======

No final database or GDS came from the trial, and the placement with
balanced ring pins was taken through global routing only.
