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
