B0 trial on the routed A0 layout
================================

The trial runs the B0 pressure gate as an ECO on the routed and filled layout of commit 03efef6,
with the script of commit a80dcca (``make eco-b0`` and ``make eco-b0-timing`` on 4 threads). It
settles whether the pressure flop can stay beside admission and what the gate costs the admit
loop. Timing is the layout flow's own: both corners loaded, propagated clocks, the flow's
extraction of the routed wires, 5% derates and 32 ps setup uncertainty. The sticky saturation
bit was not part of the trial.

Change
------

The script took 19 spare cells and rerouted the 46 nets whose pins changed. The router left 0
violations, 0 wiring faults and 0 antenna violations, and the script's own check found no cell
added, moved or resized.

.. list-table::
   :header-rows: 1

   * - Use
     - Cells
     - Clusters
   * - Pressure register
     - 1 SDFHx1
     - reserved admission cluster
   * - Buffers from the pin
     - 2 BUFx4
     - ``spare_c11`` (south band), ``spare_c55`` (west corridor)
   * - Urgency zero detect, 4 entries
     - 8 NAND2x1
     - reserved admission cluster, ``spare_c57``, ``spare_c49``, ``spare_c56``
   * - Pressure with urgency 0
     - 4 NOR3x1
     - reserved admission cluster, ``spare_c57``
   * - Valid flag gate
     - 4 OR2x2
     - reserved admission cluster, ``spare_c57``

Each cluster holds two cells of each gate type, so the eight NAND2 cells came from four
clusters. The two for AW entry 1 stand 27 and 30 um from the pins that the entry's gate drives.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - A0
     - B0 trial
   * - Worst setup slack, clk_core, SS
     - 0 ps or more
     - +27.4 ps
     - +27.4 ps
   * - Worst hold slack, FF
     - 0 ps or more
     - +8.0 ps
     - +8.0 ps
   * - ``sch_pressure`` to the pressure flop, setup at SS
     - 0 ps or more, 480 ps outside
     - unread
     - +321.7 ps
   * - ``sch_pressure`` to the pressure flop, hold at FF
     - 0 ps or more
     - unread
     - +37.9 ps
   * - Admit loop, SS
     - at least 60 ps
     - +151.4 ps
     - +145.8 ps
   * - Pressure flop into the admit loop, SS
     - at least 60 ps
     - 
     - +203.0 ps
   * - New paths inside the block, hold at FF
     - 0 ps or more
     - 
     - +95.3 ps

The input path takes 161 ps from the pin to the flop's D, the port's driver included::

                      480.0  825.2 ^ input external delay
     1    5.5   47.5   19.4  844.6 ^ sch_pressure (in)
     1    9.2   47.5   64.5  909.0 ^ spare_c11_bufx4_21/Y (BUFx4_ASAP7_75t_R)
     1    8.8   45.3   71.0  980.1 ^ spare_c55_bufx4_21/Y (BUFx4_ASAP7_75t_R)
                47.7    5.9  986.0 ^ spare_admit_flop0/D (SDFHx1_ASAP7_75t_R)

The flop's clock arrives 36 ps ahead of the mean arrival from which the input delay counts,
and its setup takes 36 ps, which leaves 321.7 ps. The review's estimate of 470 ps for wire and
buffers assumed 140 to 250 um, but the reserved cluster lies 136 um from the pin. The pressure
flop therefore stays beside admission, and no second flop or added cycle is needed.

The admit loop's worst path now runs through the new gates, from an AW entry urgency flop
through the far NAND2 of ``spare_c56``::

     3    7.0   97.9  135.9  489.5 v u_noc_slave.aw_entry_urgency_q[0][2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     1    7.0  125.7   96.2  585.7 ^ spare_c56_nand2x1_0/Y (NAND2x1_ASAP7_75t_R)
     1    0.9   49.3   52.3  637.9 v spare_c57_nor3x1_25/Y (NOR3x1_ASAP7_75t_R)
     2    1.5   18.5   50.0  688.0 v spare_c57_or2x2_17/Y (OR2x2_ASAP7_75t_R)
     1    1.2   21.9   53.7  741.7 v _103068_/Y (OA33x2_ASAP7_75t_L)
    ...
                             145.8   slack (MET)

The loop keeps 145.8 ps against its 60 ps reserve. The 96 ps of that NAND2 come from its 24 um
wire, so more NAND2 cells in the reserved cluster would shorten the path, though the reserve
does not need them.

OpenSTA on its own, reading the ECO netlist and a SPEF written by the same extraction with both
corners' libraries, agreed within 12 ps: +313.4 ps at the pin, +42.0 ps of hold at FF, +157.5 ps
through the gate and +96.3 ps of hold inside the block, with +32.3 ps and +7.4 ps for the whole
block.

Layers
------

The GDS of both layouts was merged by ``scripts/merge_gds.py`` and compared layer by layer in
KLayout. Every layer below V1 (the cell layers, V0 and M1 with its pins) showed 0 differences.
The same comparison found 264 differences on V1 and 750 on M2, so it does see the change.

Not run
-------

The trial did not check B0's function. There is no B0 RTL yet, so no equivalence check of the
ECO netlist and no testbench run. Sign-off was not run on the ECO layout.
``make eco-b0-timing-bad`` showed the timing script failing on the A0 layout, which has none of
the new nets.
