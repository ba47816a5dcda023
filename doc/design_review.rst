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

Release 1.1
===========

The rounding change of release 1.1 was reviewed in the same way, from the
requirements and the plan's release 1.1 section. The rounding arithmetic was
worked at every scale and at v = -64 and 63, saturated and not, and held.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Release 1.0 has no spare cells, so the rounding adds standard cells
       inside each of the eight tile placements. A top [frozen] table that
       claimed the base layers unchanged would fail on the merged GDS or
       prove nothing about mask reuse.
     - serious
     - Release 1.1 is a change of every layer inside the tile outlines. The
       top's [frozen] table covers the top's own cells and wires, and the
       integration notes say which layers change where.
     - sign-off of ``mlse_top_llr_rounding`` (frozen), integration notes
   * - E2
     - Had the product been registered ahead of the shift, p = 16 (g = 1,
       v = 16) and p = 24 (g = 3, v = 8) would store the same bits 15 to 4
       while release 1.1 must give 1 and 2, so the LLRs would need new flops,
       clock sinks and scan cells.
     - serious
     - The product, the bias and the clamp lie between the selected-value
       registers and the 30 LLR output registers, so no register is added.
     - sign-off of ``mlse_tile_llr_rounding`` (frozen clock tree, equiv
       against the patched RTL), scan shift simulation on the ECO netlists
   * - E3
     - A bias taken from [p >= 0] differs from one taken from [p > 0] only
       at p = 0, where both give 0, so a mutant of that compare survives
       every test. At g = 16 any bias from 0 to 15 gives the release 1.0
       result.
     - minor
     - The bias is 8 less the sign bit of v, with no compare. Tests run
       scales that are not multiples of 16 with p = 8 mod 16 in both signs.
     - T ``rounding`` (g = 24, odd v), T ``workload`` (g = 10), P
       ``registers`` (g = 40), ``make llr-symmetry`` (every scale and value);
       each fails on the release 1.0 RTL
