Frame trackers: the display shortfall before and after
======================================================

The testbench run ``test=frame,frame_total,frame_deficit`` was run on two RTL versions: the RTL
of 03efef6, whose regulators judge a frame master only over its last 2,048 cycles, and the RTL
of the merge of the frame trackers (b2c0c35), with the testbench of c670b7f on both.

Cause
-----

In the ``frame_deficit`` case a display master owes 1,024 beats in a frame of 16,384 cycles
(64 sub-windows). It receives 2 beats a sub-window for the first eight, then exactly its rate
of 16 for 22 more, then twice its rate until it is 148 beats ahead. It is behind at every close
up to sub-window 36. With the RTL of 03efef6 the shortfall leaves the window after eight
sub-windows at the rate, so the window error is 0. Once the master catches up, the window error
is negative and the integrator falls while the master is still behind:

.. code-block:: text

   ERROR [10093] frame_deficit round 31: master 2 is 92 beats behind its frame (expected 492, served 400) but its integrator fell from 212 to 208
   ERROR [10609] frame_deficit round 33: master 2 is 60 beats behind its frame but its urgency fell from 5 to 4
   [11631] frame_deficit round 37: repaid (expected 588, served 592), urgency 3, integrator 100
   [19567] frame_deficit: peak urgency 5, 10 rules broken, 176 values differ from the model

The first value that differs is FRAME_SERVED, which that RTL does not have (it reads 0).

Fix
---

A frame tracker feeds the filter the frame's expected beats less the beats served, so the
error stays positive until the master is repaid. With the trackers the run passes:

.. code-block:: text

   [11631] frame_deficit round 37: repaid (expected 588, served 592), urgency 14, integrator 787
   [17776] frame_deficit round 61: urgency back at 2, 148 beats ahead
   [19567] frame_deficit: peak urgency 14, 0 rules broken, 0 values differ from the model

.. list-table::
   :header-rows: 1

   * - Figure
     - 03efef6
     - Frame trackers
   * - ``frame_deficit`` rules broken (integrator or urgency falls while behind)
     - 10, first at sub-window 31
     - 0
   * - Peak urgency while behind (base 2)
     - 5
     - 14
   * - Urgency at the repayment close (sub-window 37)
     - 3
     - 14
   * - Register values that differ from the model
     - 176
     - 0
   * - ``frame_total``, closes with an error other than the model's
     - 0 of 270
     - 0 of 270
   * - All 12 testbench runs
     - ``frame`` run fails (only that run was built and run here)
     - 12 pass, 25.0 s of simulation (sign-off bench check)

``frame_total`` passes on both, because its master has no tracker. Its second frame starts one
cycle past the request grid, so eight closes expect an error of -1 from the pro-rated target.
The ``filter_tracker`` vectors and ``test=registers`` fail on 03efef6, which has neither the
tracker registers nor their error.

Sign-off checks
---------------

``signoff run signoff/reedsport_qos.toml --only lock,design,bench,coverage,mutants -j 4`` on the
merge with the testbench of c670b7f passed every check, with one mutant surviving:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 560 s
           note: survivor 13 (all): rtl/rq_frame_tracker.sv:46: 'master == 4'(m)' inverted in 'if (master == 4'(m)) begin', in the logic of u_regulation.g_tracker[3].u_frame_tracker.master_hit

No run read FRAME_SERVED of a tracker other than tracker 2. ``test=registers`` then enabled all
four trackers, each for its own master (1, 4, 7 and 10), gave them 2, 6, 10 and 14 beats and
master 11 nine, and checked every FRAME_SERVED (a8cde84). The mutant survived that too. In the
mutated netlist it inverts only the compare with master 0 (``!frame_master[3]``), which a later
compare overrides for every master from 1 to 11, so it shows only for a tracker that names
master 0 or a master that does not exist. ``test=registers`` now also moves trackers 0 and 1 to
masters 15 and 12 and trackers 2 and 3 to master 0 while they are enabled, issues six beats of
master 0, and checks that the counts were kept and that only the trackers of master 0 added them
(7e2d28d).

.. list-table::
   :header-rows: 1

   * - Figure
     - Testbench of c670b7f
     - a8cde84
     - 7e2d28d
   * - Bench runs
     - 12 of 12 pass
     - 12 of 12 pass
     - 12 of 12 pass, 26.3 s of simulation
   * - Line coverage
     - 100% (1,044 of 1,044)
     - 100% (1,044 of 1,044)
     - 100% (1,044 of 1,044)
   * - Branch coverage
     - 99.55% (444 of 446)
     - 99.55% (444 of 446)
     - 99.55% (444 of 446)
   * - Mutants caught, all
     - 29 of 30
     - 29 of 30
     - 30 of 30, mutant 13 caught by ``test=registers``
   * - Mutants caught, control
     - 20 of 20
     - 20 of 20
     - 20 of 20

The two branches not reached are the saturation of FRAME_SERVED and the clip of the latency term
in the filter. ``lock`` had nothing to compare in this worktree.

Not checked
-----------

FRAME_SERVED at its saturation value (2^20 - 1 beats) is not reached, and neither is a frame
start in the close cycle of a tracked master. A FRAME_TARGET written below FRAME_EXPECTED is
not driven, because the specification gives both ``min(frame_target, ...)`` and "the counts are
kept" for it.
