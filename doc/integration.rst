=================
Integration notes
=================

Linz-MLSE is the joint two-carrier MLSE detector of the gateway receiver.
Each of its eight tiles separates a QPSK wanted carrier from an overlapping
8PSK interferer at one joint symbol per cycle of an 850 MHz clock, and the
top packs their 6-bit LLRs onto two valid-only streams for the wanted and
interferer decoders. Each wanted LLR is limited by the best competing path
through another interferer label, and every LLR is rounded half away from
zero, as the detector specification gives them (sections Add-compare-select
and Symbol decision and LLRs).

The block is one hard macro, ``mlse_top``, of 384 x 720 um in ASAP7. It
contains eight copies of the hardened tile ``mlse_tile``, every copy R0, in
an array of two columns and four rows with 8.64 um channels between them.
The tile is 164.16 um square. Its synthesized netlist has 97,121 cells and
11,829 um2 of cell area, which grows by about 1.10 with scan, the clock tree
and repair, so 54% routed utilization needs a core of 155.2 um a side. With a
1.08 um margin on each side the outline rounds up to 19 steps of 8.64 um. Two
tile columns and a channel between the 24 um west strip and the 16 um east
strip give 377 um, and four tile rows and three channels between the 12 um
south and 6 um north margins give 700.56 um, both rounded up to the 48 um bump
pitch.

Both levels are built from the RTL. The figures below are those of the
layout of the run records *Tile: copies of far branch points* and *Top clock
on M6 and M7*, read from the sign-off runs of both levels and from
``tests/targets`` on their parasitics, unless a paragraph names another
source. The tile was routed to 50.6% utilization, because the growth after
synthesis came out below the 1.10 assumed. The block has not passed
sign-off (Open items).

Views
=====

``make handoff`` writes the views of ``mlse_top`` into ``build/handoff``. It
builds the tile's views first (``make tile-views``) and takes the rest from
the top after its ECO stage in ``build/mlse_top/eco/results`` and from the
sign-off runs of both levels in ``build/signoff/mlse_top`` and
``build/signoff/mlse_tile``.
The views must be those of the layout that sign-off judged, so
``build/handoff/sources.txt`` names the two sign-off runs with their
verdicts, and the target fails unless every database, tile view and SDC
that a run read has the checksum that the run recorded. Nothing in
``build/handoff`` is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Corner or mode
     - File
     - Written by
   * - GDS
     -
     - ``mlse_top.gds``
     - the top's ``6_final.gds``, copied once every cell under ``mlse_tile``
       is found with the same shapes as in the tile's GDS, or merged with the
       tile's GDS in KLayout when the tile's cell is empty
   * - LEF abstract
     -
     - ``mlse_top.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on ``6_final.odb``, with
       the M9 straps under the bump pads as supply pins and the obstructions
       over the whole die
   * - Liberty
     - SS, TT, FF
     - ``mlse_top.slow.lib``, ``mlse_top.typical.lib``, ``mlse_top.fast.lib``
     - ``write_timing_model`` in one OpenROAD session a corner, with that
       corner's cell libraries, the tile's view and sign-off's parasitics
       only, from the ``func`` SDC with ``scan_en`` free and without driving
       cells
   * - netlist
     -
     - ``mlse_top.v``, ``mlse_tile.v``
     - the top's netlist from sign-off (``layout/final.v``), and the tile's
       ``6_final.v``, which must equal the tile sign-off's netlist
   * - SPEF
     - SS, TT, FF
     - ``mlse_top.slow.spef`` to ``mlse_top.fast.spef``, and the same for
       ``mlse_tile``
     - copies of the parasitics that sign-off extracted for each level
   * - SDC
     - ``func``, ``shift``
     - ``mlse_top.func.sdc``, ``mlse_top.shift.sdc``, ``mlse_tile.func.sdc``,
       ``mlse_tile.shift.sdc``
     - ``flow/lib/plain_sdc.tcl`` from ``constraints/``, on the layout and
       SS parasitics of each level's sign-off run

The SDC files of the hand-off are plain SDC that OpenSTA reads without the
sign-off tool installed (``flow/lib/plain_sdc.tcl``). Each states the
reference pins of the port budgets as sign-off chose them on the signed-off
layout at SS.

The Liberty views model the ``func`` mode. ``scan_en`` is free in them, so
the scan ports keep their arcs, but the ``shift`` clocking, with the ring
domain on ``clk``, is not modelled. ``write_timing_model`` leaves out the
SDC's 5% derates (a view written without them is the same file), and each
output has one clock-to-output arc for the early and the late analysis, so
the views read optimistic (see below).
Port timing with derates at the chip level is therefore done flat, with the
netlists and SPEF of both levels. The top's ``func`` SDC sets its input
drivers unconditionally, unlike the tile's, so the view sessions skip
``set_driving_cell`` while they read it, and stop if a driver remains,
because ``write_timing_model`` would add the driver to every arc.

Sign-off writes the same parasitics for all three corners, so the three SPEF
files of a level are the same.

``write_abstract_lef`` gives every shape of the supply grid down to M1 as a
supply pin, and ends its obstructions at the last shape, short of the north
edge. The abstract has instead two M9 straps under each bump pad as pins, 120
shapes on each net, and obstructions on every layer over the whole die.

In the top's GDS, every standard cell and via that both levels use holds
each of its shapes twice, because the flow merges in the tile's GDS, whose
cells have the same names. The two copies are the same, and the hand-off
compares cells by their sets of shapes. The GDS labels the 519 signal pins
but not VDD and VSS.

Read-back
---------

``make handoff-readback`` reads every view once with the tool that would use
it: KLayout for the GDS (``tests/handoff_readback.py``), OpenROAD for the LEF,
and OpenSTA for the Liberty, the netlists and the SPEF
(``tests/handoff_readback.tcl``). It exits with 2 when a view is missing and
with 1 when a view cannot be read or does not match the netlist's ports. It
checks the GDS for one top cell with the die's outline, eight filled tile
copies and a label on every port, and the LEF for the outline, a pin on every
port and supply pins on M9 only. It links each Liberty view in a context of
its own, reads the tile's netlist with its SPEF at each corner, and the top's
netlist with the tile's under each copy and the top's SPEF at each corner,
where every driver with a load must be annotated. A LEF cut short stops the
read-back with ``ODB-0292``, and a Liberty view cut short with a syntax error.

The Liberty figures come from the views in a context with propagated
clocks, the ``func`` port budgets and the SDC's drivers and loads, setup
from the SS view and hold from the FF view. Sign-off counts the budgets
from a register's clock arrival, which its reports give as 549.6 ps late
for ``clk`` and 529.0 ps late for ``ring_clk`` at SS, and 300.6 ps early for
``ring_clk`` at FF, and the context counts from the same arrivals. The
ports compared are the first data inputs of sign-off's SS setup report and
FF hold report. Its SS hold report starts at no input port, and its FF hold
report at none of ``clk``, so the hold of the ``clk`` inputs is not
compared. Flat timing is ``tests/targets`` on the netlists and parasitics of
both levels, with the ``func`` SDC.

.. list-table::
   :header-rows: 1

   * - Figure
     - Views
     - Sign-off
     - Flat timing
   * - setup at SS at the first data input, required time at the port
     - ``ring_in[16]``: required 9,719.3 ps, slack +5,189.2 ps
     - required 9,659.3 ps, slack +5,129.1 ps
     -
   * - hold at FF at the first data input, required time at the port
     - ``ring_in[18]``: required 255.9 ps, slack +45.4 ps
     - required 275.0 ps, slack +26.2 ps
     -
   * - worst setup at SS and hold at FF through the view
     - setup +229.0 ps (``llrw[5]``), hold +45.4 ps (``ring_in[18]``)
     -
     -
   * - worst setup at SS and hold at FF of the block
     - ports only
     - setup +66.6 ps, hold +12.5 ps (both modes)
     - setup +4.5 ps (inside tile 0, on the wanted competitors' path), hold +11.7 ps (inside tile 4); across a tile's edge setup +31.8 ps (coefficients to tile 7) and hold +17.8 ps (LLRs of tile 2 to the packer)

Against sign-off the view reads 60.1 ps (setup) and 19.2 ps (hold)
optimistic at these ports, because it leaves out the derates. The outputs
read more optimistic in hold than the derate accounts for, since each output
has one clock-to-output arc for the early and the late analysis. The port
figures of flat timing are not compared. Flat timing counts the budgets from
the mean arrival over every flop of the die, the tiles' included, so its port
figures rest on another reference. Its worst paths lie inside the tiles or
cross their edges, where a view of the top cannot show them. The TT view and
the ``shift`` mode are read but not compared with sign-off.

Ports and budgets
=================

The block has two modes, ``func`` and ``shift``, and is timed in both.
Every input is timed as driven by a ``BUFx4_ASAP7_75t_L`` and every output
into a load of 4 fF. Input and output delays count from the mean arrival of
their clock at the block's own port registers, not from the clock pin, and
all minimum delays are 0 ps. The ports and registers themselves are specified
in the interface specification.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Direction
     - Clock
     - ``func``
     - ``shift``
   * - core clock
     - ``clk``
     - in
     -
     - 1,176 ps period
     - 10 ns period
   * - samples from the channelizer
     - ``smp_vld``, ``smp_i[63:0]``, ``smp_q[63:0]``
     - in
     - ``clk``
     - 410 ps input delay (35% of the period)
     - 410 ps input delay
   * - LLRs to the decoders
     - ``llrw_vld``, ``llrw[95:0]``, ``llri_vld``, ``llri[143:0]``
     - out
     - ``clk``
     - 650 ps output delay (55% of the period)
     - 650 ps output delay
   * - ring clock
     - ``ring_clk``
     - in
     -
     - 10 ns period, asynchronous to ``clk``
     - held low
   * - configuration ring
     - ``ring_in[27:0]``, ``ring_out[27:0]``
     - in, out
     - ``ring_clk`` (``clk`` in ``shift``)
     - 4 ns each way (40% of the period)
     - 4 ns each way
   * - resets
     - ``rst_n``, ``ring_rst_n``
     - in
     - asynchronous
     - pin to first synchronizer stage within 1,176 ps, no hold check
     - within 10 ns, no hold check
   * - mode
     - ``test_mode``, ``scan_en``
     - in
     - static
     - both held at 0
     - both held at 1
   * - scan
     - ``scan_in[42:0]``, ``scan_out[42:0]``
     - in, out
     - ``clk``, with the ring chains on ``ring_clk`` in ``func``
     - 392 ps each way (a third of the period)
     - 4 ns each way

In ``func`` the scan ports carry no data, but they keep a third of the
period on each side so that the paths to and from the tiles' scan pins stay
timed. The ring chains are bits 4, 9, 14, 19, 24, 29, 34, 39 and 42. The
reset bound covers only the path inside the block. ``test_mode`` and
``scan_en`` are not timed.

Pin positions
-------------

The pins lie on the die edge, west and east on M4 and south on M5, each
0.192 x 0.024 um. The positions below are pin centres, and the LEF abstract
gives each pin exactly. Row r holds pairs 2r and 2r + 1, and the rows are
172.8 um apart.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Position (um)
   * - ``clk``
     - south
     - x = 1.98
   * - ``rst_n``, ``ring_rst_n``, ``ring_clk``, ``test_mode``, ``scan_en``
     - south
     - x = 2.99, 3.52, 4.00, 4.52, 5.00
   * - ``ring_in[27:0]``
     - south
     - x = 5.48 to 19.02
   * - ``scan_in[42:40]``, ``scan_out[42:40]``
     - south
     - x = 19.50 to 22.00
   * - samples of row r
     - west
     - y = 28.43 to 159.76, and 172.8 um
       higher for each further row
   * - LLRs of row r
     - east
     - the same heights as the samples of the row
   * - ``smp_vld``
     - west
     - y = 353.29
   * - ``llrw_vld``, ``llri_vld``
     - east
     - y = 352.76 and 353.77
   * - scan chains of tiles 0 and 1
     - south
     - x = 110.08 to 171.76 and 282.88 to 344.56
   * - scan chains of tiles 2 and 3, 4 and 5, 6 and 7
     - west
     - y = 172.14 to 188.80, 344.94 to 361.60 and 517.74 to 524.51
   * - ``ring_out[27:0]``
     - west
     - y = 524.84 to 534.40

Clock
=====

``clk`` enters at the southwest corner, on the south edge 1.98 um from the
west edge, from the PLL beside the channelizer. A trunk runs to the centre of
the tile array, and an H-tree of equal branches reaches the eight tile clock
pins, which sit at the centre of each tile's south edge. The trunk and the
H-tree are routed with double spacing on M6 and M7. The top's own flops
hang on taps whose delay matches the tile insertion. ``ring_clk`` enters on
the south edge 4.00 um from the west edge and drives the ring domain through
the test clock mux.

The insertion delay and skew of ``clk`` over every flop of its domain are
read from the ``clk`` pin in flat timing of the eight tiles and the top,
with extracted parasitics and without derates. The limits are 590 ps of
insertion and 100 ps of skew at every corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - insertion
     - 566.4 ps
     - 458.6 ps
     - 402.1 ps
   * - skew
     - 78.0 ps
     - 61.7 ps
     - 52.8 ps
   * - tile clock pins
     - 307.5 to 322.8 ps
     - 254.5 to 267.3 ps
     - 227.3 to 238.8 ps
   * - tile's own skew, worst copy
     - 38.5 ps
     - 34.8 ps
     - 33.7 ps
   * - the tile flops
     - 495.7 to 549.5 ps
     - 403.4 to 451.1 ps
     - 356.2 to 401.4 ps
   * - the top's own flops
     - 839 flops, 488.5 to 566.4 ps
     - 396.9 to 458.6 ps
     - 349.3 to 402.1 ps

The plan's budgets put the tile clock pins within 300 ps of the port and
15 ps of each other, and the top's flops inside the tile flops' range. At SS
the pins lie up to 322.8 ps from the port and 15.4 ps apart, and the top's
own flops reach 7.2 ps before and 16.9 ps after the tile flops
(``top-clock-tree`` in ``signoff/pending``). The top's flops are balanced at
the clock tree stage on placement parasitics, which read the tile pins about
35 ps later than extraction does. ``make top-clock-report`` reads the flow's
own extraction and takes the tile flops from the view's clock tree paths. It
places the top's flops at SS at 497.3 to 576.0 ps against tile flops at
493.3 to 558.7 ps, and reads 576.0 ps of insertion.

The decoders and the channelizer are balanced against the clock at the
block's port registers, because the port budgets count from there. Sign-off
gives the number of those registers, their mean arrival and the largest
distance of one of them from that mean.

.. list-table::
   :header-rows: 1

   * - Clock and mode
     - Registers
     - SS
     - TT
     - FF
   * - ``clk`` in ``func``
     - 373
     - 514.3 ps, 23.4 ps
     - 414.8 ps, 19.3 ps
     - 363.0 ps, 17.0 ps
   * - ``clk`` in ``shift``
     - 913
     - 520.4 ps, 28.5 ps
     - 412.5 ps, 21.6 ps
     - 355.8 ps, 25.7 ps
   * - ``ring_clk`` in ``func``
     - 540
     - 492.9 ps, 16.6 ps
     - 381.9 ps, 14.4 ps
     - 322.7 ps, 14.9 ps

Resets
======

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low and asynchronous at the pins. Each is synchronized by two flops in
its own domain, registered once more for each tile and for the top's own
logic, and used as a synchronous reset, so both clocks must run while a reset
is low. The ring domain runs on ``ring_clk`` in ``func`` and on ``clk`` in
``shift``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Acts
     - Outputs known after
   * - ``rst_n``
     - on the tiles' ``rst_n`` pins 3 ``clk`` cycles after it is sampled
     - 7 ``clk`` edges with ``rst_n`` low (``llrw_vld``, ``llri_vld``)
   * - ``ring_rst_n``
     - in every stop from the fourth ``ring_clk`` cycle after it is sampled
     - 5 ring clock edges with ``ring_rst_n`` low (``ring_out`` valid and
       ack bits)

The outputs are those that the four-state reset simulation holds to known
values, and it checks these counts on the RTL and on the final netlist.

Either reset can be applied alone, at any time and in either order. A core
reset alone clears the pipelines, the path metrics, the output valids and the
tiles' copies of their control, and drops the symbols that have not yet left.
It keeps the ring registers, the coefficient sets in use and a pending
commit, which is carried out after the reset, and the ring then sends each
tile the control that its register holds. During a long core reset a tile's
``STATUS`` reads its cleared core side (0x1002). A ring reset alone returns
the ring registers to their defaults and sends the default control to every
tile, so the host writes ``CONTROL`` again afterwards. It drops the ring words
in flight and clears a pending commit, which is then carried out only if the
core side had already taken it. The coefficient sets in use and the core
pipeline are kept, and in ``func`` so is a control word that the core side
may still capture.
The interface specification, section Order of events, gives the outcome of
each request that meets a reset.

At power-up, both resets are held low together for at least 8 cycles of each
clock with both clocks running, ``test_mode`` and ``scan_en`` at 0, and are
then released in either order. No sample is accepted until each tile has
received its control again, which takes at most 16 ``ring_clk`` cycles once
both domains have left reset. A word on ``ring_in`` is dropped up to the third
``ring_clk`` cycle after the edge that first samples ``ring_rst_n`` high.

Programming
===========

The configuration ring carries 28-bit words from ``ring_in`` through the
top's stop (stop 0) and tiles 0 to 7 (stops 1 to 8) to ``ring_out``, one
``ring_clk`` cycle a stop, so a word leaves 9 cycles after it enters. A word
names its target by a hop count equal to the stop number and a 5-bit register
address. The word layout and the registers are given in the interface
specification, sections Ring word, Tile registers and Top registers.

After the resets, the host programs the block as follows:

#. For each pair p, write ``COEF_A``, ``COEF_B`` and ``COEF_C`` at addresses
   3p to 3p + 2 of stop 0, and ``COEF_D`` at address 24 + q, where q is p / 2
   rounded down. ``COEF_D`` holds ``h1i`` of pair 2q in bits [7:0] and of
   pair 2q + 1 in bits [15:8], so both bytes are written.
#. Write ``COMMIT`` (address 28) with p in bits [2:0], and read ``STATUS``
   (address 29) until ``pending`` reads 0 before the next commit. The seven
   bytes reach tile p as one set, and ``pending`` clears at most 24
   ``ring_clk`` cycles after the later of the write and the end of a core
   reset. Writes of ``COMMIT`` and of the ``COEF`` registers are refused
   while ``pending`` is set.
#. Write each tile's ``CONTROL`` (address 0 of stop p + 1) with ``enable`` in
   bit 0 and the LLR scale g in bits [15:8], where
   :math:`g = 2048/\sigma^2` for a noise variance of :math:`\sigma^2`
   squared sample LSBs per axis. The defaults are ``enable`` 1 and g = 16.
   A new value takes effect in the core domain at most 16 ``ring_clk``
   cycles later, and the tile's ``STATUS`` (address 1) shows the control in
   use.
#. Start the samples. ``smp_vld`` qualifies all eight pairs in the same
   cycle, and the LLRs of a sample on the pins in cycle c leave the pins in
   cycle c + ``WINDOW_DEPTH`` + 13. With the window depth of 12 that is 25
   cycles, of which the tile takes ``WINDOW_DEPTH`` + 9.

Every pair must be committed, or its tile disabled, before the samples start,
because the tiles' coefficient registers have no reset and hold unknown
values from power-up. A disabled tile accepts no samples and its LLR fields
read zero.

With this scale the LLRs are in natural units at full rate, so a bit whose
LLR has magnitude L is wrong about :math:`1/(1 + e^L)` of the time. For the
wanted bits this holds while :math:`|h_1|` is small, below 7 LSB in the
calibration run of the detector specification (section Calibration). With a
large :math:`|h_1|`, as at a timing offset near half a symbol, the wanted
LLRs are overconfident. A gap in the samples shorter than the window can
lower the interferer and wanted LLRs of the symbol before it, down to 0
(section Symbol decision and LLRs).

A write that meets a busy handshake is refused, leaves the register unchanged
and returns on ``ring_out`` with ``ack`` clear, and the host repeats it. A
word addressed past the last stop (a hop count of 9 or more) is served by no
stop and returns with ``ack`` as it entered, so clear when it was sent
clear. The hop count on return tells the two apart, because every
stop decrements it modulo 16. A word for stop h returns with h + 7 (7 to 15),
and a word addressed past the last stop returns with 0 to 6.

Supply
======

Bump map
--------

VDD and VSS come from the package's bump array over the whole outline. M8
and M9 carry power only, as straps 1.8 um wide at 6 um pitch, and the M9
straps under each pad are the block's supply pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - pitch
     - 48 um in x and y
   * - first bump
     - (24, 24) um, VDD
   * - array
     - 8 columns at x = 24 to 360 um and 15 rows at y = 24 to 696 um, 120
       bumps
   * - nets
     - VDD where the column and row indices add to an even number and VSS
       where they add to an odd one, so the nets alternate along rows and
       columns (60 VDD and 60 VSS bumps)
   * - pad
     - 16 um
   * - feed points
     - the two M9 straps of the pad's net that lie wholly under each pad, each
       fed at five points 3.2 um apart (600 VDD and 600 VSS points)

Power
-----

Peak power is that of the top testbench's ``workload`` run, the
strong-interference calibration run (sigma 19.8 LSB, g = 5) on all eight
pairs at full rate, at the typical corner (0.70 V). Its activity drives the
power and drop analysis. The activity comes from a simulation without cell
delays, so glitch power is not included. The drop limit is set at 1.25 times
that power, 518 mW, or 739 mA in each rail.

.. list-table::
   :header-rows: 1

   * - Load
     - Power
     - Run
   * - one tile
     - 51.1 mW
     - tile sign-off
   * - eight tiles
     - 408.6 mW, 51.1 mW each
     - top sign-off
   * - the top's own cells
     - 5.4 mW
     - top sign-off
   * - block
     - 414.1 mW, 592 mA
     - top sign-off

Static drop
-----------

The drop limit is 3% of the supply per rail at 1.25 times peak power, which
is 2.4% at the workload's own power. The tile takes 0.4% and the top 2.0%,
because the drops of the two levels add at each tile placement. Each
placement's drop is 1.25 times the sum of the top's drop at that tile's
supply pins and the tile's own worst drop, as a share of 0.70 V.

In sign-off, the top's worst drop is 1.09% on VDD (7.63 mV at tile 3) and
1.30% on VSS (9.10 mV at tile 2), within its 2.0% share. The tile's own worst drops are
0.299% (2.1 mV) on VDD and
0.266% (1.86 mV) on VSS. The table
gives each placement (``tests/targets``, ``ir_placements.py``).

.. list-table::
   :header-rows: 1

   * - Tile
     - Top's VDD drop at the tile
     - Top's VSS drop at the tile
     - VDD drop of the placement
     - VSS drop of the placement
   * - 0
     - 6.76
     - 8.87
     - 1.58
     - 1.92
   * - 1
     - 7.36
     - 8.53
     - 1.69
     - 1.86
   * - 2
     - 6.79
     - 9.10
     - 1.59
     - 1.96
   * - 3
     - 7.63
     - 8.53
     - 1.74
     - 1.86
   * - 4
     - 6.82
     - 8.97
     - 1.59
     - 1.93
   * - 5
     - 7.37
     - 8.62
     - 1.69
     - 1.87
   * - 6
     - 6.87
     - 8.59
     - 1.60
     - 1.87
   * - 7
     - 6.95
     - 8.72
     - 1.61
     - 1.89

Layers
======

.. list-table::
   :header-rows: 1

   * - Layers
     - Use in the block
   * - M1, M2
     - power rails of the cell rows, and signals on M2
   * - M3 to M6
     - signals, power straps on M5 and M6, and the block's pins (M4 west and
       east, M5 south)
   * - M7
     - the top's signals and power straps at 4.32 um pitch over the whole
       die, which land on the tiles' M6 power pins
   * - M8, M9
     - power only, over the whole die

The router uses M2 to M7 for the top's signals (327.4 mm of signal wire in
all, sign-off's wire length of the top), and sign-off checks that no signal net lies above M7. Because the block fills M1
to M7 with its cell rails, signals and grid and M8 and M9 with its power grid
across the whole outline, no layer is left for wiring of the chip over it,
and chip-level wires route around the block.

Test
====

In ``shift`` mode ``test_mode`` and ``scan_en`` are 1 and ``ring_clk`` is
held low. The test clock mux then drives the ring domain from ``clk``, so
every chain shifts on ``clk`` at up to 100 MHz. Every flop is a mux-D scan
flop with an inverting output, so some chains invert, as listed below.

The test clock mux is a plain AND-OR cell, so ``test_mode`` must change only
while ``clk`` and ``ring_clk`` are both stopped low, to avoid a glitch on the
ring domain's clock. Shifting leaves arbitrary values in the flops, so both
resets and a commit of each pair follow a return to ``func``.

The block has 43 chains, each on its own pair of ports. Tile p has chains
5p to 5p + 4, and the top's own logic has chains 40 to 42. No chain crosses a
tile boundary. The lengths and inversions below come from the trace of the
scan shift simulation on the final netlist, which flushes every chain and
compares every bit. The chains hold 73,514
flops, and a full load takes 2,238 shift cycles, 22.4 us at 100 MHz.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Domain
     - Length
     - Inverts
   * - 5p, for tile p = 0 to 7
     - ``scan_in[5p]``, ``scan_out[5p]``
     - core
     - 2,238
     - no
   * - 5p + 1
     - ``scan_in[5p+1]``, ``scan_out[5p+1]``
     - core
     - 2,237
     - yes
   * - 5p + 2
     - ``scan_in[5p+2]``, ``scan_out[5p+2]``
     - core
     - 2,237
     - yes
   * - 5p + 3
     - ``scan_in[5p+3]``, ``scan_out[5p+3]``
     - core
     - 2,237
     - yes
   * - 5p + 4
     - ``scan_in[5p+4]``, ``scan_out[5p+4]``
     - ring
     - 66
     - no
   * - 40
     - ``scan_in[40]``, ``scan_out[40]``
     - core
     - 420
     - no
   * - 41
     - ``scan_in[41]``, ``scan_out[41]``
     - core
     - 419
     - yes
   * - 42
     - ``scan_in[42]``, ``scan_out[42]``
     - ring
     - 555
     - yes

Only the shift path is timed and simulated. Capture is neither constrained
nor simulated, and test coverage has not been measured.

Open items
==========

Neither level is signed off. The tile's sign-off is OPEN on its size alone
(90,379 cells against at most 81,000 for the locked ceiling of 54,000, since
the wanted competitors add about 23,000 cells), and the top's is OPEN only
because the tile's is (``levels``); every other check of both passes. Of
``tests/targets``, ``clock-tile`` misses the plan's tile budget for pin to
flop insertion at SS by 0.5 ps (230.5 ps against 230), and the flat clock
misses the plan's budgets for the tile pins (307.5 to 322.8 ps from the
port against 300, 15.4 ps apart against 15) and for the top's flops (7.2 ps
before and 16.9 ps after the tile flops' range), while insertion and skew
pass their limits. Flat timing passes in both modes at SS and FF.
``signoff/pending`` lists each of these with its figures
(``mlse_tile:size:cells``, ``clock-tile``, ``top-clock-tree``).

The following are left unchecked or only partly checked.

.. list-table::
   :header-rows: 1

   * - Item
     - State
     - Run
   * - DRC
     - sign-off checks a sample of the die's windows
       (the deck ran on 562 of the die's 2,808 windows with no violation judged, and 1,027,560 markers in 17 rules that stock blocks break too are not judged)
     - top sign-off
   * - LVS
     - ASAP7 has no LVS deck, so the GDS's metal and vias are traced to the
       cells' pins, no device is extracted, and the tiles are traced to
       their pins only
     - top sign-off
   * - hand-off views
     - the Liberty views carry no derates, so they read optimistic against
       sign-off at the compared ports
     - ``make handoff``
   * - scan capture
     - neither constrained nor simulated, and test coverage not measured
     -
