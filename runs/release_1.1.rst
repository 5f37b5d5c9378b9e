Release 1.1: port registers at the constraints' reference, and hold repair to need
==================================================================================

Release 1.1 is a power and area recovery of A0 at its cause, with B0 cut again from the new A0 by
its own script. The RTL, the testbench and the bench runs of design.json are those of release 1.0.
The trials that led here are in ``runs/release_1.1_trials.rst``. This record gives the cause, the
fix, release 1.0 and release 1.1 side by side, and what failed or went unchecked.

What was run
------------

- A0: ``signoff run signoff/reedsport_qos.toml -j 8 --record`` at commit 06fb5e6, on the layout that
  ``make final`` builds from that commit, on a 15-core, 47 GB host. It took 4,396 s (07:48 to 09:01
  UTC) and ended in ``SIGNOFF PASS reedsport_qos: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, record``. Its figures are in ``runs/signoff.csv``.
- B0: ``make b0`` on that A0, then ``signoff run signoff/reedsport_qos_b0.toml -j 8 --record`` at
  commit e654269. It took 5,118 s and ended in ``SIGNOFF PASS reedsport_qos_b0: 30 passed``.
- The project's checks on both layouts, ``make port-arrivals`` and ``make worst-paths`` on A0's
  run, and ``make b0-paths`` on B0's run.
- The release run: ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of a1f93ef, which
  passed (*The release run* below).

The release run
---------------

On a 15-core, 47 GB host, with the locked limits in place beside the clone, on a clean clone
with ``build/`` a link to an empty cache folder::

    git clone <repository> rel && cd rel        # at a1f93ef
    make signoff SIGNOFF_FLAGS=--release

Commit a1f93ef holds the layout scripts of 06fb5e6 and B0's scripts of e654269; the commits
between them change only B0's scripts and the records.

.. list-table::
   :header-rows: 1

   * - Step
     - UTC, 2026-12-21
     - Time
   * - Synthesis, A0's layout and GDS
     - 11:44:27 to 11:51:04
     - 6 min 37 s
   * - A0's release run
     - 11:51:31 to 13:49:04
     - 7,053 s
   * - ``make b0``: B0's RTL, synthesis, metal change and GDS
     - 13:49:04 to 13:52:48
     - 3 min 44 s
   * - B0's release run
     - 13:52:49 to 15:40:09
     - 6,440 s
   * - The project's checks
     - 15:40:09 to 15:55:08
     - 14 min 59 s
   * - Whole ``make signoff``
     - 11:44:27 to 15:55:08
     - 4 h 10 min 41 s, exit 0

Other jobs shared the host, which is why both sign-off runs took longer than the whole runs
(4,396 s and 5,118 s): release 1.0's layout rebuilt by ``make final`` at 4 threads (11:47 to
about 12:00), the register power traces and one clock tree stage trial at 4 threads (12:40 to
13:38), and a clean-clone CI run (13:38 to 14:02).

The last stage of ``make signoff`` printed (``build/signoff-logs/summary.txt``):

.. code-block:: text

   item         result  time    last line
   A0 sign-off  PASS            SIGNOFF PASS reedsport_qos: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   B0 sign-off  PASS            SIGNOFF PASS reedsport_qos_b0: 31 passed; not applicable: antenna, rebuilt, levels
   checks       PASS      19 s  checks: 4 passed, 0 failed
   checks-b0    PASS      21 s  checks: 4 passed, 0 failed
   xor          PASS     763 s  xor: pass, no difference below V1
   b0-paths     PASS      15 s  b0 paths: wrote build/worst/b0_paths_FF.rpt
   signoff: 6 of 6 passed

Both runs had the release bars (``"release": true`` in each ``report.json``). A0's record check
passed 36 of 36 figures and its goals 5 of 5; B0's record check passed 37 of 37 figures and its
frozen check 10 of 10. Each figure that ``runs/signoff.csv`` holds from the whole runs (34 for A0,
35 for B0) equals the release run's, in its ``report.json``, to the precision that the file
holds: among them setup +110.94 ps (func, SS), hold +5.41 ps (FF), 113.98 mW, 13,230.3 um2 of
cells, and 74,641 (A0) and 74,990 (B0) synthesized cells. The release run's IR drop is 1.58% and
its port skew 13.1 ps, as in the whole run.
``make b0-paths`` printed the whole run's figures:
``sch_pressure`` +328.8 ps setup and +28.4 ps hold, the admit loop +144.1 ps (+203.0 ps through
the pressure gate) against its 60 ps reserve, the sticky bit +193.3 ps setup and +55.9 ps hold.
``make port-arrivals``, run on the release run's A0 folder after the run, printed the whole run's
table and ``port arrivals: PASS``: port groups -7.1 to +13.1 ps (SS) and -5.1 to +10.8 ps (FF),
memories' lead 51.3 to 70.7 ps (SS) and 27.1 to 44.1 ps (FF).

The whole runs' layout digests were not recorded, and their build was lost with the host, so the
release build was not compared with them byte for byte. The release build's SHA-256 digests, by
their first eight bytes, for the next comparison:

.. list-table::
   :header-rows: 1

   * - File
     - A0
     - B0
   * - Synthesized netlist
     - ``90eae0a4...``
     - ``05b94b2a...``
   * - Routed DEF
     - ``0c8dd771...``
     - ``c68ccb7a...``
   * - Routed netlist
     - ``adf9b2d7...``
     - ``4384a724...``
   * - GDS
     - ``cfd5bee2...``
     - ``1625359a...``

Each check's finishing time in seconds from its run's start, as sign-off reports it (checks run
side by side at ``-j 8``):

.. list-table::
   :header-rows: 1

   * - Check
     - A0
     - B0
   * - lock, design, size, structure
     - 0, 109, 77, 86
     - 0, 121, 147, 206
   * - bench, coverage, mutants, faults
     - 274, 455, 2,922, 262
     - 321, 445, 3,085, 402
   * - gatesim, equiv, rtl, crossings
     - 1,606, 449, 1,811, 377
     - 1,637, 661, 2,460, 466
   * - frozen
     - not applicable
     - 740
   * - placement, macros, grid, routing
     - 264, 2,580, 1,441, 6,789
     - 1,100, 5,136, 1,508, 6,034
   * - antenna (not applicable), power, ir, drc, lvs
     - 132, 1,927, 5,848, 2,916, 1,074
     - 246, 2,601, 5,416, 3,113, 2,304
   * - corners, parasitics, slack, electrical
     - 2,539, 2,530, 2,538, 2,525
     - 2,104, 2,087, 2,101, 2,088
   * - clocks, sdc, constrained, exceptions
     - 5,647, 5,650, 5,648, 5,647
     - 5,123, 5,124, 5,123, 5,123
   * - goals, record
     - 0, 0
     - 0, 0

The cause
---------

Release 1.0's port registers sat up to +29.6 ps after the port budgets' reference (the R output
register ``out_q``), and 2,131 of its 3,605 hold buffers were on input-port paths. Three causes
were found (``runs/release_1.1_trials.rst``):

1. **The memories' clock wires loaded the register tree.** Each memory's buffer sat beside the
   memory and took its clock from a level-2 or level-3 tree net over up to 150 um of wire. The
   branches below those nets came out 15 to 30 ps early or late at the routed layout, although the
   tree builder had left them within 8 ps of the mean. The NoC groups' registers rode on them.
2. **Hold repair used coarse cells and padded ends that met its margin.** The flow's bar on
   ``*xp*`` cells took in the delay cells HB1xp67 to HB4xp67, so the repair stacked BUFx2 and BUFx4;
   and by default it also padded ends that already met the margin.
3. **Every core input needs about 25 ps of path at FF** even when its register is clocked at the
   reference: the 5% derates on the reference's and the register's clock paths, 8 ps of uncertainty
   and the hold time. The scheduler's read data fan out to two registers each, so the repair
   padded each load.

The fix
-------

- **Memory clock taps** (67139de, 06fb5e6). Each memory keeps its own BUFx4 beside its clock pin,
  fed by a tap buffer that sits beside the driver of the chosen tree net, so that the tree net sees
  one input pin and the tap drives the long wire. The tap tries up to 12 tree nets within 150 um
  (300 um for a memory that ends more than 15 ps from its aim), and the drive strengths of the tap
  and of the memory's buffer then trim its arrival to 60 ps before the registers' mean. No memory
  is hung behind a clock gate.
- **Hold repair to need** (f34bb53). The delay cells are freed for hold repair alone, the repair
  pads only the ends that miss its margin (5 ps at the clock tree stage, 10 ps after global
  routing, where the clock wires have moved since the tree), and the clock tree stage's setup
  repair works to a 20 ps margin.
- **Input ports' buffers as delay cells** (f34bb53). Before hold repair, each input port whose
  paths miss 15 ps of hold margin gets the smallest of HB1xp67 to HB4xp67 as its own buffer that
  meets it while its setup slack stays above 50 ps. One cell ahead of the fan-out then serves what
  the repair would put at each load: 419 of the 419 ports that missed were changed.
- **The core period** is written as 1066.667 ps (5681f65), so the timer finds the common period
  with ``clk_reg``. Synthesis maps 74,641 standard cells against 74,574.

Release 1.0 and release 1.1
---------------------------

Release 1.0's figures are those of its whole runs (A0 at 0256990, B0 at f778cbf), equal in the
release runs of 1.0 and 1.0.1; the hold-buffer counts are from release 1.0's routed netlist, classed
as in ``runs/release_1.1_trials.rst``. Release 1.1's are from A0's whole run at 06fb5e6 and the
project's checks on that layout.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Release 1.0
     - Release 1.1
   * - Port registers' clock arrival against the reference, each group, SS and FF
       (``make port-arrivals``, midway between early and late)
     - within +-20 ps
     - NoC groups -12.0 to +29.6 ps; others within +-20 ps
     - every group within -7.1 to +13.1 ps (SS) and -5.1 to +10.8 ps (FF): met
   * - Sign-off's port skew at func SS, clk_core (clocks check)
     - at most 53.3 ps
     - 29.7 ps (``out_q[230]``)
     - 13.1 ps (``out_q[47]``)
   * - Hold buffers in the routed A0
     - at most 1,000
     - 3,605 (the issue counted 3,371 on an earlier layout)
     - 565: met. The 419 input ports' buffers that are delay cells are counted with the ports'
       buffers
   * - of them on input-port paths
     - at most 300
     - 2,131 (2,583 in the issue's count)
     - 239: met
   * - Memories' clock lead, SS
     - 60 +- 15 ps
     - 5.8 to 74.6 ps
     - 51.3 to 70.7 ps: met
   * - Memories' clock lead, FF
     - the plan's lead scaled by the tree's insertion, 35.6 +- 8.9 ps (re-derived below)
     - 7.1 to 49.0 ps
     - 27.1 to 44.1 ps: met
   * - Setup, func SS
     - at least +52.6 ps
     - +52.6 ps
     - +110.9 ps: met
   * - Hold, FF, both modes
     - not negative
     - +7.3 ps
     - +5.4 ps
   * - Setup, shift SS
     - not negative
     - +155.4 ps
     - +154.6 ps
   * - Power on the workload (TT)
     - lower
     - 114.4 mW
     - 114.0 mW: met
   * - Cell area (sign-off's figure)
     - lower
     - 13,445.9 um2
     - 13,230.3 um2: met
   * - Static IR drop, worst rail
     - at most 3%
     - 1.60% (VSS)
     - 1.58% (VSS), 1.27% (VDD)
   * - Utilization with spares (own check)
     - 56%, within 3 points
     - 56.23%
     - 55.86%
   * - SLVT share of cells
     - at most 35%
     - 3.84%
     - 4.62%
   * - Spares, and reach to the nearest cluster
     - at least 2%, within 30 um
     - 2.69%, 29.1 um
     - 2.76%, 29.1 um
   * - Router violations, DRC, LVS
     - none
     - 0, pass, pass
     - 0, pass (0 judged markers), pass
   * - Synthesized standard cells
     -
     - 74,574
     - 74,641
   * - Signal wire length
     -
     - 934,456 um
     - 925,805 um

Power and area, split
~~~~~~~~~~~~~~~~~~~~~

From the power check's own figures (workload run, TT):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0
     - Release 1.1
     - Change
   * - Clock network
     - 8.23 mW
     - 8.45 mW
     - +0.22 mW: the 15 memory taps, and more register clock pins
   * - Sequential
     - 22.04 mW
     - 22.58 mW
     - +0.53 mW
   * - Combinational
     - 12.46 mW
     - 11.27 mW
     - -1.19 mW: 3,040 fewer hold buffers
   * - Memories
     - 71.68 mW
     - 71.68 mW
     - 0
   * - Total
     - 114.42 mW
     - 113.98 mW
     - -0.44 mW
   * - Cell area
     - 13,445.9 um2
     - 13,230.3 um2
     - -215.6 um2

Leakage is 1.90 mW against 1.89 mW. The sequential share rose by 0.53 mW with the same 17,831 flops
in both netlists; the next section traces it.

The registers' power, traced
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make power-trace`` (commit de0a956) extracts a routed layout with the platform's rules and
applies the activity file that a sign-off run's power check wrote, then gives each register's
power at TT. It was run on 2026-12-21 on release 1.1's layout (the clean release build of a1f93ef,
whose DEF is that of 06fb5e6) and on release 1.0's layout (rebuilt by ``make final`` from 36d7f8f; its
synthesized netlist, routed DEF and routed netlist have release 1.0's SHA-256 digests), both under
the activity of the release run's A0 power check. The registers keep their RTL names, so each
register's pins take the same activity in both netlists. The trace's sums, 22.06 and 22.59 mW, are
within 0.02 mW of the power check's sequential figures above.

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Internal
     - Switching
   * - Same cell in both layouts
     - 15,728
     - -0.001 mW
     - -0.006 mW
   * - Another cell (drive strength or flavour)
     - 2,287
     - +0.348 mW
     - +0.189 mW

So the rise lies wholly in the registers whose drive strength changed; a register with the same
cell draws the same power in both. The scan flops at x4 went from 427 to 698 and those at x2 from
1,018 to 605. Two groups of the read data path carry most of it:

- ``u_sched_master.rbeat_data_q``, the 256 scheduler read-data registers: x4 111 -> 255,
  +0.146 mW internal;
- ``u_reorder.u_tag_table.beat_data_q`` and the tag table's other registers: x4 85 -> 253,
  +0.172 mW internal and +0.029 mW switching.

The return path's 6,823 registers add +0.149 mW of switching with nearly the same sizes.

Where the sizes are set, by counting each stage's netlist (``grep -c SDFHx4_`` in
``build/flow/*.v``):

.. list-table::
   :header-rows: 1

   * - Stage
     - x4 in release 1.0
     - x4 in release 1.1
   * - After scan insertion
     - 0
     - 0
   * - Global placement (timing-driven)
     - 1,934
     - 1,292
   * - Repair
     - 1,935
     - 1,295
   * - Clock tree stage
     - 430
     - 727
   * - Routed
     - 427
     - 698

The timing-driven global placement sizes the flops up, and the clock tree stage's repair sizes
most of them down again where slack allows. In release 1.1 every ``rbeat_data_q`` and nearly every
``beat_data_q`` flop is x4 from global placement on, and the clock tree stage leaves them so,
though after that stage (SS, placement estimate, an own timer session on the stage's DEF) they keep
at least 250.8 ps of setup slack at their data pins and 526.8 ps at their outputs. The size is
therefore not needed for timing. The clock tree stage's 20 ps setup margin, new in release 1.1, is
not the cause: the clock tree stage run again by hand from the release build's stage 9 with a
margin of 0 left 749 x4 flops, not fewer. The different start comes from the new synthesized
netlist (the exact period) and its placement.

A repair that sizes flops down by slack might recover up to about 0.5 mW. Two hand trials on
copies of the release build's stages, outside the flow, used the repair's own power recovery
(``repair_timing -recover_power 100``): once in the clock tree stage after its setup repair, with a
60 ps setup margin, and once after global routing's setup repair, with a 40 ps margin. Neither
resized a cell; the routed x4 count stayed at 727 and 698. At both points the flow's worst setup
path runs from ``scan_en`` into the register port's SE pins (-22.1 ps and +8.1 ps on the flow's
estimate), a path that the flow's SDC leaves free and sign-off's func mode holds by case analysis.
That the recovery stops on that path's slack is likely but was not examined further. A size-down
that the flow keeps, with new whole runs of both revisions, is left for a later release.

Hold buffers by stage and class
-------------------------------

On release 1.1's layout (classes as in ``runs/release_1.1_trials.rst``, with each chain followed
through inverters and buffers to its start):

.. list-table::
   :header-rows: 1

   * - Stage
     - Input port
     - Scan shift
     - Register to register and other logic
     - Total
   * - After the clock tree stage
     - 31
     - 49
     - 2
     - 82
   * - Routed
     - 239
     - 301
     - 25
     - 565

The repair's own view, from the stage logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Input ports' buffers made delay cells
     - Ends below the margin, before
     - Worst, before
     - Hold buffers inserted
   * - Clock tree, placement estimate, 5 ps margin
     - 419 of 419 below 15 ps
     - 48
     - -2.3 ps
     - 49 (and 33 in the setup repair)
   * - Global route, route estimate, 10 ps margin
     - none
     - 529
     - -0.08 ps
     - 457 (and 26 in the setup repair)

Most of the 457 buffers after global routing pad ends that meet hold by less than 10 ps: only one
end missed outright. The margin is kept because the clock wires move after global routing; trial 3
(5 ps at both stages) left three ends failing. The 301 scan-shift buffers pad chain links whose
capturing flop is clocked later than the launching one (the worst, ``slot_q[3][237]`` to
``slot_q[5][237]``, launches at 178.1 ps and captures at 208.0 ps at FF); ordering the chains by
clock leaf, which the issue suggests, was not tried.

The memories' lead at the fast corner, re-derived
-------------------------------------------------

The plan sets the lead at the slow corner, 60 +- 15 ps, so that the memories' 50 ps hold comes from
skew. The same tree is faster at FF: the core reference arrives at 318.9 ps at SS and 189.3 ps at
FF, so the planned lead becomes 35.6 +- 8.9 ps there. The memories' own paths bound the lead. With
the leads of this layout (51.3 to 70.7 ps at SS, 27.1 to 44.1 ps at FF), the sign-off extraction of
trial 19's layout, which equals this one but for the tap nets' names, gave:

- at FF, every memory input keeps at least 23.6 ps of hold slack (bank 9), with no delay cell on a
  memory path, so the lead could fall by about 20 ps before the first memory input needs one;
- at SS, every memory input and output keeps at least 139.5 ps of setup slack (the tag table), so
  setup does not bound the lead.

Those slacks were read with a session of the flow's timer on the sign-off run's DEF and SPEF, with
5% derates; they are not sign-off's own report. ``make port-arrivals`` judges the FF lead against
the scaled window; on release 1.0's trial 9 layout it fails at both corners.

Report excerpts
---------------

A0's whole run, last lines:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 3473 s
   PASS  constrained  19 of 19 items passed, 3473 s
   PASS  sdc          21 of 21 items passed, 3475 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       3 of 3 items passed, 285 s
   N/A   record       34 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=74641 die_area_um2=60713 core_area_um2=58560 cell_area_um2=13230
     wire_length_um=9.2581e+05 power_mw=113.98 period_ns=1.0667 setup_slack_ns=0.11094
     hold_slack_ns=0.005408 timed_endpoints=79730 exceptions=24 excepted_endpoints=21570
     max_delays_ns=6
   SIGNOFF PASS reedsport_qos: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``make worst-paths`` on that run (func SS, the three worst; func FF, the three worst):

.. code-block:: text

     slack  launch capture cells    data  start -> end (unit), largest delays
     110.9   342.5   295.9    25   895.0  u_regulation.u_loop_filter.allowance_part[0][3] -> u_regulation.u_loop_filter.allowance[21]/D
     114.8   342.5   295.7    24   879.4  u_regulation.u_loop_filter.allowance_part[0][3] -> u_regulation.u_loop_filter.allowance[20]/D
     114.9   342.1   294.6    28   880.9  u_regulation.u_regs.frame_target[1][0] -> u_regulation.g_tracker[1].u_frame_tracker.expected[6]/D

       5.4   178.1   208.0     2    42.6  u_sched_master.u_w_queue.slot_q[3][237] -> u_sched_master.u_w_queue.slot_q[5][237]/SI
       6.5   176.8   201.0     4    46.3  noc_wdata[210] -> u_noc_slave.u_w_slice.entry_data_q[0][243]/D
       6.6   176.8   200.9     4    46.3  noc_wdata[210] -> u_noc_slave.u_w_slice.entry_data_q[1][243]/D

No NoC input is among the worst setup paths any more; the worst are internal adder paths of the
loop filter and a frame tracker, whose launching registers sit on a branch about 47 ps later than
the capturing ones.

``make port-arrivals`` on that run:

.. code-block:: text

   corner group      registers   min ps   max ps  mean ps  verdict
   SS     noc_in          1178     -7.1    +13.1     +0.3  within +-20
   SS     noc_out          282     -3.3    +13.1     +3.1  within +-20
   SS     memories          15     51.3     70.7     61.4  lead within 60.0 +-15.0
   FF     noc_in          1178     -5.1    +10.8     +0.5  within +-20
   FF     memories          15     27.1     44.1     39.3  lead within 35.6 +-8.9
   port arrivals: PASS

The project's checks on A0's layout: ``make checks`` 4 of 4 (scan shift of 17 chains and 17,999
flops, four-state reset of the RTL and of the routed netlist, layout targets).

B0
--

``make b0`` on the new A0 takes 26 spare cells again (``runs/b0_spares_used.txt``, regenerated),
with the pressure register in the reserved admission cluster, and routes 62 nets again with 0
router violations; no cell is added, moved or resized. What it connects is unchanged, but on the
new netlist two of its taps moved:

- **AW valid flag.** Synthesis now reads each AW entry's not-valid flag through one inverter that
  feeds both admission and the slice's own valid and ready logic. The metal change gated the
  inverter's input, and B0's first whole run (at 994804c's parent) found 3 of 17,922 registers'
  next states unequal (``entry_valid_q[0]``, ``entry_valid_q[1]``, ``in_ready_q`` of the AW
  slice). The change now gates only admission's loads of that inverter, with a NOR2 of the
  not-valid flag and the pressure hold (994804c); ``--only equiv`` then passed 6 of 6.
- **Frozen exceptions.** B0's second whole run (at 994804c) failed the frozen check on one new
  VIA12 of the clock net ``clknet_leaf_103_clk_core``, which the router rerouted beside the changed
  nets. ``scripts/frozen_except.py`` now lists any other net whose M1 segments or V1 cuts differ
  (e654269); ``make xor`` finds 0 differences below V1.

Both runs were stopped once their failing check had reported. B0's whole run at e654269, ``signoff
run signoff/reedsport_qos_b0.toml -j 8 --record``, took 5,118 s and ended in ``SIGNOFF PASS
reedsport_qos_b0: 30 passed; not applicable: antenna, rebuilt, levels, record``, with frozen 10
of 10, equiv 6 of 6 and rtl 6 of 6. Figures: setup +110.9 ps, hold +5.4 ps, 113.98 mW, cell area
13,230 um2, 74,990 synthesized cells from B0's RTL.

``make b0-paths`` on that run:

.. code-block:: text

   b0 paths: sch_pressure setup at SS 328.8 ps, sch_pressure to spare_admit_flop0/D
   b0 paths: admit loop setup at SS 144.1 ps, u_noc_slave.aw_entry_urgency_q[1][3]$_DFF_P_/QN to u_admit.below_limit_q[1][0]$_DFF_P_/D
   b0 paths: admit loop setup through the pressure gate at SS 203.0 ps, u_noc_slave.ar_entry_urgency_q[1][2]$_DFF_P_/QN to u_admit.below_limit_q[0][11]$_DFF_P_/D
   b0 paths: sticky bit setup at SS 193.3 ps, u_regulation.u_reg_port.address_q[4]$_DFFE_PP_/QN to u_regulation.u_regs.read_data[16]$_DFFE_PP_/D
   b0 paths: admit loop reserve of 60 ps, 144.1 ps left
   b0 paths: sch_pressure hold at FF 28.4 ps, sch_pressure to spare_admit_flop0/D
   b0 paths: sticky bit hold at FF 55.9 ps, u_regulation.u_loop_filter.integrator_saturated_q$_DFF_P_/QN to spare_c41_flop1/D

Release 1.0's were: ``sch_pressure`` setup +319.6 ps and hold +33.2 ps, the admit loop +98.4 ps
through the pressure gate, the sticky bit setup +196.5 ps and hold +54.0 ps.

The project's checks on B0: ``make checks-b0`` 4 of 4, and ``make xor`` with no difference below V1
(M2 875, M3 994, M4 395 differences above it). ``make equiv-b0`` on the same layout, after the
whole runs, proved B0's routed netlist equal to B0's RTL (``equivalence: PASS``, scan_en held at
0), as sign-off's equiv and rtl checks had in B0's whole run.

What failed or went unchecked
-----------------------------

- Sign-off's first whole run of the new A0, at 133da67, failed its netlist reads (rtl, structure,
  crossings, equiv, power, ir and one gatesim item): the cell ``memory_clock_tap_0`` and its output
  net had the same name in the routed netlist, which one Verilog module cannot hold. It was stopped
  after about 12 minutes; 06fb5e6 names the nets apart. The renamed layout's DEF equals the first
  one but for those 15 nets' names.
- Hold at FF is +5.4 ps against release 1.0's +7.3 ps. It meets the limit, and no target asks more.
- The scan-shift class keeps 301 hold buffers; ordering the chains by clock leaf was not tried.
- The memories' lead bounds at FF and SS were read with the project's own timer session, not by
  sign-off.
- Trials 12 to 16 of the tree's branches and the memories' buffers failed, as the trials record
  says; trial 20's setup margin after global routing was not taken.
- B0's first two whole runs of release 1.1 failed, on equivalence and on the frozen check, as *B0*
  says.
- The release run's sign-off runs took 7,053 s and 6,440 s with other jobs beside them, against
  4,396 s and 5,118 s for the whole runs; the timing audits (clocks, sdc, constrained,
  exceptions) ended at 5,650 s and 5,124 s, inside the 180-minute time-out.
- The release build was not compared byte for byte with the whole runs' layouts, whose digests
  were not recorded.
