==========================
Linz-MLSE interface
==========================

This document gives what is seen at the ports and registers of both levels,
in enough detail to verify from. The arithmetic and the pipeline are in the
specification (``doc/specification.rst``).

Conventions
===========

Every port is sampled or driven on the rising edge of its clock. Inputs of the
core domain are registered next to their pins, with no logic in between. A
cycle is one period of the clock named for the port. Signed fields are two's
complement.

Top level ports
===============

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.176 ns in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low, synchronized in the top
   * - ``smp_vld``
     - in
     - 1
     - ``clk``
     - one sample for every pair in this cycle
   * - ``smp_i``, ``smp_q``
     - in
     - 64, 64
     - ``clk``
     - signed 8-bit in-phase and quadrature samples, pair p on [8p+7:8p]
   * - ``llrw_vld``
     - out
     - 1
     - ``clk``
     - ``llrw`` holds one symbol's wanted LLRs
   * - ``llrw``
     - out
     - 96
     - ``clk``
     - pair p on [12p+11:12p], as the tile's ``llrw``
   * - ``llri_vld``
     - out
     - 1
     - ``clk``
     - ``llri`` holds one symbol's interferer LLRs
   * - ``llri``
     - out
     - 144
     - ``clk``
     - pair p on [18p+17:18p], as the tile's ``llri``
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - ring reset, active low, synchronized in the top
   * - ``ring_in``
     - in
     - 28
     - ``ring_clk``
     - ring word into stop 0
   * - ``ring_out``
     - out
     - 28
     - ``ring_clk``
     - ring word out of stop 8
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in ``shift``, where the ring domain is clocked from ``clk``.
       ``test_mode`` 1 with ``scan_en`` 0 is for tests only and is not timed
       in ``func``. It runs both domains on ``clk`` at the ``shift`` period,
       and every ``ring_clk`` bound then counts ``clk`` cycles.
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 in ``shift``: every flop shifts
   * - ``scan_in``, ``scan_out``
     - in, out
     - 43, 43
     - ``clk`` in ``shift``
     - scan chains; tile p on [5p+4:5p], the top's own on [42:40]

``llrw_vld`` and ``llri_vld`` are equal in every cycle. Each is 1 when at
least one tile gives LLRs for that symbol, and the fields of a tile that gives
none are zero. While both valids are 0 every LLR output is zero.

The top adds fixed delays around the tiles. A sample on the top's pins in
cycle c is on the tiles' pins in cycle c + 2. LLRs on a tile's pins in cycle
x are on the top's pins in cycle x + 2. A level of ``rst_n`` sampled at the
end of cycle c is on the tiles' ``rst_n`` pins in cycle c + 3, and likewise
``ring_rst_n`` at the tiles' ``ring_rst_n`` pins three ``ring_clk`` cycles
later. A sample on the top's pins in cycle c therefore leaves its LLRs on the
top's pins in cycle c + ``WINDOW_DEPTH`` + 13.

The packer and output registers load in every cycle and have no reset. If
``rst_n`` is sampled low at the end of cycle r, LLRs due on the top's pins in
cycle r + 7 or later from earlier samples are dropped, and those due in cycle
r + 6 or earlier still leave.

Tile ports
==========

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Clock
     - Description
   * - ``smp_vld``, ``smp_i``, ``smp_q``
     - in
     - 1, 8, 8
     - west
     - ``clk``
     - one sample
   * - ``coef_ld``, ``coef``
     - in
     - 1, 56
     - west
     - ``clk``
     - coefficient set and its load pulse
   * - ``llr_vld``
     - out
     - 1
     - east
     - ``clk``
     - ``llrw`` and ``llri`` hold one symbol's LLRs
   * - ``llrw``
     - out
     - 12
     - east
     - ``clk``
     - wanted bit 0 on [5:0], bit 1 on [11:6]
   * - ``llri``
     - out
     - 18
     - east
     - ``clk``
     - interferer bit i on [6i+5:6i]
   * - ``clk``
     - in
     - 1
     - south, centre
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - ``clk``
     - synchronous core reset, active low, registered at the pin
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1, 1
     - south
     - ``ring_clk``
     - ring clock, synchronous ring reset registered at the pin
   * - ``ring_in``, ``ring_out``
     - in, out
     - 28, 28
     - south
     - ``ring_clk``
     - ring word in and out of the tile's stop
   * - ``scan_en``
     - in
     - 1
     - south
     - static
     - scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5, 5
     - south
     - bits 3:0 ``clk``, bit 4 ``ring_clk``
     - scan chains

Every LLR is a signed 6-bit value in [-31, 31], positive for a bit at 0.
It is the soft value v scaled by ``scale`` g, rounded half away from zero and
saturated, as the specification's section on symbol decision and LLRs gives
it, so a value and its negation give opposite LLRs.
``llrw`` and ``llri`` hold their last value while ``llr_vld`` is 0. Before
the first LLR after power-up they are undefined. The tile's latency is
``WINDOW_DEPTH`` + 9 cycles from the sample pins to the LLR pins.

The tile's ring and scan paths are described in the ring and test sections
below. In the tile's ``shift`` mode, ``ring_clk`` is driven in phase with
``clk``.

Coefficient set
---------------

.. list-table::
   :header-rows: 1

   * - ``coef`` bits
     - Field
     - Type
   * - [7:0]
     - ``pc``, phasor real part
     - signed
   * - [15:8]
     - ``ps``, phasor imaginary part
     - signed
   * - [23:16]
     - ``amp``, wanted amplitude
     - unsigned
   * - [31:24]
     - ``h0r``
     - signed
   * - [39:32]
     - ``h0i``
     - signed
   * - [47:40]
     - ``h1r``
     - signed
   * - [55:48]
     - ``h1i``
     - signed

``coef`` is read only in a cycle where ``coef_ld`` is 1. Samples on the pins
from the cycle after ``coef_ld`` on use the new set. Pulses may come in any
cycle, back to back included. A core reset keeps the set in use.

Sample acceptance
-----------------

A tile accepts the sample on its pins in cycle c when ``smp_vld`` is 1, the
tile's core domain is not in reset in cycle c, the tile's core copy of
``CONTROL.enable`` is 1, and the tile is configured (its control has been
delivered since the last core reset). Every accepted sample gives exactly one
``llr_vld`` cycle, in order, ``WINDOW_DEPTH`` + 9 cycles later, and no other
cycle raises ``llr_vld``.

If ``rst_n`` is 0 on the tile's pins in cycle c, the sample of cycle c is
not accepted, and LLRs due on the output pins in cycle c + 2 or later from
earlier samples are dropped. LLRs due in cycle c + 1 or earlier still leave.
The path metrics are zero for the first stage after the reset.

After a core reset ends, the tile is not configured for at least one core
cycle and at most 16 ``ring_clk`` cycles, provided that the ring domain is
out of reset, so a sample in the first cycle after a core reset is never
accepted. Samples in that time are not accepted. A core reset in mid-traffic drops every symbol
that has not yet left, and the path metrics restart from zero.

Ring word
=========

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [27]
     - ``valid``
     - the word is present
   * - [26]
     - ``write``
     - 1 writes ``data`` to the register, 0 reads it into ``data``
   * - [25]
     - ``ack``
     - set by the stop that served the word
   * - [24:21]
     - ``hop``
     - stops still to pass before the target; 0 at the target
   * - [20:16]
     - ``addr``
     - register address in the target stop
   * - [15:0]
     - ``data``
     - write data, or read data once served

Stop 0 is the top's, and tile p is stop p + 1. A word enters ``ring_in`` with
``hop`` equal to its target stop. Each stop takes one ``ring_clk`` cycle, so a
word at ``ring_in`` in cycle r leaves ``ring_out`` in cycle r + 9 at the top
and r + 1 at a tile. Every stop decrements ``hop`` of every valid word modulo
16 and passes invalid words unchanged.

A stop serves a word when ``valid`` is 1, ``hop`` is 0 and ``ack`` is 0. A
read returns the register's value as it was at the start of the cycle, and
sets ``ack``. A write that the stop accepts updates the register at the end
of the cycle and sets ``ack``. A write that the stop refuses leaves the
register unchanged and ``ack`` clear. A word with ``hop`` of 9 or more at
``ring_in`` is served by no stop and leaves with ``ack`` as it entered.

A tile registers its ``ring_rst_n`` pin, so its stop acts on a level of the
pin one ``ring_clk`` cycle later: the word on ``ring_in`` in the first cycle
with ``ring_rst_n`` back at 1 is still dropped, and the next is served. At the
top, a level of ``ring_rst_n`` sampled at the end of ring cycle r acts in
every stop from cycle r + 4, so a word on ``ring_in`` up to cycle r + 3 after
the release is dropped.

Reads of unmapped addresses return 0 and set ``ack``. Writes to unmapped or
read-only addresses are refused. While a stop's ring domain is in reset, it
drops every word (``ring_out`` is 0 at that stop).

Tile registers
==============

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0
     - ``CONTROL``
     - read, write
     - [0] ``enable``, [15:8] ``scale`` (LLR scale g); other bits read 0
     - ``enable`` 1, ``scale`` 16
   * - 1
     - ``STATUS``
     - read
     - [0] ``configured``, [1] ``enable`` in use, [15:8] ``scale`` in use;
       other bits read 0
     - 0

A write of ``CONTROL`` is accepted only while the control transfer is idle:
no request raised, no acknowledge still seen, nothing waiting to be sent, and
the core side seen as configured. Otherwise it is refused. After a ring reset
the default control is waiting to be sent, so ``CONTROL`` writes are refused
until it has been delivered, which takes at most 16 ``ring_clk`` cycles, and
accepted again at most 24 ``ring_clk`` cycles after the reset stops acting,
while the core domain is out of reset.
With ``test_mode`` 1 and ``scan_en`` 0, the default control can take effect
in the core domain while a ring reset still acts.

An accepted write takes effect in the core domain at most 16 ``ring_clk``
cycles later. From then on, samples are accepted with the new ``enable`` and
LLRs are formed with the new ``scale``. Which symbols in flight at that time
use the old ``scale`` is not specified. An accepted write leaves ``CONTROL``
busy for at most 16 ``ring_clk`` cycles while the core domain is out of reset.

``STATUS`` is a copy of the core side, renewed continuously. It reflects a
change of the core side at most 16 ``ring_clk`` cycles later, and never in a
read served in a ``ring_clk`` cycle that starts less than 20 ns (two cycles)
after the change, because each renewal carries the word that the core side
held when it requested the renewal. A ring reset clears it until the next
renewal.

Top registers
=============

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 3p
     - ``COEF_A`` of pair p
     - read, write
     - [7:0] ``pc``, [15:8] ``ps``
     - 0
   * - 3p + 1
     - ``COEF_B`` of pair p
     - read, write
     - [7:0] ``amp``, [15:8] ``h0r``
     - 0
   * - 3p + 2
     - ``COEF_C`` of pair p
     - read, write
     - [7:0] ``h0i``, [15:8] ``h1r``
     - 0
   * - 24 + q
     - ``COEF_D`` of pairs 2q and 2q + 1
     - read, write
     - [7:0] ``h1i`` of pair 2q, [15:8] ``h1i`` of pair 2q + 1
     - 0
   * - 28
     - ``COMMIT``
     - read, write
     - [2:0] pair of the last accepted commit; other bits read 0
     - 0
   * - 29
     - ``STATUS``
     - read
     - [0] ``pending``; other bits read 0
     - 0

Addresses 30 and 31 are unmapped. p runs from 0 to 7 and q from 0 to 3.

A write of ``COMMIT`` with pair p in [2:0] is accepted when no commit is
pending, and bits [15:3] of the written data are ignored. It sets ``pending``
and sends pair p's seven bytes to tile p. The core side pulses tile p's
``coef_ld`` once. A read of ``STATUS`` served 24 or more ``ring_clk`` cycles
after the ``COMMIT`` write reads ``pending`` 0, with the cycles counted from
the later of the write and the end of a core reset. With ``test_mode`` 1 and
``scan_en`` 0, a commit written within 8 cycles of a ring reset that cut a
load short takes 8 cycles more, because the core domain first completes that
load. If the core domain is in reset, ``pending`` stays set and the load
happens after the reset ends. While ``pending`` is set, writes of ``COMMIT``
and of every ``COEF`` register are refused, so the set being sent cannot
change. A ring reset clears ``pending``. If the core side had already taken
the request, the load is carried out; otherwise it is not. A ring reset that
acts 3 or more ``ring_clk`` cycles after the write, with the core domain out
of reset, leaves the load carried out.

Order of events
===============

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``COMMIT`` or ``COEF`` write while a commit is pending
     - refused, ``ack`` clear, register unchanged
   * - ``CONTROL`` write while a control transfer is in progress or waiting
     - refused, ``ack`` clear, register unchanged
   * - read of ``STATUS`` in the cycle it is renewed
     - the value from before the renewal
   * - two commits during a core reset
     - the first is accepted and pending, the second refused; the first is
       loaded after the reset
   * - commit in the first ring cycle after a ring reset
     - accepted
   * - commit in the first core cycle after a core reset
     - accepted; the load follows once the core side sees the request
   * - ring reset after a commit
     - ``pending`` clears; the tile keeps the set it had, or the new one if
       the core side had already taken the request
   * - core reset after ``coef_ld`` but before the acknowledge
     - ``pending`` stays set and the load is repeated after the reset
   * - ``coef_ld`` and a sample in the same cycle at a tile
     - the sample uses the old set
   * - sample in the first cycle after a core reset
     - not accepted
   * - sample while ``enable`` is 0
     - not accepted
   * - ring word at a stop in reset
     - dropped
   * - ring word in the first cycle after a ring reset has acted
     - served by the usual rules; a ``CONTROL`` write is refused until the
       default control has been delivered
