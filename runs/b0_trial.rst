B0 trial on the routed A0 layout
================================

The trial runs both B0 changes as an ECO on the routed and filled layout of commit 03efef6,
with the script of commit 5e6bedd (``make eco-b0`` and ``make eco-b0-timing`` on 4 threads). It
settles whether the pressure flop can stay beside admission and what the gate costs the admit
loop. Timing is the layout flow's own: both corners loaded, propagated clocks, the flow's
extraction of the routed wires, 5% derates and 32 ps setup uncertainty.

Change
------

The script took 27 spare cells and rerouted the 61 nets whose pins changed. The router left 0
violations, 0 wiring faults and 0 antenna violations, and the script's own check found no cell
added, moved or resized. ``build/flow-b0/spares_used.txt`` lists every cell with its cluster and
function.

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
   * - Sticky bit register and logic
     - 1 SDFHx1, 2 NOR2x1, OR2x2, AND2x2, INVx1, AO21x1
     - ``spare_c40``
   * - Core reset to the sticky bit
     - 1 BUFx4
     - ``spare_c55``

Each cluster holds two cells of each gate type, so the eight NAND2 cells came from four
clusters. The two for AW entry 1 stand 27 and 30 um from the pins that the entry's gate drives.
The reserved cluster beside ``rq_regs`` lies 38 um from the STATUS registers, so the sticky bit
took the grid cluster ``spare_c40``, 2 to 5 um from them.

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
     - +322.9 ps
   * - ``sch_pressure`` to the pressure flop, hold at FF
     - 0 ps or more
     - unread
     - +37.0 ps
   * - Admit loop, SS
     - at least 60 ps
     - +151.4 ps
     - +148.9 ps
   * - Pressure flop into the admit loop, SS
     - at least 60 ps
     - 
     - +202.9 ps
   * - New paths of the pressure gate inside the block, hold at FF
     - 0 ps or more
     - 
     - +95.3 ps
   * - Sticky bit paths, setup at SS and hold at FF
     - 0 ps or more
     - 
     - +212.1 ps and +52.7 ps

The input path takes 160 ps from the pin to the flop's D, the port's driver included::

                      480.0  825.2 ^ input external delay
     1    5.6   48.0   19.6  844.8 ^ sch_pressure (in)
     1    8.7   45.3   64.1  908.9 ^ spare_c11_bufx4_21/Y (BUFx4_ASAP7_75t_R)
     1    8.9   45.9   69.6  978.5 ^ spare_c55_bufx4_21/Y (BUFx4_ASAP7_75t_R)
                48.4    6.1  984.6 ^ spare_admit_flop0/D (SDFHx1_ASAP7_75t_R)

The flop's clock arrives 36 ps ahead of the mean arrival from which the input delay counts,
and its setup takes 36 ps, which leaves 322.9 ps. The review's estimate of 470 ps for wire and
buffers assumed 140 to 250 um, but the reserved cluster lies 136 um from the pin. The pressure
flop therefore stays beside admission, and no second flop or added cycle is needed.

The admit loop's worst path now runs through the new gates, from an AW entry urgency flop
through a far NAND2 of ``spare_c56``::

     3    8.9  118.8  145.6  499.6 v u_noc_slave.aw_entry_urgency_q[1][3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     1    6.2  115.5   97.1  596.7 ^ spare_c56_nand2x1_14/Y (NAND2x1_ASAP7_75t_R)
     1    0.7   47.5   47.2  643.9 v spare_c57_nor3x1_11/Y (NOR3x1_ASAP7_75t_R)
     1    1.5   18.9   49.5  693.4 v spare_c57_or2x2_3/Y (OR2x2_ASAP7_75t_R)
     1    1.2   21.9   45.2  738.6 v _103068_/Y (OA33x2_ASAP7_75t_L)
    ...
                             148.9   slack (MET)

The loop keeps 148.9 ps against its 60 ps reserve. Most of the NAND2's 97 ps comes from its
24 um wire, so more NAND2 cells in the reserved cluster would shorten the path, though the
reserve does not need them.

OpenSTA on its own, reading the ECO netlist and a SPEF written by the same extraction with both
corners' libraries, agreed within 9 ps: +314.5 ps at the pin, +41.1 ps of hold at FF, +155.6 ps
through the gate, +96.2 ps of hold inside the block, +212.5 ps and +50.4 ps on the sticky bit,
and +32.3 ps and +7.4 ps for the whole block.

Layers
------

The GDS of both layouts was merged by ``scripts/merge_gds.py`` and compared layer by layer in
KLayout. Every layer below V1 (the cell layers, V0 and M1 with its pins) showed 0 differences.
The same comparison on the pressure gate alone found 264 differences on V1 and 750 on M2, so it
does see a change.

Function
--------

There is no B0 RTL yet. A scratch patch of the RTL, not committed, registered ``sch_pressure`` in
``rq_admit``, took a head at urgency 0 out of both eligibility terms while it was high, and added
the sticky bit to ``rq_regs`` as the plan gives it. The equivalence checker (``tools/equiv.sh``
on 4 threads, with the stages of a synthesis of the patch) compared the ECO netlist with it:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
   * - ECO netlist as written
     - undecided (exit 2) after 1,147 s, with no relation found for the registers
   * - Copy with the two spare flops named ``u_admit.pressure_q$_DFF_P_`` and
       ``u_regulation.u_regs.sticky_q$_DFF_P_``
     - equivalent (exit 0) in under 2 minutes, ``scan_en`` held at 0
   * - A0's routed netlist against the A0 RTL, for comparison
     - equivalent (exit 0) in under 1 minute

So the checker pairs the spare flops with the new registers only by name, and the B0 check needs
a copy of the netlist in which the used spare flops carry the patched RTL's register names.

Not run
-------

No testbench run and no sign-off run was made on the ECO layout. ``make eco-b0-timing-bad``
showed the timing script failing on the A0 layout, which has none of the new nets.

On the signed-off A0 layout
---------------------------

``make eco-b0`` and ``make eco-b0-timing`` (4 threads) ran again at commit 38da680 on the
layout that the whole sign-off of 0256990 passed, with the sticky bit cleared in the access
cycle (*Reedsport-QOS interface*, Sticky saturation bit):

.. code-block:: text

   eco: 26 spare cells taken, listed in build/flow-b0/spares_used.txt
   route: 0 router violations, 0 wiring faults, 0 antenna violations
   eco: no cell added, moved or resized
   timing: worst setup slack 29.4 ps, worst hold slack 7.3 ps
   timing: sch_pressure setup at SS 320.9 ps, sch_pressure to spare_c57_flop1/D
   timing: sch_pressure hold at FF 30.8 ps, sch_pressure to spare_c57_flop1/D
   timing: admit loop reserve of 60 ps, 73.8 ps left
   timing: new paths inside the block, hold at FF 106.5 ps
   timing: sticky bit setup at SS 176.0 ps, hold at FF 56.8 ps

The admit loop keeps 73.8 ps with the gate, against 138.1 ps in A0, so the gate and its detour
cost 64 ps, 14 ps more than the plan's estimate of 50 ps, and the reserve of 60 ps still holds.
``make xor`` then compared A0's GDS with B0's. Every layer below V1 showed 0 differences
(``xor: pass, no difference below V1``), and the change showed on V1 to M7:

.. code-block:: text

   V1 328, M2 1121, V2 399, M3 806, V3 138, M4 330, V4 73, M5 196, V5 36, M6 75, V6 16, M7 23

``make equiv-b0`` at commit 769177f synthesized B0's RTL and proved the renamed copy of this
netlist equal to it (``Verdict: EQUIVALENT``, 42 s on 8 threads). B0's frozen table and its
sign-off were not run on this layout.
