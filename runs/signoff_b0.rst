Whole sign-off of B0
====================

The run judged B0, the metal-only respin, on B0's metal change of the A0 layout. It ran alone on
8 jobs at commit f778cbf, from a checkout with the locked limits in place beside it, so that the
lock check compared them::

    signoff run signoff/reedsport_qos_b0.toml -j 8 --record

The layouts were those that ``make final`` and ``make b0`` build from that commit. ``make final``
rebuilt nothing at that commit, so A0's layout is the one signed off at commit 0256990, and
``make b0`` rebuilt nothing either. The metal change was run again into another folder at 8
threads, as ``make b0`` runs it, and wrote a DEF equal byte for byte to the one signed off, with
the same list of changed nets.

It ended in ``SIGNOFF PASS reedsport_qos_b0: 30 passed`` in 5,037 s (1:23:57 wall clock, 27.7 GB
at most), with the pending list empty. Not applicable were antenna (the kit has no antenna
rules), rebuilt (no view is listed), levels (no macro is a hardened block) and record, which
wrote its 35 figures to ``runs/signoff.csv`` and compared none; they were committed in 70aa5ab.

The run's last lines::

    PASS  frozen       10 of 10 items passed, 463 s
            note: layer/M1: frozen.except allows 53 changes
    PASS  faults       3 of 3 items passed, 304 s
    N/A   record       35 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS reedsport_qos_b0: 30 passed; not applicable: antenna, rebuilt, levels, record

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - B0, this run (f778cbf)
     - A0, ``signoff_third.rst`` (0256990)
   * - Setup slack, func, SS
     - +51.3 ps
     - +52.6 ps
   * - Hold slack, FF, both modes
     - +7.3 ps
     - +7.3 ps
   * - Setup slack, shift, SS
     - +155.4 ps
     - +155.4 ps
   * - Static IR drop, worst rail
     - 1.60% (VSS, 11.2 mV), 1.28% on VDD
     - 1.60% (VSS, 11.2 mV), 1.28% on VDD
   * - Power on the workload, macros included (estimate)
     - 114.4 mW, of which 71.7 mW in the memories
     - 114.4 mW, of which 71.7 mW in the memories
   * - Coverage of lines and branches
     - 100%, 99.55%
     - 100%, 99.55%
   * - Mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Faults of the project caught by the bench
     - 3 of 3, planted in A0's RTL and patched to B0 by ``make rtl-b0``
     - 3 of 3
   * - Testbench items
     - 16 of 16, with the B0 runs (pressure, pressure_losses, pressure_reset, sticky,
       tracker_masters)
     - 16 of 16
   * - Synthesized standard cells
     - 74,895 (B0's RTL synthesized again; the layout keeps A0's cells)
     - 74,574
   * - Frozen against A0's routed DEF
     - 10 of 10: ports, clock tree, placement, base layers, pins, pin order, outline, V0, M1
       with 53 changes excepted, and the exception list
     - not applicable
   * - Routed wire length
     - 935,320 um, 0 router violations
     - 934,456 um
   * - DRC
     - 0
     - 0

``equiv`` and ``rtl`` proved B0's routed netlist equal to B0's synthesized netlist and to B0's
RTL, with ``scan_en`` and ``scan_mode`` at 0. The gate-level runs of every testbench run passed
on the synthesized and on the routed netlist, the B0 runs among them.

Worst paths
-----------

``make worst-paths WORST_RUN=build/signoff/reedsport_qos_b0 PNR_THREADS=4`` read this run's
layout and extraction (4 min). It gave the run's own worst slacks, +51.3 ps at SS and +7.3 ps at
FF. The worst setup paths are A0's, from the NoC input ports, 1.3 ps worse than on A0; no path
through a B0 cell is among the ten worst at either corner.

.. code-block:: text

   func SS max

     slack  launch capture cells    data  start -> end (unit), largest delays
      51.3   367.0   312.8    12   909.0  noc_awuser[3] -> u_noc_slave.aw_entry_urgency_q[0][3]/D (u_noc_slave), OR4x1_R 63, AO332x1_R 63, AND2x2_R 56
      55.3   367.0   315.0    21   895.8  noc_rready -> u_reorder.u_return.out_q[24]/D (u_reorder.u_return), BUFx2_SL 45, AO32x1_L 37, INVx1_SL 33
      56.0   367.0   315.1    21   895.4  noc_rready -> u_reorder.u_return.out_q[32]/D (u_reorder.u_return), BUFx2_SL 45, AO32x1_L 37, INVx1_SL 33

   func FF min

     slack  launch capture cells    data  start -> end (unit), largest delays
       7.3   189.2   215.9     2    27.2  u_regulation.g_tracker[3].u_frame_tracker.remainder[0] -> u_regulation.u_regs.frame_target[3][0]/SI (u_regulation.u_regs), SDFHx1_SL 27
       7.4   213.5   243.6     2    25.1  u_reorder.u_return.t_master_q[1] -> u_reorder.u_return.t_master_q[2]/SI (u_reorder.u_return), SDFHx4_SL 25
       7.6   212.9   243.6     2    25.2  u_reorder.u_return.t_master_q[3] -> u_reorder.u_return.side_resp_q[6][59][1]/SI (u_reorder.u_return), SDFHx4_SL 25

B0's new paths
--------------

``make b0-paths`` (``flow/b0_paths.tcl``) read this run's routed DEF and its SPEF of one corner a
session, with the functional constraints, and reported the worst path of each selection:

.. list-table::
   :header-rows: 1

   * - Selection
     - Sign-off extraction (this run)
     - Flow's own extraction (``b0_trial.rst``)
   * - ``sch_pressure`` setup, SS, against its 480 ps budget outside the block
     - +319.6 ps, to the pressure register ``spare_c57_flop1``
     - +320.9 ps
   * - Admit loop setup, SS, every path and through the pressure gate
     - +98.4 ps both, ``u_noc_slave.aw_entry_urgency_q[1][2]`` to ``u_admit.below_limit_q[0][8]``;
       the reserve is 60 ps
     - 73.8 ps
   * - Sticky bit setup, SS
     - +196.5 ps, ``u_regulation.u_reg_port.address_q[4]`` to ``read_data[16]``
     - +176.0 ps
   * - Hold on every path through a new net, FF
     - +33.2 ps, ``sch_pressure`` to the pressure register
     - +30.8 ps
   * - Sticky bit hold, FF
     - +54.0 ps, ``spare_c51_flop1`` to ``read_data[16]``
     - +56.8 ps

The admit loop keeps 24.6 ps more on sign-off's extraction than on the flow's. The report fails
on a layout without B0's nets: ``make b0-paths-bad`` on A0's whole run ended in
``FLOW FAIL: the layout has no B0 net``.

Own checks on B0
----------------

``make checks`` with B0's routed netlist and DEF (the commands of ``make checks-b0``, on the
metal change's copy written at 8 threads, equal to the signed-off one) passed 4 of 4, and
``make checks-b0`` itself passed 4 of 4 on the release clone's layouts at commit b8b4926:

- scan shift: 17 chains, 17,999 flops, every bit right, in A0's chain order;
- four-state reset of B0's RTL and of B0's routed netlist: no control output unknown in 601
  cycles;
- layout targets: die 300.618 x 201.960 um (1.4885), utilization 56.23%, SLVT 3.84%, 2,580 spare
  cells in 86 clusters (the check counts the 26 used by B0 among them), reach 29.1 um.
