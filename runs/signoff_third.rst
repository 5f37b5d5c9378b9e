Whole sign-off of A0 at its final RTL and outline
================================================

The run judged A0 after the third review: the frame trackers, the compact spare clusters, the
clock tree with the measured memory hang, and the outline derived again at the final RTL. It ran
alone on 8 jobs at commit 0256990, on the layout that ``make final`` builds from that commit::

    signoff run signoff/reedsport_qos.toml -j 8 --record

It ended in ``SIGNOFF PASS`` with 29 checks passed, in 5,143 s, and the pending list empty.
``--record`` wrote its 34 figures to ``runs/signoff.csv``. Not applicable were frozen, antenna (the kit has no antenna rules), rebuilt, levels and record, which wrote its figures and compared none.

A first start of this run at commit f741ad3 was stopped after two minutes, when only the lock check had
reported, because the IR-drop feed points in the configuration still came from the power grid of
the placement trial's outline (die 295.812 x 198.720 um). The bump grid is centred on the die, so
on the present die its rows lie 1.62 um higher and its columns 2.40 um further east, and the
points no longer stood under the bumps. They were generated again from the power grid stage
(commit 0256990). The same old points were in the configuration of the run of 42796f1, whose
outline was already the one derived at RTL freeze, so its IR figure rests on feed points 0.68 um
and 1.00 um off its bump rows and columns.

An earlier run of most layout checks with ``--only`` on the same layout was killed by the machine's memory limit, while
another sign-off run was going, after 13 checks had passed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - This run (0256990)
     - Run of 42796f1 (``signoff_review.rst``)
   * - Setup slack, func, SS
     - +52.6 ps
     - +29.2 ps
   * - Hold slack, FF, both modes
     - +7.3 ps
     - +7.5 ps
   * - Setup slack, shift, SS
     - +155.4 ps
     - +181.1 ps
   * - Static IR drop, worst rail
     - 1.60% (VSS, 11.2 mV), 1.28% on VDD
     - 1.35%
   * - Power on the workload, macros included (estimate)
     - 114.4 mW, of which 71.7 mW in the memories
     - 113.2 mW
   * - Coverage of lines and branches
     - 100%, 99.55%
     - 100%, 99.76%
   * - Mutants caught, all and control
     - 100% of 30, 100% of 20
     - 100%, 95%
   * - Faults of the project caught by the bench
     - 3 of 3
     - none listed
   * - Synthesized standard cells
     - 74,574
     - 71,695
   * - Utilization, routed (own check)
     - 56.23%
     - 56.48%

Worst paths
-----------

``make worst-paths`` read this run's layout and extraction and reported the ten worst
``clk_core`` paths with the functional constraints. It gave the run's own worst slacks, +52.6 ps
at SS and +7.3 ps at FF:

.. code-block:: text

   func SS max

   Times in ps. launch and capture are the clock arrivals at the two registers, data the
   path from the launch clock pin to the D pin, and the three largest stage delays follow.

     slack  launch capture cells    data  start -> end (unit), largest delays
      52.6   366.3   312.2    12   907.9  noc_awuser[3] -> u_noc_slave.aw_entry_urgency_q[0][3]/D (u_noc_slave), AO332x1_R 63, OR4x1_R 63, AND2x2_R 56
      56.0   366.3   315.0    21   895.8  noc_rready -> u_reorder.u_return.out_q[24]/D (u_reorder.u_return), BUFx2_SL 45, AO32x1_L 37, INVx1_SL 33
      56.7   366.3   315.1    21   895.4  noc_rready -> u_reorder.u_return.out_q[32]/D (u_reorder.u_return), BUFx2_SL 45, AO32x1_L 37, INVx1_SL 33
      59.0   366.3   322.2    21   899.4  noc_rready -> u_reorder.u_return.out_q[42]/D (u_reorder.u_return), BUFx2_SL 45, AO32x1_L 41, INVx1_SL 33
      63.4   366.3   322.2    21   896.0  noc_rready -> u_reorder.u_return.out_q[37]/D (u_reorder.u_return), BUFx2_SL 45, AO32x1_L 38, INVx1_SL 33
      71.3   366.3   314.9    16   878.4  noc_rready -> u_reorder.u_return.out_q[39]/D (u_reorder.u_return), AO32x1_R 65, BUFx3_SL 54, INVx5_SL 39
      71.9   366.3   322.2    21   889.3  noc_rready -> u_reorder.u_return.out_q[19]/D (u_reorder.u_return), BUFx2_SL 45, INVx1_SL 33, OR2x6_SL 33
      73.7   366.3   323.7    21   888.6  noc_rready -> u_reorder.u_return.out_q[31]/D (u_reorder.u_return), BUFx2_SL 45, INVx1_SL 33, OR2x6_SL 33
      75.0   366.3   315.5    16   876.3  noc_rready -> u_reorder.u_return.out_q[4]/D (u_reorder.u_return), AO32x1_R 63, BUFx3_SL 54, INVx5_SL 39
      75.8   366.3   315.5    16   875.7  noc_rready -> u_reorder.u_return.out_q[7]/D (u_reorder.u_return), AO32x1_R 62, BUFx3_SL 54, INVx5_SL 39

   func FF min

   Times in ps. launch and capture are the clock arrivals at the two registers, data the
   path from the launch clock pin to the D pin, and the three largest stage delays follow.

     slack  launch capture cells    data  start -> end (unit), largest delays
       7.3   189.2   215.9     2    27.2  u_regulation.g_tracker[3].u_frame_tracker.remainder[0] -> u_regulation.u_regs.frame_target[3][0]/SI (u_regulation.u_regs), SDFHx1_SL 27
       7.4   213.4   243.6     2    25.1  u_reorder.u_return.t_master_q[1] -> u_reorder.u_return.t_master_q[2]/SI (u_reorder.u_return), SDFHx4_SL 25
       7.6   212.9   243.6     2    25.2  u_reorder.u_return.t_master_q[3] -> u_reorder.u_return.side_resp_q[6][59][1]/SI (u_reorder.u_return), SDFHx4_SL 25
       8.1   188.5   215.9     2    24.5  u_regulation.u_regs.frame_target[3][2] -> u_regulation.u_regs.frame_target[3][4]/SI (u_regulation.u_regs), SDFHx4_SL 24
       8.2   187.8   215.0     2    24.5  u_regulation.g_tracker[0].u_frame_tracker.remainder[3] -> u_regulation.u_regs.frame_target[0][1]/SI (u_regulation.u_regs), SDFHx4_SL 24
       8.3   213.7   242.7     2    24.8  u_reorder.u_return.t_master_q[2] -> u_reorder.u_return.t_master_q[3]/SI (u_reorder.u_return), SDFHx4_SL 25
       8.5   187.9   216.1     2    26.2  u_regulation.u_regs.frame_target[0][3] -> u_regulation.u_regs.frame_target[0][2]/SI (u_regulation.u_regs), SDFHx4_SL 26
       8.9   189.5   215.9     2    23.3  u_regulation.g_tracker[2].u_frame_tracker.remainder[1] -> u_regulation.u_regs.frame_period[2][0]/SI (u_regulation.u_regs), SDFHx4_SL 23
       9.0   214.1   244.1     2    25.4  u_reorder.u_return.m_valid_q -> u_reorder.u_return.m_onehot_q[8]/SI (u_reorder.u_return), SDFHx4_SL 25
       9.3   213.4   243.2     2    25.6  u_reorder.u_return.t_master_q[0] -> u_reorder.u_return.side_resp_q[7][47][1]/SI (u_reorder.u_return), SDFHx4_SL 25

The setup slack is set by input ports. Every one of the ten paths starts at a NoC pin with its
430 ps of external delay: the AxUSER bits that select the master's urgency into the AW and AR
entry urgency flops, and ``noc_rready``, which enables the R output register's 256 data bits. The
input delay counts from the clock arrival at the constraints' reference register (366 ps at SS),
while these capture flops sit early on the tree (312 to 324 ps), so each path loses 42 to 54 ps
of clock before its logic.
To gain margin, the port capture flops would be clocked at or after the mean (a later leaf or a
useful-skew buffer for the entry urgency and R output registers), or the urgency select moved a
cycle later behind a registered AxUSER, which would change AxQOS timing at the ports.

The worst hold paths are all scan paths (the end pin is ``SI``): a flop's output straight into
the next flop of its chain, 23 to 27 ps of data against 27 to 30 ps of clock skew between the two
leaves. In the functional mode they are timed because the scan flop's SI arc has no condition on
SE. The flow repairs them with its 5 ps margin, which leaves +7.3 ps at sign-off.

Report lines
------------

From the run's output and its report.json:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 57 s
   PASS  design       14 of 14 items passed, 57 s
   PASS  structure    7 of 7 items passed, 66 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 165 s
   PASS  crossings    9 of 9 items passed, 222 s
   PASS  equiv        6 of 6 items passed, 229 s
   PASS  coverage     3 of 3 items passed, 232 s
   PASS  lvs          7 of 7 items passed, 464 s
   PASS  grid         7 of 7 items passed, 906 s
   PASS  placement    4 of 4 items passed, 995 s
   PASS  gatesim      24 of 24 items passed, 1100 s
   PASS  rtl          6 of 6 items passed, 1254 s
   PASS  electrical   13 of 13 items passed, 1380 s
   PASS  parasitics   3 of 3 items passed, 1380 s
   PASS  slack        42 of 42 items passed, 1385 s
   PASS  corners      11 of 11 items passed, 1385 s
   PASS  macros       15 of 15 items passed, 1615 s
   PASS  drc          3 of 3 items passed, 1826 s
   PASS  mutants      2 of 2 items passed, 1847 s
   PASS  clocks       16 of 16 items passed, 3666 s
   PASS  exceptions   3 of 3 items passed, 3666 s
   PASS  constrained  19 of 19 items passed, 3666 s
   PASS  sdc          21 of 21 items passed, 3667 s
   PASS  power        4 of 4 items passed, 3778 s
   PASS  ir           2 of 2 items passed, 4301 s
   PASS  routing      6 of 6 items passed, 4767 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       3 of 3 items passed, 295 s
   N/A   record       34 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS reedsport_qos: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. code-block:: text

   coverage branches: 99.552 % (at least 90), 444 of 446 covered; not rtl/rq_frame_tracker.sv:67 (cond_then), rtl/rq_loop_filter.sv:420 (cond_then)
   mutants all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   ir drop/VDD: 1.2784 % (at most 3), 8.95 mV at u_reorder.u_tag_table.u_mem_tag.u_macro (249.744, 21.312)
   ir drop/VSS: 1.5956 % (at most 3), 11.2 mV at u_reorder.u_tag_table.u_mem_tag.u_macro (249.744, 20.928)
   power total: 114.4 mW on the run test=workload, mode func, corner TT
   clocks port_skew/func/SS/clk_core: 0.029651 ns (at most 0.053334), u_reorder.u_return.out_q[230]$_DFFE_PP_/CLK at 0.373, mean 0.3433; 0 of 1923 port registers over
   clocks slew/func/TT: 27.297 ps (at most 60), u_reorder.u_return.out_q[230]$_DFFE_PP_/CLK; 0 of 18003 pins over

Not run here
------------

No sign-off run of B0 was made. The commits after 0256990 add B0's files and change the
testbench only for B0's define and the pressure pin, and no whole run of A0 was made at them.
