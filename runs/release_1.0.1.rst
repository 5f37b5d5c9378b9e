Release 1.0.1: release runs of A0 and B0, with the project's checks
===================================================================

Release 1.0.1 is commit 36d7f8f. Against release 1.0 it changes no RTL, testbench, constraint,
layout step or recorded figure. What it changes:

- both sign-off configurations set ``patience = 3``, from the timing audit's measured time
  (runs/audit_time.rst);
- ``make signoff`` runs the project's own checks after the two sign-off runs, and fails unless
  both verdicts and all checks pass;
- the layout stages restart on a change in their scripts' content, not in their dates;
- the README is shorter.

No figure moved, so no whole run with ``--record`` was needed. The runs table
(``runs/signoff.csv``) is still that of release 1.0, and both record checks compared against it.

The run
-------

On a 15-core, 47 GB host, with the locked limits in place beside the clone, on a clean clone
with ``build/`` a link to an empty cache folder::

    git clone <repository> rel && cd rel        # at 36d7f8f
    make signoff SIGNOFF_FLAGS=--release

.. list-table::
   :header-rows: 1

   * - Step
     - UTC
     - Time
   * - Synthesis, A0's layout and GDS
     - 02:05:53 to 02:10:09
     - 4 min 16 s
   * - A0's release run
     - 02:10:28 to 03:27:46
     - 4,638 s
   * - ``make b0``: B0's RTL, synthesis, metal change and GDS
     - 03:27:46 to 03:29:55
     - 2 min 9 s
   * - B0's release run
     - 03:29:55 to 04:56:15
     - 5,180 s
   * - The project's checks
     - 04:56:15 to 05:08:18
     - 12 min 3 s
   * - Whole ``make signoff``
     - 02:05:53 to 05:08:18
     - 3 h 2 min 25 s, exit 0

Other jobs shared the host for parts of the run. Layout trials for release 1.1 and two
``--only slack,electrical`` runs took up to 8 threads between 02:15 and 03:10. A clean-clone CI
run took 8 jobs from 04:06 to 04:21.

Verdicts and checks
-------------------

The last stage of ``make signoff`` printed (``build/signoff-logs/summary.txt``):

.. code-block:: text

   item         result  time    last line
   A0 sign-off  PASS            SIGNOFF PASS reedsport_qos: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   B0 sign-off  PASS            SIGNOFF PASS reedsport_qos_b0: 31 passed; not applicable: antenna, rebuilt, levels
   checks       PASS      17 s  checks: 4 passed, 0 failed
   checks-b0    PASS      19 s  checks: 4 passed, 0 failed
   xor          PASS     606 s  xor: pass, no difference below V1
   b0-paths     PASS      10 s  b0 paths: wrote build/worst/b0_paths_FF.rpt
   signoff: 6 of 6 passed

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Record
   * - A0, ``signoff/reedsport_qos.toml``
     - ``SIGNOFF PASS reedsport_qos: 30 passed; not applicable: frozen, antenna, rebuilt, levels``
     - 36 of 36 figures within their record; goals 5 of 5, among them the locked die area
   * - B0, ``signoff/reedsport_qos_b0.toml``
     - ``SIGNOFF PASS reedsport_qos_b0: 31 passed; not applicable: antenna, rebuilt, levels``
     - 37 of 37 figures within their record; frozen 10 of 10

The clean build rebuilt release 1.0's layout exactly. A0's synthesized netlist, routed DEF and
routed netlist have the same SHA-256 digests as those of release 1.0's clean build
(``e3834307...``, ``42b15501...`` and ``7b3d4bd9...``, by their first eight bytes).

Each check's time
-----------------

For each check, the table gives the time that sign-off reports for it, in seconds from the run's
start. The checks run side by side at ``-j 8``, so these are finishing times, not durations.
clocks, sdc, constrained and exceptions wait on the timing audit.

.. list-table::
   :header-rows: 1

   * - Check
     - A0
     - B0
   * - lock, design, size, structure
     - 0, 64, 64, 72
     - 0, 212, 58, 79
   * - bench, coverage, mutants, faults
     - 370, 523, 1,978, 156
     - 215, 352, 2,122, 344
   * - gatesim, equiv, rtl, crossings
     - 1,275, 370, 1,395, 253
     - 1,462, 350, 1,588, 244
   * - frozen
     - not applicable
     - 457
   * - placement, macros, grid, routing
     - 710, 1,531, 810, 4,480
     - 974, 2,087, 1,231, 4,833
   * - antenna (not applicable), power, ir, drc, lvs
     - 117, 1,529, 1,911, 1,935, 499
     - 120, 1,602, 2,067, 2,136, 845
   * - corners, parasitics, slack, electrical
     - 1,769, 1,764, 1,769, 1,762
     - 1,865, 1,859, 1,865, 1,859
   * - clocks, sdc, constrained, exceptions
     - 3,941, 3,943, 3,941, 3,940
     - 4,325, 4,327, 4,325, 4,324
   * - goals, record
     - 0, 0
     - 0, 0

The timing audit of func SS
---------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Audit of func SS
     - Time-out
   * - Release 1.0 on the host of that session
     - 33 min (17:59 to 18:32 UTC)
     - 60 min
   * - Release 1.0, clean clone on a 15-core host
     - A0: stopped at 60 min; B0: about 55 min
     - 60 min
   * - Release 1.0.1, A0, on a 15-core host
     - 36 min 22 s (02:39:46 to 03:16:08)
     - 180 min
   * - Release 1.0.1, B0, on the same host
     - 37 min 36 s (04:04:22 to 04:41:58), with the CI run beside it
     - 180 min

Each audit took at most 21% of its time-out. The constraints did not change, so the audit's work
is the same as in release 1.0 (runs/audit_time.rst). The release 1.0.1 audits took less time
than the 55 to 60 minutes of the earlier clean-clone run on a host of the same size. The load
beside them differed, and this record does not explain the difference.

Figures
-------

Equal to release 1.0's: A0 setup +52.6 ps (func, SS), hold +7.3 ps, IR drop 1.60%, 114.4 mW,
74,574 synthesized cells; B0 setup +51.3 ps, hold +7.3 ps, 114.4 mW, 74,895 synthesized cells.
Cell area is 13,445.9 um2 in both. ``make b0-paths``, in the last stage, gave B0's new paths on
B0's release run: ``sch_pressure`` setup +319.6 ps at SS and hold +33.2 ps at FF, the admit loop
98.4 ps against its 60 ps reserve, the sticky bit setup +196.5 ps and hold +54.0 ps.

A failing input
---------------

``make signoff-bad`` runs the last stage of ``make signoff`` on the sign-off logs of a build,
with A0's scan check pointed at a copy of A0's routed netlist in which one chain is broken
(``tests/cases/scan_chain_bad.txt``). It was run at a7ce0b1, on release 1.0's build, from 01:51
to 02:03 UTC (11 min 59 s), and passed because the stage failed:

.. code-block:: text

   item         result  time    last line
   A0 sign-off  PASS            SIGNOFF PASS reedsport_qos: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   B0 sign-off  PASS            SIGNOFF PASS reedsport_qos_b0: 31 passed; not applicable: antenna, rebuilt, levels
   checks       FAIL      19 s  exit 2: make[2]: *** [mk/checks.mk:22: checks] Error 1
   checks-b0    PASS      21 s  checks: 4 passed, 0 failed
   xor          PASS     665 s  xor: pass, no difference below V1
   b0-paths     PASS       9 s  b0 paths: wrote build/worst/b0_paths_FF.rpt
   signoff: 5 of 6 passed; failed: checks

At that commit, the summary gave ``make``'s own error line for a failed check. Since 1182384 it
gives the check's last line of its own, here ``checks: 3 passed, 1 failed``. The sign-off runs
themselves were not rerun with a bad input. ``scripts/signoff_summary.py``, which the stage runs,
was also run on a test log ending in ``SIGNOFF FAIL reedsport_qos (not signed off): 24 passed;
failed: clocks`` and on a missing log. It gave ``signoff: 0 of 2 passed; failed: A0 sign-off, B0
sign-off`` and exit 1.
