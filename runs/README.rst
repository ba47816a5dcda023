====
Runs
====

Each run that decided something has a record beside this table. Timing is
setup at the slow corner and hold at the fast corner, in ps. Overflow is
global placement's final overflow, or global routing's once it runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`trial_synthesis`
     - synthesis of the units and the tile
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`mlse_tile_trial_placement`, unit regions
     - global placement, stopped
     - 
     - 
     - 
     - 0.68 to 0.76, not converging
     - 
     - 10,700 synthesized
   * - :doc:`mlse_tile_trial_placement`, exceptions lost
     - placement
     - +122.7
     - 0
     - not judged (no tree)
     - 
     - 
     - 9,401 placed
   * - :doc:`mlse_tile_trial_placement`
     - placement
     - +147.4
     - 0
     - not judged (no tree)
     - 0.099
     - 
     - 9,400 placed
   * - :doc:`mlse_tile_trial_placement`, adder map
     - placement
     - -58.8
     - -755.6
     - not judged (no tree)
     - 0.099
     - 
     - 7,668 placed
   * - :doc:`mlse_tile_first_route`, clock tree
     - clock tree, repaired
     - +99.6
     - 0
     - +15.0
     - 
     - 
     - 9,881
   * - :doc:`mlse_tile_first_route`, global route
     - global route, repaired
     - +61.6
     - 0
     - +13.9
     - 0
     - 
     - 9,908
   * - :doc:`mlse_tile_first_route`, first sign-off
     - routed, final, sign-off failed
     - +73.8
     - 0
     - -94.5 (shift)
     - 0
     - 0
     - 9,908 routed
   * - :doc:`mlse_tile_first_route`
     - routed, final, sign-off passed
     - +73.8
     - 0
     - +9.3
     - 0
     - 0
     - 9,908 routed
   * - :doc:`top_trial`
     - placement, provisional 95.04 um tile views
     - +70.3
     - 0
     - +1.9 (ideal clocks)
     - 0.0996
     - 
     - 822 placed
   * - :doc:`top_first_route`, provisional views, one tap a row
     - global route, stopped in hold repair
     - -12.1
     - -12.4
     - -270, stalled
     - 0
     - 
     - 
   * - :doc:`top_first_route`, one ring tap
     - detailed route, stopped after 2 passes
     - +115.6
     - 0
     - -44.7
     - 0
     - 6,184 markers
     - 1,281 placed
   * - :doc:`top_first_route`
     - detailed route, stopped after the first pass
     - +80.8
     - 0
     - +6.8
     - 0
     - 8,332 markers
     - 1,125 placed
   * - :doc:`top_route_density`, trial on the previous tile views
     - detailed route, stopped in the twentieth pass
     - 
     - 
     - 
     - 0
     - 102 markers
     - 
   * - :doc:`mlse_tile_second_route`, 138.24 um tile
     - sign-off, SIGNOFF PASS
     - +71.6
     - 0
     - +7.2
     - 0
     - 0
     - 9,960 cells
   * - :doc:`top_second_route`, run 4
     - sign-off in full, SIGNOFF FAIL
     - +137.3
     - 0
     - -29.3
     - 0
     - 0 markers, DRC passes
     - 1,198 cells
   * - :doc:`top_second_route`, run 5
     - sign-off without DRC, SIGNOFF FAIL
     - +137.9
     - 0
     - -9.9
     - 0
     - 0 markers
     - 1,359 cells
   * - :doc:`mlse_tile_gate_balance`, delay ahead of the early gates
     - sign-off, SIGNOFF PASS
     - +67.7
     - 0
     - +7.4
     - 0
     - 0
     - 9,949 cells
   * - :doc:`top_third_route`, run 6
     - sign-off in full, SIGNOFF FAIL (pending rows it had closed, one clock-slew pin)
     - +218.3
     - 0
     - +2.5
     - 0
     - 0 markers, DRC passes
     - 1,637 cells
   * - :doc:`top_third_route`, run 7 (run 6 after the ECO)
     - sign-off in full, SIGNOFF PASS
     - +219.3
     - 0
     - +8.6
     - 0
     - 0 markers, DRC passes on the drawn windows
     - 1,645 cells
   * - :doc:`release_1_0`, both levels from a clean checkout of aa6ef10
     - sign-off with ``--record`` and ``--release``, SIGNOFF PASS at both levels with ``--record`` and with ``--release``
     - +67.7 tile, +219.3 top
     - 0
     - +7.4 tile, +8.6 top
     - 0
     - 0 markers, DRC passes on the drawn windows
     - 9,949 and 1,645 cells
   * - :doc:`release_1_1_eco`, tile ECO on release 1.0's routed tile
     - cones spliced and placed; detailed routing stopped, not converging
     - +67.7 before
     - 0 before
     - +7.4 before
     - 191 to 482 (global route)
     - 2.26 million router markers after the first pass, then a crash
     - 2,512 cells added, 2,215 removed
   * - :doc:`wanted_competitors`, tile after its ECO stage
     - sign-off, SIGNOFF OPEN (size)
     - +5.6
     - 0
     - +10.1
     - 0
     - 0 markers, DRC passes on the drawn windows
     - 13,212
   * - :doc:`wanted_competitors`, top after its ECO stage
     - sign-off, SIGNOFF OPEN (levels)
     - +80.6
     - 0
     - +7.4
     - 0
     - 0 markers, DRC passes on the drawn windows
     - 1,743
   * - :doc:`top_final_tile_views`, tile sign-off again
     - sign-off, SIGNOFF OPEN (size), recorded
     - +5.6
     - 0
     - +10.1
     - 0
     - 0 markers, DRC passes on the drawn windows
     - 13,212
   * - :doc:`top_final_tile_views`, top after its ECO stage
     - sign-off, SIGNOFF OPEN (levels), recorded
     - +62.6
     - 0
     - +9.6
     - 0
     - 0 markers, DRC passes on the drawn windows
     - 1,746
   * - :doc:`mlse_tile_far_branches`, tile clock tree stage
     - clock tree, repaired
     - +6.0 (estimate)
     - 0
     - +15.0 (estimate)
     - 
     - 
     - 4,912 hold buffers
   * - :doc:`mlse_tile_far_branches`, global route
     - global route, repaired
     - +0.05
     - 0
     - +15.0
     - 0
     - 
     - 446 hold buffers
   * - :doc:`mlse_tile_far_branches`, routed
     - GDS, before the ECO stage
     - 
     - 
     - 
     - 0
     - 0 router markers
     - 
   * - :doc:`mlse_tile_far_branches`, after the ECO stage
     - sign-off, SIGNOFF OPEN (size), recorded
     - +4.5
     - 0
     - +11.6
     - 0
     - 0 markers, DRC passes on the drawn windows of two draws
     - 13,193
   * - :doc:`top_clock_layers`, trial on provisional tile views
     - global route, two copies of one clock tree stage
     - +0.3 (M5 to M7), -3.3 (M6 and M7)
     - 
     - 
     - 0
     - 
     - 
   * - :doc:`top_clock_layers`, top after its ECO stage
     - sign-off OPEN on the tile's verdict alone, 28 passed
     - +66.6
     - 0
     - +12.5
     - 0
     - 0 markers, DRC passes on 562 of 2,808 windows
     - 
