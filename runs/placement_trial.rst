Placement trial at 937.5 MHz
============================

The trial takes the whole RTL at 12 masters from synthesis through detailed placement on the
designed floorplan, as CI runs it. The figures below come from a run of ``make ci`` on a clean
clone of commit 1932ef7, with an empty ``build/`` folder and an empty home folder, on 8 threads.
Timing is the flow's own, at the slow corner (SS) with the flow's constraints: scan flops in,
clock gates in, 5% derates, 32 ps setup uncertainty, ideal clocks and wires estimated from the
placement.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Result
   * - Worst setup slack, clk_core
     - no worse than -53 ps
     - +56.0 ps, total negative slack 0
   * - Admit loop slack (u_noc_slave slice head to u_admit.below_limit_q)
     - at least 60 ps reserve
     - +85.8 ps
   * - Global placement overflow
     - 
     - 0.0998
   * - Utilization, standard cells and macros over the core
     - 56%
     - 56% (31,865 um2 over 56,666 um2)
   * - Core
     - 3:2
     - 291.492 x 194.400 um
   * - Synthesized cells (standard cells, memories)
     - 
     - 69,323 and 14
   * - Flops swapped to scan flops
     - every flop but the four synchronizer flops
     - 17,222
   * - Spare cells
     - at least 2% of instances, every point within 30 um
     - 2,320 in 80 clusters, farthest point 28.0 um
   * - SLVT share after synthesis
     - at most 35%
     - 1.5%

The CI run also passed the equivalence check of the placed netlist against the RTL, the early
sign-off of the placed layout, and the floorplan and scan target check.

Decisions this trial made
-------------------------

The first placements on the real netlist showed a worst slack of -569 ps, all of it on the 74 SE
pins of the clk_reg flops, which the flow's constraints timed from ``scan_en`` against clk_core.
``scan_en`` is asynchronous to clk_reg, so the flow's constraints now cut that path (with its
reason), and the core clock's own figure became visible.

.. list-table::
   :header-rows: 1

   * - Repair after placement
     - Worst setup slack, clk_core
   * - repair_design only
     - -417 ps
   * - one repair_timing pass after repair_design
     - -72.9 ps
   * - a second pass after legalization
     - +43.8 ps

The second pass stays in the flow. A trial that held admission and the NoC slices in the north
band by a placement region improved the admit loop but moved the return path south and made the
core clock worse (-115.7 to -177 ps), so the flow sets no region. The reserved spare cluster for
the admission change first followed the middle of all 759 ``u_admit`` cells, which are spread over
the die (the tag free list sits in the south band), and landed 77 to 82 um from the eligibility
logic. It now follows the below-limit registers that the change gates.

What was not checked
--------------------

Timing here uses ideal clocks and estimated wires. Routed timing with extracted parasitics is in
runs/signoff_first.rst.
