B0 routed with every other net held
===================================

B0's metal change now routes only the nets that it reconnects, and every other net, clock nets
included, keeps A0's wiring. B0's frozen check passes with no clock net among its exceptions.

Fault
-----

The metal change destroyed the wires of the nets that it reconnects, then ran incremental global
routing and detailed routing with no other net held. The detailed router rips up and reroutes any
regular net near a new wire. In release 1.1's B0 it moved the clock leaf net
``clknet_leaf_103_clk_core`` beside the changed nets, and B0's whole run at 994804c failed its
frozen check on the leaf's new VIA12. Commit e654269 then let the exception generator list every
net whose M1 segments or V1 cuts differ, so release 1.1's frozen check passed with that clock net
excused.

Cut again this session at 11a5b02 from A0's routed database, the old metal change wrote a DEF
equal to release 1.1's B0 (SHA-256 ``c68ccb7a...``). Against A0 the leaf's VIA12 at
(42.444, 110.475) um had moved to (42.444, 110.619) um, with new M2 and M3 wires. The nets
``net11106``, ``net11110`` and ``net2003``, which the change does not reconnect, had moved on M2
to M5.

Fix
---

- ``scripts/frozen_except.py`` (4d485e9) compares each net's whole wiring between A0 and B0. It
  fails when the change reconnects a clock net or when any net outside the change differs, and it
  lists only the changed nets and the new ``b0_*`` nets. On the old cut it failed:

  .. code-block:: text

     frozen except: 634 clock nets
     frozen except: FAIL: 1 clock nets differ in their wiring: clknet_leaf_103_clk_core
     frozen except: FAIL: 3 other nets that the change does not reconnect differ in their wiring: net11106, net11110, net2003

  ``make frozen-except-bad`` shows the same failure on the new B0's DEF with one VIA12 of a clock
  net moved by 144 database units (``_021032_``).

- The metal change (60cbb76) runs in three steps. ``flow/eco_b0.tcl`` reconnects the spares on
  A0's routed database, destroys the changed nets' wires and writes ``reconnected.def``.
  ``flow/eco_b0_route.tcl`` reads that DEF in a new session and makes every other net a special
  net whose shapes are special wires (90,090 nets, 634 of them clock nets, 1,911,583 shapes).
  It then routes the 62 changed nets around them. ``scripts/splice_routes.py`` puts the new
  wiring into ``reconnected.def``, whose other nets keep A0's wiring as written, and
  ``flow/eco_b0_final.tcl`` checks the result and writes the database and netlist. The router
  routes no special net. Holding the nets by a wire type of FIXED or a dont_touch mark was not
  tried.

The new steps took 11 s, 17 s and 24 s at 8 threads. The router reported 0 violations after three
passes, and the check gave 0 router violations, 0 wiring faults and 0 antenna violations. The
exception generator then printed::

    frozen except: 634 clock nets
    frozen except: no net outside the change differs, clock nets included
    frozen except: 59 of 62 changed nets differ on M1 or V1
    frozen except: 36 entries written to signoff/reedsport_qos_b0.toml

The change takes the same 26 spare cells, so ``runs/b0_spares_used.txt`` is unchanged.

What was run
------------

On a 15-core, 47 GB host, at commit 60cbb76:

- ``make final`` at 11a5b02, whose A0 layout scripts 60cbb76 keeps: A0's layout, rebuilt from the
  committed files. Its synthesized netlist, routed DEF and routed netlist have release 1.1's
  digests (``90eae0a4...``, ``0c8dd771...``, ``adf9b2d7...``). Its GDS digest (``d55e193f...``,
  against ``cfd5bee2...``) was not compared further.
- ``make b0``, ``make eco-b0-timing``, ``make checks-b0`` (4 of 4 passed), ``make xor``,
  ``make views-b0`` and ``make frozen-except``.
- ``signoff run signoff/reedsport_qos_b0.toml -j 8``: 3,399 s, with the GDS comparison, B0's checks
  and views and a CI run beside it in its first 20 minutes. It ended in ``SIGNOFF PASS
  reedsport_qos_b0: 31 passed; not applicable: antenna, rebuilt, levels``, with record 37 of 37.
- ``make b0-paths`` on that run.

On a clean clone of df9a0ee, with ``build/`` a link to an empty folder, ``make final``, ``make
b0`` and ``signoff run signoff/reedsport_qos_b0.toml -j 8 --release`` took 53 min 37 s (04:45 to
05:39 UTC, 2026-12-22) and ended in ``SIGNOFF PASS reedsport_qos_b0: 31 passed; not applicable:
antenna, rebuilt, levels`` with the release bars. Every figure of its report.json equals the whole
run's. The clone's A0 and B0 synthesized netlists, routed DEFs and routed netlists have the same
digests as this checkout's. The GDS files differ only in the date fields of their library and
structure records.

A0's sign-off was not run again, since its layout files are those of release 1.1. B0's routed DEF,
netlist and GDS have the SHA-256 digests ``f46a8aef...``, ``9eed6f9e...`` and ``26d8236b...`` (the
GDS's with this build's dates). A later commit changes only a comment in ``flow/eco_b0_route.tcl``,
and ``make b0`` then wrote the same DEF and netlist.

The run's lines for the checks that the change touches::

    PASS  equiv        6 of 6 items passed, 250 s
    PASS  frozen       10 of 10 items passed, 345 s
            note: layer/M1: frozen.except allows 59 changes
    PASS  rtl          6 of 6 items passed, 1159 s
    PASS  routing      6 of 6 items passed, 3098 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS reedsport_qos_b0: 31 passed; not applicable: antenna, rebuilt, levels

``make xor`` printed 0 differences on each of the 20 layers below V1 and ``xor: pass, no
difference below V1``.

Before and after
----------------

Before is release 1.1's whole run of B0 at e654269 (``runs/release_1.1.rst``), and after is this
run. The flow's own timing step (``make eco-b0-timing``) gives the admission loop's new paths
at SS 121.1 ps with the old routing and 79.9 ps with the new.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (e654269)
     - After (60cbb76)
   * - Clock nets among the frozen exceptions
     - 1 (``clknet_leaf_103_clk_core``)
     - 0
   * - Other nets that the change does not reconnect, wiring changed
     - 3 (by this session's cut at 11a5b02)
     - 0
   * - Frozen exceptions
     - 36 entries
     - 36 entries (``b0_*`` and 35 reconnected nets)
   * - Nets rerouted, as sign-off counts them
     - not kept
     - 62
   * - Setup, func SS
     - +110.9 ps
     - +110.9 ps
   * - Setup, shift SS
     - +154.6 ps
     - +153.8 ps
   * - Hold, FF
     - +5.4 ps
     - +5.4 ps
   * - ``sch_pressure`` setup (SS), hold (FF)
     - +328.8 ps, +28.4 ps
     - +315.8 ps, +30.8 ps
   * - Admit loop, reserve 60 ps
     - +144.1 ps
     - +99.6 ps
   * - Admit loop through the pressure gate
     - +203.0 ps
     - +191.3 ps
   * - Sticky bit setup (SS), hold (FF)
     - +193.3 ps, +55.9 ps
     - +194.1 ps, +57.2 ps
   * - Power, wire length
     - 113.98 mW, 926,669 um
     - 113.99 mW, 926,674 um
   * - Layers below V1 against A0
     - 0 differences
     - 0 differences

The new wires detour around the held nets, so the admit loop's new paths lost 44.5 ps and still
keep 39.6 ps above the 60 ps reserve. Shift-mode setup fell by 0.8 ps. Hold and func setup are
unchanged.

Unchecked
---------

- A0 was not judged again, with or without the release bars. Its layout files are release 1.1's.
- The held nets' wiring is compared in the DEF. The GDS comparison covers the layers below V1
  only, as before.
