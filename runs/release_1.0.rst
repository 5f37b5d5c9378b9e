Release 1.0: release runs of A0 and B0
======================================

Release 1.0 is commit 70aa5ab. Both release runs were made at that commit, on a clean clone with
an empty ``build/`` (a link to an empty cache folder), with the locked limits in place beside the
clone, so that the lock check compared them::

    git clone <repository> rel && cd rel        # at 70aa5ab
    make signoff SIGNOFF_FLAGS=--release

``make signoff`` synthesized the RTL and laid A0 out (17:28:44 to 17:32:23 UTC), ran A0's
release run, built B0 from A0's routed layout with ``make b0`` (B0's synthesis, the metal change
and its GDS), ran B0's release run and printed both verdicts. A release run is a whole run under
the release bars: every check runs (``--only`` is refused), nothing may stand on the pending list,
mutants count the design's own bench alone, and the record check compares the main figures with
``runs/signoff.csv`` (2% of each, or of the period for a slack).

The clean build reproduced the signed-off layouts exactly. A0's routed DEF and netlist have the
SHA-256 digests of those signed off at commit 0256990, and B0's routed DEF, its list of changed
nets, its list of used spare cells and B0's synthesized netlist equal those of B0's whole run.
Read record by record, the GDS files differ only in the date stamps of the library and structure
headers (1 BGNLIB and 268 BGNSTR records in each revision).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Checks
     - Time
   * - A0, ``signoff/reedsport_qos.toml``
     - ``SIGNOFF PASS reedsport_qos: 30 passed; not applicable: frozen, antenna, rebuilt, levels``
     - record compared 36 of 36 figures with A0's whole run of 0256990
     - 4,344 s (17:32:41 to 18:45:05 UTC)
   * - B0, ``signoff/reedsport_qos_b0.toml``
     - ``SIGNOFF PASS reedsport_qos_b0: 31 passed; not applicable: antenna, rebuilt, levels``
     - record compared 37 of 37 figures with B0's whole run of f778cbf; frozen 10 of 10
     - 4,329 s (18:47:02 to 19:59:11 UTC)

``make signoff`` printed::

   signoff: A0 verdict: SIGNOFF PASS reedsport_qos: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff: B0 verdict: SIGNOFF PASS reedsport_qos_b0: 31 passed; not applicable: antenna, rebuilt, levels

The whole ``make signoff`` took 2 h 31 min 33 s, from 17:28:44 to 20:00:17 UTC. The faults
check caught all three planted faults in both runs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 release run
     - B0 release run
   * - Setup slack, func, SS
     - +52.6 ps
     - +51.3 ps
   * - Hold slack, FF, both modes
     - +7.3 ps
     - +7.3 ps
   * - Setup slack, shift, SS
     - +155.4 ps
     - +155.4 ps
   * - Static IR drop, worst rail
     - 1.60% (VSS)
     - 1.60% (VSS)
   * - Power on the workload (estimate)
     - 114.4 mW
     - 114.4 mW
   * - Coverage of lines and branches
     - 100% (1,044 of 1,044), 99.55% (444 of 446)
     - 100% (1,051 of 1,051), 99.55% (446 of 448)
   * - Mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Faults caught
     - 3 of 3
     - 3 of 3
   * - Frozen against A0's routed DEF
     - not applicable
     - 10 of 10, 53 changes on M1 excepted by the generated list

The two branches that neither bench takes are the same in both revisions: the then-branches of
FRAME_SERVED's saturation (``rq_frame_tracker.sv`` line 67) and of the latency term's overflow
clip in the loop filter (``rq_loop_filter.sv`` line 420 in A0, 421 in B0).

Layers below V1
---------------

``scripts/xor_below_v1.py``, the command of ``make xor``, compared the two release layouts'
GDS files (``build/flow/final.gds`` against ``build/flow-b0/final.gds`` of the clean clone)
through KLayout's Python module, while B0's release run went on:

.. code-block:: text

   xor: build/flow/final.gds (reedsport_qos) against build/flow-b0/final.gds (reedsport_qos)
   xor: layer   1/0   well drawing           below V1      0 differences, 0.0000 um2
   xor: layer   1/251 well pin               below V1      0 differences, 0.0000 um2
   xor: layer   2/0   fin drawing            below V1      0 differences, 0.0000 um2
   xor: layer   3/251 P_SUB pin              below V1      0 differences, 0.0000 um2
   xor: layer   7/0   Gate drawing           below V1      0 differences, 0.0000 um2
   xor: layer  10/0   GCut drawing           below V1      0 differences, 0.0000 um2
   xor: layer  11/0   Active drawing         below V1      0 differences, 0.0000 um2
   xor: layer  12/0   Nselect drawing        below V1      0 differences, 0.0000 um2
   xor: layer  13/0   Pselect drawing        below V1      0 differences, 0.0000 um2
   xor: layer  16/0   LIG drawing            below V1      0 differences, 0.0000 um2
   xor: layer  17/0   LISD drawing           below V1      0 differences, 0.0000 um2
   xor: layer  18/0   V0 drawing             below V1      0 differences, 0.0000 um2
   xor: layer  19/0   M1 drawing             below V1      0 differences, 0.0000 um2
   xor: layer  19/251 M1 pin                 below V1      0 differences, 0.0000 um2
   xor: layer  20/0   M2 drawing             V1 and above  1121 differences, 3.1806 um2
   xor: layer  20/251 M2 pin                 V1 and above  0 differences, 0.0000 um2
   xor: layer  21/0   V1 drawing             V1 and above  328 differences, 0.1063 um2
   xor: layer  25/0   V2 drawing             V1 and above  399 differences, 0.1293 um2
   xor: layer  30/0   M3 drawing             V1 and above  806 differences, 6.2517 um2
   xor: layer  31/0   unnamed                below V1      0 differences, 0.0000 um2
   xor: layer  35/0   V3 drawing             V1 and above  138 differences, 0.0596 um2
   xor: layer  40/0   M4 drawing             V1 and above  330 differences, 4.4678 um2
   xor: layer  40/2   M4 label               V1 and above  0 differences, 0.0000 um2
   xor: layer  40/251 M4 pin                 V1 and above  0 differences, 0.0000 um2
   xor: layer  45/0   V4 drawing             V1 and above  73 differences, 0.0420 um2
   xor: layer  50/0   M5 drawing             V1 and above  196 differences, 6.0046 um2
   xor: layer  50/2   M5 label               V1 and above  0 differences, 0.0000 um2
   xor: layer  50/251 M5 pin                 V1 and above  0 differences, 0.0000 um2
   xor: layer  55/0   V5 drawing             V1 and above  36 differences, 0.0276 um2
   xor: layer  60/0   M6 drawing             V1 and above  75 differences, 2.4551 um2
   xor: layer  65/0   V6 drawing             V1 and above  16 differences, 0.0164 um2
   xor: layer  70/0   M7 drawing             V1 and above  23 differences, 3.2520 um2
   xor: layer  75/0   V7 drawing             V1 and above  0 differences, 0.0000 um2
   xor: layer  80/0   M8 drawing             V1 and above  0 differences, 0.0000 um2
   xor: layer  85/0   V8 drawing             V1 and above  0 differences, 0.0000 um2
   xor: layer  88/0   SDT drawing            below V1      0 differences, 0.0000 um2
   xor: layer  90/0   M9 drawing             V1 and above  0 differences, 0.0000 um2
   xor: layer  90/2   M9 label               V1 and above  0 differences, 0.0000 um2
   xor: layer  90/251 M9 pin                 V1 and above  0 differences, 0.0000 um2
   xor: layer  97/0   SLVT drawing           below V1      0 differences, 0.0000 um2
   xor: layer  98/0   LVT drawing            below V1      0 differences, 0.0000 um2
   xor: layer 100/0   BOUNDARY drawing       below V1      0 differences, 0.0000 um2
   xor: layer 235/0   unnamed                below V1      0 differences, 0.0000 um2
   xor: pass, no difference below V1

It took 9 min 58 s. The 20 layers below V1 have no difference; the change shows on V1 to M7
(V1 328, M2 1,121, M3 806 and M4 330 differing shapes among them), as on the whole runs'
layouts. Two layers that the layer table does not name (31/0 and 235/0) are counted below V1,
and are equal too. The commands of ``make xor-bad`` were then run on the release A0 GDS: ``scripts/move_one_cell.py``
moved one cell (``FILLER_ASAP7_75t_R at 150.282,2.138 moved by 0.054 um``), and the comparison of
A0 against that copy failed with exit 1 in 12 min 21 s:

.. code-block:: text

   xor: FAIL, 9 layers below V1 differ: 1/0 well drawing, 2/0 fin drawing, 7/0 Gate drawing, 10/0 GCut drawing, 12/0 Nselect drawing, 13/0 Pselect drawing, 16/0 LIG drawing, 18/0 V0 drawing, 100/0 BOUNDARY drawing
