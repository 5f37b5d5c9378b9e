Outline at RTL freeze
=====================

The outline follows from the standard-cell area, which the floorplan script takes from one
setting (``plan_cell_area`` in ``flow/settings.tcl``). The placement trial and the first routed
layouts used 12,400 um2, the area after detailed placement with an allowance for the clock tree and
hold buffers. At RTL freeze the setting takes the area measured on a routed layout.

Measurement
-----------

``scripts/check_final.py`` read the routed layout of 01:24 UTC (RTL of commit d08c608, which
differs from the frozen RTL only by the reset of the R output register's RLAST bit):

.. code-block:: text

   utilization 56.73%: 12,833 um2 cells + 19,315 um2 macros over 291.492 x 194.400 um

The cell figure counts standard cells, spares, taps, clock buffers and repair buffers, and
leaves out fill.

Derivation
----------

.. code-block:: text

   core area = (12,833 + 19,315.2) / 0.56 = 57,407 um2
   width     = sqrt(57,407 x 1.5) = 293.45 um,  height = 195.63 um

Rounded up to whole sites and rows, the floorplan script gives a core of 293.490 x 195.750 um
(57,451 um2, planned utilization 55.96%), corridors of 29.996 to 29.998 um and a die of
297.810 x 200.070 um (width over height 1.4885).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``plan_cell_area``
     - 12,400 um2
     - 12,833 um2
   * - Core
     - 291.492 x 194.400 um
     - 293.490 x 195.750 um
   * - Corridors
     - 29.330 to 29.332 um
     - 29.996 to 29.998 um
   * - Routed utilization
     - 56.73%
     - 56.00%

Layout at the new outline
-------------------------

``make final`` on commit 68463fd (the frozen RTL) laid the design out at the new outline in
5 minutes on 8 threads, and ``make checks`` read the routed layout:

.. code-block:: text

   outline: die 297.810 x 200.070 um, width over height 1.4885, target 1.5 within 1%
   utilization: 56.00% (12856 um2 cells, 19315 um2 macros, core 293.490 x 195.750 um)
   threshold flavours: 84859 cells, LVT 4197, RVT 76931, SLVT 3731 (4.40%, at most 35%)
   spares: 2320 of 90516 instances (2.56%, at least 2%)
   spares: 80 clusters, farthest point of the rows 28.7 um from a cluster centre
   checks: 4 passed, 0 failed

The same run's placement gave +77.8 ps of setup slack and +263.7 ps on the admit loop, and the
route closed with no router marker, +42.8 ps of setup and +7.9 ps of hold slack by the flow's own
extraction. The scan shift simulation read every bit of the 17 chains back, and the four-state
reset simulation of the routed netlist found no control output unknown.

Outline at the final RTL
------------------------

The frame trackers and the compact spare clusters (86 in place of 80) raised the routed area.
``make final`` and ``make checks`` on the merged tree at commit 1c4d8f2, still at the old
outline, read:

.. code-block:: text

   utilization: 57.05% (13460 um2 cells, 19315 um2 macros, core 293.490 x 195.750 um)

The outline was derived once more from that area:

.. code-block:: text

   core area = (13,460 + 19,315.2) / 0.56 = 58,527 um2
   width     = sqrt(58,527 x 1.5) = 296.30 um,  height = 197.53 um

Rounded up to whole sites and rows, the floorplan script gives a core of 296.298 x 197.640 um
(58,560 um2, planned utilization 55.97%) and a die of 300.618 x 201.960 um, 60,713 um2, width
over height 1.4885. This outline stays fixed from here on, for A0 and for B0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``plan_cell_area``
     - 12,833 um2
     - 13,460 um2
   * - Core
     - 293.490 x 195.750 um
     - 296.298 x 197.640 um
   * - Die
     - 297.810 x 200.070 um
     - 300.618 x 201.960 um
   * - Corridors
     - 29.996 to 29.998 um
     - 30.932 to 30.934 um
   * - Routed utilization
     - 57.05%
     - 56.23%

At the new outline the routed cell area came out 1.1% above the figure it was derived from
(13,612 um2), so utilization is 56.23%, within the plan's tolerance of 3 points. The same run
(``make final`` and ``make checks`` on 8 threads) read:

.. code-block:: text

   outline: die 300.618 x 201.960 um, width over height 1.4885, target 1.5 within 1%
   utilization: 56.23% (13612 um2 cells, 19315 um2 macros, core 296.298 x 197.640 um)
   spares: 2580 of 96068 instances (2.69%, at least 2%)
   spares: farthest point of the rows at (269.91, 173.88) is 29.1 um from the farthest cell of its nearest cluster c72, at most 30 um
   checks: 4 passed, 0 failed

The flow's own timing gave +39.7 ps of setup slack after detailed placement, +4.8 ps and +7.5 ps
of setup and hold at global route, and +29.4 ps and +7.3 ps routed, with the admit loop at
+138.1 ps and no router violation.
