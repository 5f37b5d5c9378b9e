RTL comparison: pairing of the line-length array
================================================

The whole sign-off run of the layout at 68463fd left its ``rtl`` check open: 1,328 of 17,313
registers and 32 of 3,400 ROB macro inputs were reported different from the RTL. They were every
bit of ``present_q`` and ``side_len_q`` in the return path, ``skip_q``, ``m_onehot_q`` and
``head_beat_q``, each reorder buffer bank's ``select_q``, and the ``ce_in`` and ``addr_in`` pins
of the ROB macros. The equivalence checker, run on the same routed netlist against the RTL
(``make equiv-final``, 04:38 UTC), found no difference, and the bench passed on the final
netlist in ``gatesim``.

Diagnosis
---------

All the failing points depend on ``side_len_q``, the return path's line lengths, which the RTL
declared as a two-dimensional array of single bits (``[N_MASTERS][ROB_LINES]``). The sign-off
reading of the RTL flattens each master's row into one 32-bit net, and the synthesized netlist
names each flop by master and line. A run of ``--only rtl`` on the same layout with only
``u_reorder.u_return.side_len_q`` listed as restructured (a scratch configuration, not
committed) proved every other register and macro input:

.. code-block:: text

   FAIL  rtl          6 of 8 items passed, 1612 s
           fail pending/registers: nothing fails under the pending row reedsport_qos:rtl:registers: remove the row
           fail pending/macros: nothing fails under the pending row reedsport_qos:rtl:macros: remove the row

So the bits of ``side_len_q`` were paired out of order, and every register whose next state reads
a line length inherited the mismatch.

Fix
---

Commit 03efef6 declares ``side_len_q`` as one packed 32-bit vector per master, the form that
``present_q`` already had. Behaviour is unchanged and no entry is listed as restructured. The
whole sign-off run of the layout of that commit judges the check again (signoff_review.rst).

.. list-table::
   :header-rows: 1

   * - Run
     - Registers different
     - Macro inputs different
   * - Whole run, layout of 68463fd
     - 1,328 of 17,313
     - 32 of 3,400
   * - ``--only rtl``, same layout, ``side_len_q`` listed
     - 0
     - 0
