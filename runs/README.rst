Runs
====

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
