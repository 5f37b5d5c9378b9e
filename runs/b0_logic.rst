B0 RTL against the ECO layout
=============================

These runs compare the B0 RTL (``eco/b0_rtl.patch`` on a copy of ``rtl/``) with the ECO layout in
``build/flow-b0``, which the B0 change wrote on A0's routed database. They settle whether the
patch has the structure of the ECO and how the sign-off configuration of B0 lists the layers
below V1. Every run used 4 threads.

Synthesis and equivalence
-------------------------

``make synth-b0`` synthesized the patched copy with the A0 script and constraints in 15 s:
74,909 cells, 17,833 of them registers, which is the two new registers (``pressure_q`` and
``sticky_saturated``) more than A0. The equivalence checker pairs the two spare flops with those
registers only by name, so ``make equiv-b0`` renames them in a copy of the routed netlist from
the spare list of the ECO before the check.

.. list-table::
   :header-rows: 1

   * - Netlist against the B0 RTL
     - Result
     - Time
   * - ECO netlist with the spare flops named (``make equiv-b0``)
     - equivalent (exit 0)
     - 33 s
   * - Same, with inputs A1 and B of the AO21 at STATUS bit 16 exchanged (``make equiv-b0-bad``)
     - not equivalent at ``reg_rdata[16]`` (exit 1)
     - 181 s
   * - A0's routed netlist, run once by hand
     - not equivalent at ``noc_arready`` (exit 1)
     - 151 s

So the gate on each slice entry's valid flag ahead of the head select and the sticky bit as the
interface specification gives it match the cells that the ECO connected, and the check does see a
single exchanged pin.

Sign-off of the logic
---------------------

The first run of ``signoff run signoff/reedsport_qos_b0.toml --only lock,design,equiv,rtl,frozen
-j 4`` passed ``design``, ``equiv`` and ``rtl`` and failed ``frozen``::

   PASS  design       14 of 14 items passed, 57 s
   PASS  equiv        6 of 6 items passed, 153 s
   FAIL  frozen       8 of 19 items passed, 248 s
           error layer/LVTN: the layers are V0, M1, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7, V7, M8, V8, M9, V9, Pad
           fail layer/M1: 57 changes: _000675_ (VIA12 new at 51.489 124.281), _000676_ (VIA12 new at 51.705 124.317), ...
   PASS  rtl          6 of 6 items passed, 1258 s

The check knows only the routing and cut layers, so the layers below V1 are V0 and M1, and the
implant, well and device layers are covered by ``base_layers``. Every change on M1 is a VIA12,
placed or removed where the router reaches an M1 cell pin of a net that the ECO reconnects. A
comparison of the nets of the two DEF files, run once by hand, found no M1 wire changed. ``make xor`` on the merged GDS of both
layouts (600 s) finds no difference below V1::

   xor: layer  19/0   M1 drawing             below V1      0 differences, 0.0000 um2
   xor: layer  19/251 M1 pin                 below V1      0 differences, 0.0000 um2
   xor: layer  21/0   V1 drawing             V1 and above  400 differences, 0.1296 um2
   xor: pass, no difference below V1

So each VIA12's bottom enclosure lies inside the pin it lands on, and M1 is unchanged. The
configuration lists ``V0`` and ``M1`` and puts the reconnected nets under ``except`` with that
reason. A run of ``frozen`` alone with 59 nets, taken from the DEF files, failed on two of them
(``_004951_`` and ``_004956_``) as matching no change, and both were removed.

.. list-table::
   :header-rows: 1

   * - Item of ``frozen``
     - First run
     - Final configuration
   * - ports, clock tree, placement, base layers, pins, pin order, outline
     - 0 changes
     - 0 changes
   * - Cell layers listed
     - 10 errors (unknown layer)
     - not listed
   * - V0
     - 0 changes
     - 0 changes
   * - M1
     - 57 changes, all VIA12
     - 57 changes allowed under ``except``
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted
     - 60
     - 60

The run of the same five checks with the final configuration (1,246 s in all) gave::

   PASS  design       14 of 14 items passed, 109 s
   PASS  equiv        6 of 6 items passed, 124 s
   PASS  frozen       10 of 10 items passed, 213 s
           note: layer/M1: frozen.except allows 57 changes
   PASS  rtl          6 of 6 items passed, 1184 s
   SIGNOFF PARTIAL reedsport_qos_b0 (not signed off): 4 passed; not applicable: lock; ...

Not run
-------

``lock`` had nothing to compare in this checkout, because no locked copy of the limits was present
beside it. The testbench, gate simulation, timing and layout checks were not run on B0 here.
