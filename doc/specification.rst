=====================================
Linz-MLSE detector specification
=====================================

Linz-MLSE is the joint two-carrier maximum-likelihood sequence detector of a
satellite gateway receiver. Eight identical tiles each separate one pair of
overlapping carriers, a QPSK wanted carrier and an 8PSK interferer, at one
joint symbol per cycle of an 850 MHz clock (1.176 ns). The top level
distributes samples and coefficients, hosts the configuration register ring
and packs the results onto two valid-only streams. The design is built in
ASAP7 with standard cells only.

Ports and registers are listed in the interface specification
(``doc/interface.rst``). This document gives the arithmetic, the pipeline and
the physical plan.

Levels and clocks
=================

.. list-table::
   :header-rows: 1

   * - Level
     - Design name
     - Size
     - Layers
   * - tile
     - ``mlse_tile``
     - 101,741 placed instances
     - M1 to M6, power pins on M6
   * - top
     - ``mlse_top``
     - 11,789 placed instances of its own
     - M1 to M7 signals, M8 and M9 power only

The tile is hardened once and placed eight times. Instances are counted as
placed cells, without fill, tap or decap cells, in the databases of the run
record *Wanted competitors* after each level's ECO stage. Sizes_ gives both
by unit.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 1.176 ns in ``func``, 10 ns in ``shift``
     - core
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns
     - ring, asynchronous to ``clk``

The two modes are ``func`` (``test_mode`` and ``scan_en`` at 0) and ``shift``
(both at 1). While ``test_mode`` is 1 a test clock mux at the top drives the
ring domain from ``clk``, so in ``shift`` every scan chain shifts on the
``clk`` pin at 100 MHz.

Sizes
-----

The tile's size follows from the branch-metric array and the survivor
window. Each of the 256 axis terms of the branch-metric array takes a
subtraction, a clamp and a square lookup, about 115 cells on ASAP7, and the
array holds 40,828 of the tile's 97,121 synthesized cells at a window depth of
12. The wanted competitors take about 7,000 cells in the add-compare-select
array (the registered metrics and branch metrics and 64 candidate
differences) and about 16,000 in the window (16 adder and minimum trees and
ten stages of competitors). Each stage beyond 12 adds about 780 cells
(run record *Trial synthesis*, before the competitors) and 96 competitor
flops, so no accepted depth comes near the first estimate of 27,000
instances, and the depth is set to 12.

Placement removes the buffers that synthesis leaves between flops and adds
buffers at the ports and wherever repair needs them. The clock tree step adds
the tree and the hold buffers. A buffer that repair inserts inside a unit
carries the unit's name and is counted with it. The tile's figures are
counted by instance name in the synthesized and placed databases and the
database after the tile's ECO stage, of the run record *Wanted competitors*.
The ECO stage adds most of the hold buffers.

.. list-table::
   :header-rows: 1

   * - Tile unit
     - Synthesized
     - Placed
     - Routed
   * - ``frontend`` (``proj_frontend``)
     - 4,634
     - 4,318
     - 4,351
   * - ``branch_metrics`` (``bm_array``)
     - 40,828
     - 38,979
     - 39,067
   * - ``acs`` (``acs_array``)
     - 23,606
     - 22,529
     - 22,554
   * - ``window`` (``sova_window``)
     - 24,414
     - 23,521
     - 23,527
   * - ``llr`` (``llr_former``)
     - 3,198
     - 3,041
     - 3,041
   * - ``ring`` (``ring_stop``)
     - 283
     - 274
     - 282
   * - port registers of ``mlse_tile``
     - 158
     - 155
     - 155
   * - port buffers
     -
     - 173
     - 173
   * - repair buffers between units
     -
     - 1,011
     - 1,012
   * - clock tree
     -
     -
     - 1,167
   * - hold buffers
     -
     -
     - 6,412
   * - total
     - 97,121
     - 94,001
     - 101,741

The top's synthesis flattens its own logic, so only the flops, the clock
gates and the two cells of the test clock mux keep the name of their module,
and the rest of the logic of all modules is counted as one. No report splits
it by module. The routed figures are those of the top after its ECO stage in
the run record *Wanted competitors*, counted by instance name. The top's own
logic is 4,264 cells after synthesis, against the first estimate of 12,000.

.. list-table::
   :header-rows: 1

   * - Top module
     - Synthesized
     - Routed
   * - ``samples`` (``sample_distribution``)
     - 265
     - 265
   * - ``loader`` (``coef_loader``)
     - 75
     - 75
   * - ``bank`` (``coef_bank``)
     - 574
     - 574
   * - ``packer`` (``llr_packer``)
     - 489
     - 489
   * - ``core_reset`` and ``ring_reset`` (``reset_distribution``)
     - 22
     - 22
   * - ``test_clock_mux`` (``clock_mux``)
     - 2
     - 2
   * - other logic of every module
     - 2,837
     - 2,627
   * - port buffers
     -
     - 454
   * - repair buffers
     -
     - 3,273
   * - clock tree
     -
     - 693
   * - hold buffers
     -
     - 3,315
   * - total
     - 4,264
     - 11,789

Signal model
============

The tile of pair p sees one complex sample per symbol,

.. math::

   r_k = e^{j\varphi}\,(A\,a_k + h_0\,b_k + h_1\,b_{k-1}) + n_k

where :math:`a_k` is the QPSK symbol of the wanted carrier, :math:`b_k` the
8PSK symbol of the interferer, :math:`A` the wanted amplitude,
:math:`h_0` and :math:`h_1` the interferer's complex gains on the current and
the previous symbol in the wanted carrier's frame, and :math:`\varphi` the
wanted carrier's phase. The interferer's timing offset spreads each of its
symbols over two sample instants, which gives the :math:`h_1` term. The
trellis state is the previous interferer symbol, so the trellis has 8 states,
every state has 8 predecessors (radix 8, fully connected), and each of the 64
transitions carries 4 wanted-symbol hypotheses: 256 joint hypotheses per
symbol.

Labels
------

The wanted label m has two bits. Bit 1 selects the sign of the in-phase
component and bit 0 the sign of the quadrature component, with 0 for plus.

The interferer label L has three bits and is the Gray code of the phase index
q of the point :math:`e^{j\pi q/4}`, so that neighbouring points differ in one
bit:

.. list-table::
   :header-rows: 1

   * - Label L
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Phase index q
     - 0
     - 1
     - 3
     - 2
     - 7
     - 6
     - 4
     - 5
   * - :math:`256\cos`, :math:`256\sin`
     - 256, 0
     - 181, 181
     - -181, 181
     - 0, 256
     - 181, -181
     - 0, -256
     - -256, 0
     - -181, -181

Coefficients
------------

A coefficient set has seven signed or unsigned bytes. Its layout on the tile's
``coef`` port is given in the interface specification.

.. list-table::
   :header-rows: 1

   * - Field
     - Type
     - Meaning
   * - ``pc``, ``ps``
     - signed 8 bit
     - unit phasor :math:`128\,e^{j\varphi}` (nominally; any value is accepted)
   * - ``amp``
     - unsigned 8 bit
     - wanted amplitude A per axis, in sample LSBs
   * - ``h0r``, ``h0i``
     - signed 8 bit
     - interferer gain on the current symbol, in sample LSBs
   * - ``h1r``, ``h1i``
     - signed 8 bit
     - interferer gain on the previous symbol, in sample LSBs

Metric arithmetic
=================

All shifts of signed values are arithmetic (floor). Every step below is exact
integer arithmetic, and the reference model in ``model/`` follows it bit for
bit.

Rotation
--------

The sample (``smp_i``, ``smp_q``) = (ri, rq) is rotated by the conjugate of
the phasor and rounded to the metric grid of 4 sample LSBs:

.. math::

   y_i = (r_i\,p_c + r_q\,p_s + 256) \gg 9, \qquad
   y_q = (r_q\,p_c - r_i\,p_s + 256) \gg 9

The products are summed in 17 bits, because a full-scale sample against a
full-scale phasor, (-128, -128) times (-128, -128), gives 32,768. The results
lie in [-64, 64] and are held in 8 bits. Because the phasor has unit
magnitude, the rotation keeps the scale of the sample, and one branch-metric
quantization serves every pair. Amplitudes enter only through the constellation
points.

Every distance below is in units of 4 sample LSBs. The branch-metric term
saturates at 31 such units, so finer steps would only widen the 256 axis
distances of the branch-metric array without changing any metric by more
than the rounding.

Constellation points
--------------------

When a coefficient set loads, the tile computes the interferer points of both
gains for every label L, with (Cx, Cy) from the label table, and the wanted
amplitude, all on the same grid:

.. math::

   P(h, L) = \big((h_r C_x - h_i C_y + 512) \gg 10,\; (h_r C_y + h_i C_x + 512) \gg 10\big)

.. math::

   a = (A + 2) \gg 2

:math:`P_0[L] = P(h_0, L)` and :math:`P_1[L] = P(h_1, L)`. Each component lies
in [-45, 45] and is held in 7 bits, and a lies in [0, 64]. The wanted point of
label m is :math:`(\pm a, \pm a)`, with the signs of m.

Branch metrics
--------------

For a transition from state s (the previous interferer label) to state t (the
current label), and for each axis and each sign of the wanted point, the axis
distance is

.. math::

   d^{+}(s, t) = y - P_0[t] - a - P_1[s], \qquad d^{-}(s, t) = y - P_0[t] + a - P_1[s]

The partial sums :math:`u^{\pm}(t) = y - P_0[t] \mp a` depend on the state t
alone and may be saturated to [-76, 76] before :math:`P_1[s]` is subtracted,
because :math:`|P_1| \le 45` and every distance beyond 31 units gives the
same term. The distances then lie in [-121, 121] and are held in 8 bits. An
axis distance is quantized to a 6-bit term

.. math::

   T(d) = \lfloor \min(|d|, 31)^2 / 16 \rfloor

which lies in [0, 60]. The joint distance of hypothesis (s, t, m) is
:math:`D = T(d_i^{\pm}) + T(d_q^{\pm})`, with the signs chosen by m, and lies
in [0, 120]. The minimum over the wanted symbol separates by axis, so the
branch metric of the transition is

.. math::

   BM(s, t) = \min(T(d_i^+), T(d_i^-)) + \min(T(d_q^+), T(d_q^-))

a 7-bit unsigned value. The per-bit minima of the two wanted bits give the
wanted soft values of the transition, each the difference between the best
hypothesis with the bit at 1 and the best with the bit at 0:

.. math::

   W_1(s, t) = T(d_i^-) - T(d_i^+), \qquad W_0(s, t) = T(d_q^-) - T(d_q^+)

Each lies in [-60, 60] and is held in 7 bits. A positive value favours the
bit at 0.

The branch metric is 7 bits because the axis term saturates at 31 units of 4
LSBs (124 LSBs, well beyond the noise of any useful operating point) and two
axes add.

Path metrics
------------

Path metrics are 9-bit unsigned values that wrap modulo 512, following the
modulo normalization that the course project's decoder approximates by masking
its high bit (Viterbi Decoder course project, section Bound the path metrics).
A comparison takes the sign of the 9-bit difference: a precedes b when
:math:`(a - b) \bmod 512 \ge 256`.

The width follows from the spread of the metrics. Let :math:`\mu_k` be the
smallest path metric after stage k. Every state can be reached from the best
state in one step, because the trellis is fully connected, so after stage k+1
every metric lies in :math:`[\mu_k, \mu_k + 127]`. The candidates of the next
step then lie in :math:`[\mu_{k+1}, \mu_{k+1} + 254]`, and a spread below 256
is all that the modulo comparison needs. 9 bits is therefore the branch-metric
width plus two.

Add-compare-select
------------------

At a valid stage, for every state t and every predecessor s, the candidate is
:math:`c(s, t) = PM(s) + BM(s, t) \bmod 512`. The winner w(t) is the
predecessor whose candidate precedes every other, with ties going to the lower
predecessor index. It is found from the 28 pairwise comparisons of the eight
candidates as a one-hot vector, and an AND-OR select returns
:math:`c(w, t)` to the path-metric register of state t. The decision of state
t is the 3-bit label w(t).

This recursion cannot be pipelined. The next stage needs this stage's metrics,
so a register inside the loop would only make it turn slower (the folding case
study, section Why efficient hardware is hard). Every other unit is
pipelined, and the branch metrics enter the loop from a register.

For each bit i of the predecessor label, the state also records the
reliability of that bit: the best candidate whose predecessor label differs
from the winner's in bit i, less the winner's candidate,

.. math::

   R_i(t) = \mathrm{clamp}\big(\mathrm{s9}(\min_{s:\,s_i \ne w_i} c(s, t) - c(w, t)),\; 0,\; 63\big)

where s9 takes the 9-bit difference as a signed value and the minimum uses
the modulo comparison. Keeping one difference for each bit, and not one for
the best competitor alone, lets the three interferer bits carry separate
reliabilities.

The winning transition's wanted soft values are recorded as well:
:math:`WS(t) = (W_1(w, t), W_0(w, t))`. A wanted soft value compares the
winner only with the other wanted bit under the same two interferer labels.
With a strong interferer the nearest path with the other wanted bit usually
has another current interferer label as well, because a wanted sign moves the
joint point by 2A and an interferer label by at most :math:`2|h_0|`. Such a
path passes through another state at this stage, so it is measured one stage
later, as a competitor of the state that the two paths both reach.

For each wanted bit j, let :math:`x_j(s)` be 1 when :math:`WS_j(s)` of the
previous stage is negative, the bit that the survivor of state s decided
there. The wanted competitor of state t is the best candidate through another
predecessor with the other value of that bit, less the winner's candidate:

.. math::

   V_j(t) = \min\big(63,\; \min_{s \ne w} \big(\mathrm{clamp}(\mathrm{s9}(c(s, t) - c(w, t)),\; 0,\; 63) + P_j(s)\big)\big)

where :math:`P_j(s) = |WS_j(s)|` of the previous stage when
:math:`x_j(s) = x_j(w)`, and 0 otherwise. A predecessor whose survivor already
has the other bit costs its candidate difference alone, and one whose survivor
has the winner's bit pays its own soft value to change it. The competitors are
formed away from the recursion: the previous metrics and the branch metrics
are registered, every candidate is formed again in the next cycle and stored
as its clamped difference to the winner, and the competitors are formed from
those differences in the cycle after.

Identity stage
--------------

The pipeline advances in every cycle. A cycle without an accepted sample enters
the add-compare-select array as an identity stage: every path metric holds,
every state's decision points to itself, the wanted soft values are zero, and
the reliabilities and wanted competitors are computed from the held metrics
as if every branch metric were zero, with the state itself as the winner,

.. math::

   R_i(t) = \mathrm{clamp}\big(\mathrm{s9}(\min_{s:\,s_i \ne t_i} PM(s) - PM(t)),\; 0,\; 63\big)

so the last symbol of a burst, or a symbol followed by a long gap, leaves with
the reliabilities and wanted competitors that the final path metrics give it.
For the best state, a reliability is the best state with the opposite bit
less the best state. No LLR leaves for an
identity stage.

Survivor window
---------------

The window holds, for each state and each of the last ``WINDOW_DEPTH`` (D)
stages, the survivor's interferer label, the three reliabilities, the two
wanted soft values and the two wanted competitors, all in flops. The survivor labels are kept by register
exchange: at every stage (valid or identity) the survivor of state t becomes
t followed by the first D - 1 labels of the survivor of its decision.

The reliabilities are formed along the best path only. The reliability of bit
i of interferer symbol k is :math:`R_i` of the state that the best path
passes through at stage k + 1, because that entry compares the winner, whose
label at stage k is the decided symbol, against the best path through the other
value of the bit. A competitor that diverges earlier than stage k and merges
later than stage k + 1 is not taken into account. Register exchange of the
multi-bit reliabilities for every state was estimated at 45,000 to 65,000
instances per tile, and this approximation avoids that cost.

Symbol decision and LLRs
------------------------

After stage n, the best state :math:`\beta` is the state whose path metric
precedes every other, ties to the lower index. The survivor of
:math:`\beta` gives the labels :math:`b_k` and :math:`b_{k+1}` of stages
k = n - D + 1 and k + 1, and when stage k was a valid stage its LLRs leave:

- interferer bit i: :math:`v = R_i(b_{k+1})` of stage k + 1, negated when bit
  i of :math:`b_k` is 1;
- wanted bit j: :math:`v = WS_j(b_k)` of stage k, with its magnitude
  limited to :math:`V_j(b_{k+1})` of stage k + 1, so
  :math:`|v| = \min(|WS_j(b_k)|, V_j(b_{k+1}))` with the sign of
  :math:`WS_j(b_k)`.

The wanted competitor of :math:`b_{k+1}` compares the winner, which passes
through :math:`b_k`, with the best path that passes through another interferer
label at stage k and has the other wanted bit there. The limit can only lower
the magnitude, never change the sign. As for the interferer bits, a
competitor that diverges before stage k and merges after stage k + 1 is not
taken into account. A path through another previous label with the same
current label is not compared either. It differs from the winner only through
:math:`h_1`, and comparing it would need the branch soft values of all 64
transitions one cycle longer (896 flops). The wanted LLRs are therefore in
natural units while :math:`|h_1|` is small (Calibration_). With a large
:math:`|h_1|`, as at a timing offset near half a symbol, they are again
overconfident, though far less than without the competitors.

When stage k + 1 is an identity stage inside a burst, :math:`b_{k+1} = b_k`
need not be the best state of the held metrics. A state with a smaller metric
then gives a difference of 0, so a gap shorter than the window can lower the
interferer and wanted LLRs of the symbol before it, down to 0.

Each value is scaled by the tile's 8-bit LLR scale g, rounded half away from
zero and saturated to 6 bits. With :math:`p = v \cdot g` and s the sign bit
of v:

.. math::

   LLR = \mathrm{clamp}\big(\mathrm{sign}(p) \cdot ((|p| + 8) \gg 4),\; -31,\; 31\big)
       = \mathrm{clamp}\big((p + 8 - s) \gg 4,\; -31,\; 31\big)

The scale is never negative, so s is the sign of p wherever p is not 0, and
at p = 0 both biases give 0. The rounding is odd-symmetric: LLR(-v) =
-LLR(v) for every v and g. A positive LLR favours the bit at 0. A scale of 16
passes the metric difference through unchanged.

The sum p + 8 - s lies between -16,313 and 16,073, inside the 16-bit signed
product. One metric unit is 256 squared sample LSBs, so
for a noise variance of :math:`\sigma^2` squared LSBs per axis the scale is
:math:`g = 2048/\sigma^2`, set per pair by software.

Calibration
-----------

With the scale g of the integration notes, the LLRs are in natural units, so
a bit whose LLR has magnitude L must be wrong about :math:`1/(1 + e^L)` of the
time. The top's ``workload`` run checks this on a signal model of strong
interference: a wanted amplitude A of 52 to 64 LSB, :math:`|h_0|` of 28 to 44
LSB at any angle, :math:`|h_1|` below 7 LSB, any phase, the 32 joint points
:math:`A a + h_0 b` at least 28 LSB apart, and noise of 14 to 21 LSB per axis
with :math:`g = \mathrm{round}(2048/\sigma^2)`, at full rate on every pair.
The bits are sorted into bins of four LLR magnitudes. In every bin from 8 up
that holds at least 100 bits, the wanted bits must be wrong less than 1% of
the time, and the interferer bits no more often than in the same run without
the wanted competitors, within two standard deviations of the bin. The
wanted limit is tighter than calibration alone needs, so that a competitor
read one stage early or late, which gives about 4%, fails.

Tile pipeline
=============

The sample, coefficient and reset inputs are registered next to their pins,
and the LLR outputs leave from registers next to their pins. Cycle numbers
count from the cycle c in which the sample is on the tile's input pins.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Register loaded at the end of the cycle
   * - c
     - ``mlse_tile``
     - port registers (sample, valid)
   * - c + 1
     - ``proj_frontend``
     - the four rotation products
   * - c + 2
     - ``proj_frontend``
     - rotated sample y
   * - c + 3
     - ``bm_array``
     - the partial sums :math:`u^{\pm}(t)` of the 8 states
   * - c + 4
     - ``bm_array``
     - the 256 quantized axis magnitudes :math:`\min(|d|, 31)`
   * - c + 5
     - ``bm_array``
     - 64 branch metrics and 128 wanted soft values
   * - c + 6
     - ``acs_array``
     - path metrics, and stage n = k of the window
   * - c + 7
     - ``acs_array``
     - reliabilities and candidate differences of stage k
   * - c + 8
     - ``sova_window``
     - wanted competitors of stage k
   * - c + D + 5
     - ``sova_window``
     - stage n = k + D - 1 completes
   * - c + D + 6
     - ``sova_window``
     - best state of stage n, and the two oldest labels of each survivor
   * - c + D + 7
     - ``llr_former``
     - decided labels, selected reliabilities, soft values and wanted
       competitors
   * - c + D + 8
     - ``llr_former``
     - limited, scaled and saturated LLRs, at the east pins

A sample on the input pins in cycle c gives its LLRs on the output pins in
cycle c + D + 9, so the tile's latency is D + 9 cycles, within the D + 12 of its
budget. The top adds four cycles (sample capture, distribution, packer and
output registers), so the latency from the top's sample port to its LLR port
is D + 13 cycles, within the required D + 16.

A sample is accepted when ``smp_vld`` is 1, the core domain is out of reset,
the tile is enabled and its control has been delivered since the last core
reset (the ``configured`` state of the interface specification). An accepted
sample makes a valid stage, every other cycle an identity stage.

Coefficient loading
-------------------

A ``coef_ld`` pulse loads a new set. The phasor, the amplitude and the
precomputed points follow the sample through the pipeline, so every sample on
the pins in cycle ``c_ld + 1`` or later uses the new set and every earlier
sample the old one, whatever the spacing of the pulses. The path metrics and
the window carry on across the change. The points are ready five cycles after
the pulse, and the top raises the commit acknowledge only after that.

The coefficient registers have no reset. A core reset keeps the set in use.

Resets
======

``rst_n`` and ``ring_rst_n`` are asynchronous at the top's pins. Each is
synchronized by two flops in its own domain, used as a synchronous reset, and
registered again at each tile. Only control, valid, handshake and
path-metric flops have a reset. A gated register with a reset has its clock
enable ORed with that reset, so the reset acts while the gate would otherwise
be closed.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - core alone
     - the pipeline valids, path metrics (to 0), output valids, the core
       copies of tile control (to their defaults, not configured), the core
       side of the commit and control handshakes
     - ring registers, coefficient sets in use, a pending commit (it is
       carried out after the reset), the status handshake, which goes on
       copying the cleared core side
   * - ring alone
     - ring registers (to their defaults), ring words in flight, the ring side
       of every handshake (a pending commit is dropped)
     - coefficient sets in use, the core pipeline; the tile control is sent
       again with its default values

No port accepts a transfer while the logic behind it is in reset: samples
are not accepted during a core reset, and a ring word entering a stop in
reset is dropped.

Configuration ring
==================

The ring is a chain of 28-bit words on ``ring_clk``. The order is ``ring_in``,
the top's stop (stop 0), tiles 0 to 7 (stops 1 to 8) and ``ring_out``. A word
carries valid, write, acknowledge, a 4-bit hop count, a 5-bit register address
and 16 bits of data (the layout is in the interface specification).

Each stop registers the word once, so a word takes one ``ring_clk`` cycle a
stop. A stop serves a word only when it is valid, its hop count is zero and
acknowledge is clear. It then writes the register or replaces the data with
the register's value, and sets acknowledge, unless it refuses the word. Every
stop decrements the hop count of every valid word modulo 16, so a word served
at stop j is never served again, and a word with a hop count of 9 or more
leaves ``ring_out`` with acknowledge as it entered. Invalid words pass
unchanged.

Handshakes
----------

Ring to core transfers (a coefficient commit at the top, a control write in a
tile) use a four-phase handshake. The ring side holds the data, raises a
request, and refuses every write of the registers that hold the data until
the acknowledge has been seen to fall. The core side synchronizes the request
with two flops, captures the data when the synchronized request is high and
its own acknowledge is low, and raises the acknowledge once the transfer has
taken effect. The data path of the crossing is bounded to one core period.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Request raised by
     - Acknowledge raised
   * - commit (top)
     - an accepted write of ``COMMIT``
     - 8 core cycles after ``coef_ld`` leaves the top, when the tile has
       loaded the set and computed its points
   * - control (tile)
     - an accepted write of ``CONTROL``, a ring reset, or the core side
       reported as not configured while the ring side is idle
     - in the cycle after the core copy is loaded
   * - status (tile, core to ring)
     - the core side, continuously
     - in the ring cycle after the shadow is loaded

A core reset lowers the acknowledge and leaves the request pending, so a
commit or control transfer is carried out after the reset. A ring reset only
lowers the request, and the core side never acts on a request that it has not
seen. A core reset after ``coef_ld`` but before the acknowledge repeats the
load, because the acknowledge has not risen.

In ``func``, neither reset changes data that the other side can still capture.
The control word is copied into a register without reset as its request rises,
as the coefficient set is at a commit, so a ring reset that lowers the request
leaves the word in place while the core side may still see the request. The
status request has no core reset, so a core reset never reloads the status
word before its acknowledge has been seen, and ``STATUS`` reads the cleared
core side (0x1002) during a long core reset.

The core side of a tile reports its ``configured`` flag to the ring side
through a two-flop synchronizer. While the flag reads 0 and no transfer is in
progress, the ring side sends ``CONTROL`` again, so after a core reset alone
the tile resumes with the control that its register reads.

Top
===

The top holds the eight tiles, the sample capture and distribution registers,
the coefficient bank with its commit handshake, the top's ring stop, the reset
synchronizers, the test clock mux and the LLR packer with its output registers.

Pair p uses bits [8p+7:8p] of ``smp_i`` and ``smp_q``, [12p+11:12p] of
``llrw`` and [18p+17:18p] of ``llri``. One ``smp_vld`` serves all pairs. The
coefficient bank drives one 56-bit coefficient bus to every tile and a
separate ``coef_ld`` to each.

The packer registers each tile's outputs. ``llrw_vld`` and ``llri_vld`` are
both the OR of the tiles' ``llr_vld``, and a tile whose ``llr_vld`` is 0
contributes zeros, so a disabled tile reads as zeros. Because all tiles take
the same ``smp_vld`` in the same cycle, their outputs are aligned and the
latency is equal for all pairs.

Test
====

Every flop becomes a mux-D scan flop with an inverting output (SDFH), so the
chains invert. The project's own script swaps the flops after the floorplan and
stitches the chains by location after global placement.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock in ``shift``
   * - tile
     - 4 core chains (``scan_in[3:0]``), 1 ring chain (``scan_in[4]``)
     - ``clk``; ``ring_clk`` is a 10 ns clock in phase with ``clk``
   * - top
     - tile p's chains on ``scan_in[5p+4:5p]``; top core chains on
       ``scan_in[41:40]``; top ring chain on ``scan_in[42]``
     - ``clk`` for all, through the test clock mux

No chain crosses a tile boundary, and no chain ends on a synchronizer's first
stage. Clock gates take ``scan_en`` on their test-enable input, so every
register shifts while ``scan_en`` is 1.

Physical plan
=============

Floorplan
---------

Data flows from the channelizer on the west side to the decoders across the
die on the east side. The tiles sit in a 2 x 4 array, tile p in row p / 2 and
in the west column for even p, every tile R0. Tile origins are multiples of
8.64 um apart, the common multiple of the M1 to M6 track pitches and the
270 nm row height, so every copy sees the same tracks, rows and top straps.

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Contents
   * - tile
     - near square, 54% routed utilization
     - one tile
   * - channels
     - at most 12 um
     - wires, repeaters and clock buffers
   * - west strip
     - 24 um
     - sample capture, coefficient bank, ring stop, reset synchronizers,
       test clock mux
   * - east strip
     - 16 um
     - LLR packer and output registers
   * - south margin
     - 12 um
     - clock entry, ring and scan of row 0
   * - north margin
     - 6 um
     - power grid edge

The tile outline is sized from the synthesized cell area times 1.10, the
growth from scan, the clock tree and repair measured on the first routed
tile, divided by 0.54. The
die is rounded up to a multiple of 48 um so that the bump array covers it
evenly. Inside the tile the units follow the data from west to east: the
projection front end at the west edge, the branch-metric array west of the
centre, the add-compare-select array in the centre, the survivor window east
of the centre and the LLR formation at the east edge. Samples and
coefficients enter on the west edge, LLRs leave on the east edge, and the
clock, reset, ring and scan pins sit on the south edge with the clock at its
centre.

Clock
-----

``clk`` enters at the southwest corner. A trunk runs to the centre of the tile
array and an H-tree of equal branches reaches the eight tile clock pins. The
top's own flops hang on taps whose delay matches the tile insertion.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Budget
   * - port to tile pin
     - 300 ps
   * - tile pin to flop
     - 230 ps
   * - insertion, every flop
     - 590 ps (limit)
   * - skew inside a tile
     - 40 ps
   * - tile pin arrivals
     - within 15 ps of each other
   * - top flops
     - inside the tile flops' range
   * - skew, every flop
     - 100 ps (limit)

Skew and insertion are read from propagated arrivals without derates at the
slow, typical and fast corners. The budgets add to 55 ps of nominal skew,
which leaves 45 ps for the spread between corners.

Tile port budgets
-----------------

The tile's ports are registered at both ends, so the period is shared between
the top's wire and the tile's pin-to-register path. The tile is given 380 ps
of each 1,176 ps period at its inputs and outputs.

.. list-table::
   :header-rows: 1

   * - Tile ports
     - Mode
     - Input delay (max)
     - Output delay (max)
   * - sample, coefficient, reset
     - ``func``
     - 760 ps
     -
   * - LLR
     - ``func``
     - 
     - 760 ps
   * - ring
     - both
     - 4 ns
     - 4 ns
   * - scan
     - ``shift``
     - 4 ns
     - 4 ns

Power
-----

The tile grid has M1 and M2 rails, vertical M5 straps and horizontal M6
straps whose shapes are the tile's power pins. The top grid has vertical M7
straps over the tiles that land on the tile M6 pins, and wide M8 and M9 straps
that carry power only. Bumps sit at 48 um pitch over the whole outline,
alternating VDD and VSS, the first at (24, 24) um, each a 16 um pad fed on the
M9 straps under it. M8 and M9 straps are 1.8 um wide at 6 um pitch, so that
two straps of each net lie wholly under every pad, and the pad's feed points
stand 3.2 um apart along them.

The drop limit is 3% per rail at 1.25 times the peak workload's power, which
is 2.4% at the workload's own power. The tile takes 0.4% and the top 2.0%,
because the drops of the two levels add at every tile placement. Peak power is
estimated at 9 to 11 mW a tile and 75 to 95 mW for the die. The peak workload
is all eight tiles at full rate on the testbench's low-SNR random stream.
