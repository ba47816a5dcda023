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

Not run in this trial: detailed routing, extraction and sign-off. The top
built on the final tile views with this setting is recorded below once run.
