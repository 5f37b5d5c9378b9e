Compact spare clusters
======================

The layout of 03efef6 passed the spare reach with the farthest point of the rows 28.2 um from a
cluster centre. A reconnection is wired to a cell, not to a centre, and the cells of a cluster
were laid along one row from its planned point, 2 to 26 um long (12 um for half of them). The
reserved B0 clusters were moved onto their logic after global placement and then legalized into
whatever sites were free nearby. Measured to the farthest cell of the nearest cluster, the same
layout misses the reach:

.. code-block:: text

   spares: 80 clusters, widest c18 25.76 um, tallest admit 1.62 um
   FAIL spare clusters: 80 clusters are wider than 7.0 um or span more than two rows, such as admit
   FAIL spare reach: the point (260.08, 2.16) is 37.5 um from the farthest cell of the nearest cluster c9
   check_final: FAIL, 2 findings: spare clusters, spare reach

Fix
---

The spare stage now packs the 30 cells of each cluster into two abutting rows around its planned
point, widest cells first and shared out to even the row lengths, and locks them before global
placement. Placement works around them, and repair and legalization leave them alone. The two
reserved clusters are placed the same way at sites in the layout settings, which were read off
the placement of 03efef6. The floorplan now plans to the far corner of a 7.0 by 0.54 um cluster
footprint, with 0.25 um kept for snapping to rows and sites. With the old 78 grid clusters packed
this way the farthest cell was 31.1 um from the worst point, so the plan needs 84 grid clusters,
86 in all.

Both layout checks now measure every point against the cluster whose farthest cell is nearest.
The final check also fails a cluster wider than the footprint or taller than two rows.

Results
-------

The layout below was built by ``make final PNR_THREADS=4`` from commit 7307212, with the flow's
own timing (SS for setup, both corners for hold, the flow's extraction).

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of 03efef6
     - Layout of 7307212
   * - Clusters, cells each, spare cells
     - 80, 30, 2,400
     - 86, 30, 2,580
   * - Spare share of the routed instances, fill excluded
     - 2.57% of 93,518
     - 2.80% of 92,293
   * - Farthest point of the rows to the farthest cell of the nearest cluster
     - 37.5 um
     - 28.5 um, at (268.41, 172.80)
   * - Widest and tallest cluster
     - 25.76 um, 1.62 um
     - 6.80 um, 0.54 um (two rows)
   * - Reserved clusters from the middle of their logic, placed
     - admit 1.6 um, regs 2.3 um
     - admit 3.1 um, regs 1.5 um
   * - Worst setup slack, placed, ideal clocks
     - +79.0 ps
     - +76.9 ps
   * - Admit loop slack, placed and routed
     - +167.8 ps, +151.4 ps
     - +125.1 ps, +137.0 ps
   * - Worst setup and hold slack at global route, total negative slack
     - +4.8 ps, +7.7 ps, 0
     - -3.7 ps, +7.3 ps, -18.4 ps
   * - Global route overflow, last pass
     - 236 tracks on 227 gcell edges
     - 144 tracks on 141 gcell edges
   * - Worst setup and hold slack, routed
     - +27.4 ps, +8.0 ps
     - +33.7 ps, +7.4 ps
   * - Router violations, wiring faults
     - 0, 0
     - 0, 1
   * - Utilization, routed
     - 56.48%
     - 56.44%
   * - Sign-off setup slack (func, SS) and hold slack (FF)
     - +29.2 ps, +7.5 ps (whole run)
     - +70.8 ps, +7.3 ps (``--only slack,electrical``, both passed)

No spare cell changed place, orientation or master between the spare stage and the routed
layout. All 172 spare flops are on the scan chains and are clocked from ``clk_core`` through seven
buffers and inverters, with no clock gate. The scan shift simulation passed on all 17 chains
(17,490 flops), and ``make checks`` passed with 4 checks. ``make checks-bad`` and
``make check-targets-bad`` showed every check failing on its bad input, and ``make check-targets``
passed on the placed layout. The equivalence check
of the placed netlist against the RTL passed, and so did the early sign-off run on the placed
layout (lock not applicable, placement, constrained, exceptions and sdc passed).

Open
----

The global-route figure of -3.7 ps is the flow's estimate before detailed routing, and the routed
layout closes at +33.7 ps. The router left one wiring loop on a ``scan_en`` tree net
(``net9578``, M2 at 245.349, 97.695), away from any spare cluster. The router does not count it
as a violation. Of the whole sign-off, only slack, electrical and the early run were run on this
layout.
