Release 1.1 trials: port register arrival and hold repair to need
=================================================================

This is the first part of the work toward release 1.1. The release asks for the port registers
to be clocked at the constraints' reference and for hold repair to insert only what is needed.
This record gives the port arrival report on release 1.0's layout, the cause of the surplus hold
buffers, and the layout trials run so far. No trial has been committed to the flow, and none has
had a whole sign-off run. The figures marked *flow* come from the layout flow's own extraction.
The figures marked *sign-off* come from ``signoff run signoff/reedsport_qos.toml --only
slack,electrical``.

Release 1.0's layout is the one that ``make final`` builds at 70aa5ab and at 36d7f8f, byte for
byte. It is the "release 1.0" column throughout.

Port register arrival against the reference
-------------------------------------------

``make port-arrivals`` reads a sign-off run's DEF and extraction, one corner per session. It
asks the SDC's ``at_mean_arrival`` for the reference pin that the port budgets count from at that
corner. For each port group it then gives the registers' clock arrival against that pin, and for
the memories their lead ahead of it. Each arrival is taken midway between early and late, so that
the 5% derates cancel. The report fails outside +-20 ps, or where a lead falls outside 60 +- 15
ps. ``make port-arrivals-bad`` fails on a table in which one NoC input register is 25 ps late.

On A0's release run (release 1.0's layout, rebuilt at 36d7f8f):

.. code-block:: text

   corner group      registers   min ps   max ps  mean ps  verdict
   SS     noc_in          1178    -10.3    +29.6     +0.2  outside +-20
   SS     noc_out          282     -9.2    +29.6    +10.8  outside +-20
   SS     sch_in           698    -12.8    +14.4     -1.2  within +-20
   SS     sch_out          416    -12.8    +18.7     -3.6  within +-20
   SS     frame_in          16     -5.3     -1.2     -3.6  within +-20
   SS     reg_in            40     -1.3     +1.9     -0.1  within +-20
   SS     reg_out           33     -0.9     +1.1     +0.3  within +-20
   SS     memories          15      5.8     74.6     58.6  lead outside 60 +-15
   FF     noc_in          1178    -12.0    +27.1     +0.3  outside +-20
   FF     noc_out          282    -12.0    +27.1     +8.8  outside +-20
   FF     sch_in           698    -14.0    +13.0     -2.0  within +-20
   FF     sch_out          416     -8.3    +16.2     -3.6  within +-20
   FF     frame_in          16     -8.1     -0.0     -3.9  within +-20
   FF     reg_in            40     -1.1     +1.5     +0.0  within +-20
   FF     reg_out           33     -1.5     +0.7     -0.1  within +-20
   FF     memories          15      7.1     49.0     36.5  lead outside 60 +-15

On this measure, the port registers of release 1.0 lie between -14 and +30 ps of the reference,
not between -54 and +61 ps. The wider figures come from path reports, which set the capture
register's early arrival against the reference pin's late one, and no common-path credit is
taken between a port and a register. On the worst setup path (``noc_awuser[3]``), the reference
is clocked at 366.3 ps late and the capture register at 312.2 ps early. Of that 54 ps, about
10 ps is the tree's offset, and the rest is the 5% derate on both clock paths. No tree can remove
that part, short of a shorter insertion delay. The registers outside the window are almost all
the R output register ``u_reorder.u_return.out_q``: 356 of the 365 beyond 15 ps at SS. Those
registers are both NoC outputs and ``noc_rready``'s captures. The memories' leads run from 6 to
75 ps.

Hold buffers: where they go and why
-----------------------------------

Counts come from each stage's netlist. A hold buffer is an instance whose name starts with
``hold``. Each is classed by its chain: *scan shift* if the chain ends at a scan input, *input
port* if it starts at a port or a port buffer, *register to register* if it starts at a flop, and
*other logic* otherwise.

.. list-table:: Hold buffers by stage and class, release 1.0's layout
   :header-rows: 1

   * - Stage
     - Input port
     - Scan shift
     - Register to register
     - Other logic
     - Total
   * - After the clock tree stage
     - 1,048
     - 322
     - 0
     - 103
     - 1,473
   * - Routed
     - 2,131
     - 1,169
     - 16
     - 289
     - 3,605

The stage logs give the repair's own view:

.. list-table:: Hold repair by stage, release 1.0's layout
   :header-rows: 1

   * - Stage
     - Ends that miss 5 ps, before
     - Worst, before
     - Buffers inserted
   * - Clock tree, placement estimate
     - 710
     - not logged
     - 1,454 (and 19 in the setup repair)
   * - Global route, route estimate
     - 359
     - -28.0 ps (TNS -3,248 ps)
     - 2,104 (and 28 in the setup repair)

The repair after global routing puts in 5.9 buffers for each end that misses. Three causes were
found.

1. **Coarse cells.** The flow bars every ``*xp*`` cell, and that bar takes in the platform's
   delay cells HB1xp67 to HB4xp67. Those cells give 12 to 34 ps at FF, against 13 ps for BUFx2.
   The repair therefore stacks BUFx2 and BUFx4: 1,584 and 548 of the 2,132 added after global
   routing.
2. **Padding of ends that already meet.** By default the repair also pads ends that meet the
   margin narrowly, to keep slack in hand. ``-hold_missed_only`` limits it to the ends that miss.
3. **The clock wires move between stages.** From the clock tree stage's estimate to the routed
   extraction, the clock arrival at the port registers and memories (1,982 pins) moved by -8.6 +- 5.4 ps at FF and -14.8 +- 7.9
   ps at SS (``reports/10_`` against ``13_clock_arrivals.txt``). So the ends repaired to 5 ps at
   the clock tree stage miss again after global routing.

Trials
------

Each trial reran the clock tree stage onwards from release 1.0's scan-stitched database, with the
change in ``flow/clock_tree.tcl`` and ``flow/global_route.tcl`` only. Trials 1 to 7 ran at 4
threads, trials 8 and 9 at 8; a rerun of trial 4 at 8 threads gave the same figures as at 4.

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold buffers (input port, scan shift, other)
     - Setup, flow
     - Hold, flow
     - Design area
     - Kept?
   * - Release 1.0
     - 3,605 (2,131, 1,169, 305)
     - +29.4 ps
     - +7.3 ps
     - 32,927 um2
     -
   * - 1: no hold repair at the clock tree stage
     - 3,965 inserted after global routing alone
     - not read
     - not read
     - not read
     - no
   * - 2: delay cells HB1xp67 to HB4xp67 free for hold repair alone
     - 2,494
     - +37.9 ps
     - +6.3 ps
     - 32,749 um2
     - in 4
   * - 3: as 2, with ``-hold_missed_only`` at both stages
     - 791
     - +37.5 ps
     - -2.1 ps (3 ends)
     - 32,652 um2
     - no
   * - 4: as 3, with a 10 ps hold margin after global routing
     - 987 (577, 350, 60)
     - +37.0 ps
     - +4.4 ps
     - 32,662 um2
     - in 9
   * - 5: as 4, each tree leaf with 4 or more port registers hung again by measured arrival
     - not counted
     - +25.2 ps
     - +2.5 ps
     - not read
     - no: the leaves found no earlier tree net
   * - 6: as 4, with the tree's skew bound at 20 ps in place of 30
     - 1,619
     - +31.4 ps
     - +2.2 ps
     - 32,743 um2
     - no: the spread grew, 207 to 248 ps at FF
   * - 7: as 4, with a 15 ps setup margin in the repair after global routing
     - 987
     - +36.5 ps
     - +2.8 ps
     - 32,660 um2
     - no
   * - 8: as 4, with the memories' clock buffers hung within 250 um (150 before) and 12 trials (8)
     - not counted
     - +10.5 ps
     - +0.4 ps
     - not read
     - no: eight memories took the level-2 net, leads 16 to 66 ps at the stage
   * - 9: as 4, with a 20 ps setup margin in the clock tree stage's setup repair
     - 1,049 (615, 363, 71)
     - +29.9 ps
     - +4.9 ps
     - 32,702 um2
     - best: sign-off setup +96.5 ps

For trial 4, ``signoff run signoff/reedsport_qos.toml -j 4 --only slack,electrical --out
/var/cache/reedsport/r11-so`` passed 42 of 42 slack items and 13 of 13 electrical items, with
``setup_slack_ns=0.043213 hold_slack_ns=0.004754``. The NoC input paths no longer appear among
the worst: their hold buffers had cost them up to 89 ps at SS on ``noc_awuser[3]``. The worst
setup path is now internal, the adder chain of frame tracker 1's ``remainder`` at +43.2 ps. That
is below release 1.0's +52.6 ps, so trial 4 misses the setup target as it stands.

Trial 9 is trial 4 with ``repair_timing -setup -setup_margin 20`` at the clock tree stage. The
flow's own extraction gave it less setup slack than trial 4, +29.9 ps against +37.0 ps, but
sign-off's gave it much more. ``signoff run signoff/reedsport_qos.toml -j 8 --only
slack,electrical --out /var/cache/reedsport/r11-so9`` passed 42 of 42 slack items and 13 of 13
electrical items:

.. code-block:: text

   figures: period_ns=1.0667 setup_slack_ns=0.09649 hold_slack_ns=0.006339

The worst setup path is now ``noc_rready`` into ``out_q``, at +96.5 ps (func, SS). Shift setup
is +166.9 ps, and the worst hold is +6.3 ps (FF). On that run, ``make port-arrivals`` gave the
NoC groups -10.4 to +26.9 ps. The other groups lie within +-20 ps. The memories' leads run from
-0.4 to 74.8 ps, so the tree has not moved closer to the targets. Trial 9 ran at 8 threads; it
is on branch ``trial/r11-hold``.

Trial 4 changes the flow in these lines (the clock tree stage's repair at its own 5 ps margin,
global routing's at 10 ps):

.. code-block:: tcl

   # Repair hold with the delay cells, which the other repairs leave alone
   set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
   unset_dont_use [get_lib_cells $hold_delay_cells]
   repair_timing -hold -hold_margin $hold_margin -hold_missed_only
   set_dont_use [get_lib_cells $hold_delay_cells]

Where release 1.1 stands
------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.0
     - Trial 4
     - Trial 9
   * - Port groups within +-20 ps of the reference, SS and FF
     - NoC groups to +29.6 ps
     - not measured
     - NoC groups to +26.9 ps
   * - Hold buffers at most 1,000
     - 3,605
     - 987
     - 1,049
   * - on input-port paths at most 300
     - 2,131
     - 577
     - 615
   * - Memories' lead 60 +- 15 ps
     - 5.8 to 74.6 ps
     - not measured
     - -0.4 to 74.8 ps
   * - Setup, func SS, at least +52.6 ps
     - +52.6 ps
     - +43.2 ps
     - +96.5 ps
   * - Design area (flow)
     - 32,927 um2
     - 32,662 um2
     - 32,702 um2

Still open:

- a tree that clocks ``out_q`` and the memory that leads by 6 ps at the reference, since
  re-hanging single leaves (trial 5), a tighter skew bound (trial 6) and a wider reach for the
  memories' buffers (trial 8) all failed;
- trial 9 into the flow, with the whole runs that judge it: hold buffers 1,049 against 1,000;
- input-port hold buffers, 615 against 300. Each input still needs about 25 ps at FF from
  derates, uncertainty and hold time, even when its register is clocked at the reference. A
  delay cell shared at the port, ahead of the fan-out, is the next candidate;
- power, and B0 cut from the new A0.

Trials 10 to 20: the tree, the memories' clock and the input ports
-------------------------------------------------------------------

These trials start from trial 9's settings, which are now the flow's own (``hold_margin_route``,
``setup_margin_tree`` and ``hold_delay_cells`` in ``flow/settings.tcl``), and from the core period
written as 1066.667 ps, which gives a new synthesized netlist of 74,641 standard cells. Each trial
reran the layout from the clock tree stage, or from the floorplan where the settings changed. The
port registers' arrivals and the memories' leads in the table are those of ``scripts/clock_skew.py``
on the flow's own extraction of the routed layout, at the slow corner (1,894 port registers); hold
buffers are classed as above, with the chain followed through inverters and buffers to its start.
Trials ran at 6 or 8 threads; trial 19 rebuilt at 8 threads gave the same DEF and netlist, byte for
byte, as at 6.

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold buffers (input port)
     - Port registers at SS, ps
     - Memories' lead at SS, ps
     - Setup, flow
     - Kept?
   * - 10: trial 9 in the flow's settings, period 1066.667 ps
     - 967 (633)
     - 311.4 to 364.3
     - 36.6 to 87.1
     - +35.2 ps
     - in 17
   * - 11: 10, with each tree buffer one level above the leaves hung again by its registers' mean
       arrival, before the memories are hung
     - 995 (637)
     - 312.6 to 361.6
     - 36.3 to 87.7
     - +11.6 ps
     - no: two buffers moved; at the stage the branches were within 8 ps of the mean
   * - 12: the same after the memories are hung, on any tree net
     - not counted
     - not routed
     - not routed
     - not read
     - no: branches were hung below other branches, and the mean arrival at the stage ran from 351
       to 567 ps; stopped
   * - 13: the memories' BUFx4 beside the driver of its tree net instead of beside the memory; the
       branches then hung again on the nets above them alone; each input port's buffer made the
       smallest delay cell that meets 15 ps of hold margin with 50 ps of setup left
     - 864 (85)
     - 307.4 to 327.4
     - 3.0 to 101.3
     - +47.3 ps
     - no: 487 of the hold buffers pad the ROB banks' write data, whose memories now lag
   * - 14: 13 with a BUFx12 beside the driver
     - not counted
     - not routed
     - not routed
     - not read
     - no: the memory buffers, of the tree's own cell, joined the list of tree nets; stopped
   * - 15: 13 with a BUFx10 beside the driver, 16 trials ranked with an expected wire delay
     - 958 (319)
     - 309.3 to 329.0
     - 29.6 to 157.0
     - +33.8 ps
     - no: a far memory's single buffer drives up to 300 um of wire, about 1 ps a um at the stage
   * - 16: the memories' buffers beside the memories as in release 1.0, then the branches hung
       again on the nets above them
     - 1,644 (814)
     - 292.7 to 372.0
     - 47.4 to 76.7
     - +37.2 ps
     - no: the skew check failed, 54.9 ps off the mean against 53.3
   * - 17: 10 with the input ports' delay cells of 13, a reach of 300 um for a memory that ends more
       than 15 ps from its aim, and no memory hung behind a clock gate
     - 638 (297)
     - 333.2 to 361.3
     - 55.2 to 97.7
     - +31.6 ps
     - no: sign-off setup +42.5 ps
   * - 18: 17 with a BUFx16f tap beside the tree net's driver feeding each memory's own BUFx4
     - 533 (208)
     - 317.0 to 334.8
     - 42.6 to 87.1
     - +35.8 ps
     - in 19
   * - 19: 18 with the tap's and the memory buffer's drive strengths trimmed to the aim
     - 565 (239)
     - 312.7 to 331.1
     - 54.6 to 70.1
     - +37.1 ps
     - **yes**, commit 67139de
   * - 20: 19 with a 40 ps setup margin in the repair after global routing
     - 541 (236)
     - 313.0 to 332.6
     - 53.5 to 70.0
     - +28.3 ps
     - no: sign-off setup +111.5 ps but hold +2.1 ps, against +105.4 and +5.4

Three trials had sign-off's ``--only`` run on their layout:

- Trial 17, ``--only slack,electrical,clocks,equiv``: equiv, electrical and slack passed; the clocks
  check was stopped in its audit, since trial 19 had overtaken it. Setup +42.5 ps at func SS, on
  ``u_reorder.u_return.head_beat_q[3]`` into ``last_grant_q[8]``: the launching register is clocked
  on a leaf 47 ps later than the capturing one, and its output drives 46 loads. ``make
  port-arrivals`` put every port group within +-20 ps at SS and FF, and the memories' lead at 50.9
  to 95.6 ps at SS.
- Trial 19, ``--only slack,electrical``: 42 of 42 slack items, 13 of 13 electrical items,
  ``setup_slack_ns=0.10541 hold_slack_ns=0.005408``.
- Trial 20, ``--only slack,electrical``: ``setup_slack_ns=0.1115 hold_slack_ns=0.002123``.

What the trials found:

1. **The memories' wires slowed the register tree.** Each memory's BUFx4 sat beside the memory and
   took its clock from a level-2 or level-3 tree net over up to 150 um of wire. Those wires loaded
   the nets, and the branches below them came out 15 to 30 ps late or early at the routed layout,
   although the tree builder had left them within 8 ps at the stage (trial 11). Moving the buffer
   beside the tree net's driver (trials 13 and 15) brought the port registers within 10 ps of their
   mean, but a single small buffer then drove the long wire and the far memories lagged. A strong
   tap there, feeding the memory's own buffer (trial 18), kept both, and trimming the two drive
   strengths (trial 19) brought every memory within 10 ps of its aim.
2. **Hanging the tree's branches again by measured arrival did not hold up.** On any tree net the
   branches chained under one another (trial 12); limited to the nets above them it balanced the
   stage's estimate but not the routed layout (trial 16).
3. **An input port's own buffer can carry its hold delay.** Every core input needs about 25 ps of
   path at FF even when its register is clocked at the reference: the 5% derates on the reference's
   and the register's clock paths, 8 ps of uncertainty and the hold time. The read data from the
   scheduler fan out to two registers each, so the repair padded each load. Making the port's buffer
   a delay cell serves both loads with no new cell: 419 of 419 ports that missed were changed in
   trial 19, and 239 hold buffers remain on input-port paths. Those 419 delay cells are port
   buffers, counted with the inputs' buffers and not as hold buffers.
