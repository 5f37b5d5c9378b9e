First whole sign-off run of A0
==============================

The first routed layout of A0 went through a whole ``signoff run`` in both modes at every
corner, with the workload's power. The run stopped before its end: the sign-off process was killed
by the kernel's out-of-memory killer after 6,400 s, when it held 26 GB while other jobs shared the
machine. Every check that printed a verdict is below; the checks that never ran are listed at the
end.

The layout was made by ``make final`` from the RTL of 00:06 UTC (68,168 cells and 16,877
registers at 12 masters), before the return-path changes of commit d08c608 and the ``noc_rlast``
fix of commit 0e68b09, so the ``rtl`` check compares it with a newer RTL than it was built from.
The run's folder was build/h8/signoff-full (not kept in the repository).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or first failing item
   * - lock, design, size, placement, crossings, grid, equiv, lvs
     - PASS
     - equiv 6 of 6, crossings 9 of 9, lvs 7 of 7
   * - bench, coverage, gatesim, mutants
     - PASS
     - gatesim 22 of 22 runs on the synthesized and final netlists
   * - parasitics, corners, slack, power, macros
     - PASS
     - slack 42 of 42 items
   * - structure
     - FAIL
     - 13 unread inputs not listed (noc_arid[7:4], sch_rid[7], eight reg_wdata bits)
   * - electrical
     - FAIL
     - port_buffers: 50 ports meet logic with no buffer
   * - rtl
     - FAIL
     - 1,258 of 16,954 registers differ, all in the return path (layout older than the RTL)
   * - ir
     - FAIL
     - VDD 3.99%, VSS 4.75% (limit 3%)
   * - drc
     - FAIL
     - V6.S.1-2-3: 3,932 markers in the grid's via arrays; M7.W.2: 11 markers
   * - routing, clocks, sdc, constrained, exceptions, goals, faults, record, levels
     - not run
     - the process was killed first

Timing figures, read from the run's own timing reports:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup slack (ps)
     - Worst hold slack (ps)
   * - func SS
     - +61.4
     - +14.5
   * - func FF
     - +262.1
     - +2.7
   * - func TT
     - +195.1
     - +5.1
   * - shift SS
     - +143.6
     - +14.5
   * - shift FF
     - +570.6
     - +2.7

Power from the workload run was 79.6 mW, of which 39.7 mW is the memories' Liberty power and
the specification's per-macro figures. Both rest on typical-only memory views, so power and IR drop
are estimates.

Causes and fixes
----------------

* structure: the unread inputs are redundant by protocol (ARID[7:4] equals ARUSER, tags never set
  RID bit 7) or have no register field behind them. They are now listed under ``[[allow]]`` with
  those reasons.
* electrical: the flow buffered no port. The fix is a buffer at every switching port before
  placement.
* rtl: the layout predates the RTL; the next run rebuilds the layout from the current RTL.
* ir: the drop is largest in the middle corridor and at the history memory, between bump rows.
  Not yet addressed.
* drc: the grid's V6 via arrays stand closer than 45 nm, and some horizontal M7 grid shapes are
  wider than 640 nm. The fix is a wider ``-cut_pitch`` on the M6 to M7 connection and narrower M7
  shapes. Not yet rerun.

Every miss above is listed in signoff/pending until a later run clears it.
