=============
Design review
=============

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it: ordinary operation, limits and mode changes, and
budgets. Each finding below has its failing case, its severity, the fix now in
the specification, and the testbench run or flow run that covers it. Bench
runs are named as ``+test=NAME`` at the tile (T) or the top (P).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The top's stop holds 24 coefficient words and a commit register behind
       a 4-bit address, so pairs 5 to 7 cannot be written.
     - serious
     - 5-bit register address and a 28-bit ring word.
     - P ``registers``
   * - R2
     - The serving stop passes the word on with hop count 0, so a write to
       tile 2 also writes tiles 3 to 7.
     - serious
     - Every stop decrements the hop count of every valid word, and serves
       only a word with hop count 0 and acknowledge clear.
     - P ``registers`` (distinct values in every stop, a word past the last
       stop)
   * - R3
     - With the pipeline held while ``smp_vld`` is low, the last symbols of a
       burst never leave and latency is unbounded.
     - serious
     - The pipeline advances every cycle and an idle cycle is an identity
       stage.
     - T and P ``gaps`` (latency bound on every symbol, burst end)
   * - R4
     - Rotation by the unnormalized gain scales the metrics by the gain
       squared, so one quantization cannot serve every pair.
     - serious
     - Rotation by a unit phasor, amplitude only in the constellation points,
       noise scaling in the per-pair LLR scale.
     - T ``amplitudes``
   * - R5
     - A toggle commit misfires after a ring reset alone, and two commits
       during a core reset cancel.
     - serious
     - Four-phase handshake with a readable pending bit; the core acts only
       on a request it sees high with its acknowledge low.
     - P ``commit_during_reset``, ``ring_reset_after_commit``,
       ``core_reset``
   * - R6
     - Path metrics behind a gate that opens only on a valid sample keep
       their values through a reset during an input gap.
     - serious
     - A gated register with a reset has its enable ORed with the reset.
     - T and P ``core_reset`` and ``ring_reset`` (reset during a gap)
   * - R7
     - Register exchange of multi-bit reliabilities gives 45,000 to 65,000
       instances per tile against 27,000 planned.
     - serious
     - The window holds labels, reliabilities and soft values per state and
       forms the reliabilities along the best path only.
     - trial synthesis counts in the run records
   * - R8
     - An outline sized at 54% of synthesized area reads 63 to 72% after
       routing.
     - serious
     - 54% is the routed utilization; the outline is sized from synthesized
       area times 1.10 (the growth measured on the first routed tile) over
       0.54.
     - floorplan check, routed utilization
   * - R9
     - Point-fed bumps 68 um apart give 5 to 7% drop against the top's 2.0%.
     - serious
     - 16 um pads fed on the M9 straps under them, wide M8 and M9 straps, a
       die on the 48 um bump grid, the split 0.4% tile and 2.0% top.
     - IR run of the bare top grid, then each placement's drop
   * - R10
     - Tile skew 50 ps, pin spread 15 ps and top flops 20 ps outside the
       tile range add to 105 ps.
     - serious
     - 40 ps in the tile, 15 ps across pins, top flops inside the tile range.
     - flat skew and insertion report
   * - R11
     - (-128, -128) against a phasor of (-128, -128) gives 32,768, which wraps
       in 16 bits.
     - minor
     - 17 bits through the rotation.
     - T and P ``extremes``
   * - R12
     - The tile's ring chain shifts on ``ring_clk`` but every scan pin is
       timed against ``clk``.
     - minor
     - In the tile's ``shift`` mode ``ring_clk`` is in phase with ``clk`` and
       chain 4 is timed against it.
     - sign-off timing in both modes
   * - R13
     - A 92 um tile pitch puts copies on different track offsets.
     - minor
     - Tile origins a multiple of 8.64 um apart.
     - floorplan check
   * - R14
     - One metric difference per state cannot give the three interferer bits
       separate reliabilities: candidates 20, 22, 60 and 70 from labels 000,
       001, 010 and 100 should give 2, 40 and 50, not 2 for every bit.
     - serious
     - One reliability per bit of the predecessor label, the best candidate
       with the other bit value less the winner.
     - model self-check; T ``workload`` against the model
   * - R15
     - The coefficient set needs seven bytes, but the port and bank hold six.
     - serious
     - ``coef`` is 56 bits, and the seventh bytes of two pairs share a ring
       word (28 coefficient words, commit and status within 32 addresses).
     - P ``registers``, T ``extremes``
   * - R16
     - After a core reset alone the tile runs with default control while its
       register reads the programmed value.
     - serious
     - The core side resets its copy and a configured flag; the ring side
       resends the control while the flag reads 0 and after a ring reset;
       samples are refused until configured.
     - T ``core_reset``, ``ring_reset``, ``registers``
   * - R17
     - The last interferer symbol before a long gap has no competitor, so its
       reliability is stale or saturated.
     - serious
     - An identity stage records reliabilities from the held path metrics.
     - T ``gaps`` (burst end), model self-check
   * - R18
     - A commit or control write that meets a busy handshake is acknowledged
       but lost, and a coefficient write during a pending commit can change
       the set being loaded.
     - serious
     - Such writes are refused and leave with acknowledge clear.
     - T and P ``registers``, P ``commit_during_reset``
   * - R19
     - A core reset just after ``coef_ld`` clears the load, but the ring side
       has already seen the acknowledge.
     - serious
     - The acknowledge rises only 8 cycles after ``coef_ld``, once the tile
       has computed its points, so a reset before then repeats the load.
     - P ``commit_reset_sweep`` (a core reset 0 to 63 cycles after each of
       64 commits, and 0 to 23 cycles again with the ``COMMIT`` word half a
       core cycle later against ``clk``)
   * - R20
     - The plan's rule of double width on the trunk and H-tree gives 48 nm
       wires on M5 and 64 nm on M6 and M7, widths that the kit forbids (the
       deck's M5.W.3 and the LEF's width tables).
     - serious
     - The rule keeps double spacing at the default width.
     - top routing markers, sign-off DRC of the top
   * - R21
     - With one feed point on each M9 strap under a bump, and M8 and M9
       straps of 1.6 um at 8 um, the current of each point runs along one
       strap before M8 spreads it, and the top's VDD drop reads 2.21%
       against its 2.0% share (top run 5).
     - serious
     - M8 and M9 straps of 1.8 um at 6 um (the layers allow 2.0 um), and feed
       points 3.2 um apart along each strap that lies under the 16 um pad,
       where the pad contacts it.
     - sign-off ir of the top, ``tests/targets`` ir, ``make top-grid-drop``

LLR rounding and wanted competitors
==================================

Two later changes of the LLR formation were reviewed in the same way: the
rounding half away from zero, and the wanted competitors, which limit each
wanted soft value by the best path with the other wanted bit through another
interferer label. The rounding arithmetic was worked at every scale and at v
= -64 and 63, saturated and not, and held. For the competitors, the reviewers
worked the modulo wrap and the clamps, ties, identity stages at a burst start
and end, a core reset, the window alignment, the latency, the recursion and
the interferer reliabilities, and checked over every soft value, competitor
and scale that the limit never raises a wanted LLR or changes its sign.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The competitors add about 2,100 flops (previous metrics, delayed
       branch metrics, candidate differences and ten window stages of
       competitors) and the logic of 64 candidate differences and 16
       minimum trees, so neither an ECO on the earlier tile without spare
       cells nor the earlier outline, sizes and power figures can hold.
     - serious
     - Both levels are built again from RTL, with the outline derived from
       the new synthesis, and the sizes, power and drop figures are those
       of the new runs.
     - sign-off of both levels, run record *Wanted competitors*
   * - E2
     - A bias taken from [p >= 0] differs from one taken from [p > 0] only
       at p = 0, where both give 0, so a mutant of that compare survives
       every test. At g = 16 any bias from 0 to 15 gives the result of a
       floor shift.
     - minor
     - The bias is 8 less the sign bit of v, with no compare. Tests run
       scales that are not multiples of 16 with p = 8 mod 16 in both signs.
     - T ``rounding`` (g = 24, odd v), T ``workload`` (g = 10), P
       ``registers`` (g = 40), ``make llr-symmetry`` (every scale and value);
       each fails with a floor shift
   * - E3
     - A calibration limit of 5% alone passes a window that reads the
       competitor one stage early or late: a model of the plan gave 3.9% and
       3.8% wrong at wanted magnitudes 8 to 11 with such a misalignment,
       against 0.02% when aligned and 15.7% without competitors.
     - serious
     - The workload run also holds the wanted bits at magnitudes of 8 and
       more under 1% wrong, which a misaligned window breaks.
     - P ``workload``
   * - E4
     - An identity stage inside a burst compares every state with
       :math:`b_k`, which need not be the best state of the held metrics, so
       a state with a smaller metric gives a difference of 0 and the LLR of
       the symbol before the gap falls, down to 0. The interferer
       reliabilities did the same before the change.
     - minor
     - Stated in the specification (symbol decision and LLRs); the LLRs are
       calibrated at full rate.
     - specification
   * - E5
     - A path through another previous interferer label is not compared, so
       with :math:`|h_1|` of 20 to 40 LSB a model of the plan gave 2% wrong at
       wanted magnitudes 8 to 11.
     - minor
     - The range of :math:`|h_1|` over which the LLRs are in natural units
       is stated in the specification (calibration) and the integration
       notes.
     - specification, integration notes
   * - E6
     - The sentence on identity stages gave the reliability rule for the
       competitors too, and the pipeline table did not place the selected
       competitors or the limit.
     - minor
     - Reworded, and both placed in the table (c + D + 7 and c + D + 8).
     - specification
