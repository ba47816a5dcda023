=================
Integration notes
=================

Linz-MLSE is the joint two-carrier MLSE detector of the gateway receiver.
Each of its eight tiles separates a QPSK wanted carrier from an overlapping
8PSK interferer at one joint symbol per cycle of an 850 MHz clock, and the
top packs their 6-bit LLRs onto two valid-only streams for the wanted and
interferer decoders. It is delivered as one hard block, ``mlse_top``, of
336 x 624 um in ASAP7, which contains eight copies of the hardened tile
``mlse_tile``. The delivered database is top run 7, which is top run 6 after
the ECO stage (``make top-eco``), and its tile is that of the run record
*Tile: delay ahead of the early gates*. Top runs 6 and 7 are described in the
run record *Top third route*, and top runs 4 and 5, which some comparisons
below still quote, in *Top second route*. Top run 7 passes sign-off
(SIGNOFF PASS), on a tile that passes its own, and every check of
``tests/targets`` passes on it. One part of the plan's clock budget is still
missed and stays on the pending list, as Open items describes. Every figure
below names the run that measured it.

Release 1.0 is commit aa6ef10. Its release run rebuilt both levels from a
clean checkout and gave the same figures as the tile above and top run 7 in
sign-off, in the own checks and in the ECO stage's lines (run record
*Release 1.0*), so the figures of top run 7 below are also the release's.
The hand-off views of release 1.0 were built from its ``--release`` sign-off
runs.

Release 1.1 rounds each LLR half away from zero, as the specification's
section on symbol decision and LLRs gives it, and is otherwise release 1.0.
It is made as an ECO on release 1.0's routed databases, so ports, pin
positions, outlines, latency, scan chains and the top's own database do not
change. Release 1.0 has no spare cells, so the ECO removes 2,215 cells from
each tile and adds 2,512 new ones, and the changed and new nets take new
wires. Inside each of the eight tile outlines every layer from the cell
rows up to M6 can therefore differ from release 1.0, while the top's own
cells, its wires and power grid outside the tiles, M7 to M9 and the bumps do
not. Masks of release 1.0 cannot be reused over the tile area. Release 1.1
is not built to sign-off yet, and the figures in these notes are release
1.0's.

The SDC files of the hand-off of release 1.1 are plain SDC that OpenSTA
reads without the sign-off tool installed (``flow/lib/plain_sdc.tcl``). Each
states the reference pins of the port budgets as sign-off chose them on the
signed-off layout at SS.

Views
=====

``make handoff`` writes the views of ``mlse_top`` into ``build/handoff``. It
builds the tile's views first (``make tile-views``) and takes the rest from
the top after its ECO stage in ``build/mlse_top/eco/results`` (top run 7)
and from the sign-off runs of both levels in ``build/signoff/mlse_top`` and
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
     - copies of ``constraints/``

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

Sign-off wrote the same parasitics for all three corners, in the sign-off of
top run 7 and in the tile's run, so the three SPEF files of a level are the
same. The SDC files source the sign-off tool's ``sdc.tcl`` for
``at_mean_arrival``, and read only where it is installed.

``write_abstract_lef`` gives every shape of the supply grid down to M1 as a
supply pin (89,744 vias on VDD alone in top run 5, 13 MB of LEF), and ends
its obstructions at the last shape, 1.087 um short of the north edge. The
abstract has instead two M9 straps under each bump pad as pins, 92 shapes on
VDD and 90 on VSS, and obstructions on every layer over the whole die.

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
where every driver with a load must be annotated. With the LEF cut after
40 kB the read-back stopped with ``ODB-0292``, and with a Liberty view cut
after 200 kB with a syntax error at its line 4,567.

The views were written and read back on top run 7 (``make handoff``), with
its sign-off run and the tile of *Tile: delay ahead of the early gates*,
and the figures below come from that read-back. ``sources.txt`` names both
sign-off runs (top run 7 PASS, the tile PASS), and every database, tile view
and SDC that they read has the recorded checksum. The Liberty figures come
from the view at SS in a context with propagated clocks, the ``func`` port
budgets and the SDC's drivers and loads. Sign-off counts the budgets from a
register's clock arrival, which its reports give for top run 7 as 512.0 ps
late and 444.0 ps early for ``clk`` and 482.7 ps late for ``ring_clk``, and
the context counts from the same arrivals. Flat timing is ``tests/targets``
on the netlists and parasitics of both levels, with the ``func`` SDC.

.. list-table::
   :header-rows: 1

   * - Figure at SS, top run 7
     - Views
     - Sign-off
     - Flat timing
   * - outline
     - 336 x 624 um (LEF, GDS)
     - 336 x 624 um
     -
   * - signal pins
     - 519 (LEF, each Liberty view, GDS labels, netlist)
     - 519 ports in the SDC (206 inputs, 313 outputs)
     -
   * - ``ring_in[17]`` setup, required time at the port
     - 9,690.8 ps, slack +5,207.1 ps
     - 9,635.0 ps, slack +5,151.2 ps
     -
   * - ``scan_in[41]`` hold, required time at the port
     - 368.7 ps, slack +77.1 ps
     - 402.0 ps, slack +45.6 ps
     -
   * - worst setup at a port
     - +317.8 ps (``llrw[35]``)
     -
     -
   * - worst hold at a port
     - +77.1 ps (``scan_in[41]``)
     - +45.6 ps (``scan_in[41]``)
     -
   * - worst setup and hold of the block
     - ports only
     - +219.3 ps, +8.6 ps
     - +70.5 ps, +7.4 ps (inside the tiles)

Against sign-off the view reads 31.5 to 55.9 ps optimistic at these ports,
because it leaves out the derates. The outputs read more optimistic in hold
than the derate accounts for, since each output has one clock-to-output arc
for the early and the late analysis (+133.9 ps against sign-off's +78.4 ps at
``llrw[21]`` in top run 5). The port figures of flat timing were not read.
Flat timing counts the budgets from the mean arrival over
every flop of the die, the tiles' included, so its port figures rest on
another reference. In top run 5 it read ``scan_in[25]`` into tile 5 at
+175.1 ps, where sign-off read +305.2 ps at the tile's pin, with 410 ps in
the tile's input buffer ``input93`` on a 16 fF load. That difference was not
explained. In top run 7 no scan input is among the five worst setup paths
of flat timing across a tile's edge at SS, the fifth of which has +205.4 ps.
The worst paths of flat timing lie inside the tiles or cross their edges,
where a view of the top cannot show them.

Not compared: the TT and FF views against sign-off, the ``shift`` mode, the
hold of the ``ring_clk`` ports (sign-off's SS report of top run 7 has no
input path of ``ring_clk`` in hold), and sign-off's worst output setup.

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
0.192 x 0.024 um. The positions below are pin centres in top run 5. Top
runs 6 and 7 kept its floorplan and pins, so they hold for the delivered
block, and the LEF abstract gives each pin exactly. Row r holds pairs 2r and
2r + 1.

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
     - y = 25.84 to 136.43 in row 0, and 146.88 um higher for each further
       row
   * - LLRs of row r
     - east
     - the same heights as the samples of the row
   * - ``smp_vld``
     - west
     - y = 301.45
   * - ``llrw_vld``, ``llri_vld``
     - east
     - y = 300.92, 301.93
   * - scan chains of tiles 0 and 1
     - south
     - x = 97.12 to 148.43 and 244.00 to 295.31
   * - scan chains of tiles 2 and 3, 4 and 5, 6 and 7
     - west
     - y = 146.22 to 162.88, 293.10 to 309.76, 439.98 to 446.75
   * - ``ring_out[27:0]``
     - west
     - y = 447.08 to 456.64

Clock
=====

``clk`` enters at the southwest corner, on the south edge 1.98 um from the
west edge, from the PLL beside the channelizer. A trunk runs to the centre of
the tile array, and an H-tree of equal branches reaches the eight tile clock
pins, which sit at the centre of each tile's south edge. The trunk and the
H-tree are routed with double spacing on M5 to M7. The top's own flops
hang on taps whose delay matches the tile insertion. ``ring_clk`` enters on
the south edge 4.00 um from the west edge and drives the ring domain through
the test clock mux.

The insertion delay and skew of ``clk`` over every flop of its domain are
read from the ``clk`` pin in flat timing of the eight tiles and the top,
with extracted parasitics and without derates. The limits are 590 ps of
insertion and 100 ps of skew at every corner.

.. list-table::
   :header-rows: 1

   * - Figure, top run 7
     - SS
     - TT
     - FF
   * - insertion
     - 512.1 ps
     - 420.0 ps
     - 376.9 ps
   * - skew
     - 53.1 ps
     - 46.2 ps
     - 47.1 ps
   * - tile clock pins, spread
     - 9.1 ps
     - 8.3 ps
     - 7.9 ps
   * - tile's own skew, worst copy
     - 27.7 ps
     - 27.8 ps
     - 30.1 ps
   * - the top's 839 flops
     - 459.1 to 512.1 ps
     - 373.8 to 420.0 ps
     - 329.8 to 372.0 ps

Top run 5 read 529.2 ps of insertion and 112.8 ps of skew at SS. Its tile,
that of *Tile second route*, had 49.6 ps of skew of its own, where the tile
of *Tile: delay ahead of the early gates* has 27.7 ps at SS with 222.7 ps
from its clock pin to its latest flop.

The decoders and the channelizer are balanced against the clock at the
block's port registers, because the port budgets count from there. Sign-off
of top run 7 gives the number of those registers, their mean arrival and the
largest distance of one of them from that mean.

.. list-table::
   :header-rows: 1

   * - Clock and mode
     - Registers
     - SS
     - TT
     - FF
   * - ``clk`` in ``func``
     - 373
     - 478.0 ps, within 22.3 ps
     - 388.4 ps, within 15.1 ps
     - 342.1 ps, within 12.8 ps
   * - ``clk`` in ``shift``
     - 912
     - 481.4 ps, within 34.0 ps
     - 381.6 ps, within 26.1 ps
     - 329.2 ps, within 31.6 ps
   * - ``ring_clk`` in ``func``
     - 539
     - 449.1 ps, within 28.9 ps
     - 343.2 ps, within 22.8 ps
     - 286.5 ps, within 19.6 ps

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
values, and it passes on the netlist of top run 7 with these counts.

Either reset can be applied alone, at any time and in either order. A core
reset alone clears the pipelines, the path metrics, the output valids and the
tiles' copies of their control, and drops the symbols that have not yet left.
It keeps the ring registers, the coefficient sets in use and a pending
commit, which is carried out after the reset, and the ring then sends each
tile the control that its register holds. A ring reset alone returns the ring
registers to their defaults and sends the default control to every tile, so
the host writes ``CONTROL`` again afterwards. It drops the ring words in
flight and clears a pending commit, which is then carried out only if the
core side had already taken it. The coefficient sets in use and the core
pipeline are kept. The interface specification, section Order of
events, gives the outcome of each request that meets a reset.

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
   cycles, as the testbench measured in the sign-off of top run 7.

Every pair must be committed, or its tile disabled, before the samples start,
because the tiles' coefficient registers have no reset and hold unknown
values from power-up. A disabled tile accepts no samples and its LLR fields
read zero.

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
     - 7 columns at x = 24 to 312 um and 13 rows at y = 24 to 600 um, 91
       bumps
   * - nets
     - VDD where the column and row indices add to an even number and VSS
       where they add to an odd one, so the nets alternate along rows and
       columns (46 VDD and 45 VSS bumps)
   * - pad
     - 16 um
   * - feed points
     - the two M9 straps of the pad's net that lie wholly under each pad, each
       fed at five points 3.2 um apart (460 VDD and 450 VSS points)

Power
-----

Peak power is that of the testbench workload, all eight tiles at full rate
on the low-SNR random stream, at the typical corner (0.70 V). The activity
comes from a simulation without cell delays, so glitch power is not included.
At 0.70 V the block's 305.3 mW in top run 7 is a current of about 436 mA in
each rail. The drop limit is set at 1.25 times that power, 381.6 mW or about
545 mA.

.. list-table::
   :header-rows: 1

   * - Load
     - Power
     - Run
   * - one tile
     - 37.5 mW
     - tile run of *Tile: delay ahead of the early gates*
   * - eight tiles
     - 300.1 mW (37.51 mW each)
     - top run 7 sign-off
   * - the top's own cells
     - 5.2 mW
     - top run 7 sign-off
   * - block
     - 305.3 mW
     - top run 7 sign-off

Static drop
-----------

The drop limit is 3% of the supply per rail at 1.25 times peak power, which
is 2.4% at the workload's own power. The tile takes 0.4% and the top 2.0%,
because the drops of the two levels add at each tile placement. Each
placement's drop is 1.25 times the sum of the top's drop at that tile's
supply pins and the tile's own worst drop, as a share of 0.70 V.

In sign-off of top run 7, the top's worst drop is 0.98% on VDD (6.84 mV at
tile 4) and 1.18% on VSS (8.23 mV at tile 5), within its 2.0% share. The
tile's own worst drops are 2.09 mV on VDD and 0.345% (2.42 mV) on VSS, in the
tile run of *Tile: delay ahead of the early gates*, which is the tile that
top run 7 contains. The table gives each placement in
top run 7 (``tests/targets``, ``ir_placements.py``).

.. list-table::
   :header-rows: 1

   * - Tile
     - Top's VDD drop at the tile
     - Top's VSS drop at the tile
     - VDD drop of the placement
     - VSS drop of the placement
   * - 0
     - 6.79 mV
     - 7.87 mV
     - 1.59%
     - 1.84%
   * - 1
     - 6.76 mV
     - 8.20 mV
     - 1.58%
     - 1.90%
   * - 2
     - 6.79 mV
     - 8.13 mV
     - 1.59%
     - 1.88%
   * - 3
     - 6.82 mV
     - 8.19 mV
     - 1.59%
     - 1.89%
   * - 4
     - 6.84 mV
     - 7.97 mV
     - 1.59%
     - 1.85%
   * - 5
     - 6.83 mV
     - 8.23 mV
     - 1.59%
     - 1.90%
   * - 6
     - 6.43 mV
     - 7.84 mV
     - 1.52%
     - 1.83%
   * - 7
     - 6.48 mV
     - 7.90 mV
     - 1.53%
     - 1.84%

Every placement passes in top run 7, with at most 1.59% on VDD and 1.90% on
VSS. Top run 5 was built with an earlier grid, whose M8 and M9 straps were
1.6 um wide at 8 um pitch with one feed point on each strap under a pad. Its
top's drop was 2.21% on VDD, and the VDD drop of tiles 0 to 5 was 3.07 to
3.14%, over the limit.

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

In top run 7 the router used M2 to M7 for the top's signals, with 0.68 mm of
its 285.0 mm of signal wire on M7, and sign-off found no signal net above M7.
Because the block fills M1 to M7 with its cell rails, signals and grid and
M8 and M9 with its power grid across the whole outline, no layer is left for
wiring of the chip over it, and chip-level wires route around the block.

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
tile boundary. The lengths and inversions below are from the trace of the
scan shift simulation on the netlist of top run 7, which flushed all chains
in 1,834 shift cycles with no compared bit wrong. The chains hold
58,434 flops, and a full load takes 1,770 shift cycles (17.7 us at 100 MHz).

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
     - 1,767
     - yes
   * - 5p + 1
     - ``scan_in[5p+1]``, ``scan_out[5p+1]``
     - core
     - 1,770
     - no
   * - 5p + 2
     - ``scan_in[5p+2]``, ``scan_out[5p+2]``
     - core
     - 1,768
     - no
   * - 5p + 3
     - ``scan_in[5p+3]``, ``scan_out[5p+3]``
     - core
     - 1,768
     - no
   * - 5p + 4
     - ``scan_in[5p+4]``, ``scan_out[5p+4]``
     - ring
     - 57
     - yes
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

Top run 7 meets every target. Its sign-off gives SIGNOFF PASS, the tile's
sign-off passes, and every check of ``tests/targets`` that was run on it
passes (flat clock tree, flat timing, Vt share, floorplan and the drop of
each placement), as do the scan shift and reset simulations on its netlist.

The clock budget of the plan is still missed in one part, which is the one
row of ``signoff/pending``. ``make top-clock-report`` on top run 7 places the
top's flops at SS between 468.2 and 522.3 ps against tile flops of 466.5 to
514.4 ps, so the latest of the top's flops (the core reset copies behind
far-leaf clock buffers) arrive 8 ps after the tiles' range, where the budget
puts them inside it. The report reads the flow's own extraction and takes
the tile flops from the view's clock tree paths. The other parts of the
budget are met (tile clock pins within 9.2 ps of each other, port to tile pin
281.1 to 290.3 ps at SS), and the flat skew of 53.1 ps at SS passes its
100 ps limit.

The following were left unchecked or only partly checked.

.. list-table::
   :header-rows: 1

   * - Item
     - State
     - Run
   * - DRC
     - 0 violations on the 429 of the die's 2,142 windows that sign-off
       checked, with 771,991 markers in 17 rules that stock blocks also break
       left unjudged
     - top run 7 sign-off
   * - LVS
     - ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the
       cells' pins, no device was extracted, and the tiles were traced to
       their pins only
     - top run 7 sign-off
   * - hand-off views
     - the Liberty views carry no derates, so they read 31.5 to 55.9 ps
       optimistic at the compared ports against sign-off
     - top run 7, ``make handoff``
   * - scan capture
     - neither constrained nor simulated, and test coverage not measured
     -
