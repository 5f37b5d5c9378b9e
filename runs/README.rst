Runs
====

RTL freeze was declared at commit 0e68b09. Since then the RTL has changed only for a failing
test or a review: 73bdcdf answers the second review (doc/design_review.rst, DR-15 to DR-20);
03efef6 packs the return path's line-length array, which sign-off's RTL comparison had paired out
of order (rtl_pairing.rst); 14fffd7 adds the four frame trackers of the third review
(frame_tracking.rst).

One line a run that decided something. Slack is the worst of the core clock in ps (setup at the
slow corner, hold at the fast one); overflow is global placement's or global routing's; DRC counts
the sign-off deck's markers; area is the standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - First synthesis, 16 and 12 masters
     - before 5377d2c
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 11,139 (16 masters)
     - synthesis_count.rst
   * - Placement trial in CI
     - 1932ef7
     - detailed placement
     - +56.0
     - 0
     - 
     - 0.0998 (placement)
     - 
     - 9,966 after synthesis
     - placement_trial.rst
   * - First whole sign-off
     - layout of 00:06 UTC, RTL before d08c608
     - routed, sign-off killed after 6,400 s
     - +61.4
     - 0
     - +2.7
     - 248 gcell edges over the adjusted capacity, all with free tracks
     - 3,943
     - 
     - signoff_first.rst
   * - Power grid rework, power and IR only
     - layout of 02:00 UTC, grid of 1932ef7
     - routed, ``--only power,ir``
     - 
     - 
     - 
     - 
     - not run
     - 
     - grid_rework.rst
   * - Placement in CI at the derived outline
     - 68463fd
     - detailed placement
     - +77.8
     - 0
     - 
     - 
     - 
     - 
     - outline.rst
   * - Layout at the derived outline
     - 68463fd
     - routed and filled (flow's own extraction)
     - +42.8
     - 0
     - +7.9
     - 0 router markers
     - 0 (sign-off deck)
     - 12,856 (routed, with spares and taps)
     - outline.rst
   * - Whole sign-off of the final layout
     - 68463fd
     - sign-off, stopped before its last checks
     - +44.7
     - 0
     - +7.7
     - 
     - 0
     - 
     - signoff_final.rst
   * - Sign-off ``rtl`` with the line-length array listed as restructured (scratch configuration)
     - layout of 68463fd
     - sign-off, ``--only rtl``
     - 
     - 
     - 
     - 
     - 
     - 
     - rtl_pairing.rst
   * - Layout after the second review
     - 03efef6
     - routed and filled (flow's own extraction)
     - +27.4
     - 0
     - +8.0
     - 0 router markers
     - 
     - 12,970 (routed, with spares and taps)
     - signoff_review.rst
   * - Whole sign-off after the second review, SIGNOFF PASS
     - 42796f1, layout of 03efef6
     - sign-off, every check
     - +29.2
     - 0
     - +7.5
     - 0 router violations
     - 0
     - 12,970
     - signoff_review.rst
   * - Bench, coverage and mutants after the reorder run gained error responses
     - 4f2e957
     - sign-off, ``--only bench,coverage,mutants --record``
     - 
     - 
     - 
     - 
     - 
     - 
     - signoff_review.rst
   * - Compact spare clusters, locked before global placement
     - 7307212
     - routed and filled (flow's own extraction)
     - +33.7
     - 0
     - +7.4
     - 144 tracks on 141 gcell edges (global route), 0 router violations, 1 wiring loop
     - 
     - 13,109 (flow's area report less the macros, 13,135 at 03efef6)
     - spare_clusters.rst
   * - Faults check with three bad designs for the bench
     - 0372286
     - sign-off, ``--only faults``
     - 
     - 
     - 
     - 
     - 
     - 
     - bench_faults.rst
   * - Testbench with the frame trackers: ``frame_deficit`` on 03efef6 and on the merge
     - 03efef6, b2c0c35
     - testbench
     - 
     - 
     - 
     - 
     - 
     - 
     - frame_tracking.rst
   * - B0 pressure gate and sticky bit as an ECO on the A0 layout
     - 5e6bedd
     - ECO, routed
     - +27.4
     - 0
     - +8.0
     - 
     - 0 router violations
     - 
     - b0_trial.rst
   * - Power check on the layout of 03efef6
     - 02cc43e, layout of 03efef6
     - sign-off, ``--only power``
     - 
     - 
     - 
     - 
     - 
     - 
     - memory_power.rst
   * - Bench, coverage and mutants with the frame trackers
     - b2c0c35 with the testbench of 7e2d28d
     - sign-off, ``--only lock,design,bench,coverage,mutants``
     - 
     - 
     - 
     - 
     - 
     - 
     - frame_tracking.rst
   * - B0 RTL against the ECO layout: equivalence, layers below V1, logic sign-off
     - ac88955, ECO layout of 11:55 UTC
     - sign-off, ``--only lock,design,equiv,rtl,frozen``
     - 
     - 
     - 
     - 
     - 
     - 
     - b0_logic.rst
   * - Input port registers on clock branches of their own (not kept)
     - from 03efef6, not committed
     - routed and filled (flow's own extraction)
     - +28.8
     - 0
     - +7.9
     - 0 router markers
     - 
     - 
     - hold_repair.rst
   * - Clock tree balanced at the fast corner, earlier memory hang (not kept)
     - from 03efef6, not committed
     - routed and filled (flow's own extraction)
     - +44.2
     - 0
     - +6.8
     - 0 router markers
     - 
     - 
     - hold_repair.rst
   * - Clock tree balanced at the fast corner, memories hung by measurement
     - a3ceaf2
     - routed and filled (flow's own extraction)
     - +40.4
     - 0
     - +7.2
     - 0 router markers
     - 
     - 
     - hold_repair.rst
   * - Global routing without its last hold repair (trial, not kept)
     - a3ceaf2 up to the clock tree, not committed
     - routed and filled (flow's own extraction)
     - +41.6
     - 0
     - +1.6
     - 0 router markers
     - 
     - 
     - hold_repair.rst
   * - Sign-off slack and clocks on the clock tree balanced at the fast corner
     - a3ceaf2
     - sign-off, ``--only slack,clocks``
     - +58.0
     - 0
     - +7.7
     - 
     - 
     - 
     - hold_repair.rst
   * - B0 bench runs on B0 and A0 RTL, coverage and mutants
     - fe9d534
     - sign-off, ``--only lock,design,bench,coverage,mutants``
     - 
     - 
     - 
     - 
     - 
     - 
     - b0_bench.rst
   * - Layout at the derived outline of the final RTL
     - 0256990
     - routed and filled (flow's own extraction)
     - +29.4
     - 0
     - +7.3
     - 0 router violations
     - 
     - 13,612 (own check, with spares and taps)
     - outline.rst
   * - Whole sign-off of A0 at its final RTL and outline, SIGNOFF PASS
     - 0256990
     - sign-off, every check
     - +52.6
     - 0
     - +7.3
     - 0 router violations
     - 0
     - 13,446 (sign-off's figure)
     - signoff_third.rst
   * - B0 metal change on the signed-off A0 layout
     - 38da680, layout of 0256990
     - ECO, routed (flow's own extraction)
     - +29.4
     - 0
     - +7.3
     - 0 router violations
     - 
     - 
     - b0_trial.rst
   * - Whole sign-off of B0 on the signed-off A0 layout, SIGNOFF PASS
     - f778cbf, A0 layout of 0256990
     - sign-off, every check
     - +51.3
     - 0
     - +7.3
     - 0 router violations
     - 0
     - 13,446 (sign-off's figure)
     - signoff_b0.rst
   * - Release run of A0, SIGNOFF PASS, from a clean clone by make signoff
     - 70aa5ab
     - sign-off, every check, release bars
     - +52.6
     - 0
     - +7.3
     - 0 router violations
     - 0
     - 13,446 (sign-off's figure)
     - release_1.0.rst
   * - Release run of B0, SIGNOFF PASS, from the same clone
     - 70aa5ab
     - sign-off, every check, release bars
     - +51.3
     - 0
     - +7.3
     - 0 router violations
     - 0
     - 13,446 (sign-off's figure)
     - release_1.0.rst
   * - Timing audit of func SS, timed step by step, and single-port searches under SDC variants
     - 70aa5ab's run folder, 36d7f8f's scripts
     - sign-off's audit script rerun by hand
     - 
     - 
     - 
     - 
     - 
     - 
     - audit_time.rst
   * - Release run of A0, SIGNOFF PASS, from a clean clone by make signoff, on a 15-core host
     - 36d7f8f
     - sign-off, every check, release bars
     - +52.6
     - 0
     - +7.3
     - 0 router violations
     - 0
     - 13,446 (sign-off's figure)
     - release_1.0.1.rst
   * - Release run of B0, SIGNOFF PASS, from the same clone, then the project's checks, 6 of 6
     - 36d7f8f
     - sign-off, every check, release bars
     - +51.3
     - 0
     - +7.3
     - 0 router violations
     - 0
     - 13,446 (sign-off's figure)
     - release_1.0.1.rst
   * - Release 1.1 layout trials from release 1.0's scan-stitched database, trial 9 of nine
     - 36d7f8f, branch trial/r11-hold
     - routed; ``--only slack,electrical``
     - +96.5 (sign-off)
     - 0
     - +6.3 (sign-off)
     - 
     - not run
     - 1,049 hold buffers
     - release_1.1_trials.rst
   * - Release 1.1 layout trials 10 to 20 from the scan-stitched database at 1066.667 ps, trial 19
       kept
     - 5681f65 to 67139de
     - routed; ``--only slack,electrical`` on trials 17, 19 and 20
     - +105.4 (sign-off, trial 19)
     - 0
     - +5.4 (sign-off, trial 19)
     - 
     - not run
     - 565 hold buffers
     - release_1.1_trials.rst
   * - Whole run of A0 for release 1.1, SIGNOFF PASS, ``--record``
     - 06fb5e6
     - sign-off, every check
     - +110.9
     - 0
     - +5.4
     - 0 router violations
     - 0
     - 13,230 (sign-off's figure)
     - release_1.1.rst
   * - Whole run of B0 for release 1.1, SIGNOFF PASS, ``--record``, after two runs stopped on
       equivalence and on the frozen check
     - e654269
     - sign-off, every check
     - +110.9
     - 0
     - +5.4
     - 0 router violations
     - 0
     - 13,230 (sign-off's figure)
     - release_1.1.rst
   * - Release run of A0 for release 1.1, SIGNOFF PASS, from a clean clone by make signoff, on a
       15-core host
     - a1f93ef
     - sign-off, every check, release bars
     - +110.9
     - 0
     - +5.4
     - 0 router violations
     - 0
     - 13,230 (sign-off's figure)
     - release_1.1.rst
   * - Release run of B0 for release 1.1, SIGNOFF PASS, from the same clone
     - a1f93ef
     - sign-off, every check, release bars
     - +110.9
     - 0
     - +5.4
     - 0 router violations
     - 0
     - 13,230 (sign-off's figure)
     - release_1.1.rst
   * - Register power of release 1.0's and 1.1's layouts, one flop at a time, under the release
       run's workload activity
     - 36d7f8f and a1f93ef layouts, de0a956's trace
     - ``make power-trace``
     - 
     - 
     - 
     - 
     - 
     - 
     - release_1.1.rst
   * - B0 cut again by the old metal change, with the exception generator that fails on a moved
       clock net: it failed on ``clknet_leaf_103_clk_core`` and three signal nets
     - 11a5b02 layout, 4d485e9's generator
     - metal change
     - 
     - 
     - 
     - 
     - 
     - 
     - b0_held_route.rst
   * - Whole run of B0 routed with every other net held, SIGNOFF PASS, no clock net excused
     - 60cbb76
     - sign-off, every check
     - +110.9
     - 0
     - +5.4
     - 0 router violations
     - 0
     - 13,230 (sign-off's figure)
     - b0_held_route.rst
   * - B0's sign-off with the release bars on a clean clone, SIGNOFF PASS, figures equal to the
       whole run's
     - df9a0ee
     - sign-off, every check, release bars
     - +110.9
     - 0
     - +5.4
     - 0 router violations
     - 0
     - 13,230 (sign-off's figure)
     - b0_held_route.rst
