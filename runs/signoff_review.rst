Whole sign-off run after the second review
==========================================

``signoff run signoff/reedsport_qos.toml -j 8 --record`` ran alone on the machine at commit
42796f1, against the layout that ``make final`` built from commit 03efef6. That layout holds the
RTL changes of the second review (split admission counts, the loss bound between AR and AW, the
held beat ahead of the corridor top, the retimed reset assertion and the register port's command
capture) and the packed line-length array (``runs/rtl_pairing.rst``). It started at 06:41 UTC
and took 5,180 s. The verdict was ``SIGNOFF PASS reedsport_qos: 28 passed``, with frozen,
antenna, rebuilt, levels, faults and record not applicable, and the pending list empty.
``runs/signoff.csv`` holds the figures that this run recorded.

Runs before this one
--------------------

Two earlier whole runs of the same layout were stopped once they had failed, and each failure
was fixed before the next run.

- The first run failed ``crossings``, ``mutants`` and ``gatesim``. The two reset entries named
  the first retiming flop, which the reset pin does not reach. In the gate-level runs, the bench
  had let the core out of reset before the retimed register reset acted, so the register port
  started an access of its own into the running core. Commit 2bcbbcf fixed both, and states the
  power-up order in the interface specification.
- The second run failed ``bench``, ``coverage`` and ``mutants``. The bench changed the register
  pins at the rising ``clk_reg`` edge that samples them. The design as synthesis reads it took
  the new pins at that edge, so the handshake came out one access late. The ``limits`` run also
  read a window 16 cycles after a close that could precede the read it checked. Commit 42796f1
  drives the pins at the falling edge and waits for the first close after the read.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - This run (42796f1)
     - Run of 68463fd (``signoff_final.rst``)
   * - Setup slack, func, SS
     - +29.2 ps
     - +44.7 ps
   * - Hold slack, FF, both modes
     - +7.5 ps
     - +7.7 ps
   * - Setup slack, shift, SS
     - +181.1 ps
     - +133.1 ps
   * - Clock skew at the port registers, slowest clock slew
     - 37.4 ps, 28.1 ps
     - not reached
   * - Static IR drop, worst rail
     - 1.35% (9.4 mV)
     - not reached
   * - Power on the workload, macros included (estimate)
     - 113.2 mW, of which 71.7 mW in the memories
     - 80.8 mW, of which 39.7 mW in the memories
   * - Synthesized cells
     - 71,695
     - 69,323
   * - Utilization (sign-off's figure)
     - 56.48%
     - 56.00%
   * - Router violations, DRC markers judged
     - 0, 0
     - not reached, 0
   * - Line and branch coverage
     - 100%, 99.76%
     - above 90%
   * - Mutants caught, all and control
     - 100%, 95%
     - passed

The memories' share of the power estimate rose from 39.7 to 71.7 mW. That share rests only on
their Liberty views, and the rise has not been traced to a cause. Paths through the memories and
their power rest on typical-only views and are estimates.

Notes and items not judged
--------------------------

The run printed these notes, which are the checks' own limits:

.. code-block:: text

   note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   note: the deck ran on 126 of the die's 630 windows; --seed draws others
   note: 122722 markers lie in 16 rules that stock blocks break too, and are not judged
   note: one set of RC rules serves the slow and the fast corner
   note: activity comes from a run without cell delays, so glitch power is left out
   note: listed with a reason, and not verified: other/rst_core_n
   note: survivor 103 (control): rtl/rq_return.sv:499: 'writing[m] & (write_addr_q == ROB_ADDR_W'(a))' stuck at 1, in the logic of u_reorder.u_return.side_resp_q

The mutant that survived made every ROB write of a master overwrite the response of each of its
slots. No run kept two beats of one master with different responses in a ROB at once. The
``reorder`` run now returns error responses in its out-of-order phase and in its long burst,
which fills every slot of every master's ROB (commits a4f3e33 and 4f2e957). With the burst alone
changed, the mutated design fails the run (``read 1191 beat 0: RRESP 2, expected 0``) and the
unmutated one passes. A run of ``--only bench,coverage,mutants --record`` at 4f2e957 passed all three
checks with no mutant surviving, and renewed the bench figures in ``runs/signoff.csv``. Its
stalled next-in-order latency rose from 8 to 10 cycles, a figure with no bound.
