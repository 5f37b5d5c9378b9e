Power grid rework after the first sign-off run
==============================================

The first whole sign-off run (``runs/signoff_first.rst``) read a static drop of 3.99% on VDD and
4.75% on VSS against the 3% limit, and its DRC found 3,932 V6 spacing markers and 11 M7 width
markers, all in the power grid.

Cause
-----

Both misses came from one structure. M6 and M8 are both horizontal, so the M8 and M9 mesh met the
M6 straps only where an M8 strap happened to lie over an M6 strap of the same net. There the grid
generator drew via arrays along the whole core width, with bar cuts 34 nm apart (the deck asks for
45 nm) on an M7 landing strip wider than M7's 0.64 um limit. Everywhere else the mesh had no way
down, so the current reached the rails through few paths.

Fix
---

.. list-table::
   :header-rows: 1

   * - Layer
     - First run
     - Now
   * - M7
     - none
     - vertical straps of 0.544 um on a 10.8 um pitch, crossing M6 and M8
   * - M8 and M9
     - 1.6 um straps, 0.8 um apart, 12 um pitch
     - 2.0 um straps, 1.0 um apart, 6 um pitch
   * - M6 to M7 cuts
     - (M6 to M8 directly)
     - cut pitch 0.34 x 0.08 um, so bar cuts stand 52 nm apart

M8 and M9 carry no signal, so the denser mesh costs no routing; the M7 straps take about 10% of
M7's tracks. The mesh spacing of 1.0 um also clears the technology LEF's wide-wire spacing rule,
which the first mesh broke on M8 and M9.

Results
-------

``signoff run --only power,ir`` on the layout of 02:00 UTC, which has the new grid:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1185 s
   PASS  ir           2 of 2 items passed, 1863 s
   figures: power_mw=113.16

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - New grid
   * - Static drop, VDD
     - 3.99%
     - 1.39%
   * - Static drop, VSS
     - 4.75%
     - 1.49%
   * - Workload power (estimate, typical-only memory views)
     - 79.6 mW
     - 113.2 mW

The power figure rose between the two layouts. The second layout carries the buffered ports, the
denser grid's larger tree and repair, and the current RTL, and the two runs were not compared
instance by instance, so the cause of the rise was not established.

``signoff run --only routing,electrical,slack,clocks`` on the layout of 01:24 UTC passed routing
(6 of 6) and slack (42 of 42), and left one port without a buffer (``rst_reg_n``), which the flow
now keeps buffered. Its clocks check had not finished when this record was written.

What was not checked
--------------------

DRC was not run on the new grid, so the V6 and M7 rows stay in ``signoff/pending`` until a whole
run judges them.
