Whole sign-off run of the layout at the derived outline
=======================================================

``signoff run signoff/reedsport_qos.toml -j 8 --record`` ran alone on the machine against the
layout that ``make final`` built from commit 68463fd: the frozen RTL (0e68b09), the reworked
power grid, buffered ports, and the outline derived from the routed cell area. It started at
03:07 UTC. The session had to end before the run did, so the record gives every verdict that it
printed by then; the checks that had not reported are listed as not judged.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Items or first failing item
   * - frozen
     - N/A
     - the configuration freezes nothing
   * - rebuilt
     - N/A
     - no [[rebuilt]] view is listed
   * - lock
     - PASS
     - 2 of 2 items passed
   * - size
     - PASS
     - 2 of 2 items passed
   * - design
     - PASS
     - 14 of 14 items passed
   * - structure
     - PASS
     - 7 of 7 items passed
   * - antenna
     - N/A
     - the kit has no antenna rules
   * - bench
     - PASS
     - 15 of 15 items passed
   * - placement
     - PASS
     - 4 of 4 items passed
   * - coverage
     - PASS
     - 3 of 3 items passed
   * - crossings
     - PASS
     - 9 of 9 items passed
   * - equiv
     - PASS
     - 6 of 6 items passed
   * - lvs
     - PASS
     - 7 of 7 items passed
   * - grid
     - PASS
     - 7 of 7 items passed
   * - gatesim
     - PASS
     - 22 of 22 items passed
   * - parasitics
     - PASS
     - 3 of 3 items passed
   * - electrical
     - FAIL
     - pending/port_buffers: nothing fails under the pending row reedsport_qos:electrical:port_buffers: remove the row
   * - slack
     - PASS
     - 42 of 42 items passed
   * - corners
     - PASS
     - 11 of 11 items passed
   * - power
     - PASS
     - 4 of 4 items passed
   * - mutants
     - PASS
     - 2 of 2 items passed
   * - drc
     - FAIL
     - pending/rule/M7.W.2: nothing fails under the pending row reedsport_qos:drc:rule/M7.W.2: remove the row
   * - rtl
     - OPEN
     - registers: 1328 of 17313 registers' next states differ from the RTL: u_reorder.g_bank[0].u_rob_bank.select_q, u_reorder.g_bank[10].u_rob_bank.select_q, u_reorder.g_bank[11].u_rob_bank.select_q, u_reorder.g_bank[1].u_rob_bank.select_q, u_reorder.g_bank[2].u_rob_bank.select_q and 1323 more [open: 1...
   * - macros, routing, ir, clocks, sdc, constrained, exceptions, levels, goals, faults, record
     - not judged
     - the run had not reported them when this record was written

Timing, read from the run's own timing reports:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup slack (ps)
     - Worst hold slack (ps)
   * - func SS
     - +44.7
     - +22.9
   * - func FF
     - +261.6
     - +7.7
   * - func TT
     - +187.4
     - +12.9
   * - shift SS
     - +133.1
     - +22.9
   * - shift FF
     - +576.1
     - +7.7

Power from the workload run was 80.8 mW, of which 39.7 mW is the memories' Liberty power and the
specification's per-macro figures. Both rest on typical-only memory views, so power is an
estimate.

Against the first whole run
---------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - First run (runs/signoff_first.rst)
     - This run
   * - structure
     - 13 unread inputs not listed
     - pass, with the redundant inputs under ``[[allow]]``
   * - electrical
     - 50 ports without a buffer
     - every item passes; only the pending row for it was left to remove
   * - slack
     - pass, func SS setup +61.4 ps, hold +2.7 ps
     - pass, func SS setup +44.7 ps, hold +7.7 ps
   * - drc
     - 3,932 V6 spacing and 11 M7 width markers in the grid
     - pass; only the two pending rows for them were left to remove
   * - rtl
     - 1,258 registers differ, on a layout older than the RTL
     - 1,328 of 17,313 registers (the reorder buffers' read select) and 32 memory inputs differ,
       on the layout of the frozen RTL

Causes and what follows
-----------------------

The ``rtl`` misses are now real: the layout was built from the frozen RTL, and the same synthesized
netlist is proved equal to the RTL by the equivalence checker (mode replace, registers free, an X
of the RTL taken as any value), and by the run's own ``equiv`` check against the final netlist.
The differing points are all in the reorder-buffer banks' read select and the memory enables and
addresses that it drives. The cause is not yet diagnosed; the next step is to read
``rtl/points.txt`` of the run against the RTL's reading of those registers.

The pending rows for electrical and drc named misses that this run no longer has, so they are
removed from ``signoff/pending``.

What was not checked
--------------------

The checks listed above as not judged had not reported when this record was written, so this
layout has no verdict from them. Static IR drop on the reworked grid passed in a partial run on an
earlier layout (``runs/grid_rework.rst``). ``runs/signoff.csv`` was not written, because the run
did not reach its end.
