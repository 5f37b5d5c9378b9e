Hold buffers and the memories' clock lead
=========================================

The layout of 03efef6 carries 3,569 hold buffers, and the memories' clock pins came out 27 to
59 ps (fast corner) and 36 to 86 ps (slow corner) ahead of the port registers' mean, against the
planned 60 ps. This record finds where the buffers sit, and gives the clock tree change of
a3ceaf2 with its figures.

Where the buffers sit
---------------------

Every hold buffer of the routed netlist (instances named ``hold*``) was classed by the worst hold
path through its input, which the timer reports with the flow's own extraction: its unit is the
top-level instance of the path's end register, and its class follows from the start and end
points. The scan shift class holds every path that ends at a scan input (``SI``).

.. list-table:: Hold buffers of the layout of 03efef6
   :header-rows: 1

   * - Unit
     - Input ports to registers
     - Scan shift
     - Register to register
     - Memory outputs or inputs
     - Total
   * - ``u_sched_master``
     - 2,134
     - 123
     - 23
     - 0
     - 2,280
   * - ``u_noc_slave``
     - 481
     - 18
     - 2
     - 0
     - 501
   * - ``u_regulation``
     - 10
     - 398
     - 6
     - 0
     - 414
   * - ``u_reorder``
     - 8
     - 305
     - 32
     - 0
     - 345
   * - ``u_admit``
     - 0
     - 23
     - 0
     - 0
     - 23
   * - spare flops
     - 0
     - 6
     - 0
     - 0
     - 6
   * - Total
     - 2,633
     - 873
     - 63
     - 0
     - 3,569

No buffer serves a memory path. Hold into the memories has at least 31.1 ps of slack and hold out
of them at least 106.7 ps, so the memories' lead is not what the buffers pay for. Three quarters
of the buffers sit on input port paths, 1,997 of them on ``sch_rdata`` into
``u_sched_master.rbeat_data_q`` and 425 on ``noc_wdata`` into the write slice.

Cause
-----

Every input port has a minimum delay of 0 from the registers' mean clock arrival, so the data of
a port can reach its register as soon as the mean register is clocked. The read data registers
lie at the south edge, far down the tree. For ``rbeat_data_q[200]`` the clock arrives 61.5 ps
after the reference register's at the fast corner, counting the 5% derates on both branches, and
the 8 ps uncertainty and the flop's hold time come on top. The final timing of that path gives the
launch (reference) clock, the data arrival through the port buffer and nine hold buffers, and the
capture clock:

.. code-block:: text

   Corner: fast
    178.7  178.7   clock network delay (propagated)
           311.0   data arrival time
    240.2  240.2   clock network delay (propagated)
      7.2  255.3   library hold time
          -311.0   data arrival time
            55.6   slack (MET)

The path needs about 82 ps of delay and has 132 ps. The other port paths are over-repaired too.
Of the 1,888 endpoints that input ports reach, the least hold slack at the fast corner is 12.1 ps
and the tenth percentile 23.8 ps, against the 5 ps that the repair aims for.

Most of the excess comes from the hold repair after global routing, which inserts far more than
it finds a need for. The smaller hold repairs inside the setup repair are left out of this table:

.. list-table:: Hold repair by stage
   :header-rows: 1

   * - Stage and parasitics
     - Layout
     - Failing endpoints before
     - Total negative slack before
     - Buffers inserted
   * - Clock tree, placement estimate
     - 03efef6
     - 596
     - -11,211 ps
     - 1,550
   * - Global route, route estimate
     - 03efef6
     - 354
     - -2,475 ps
     - 1,965
   * - Clock tree, placement estimate
     - a3ceaf2
     - 535
     - -11,302 ps
     - 1,630
   * - Global route, route estimate
     - a3ceaf2
     - 173
     - -0.2 ps
     - 1,433

Change
------

Two changes were made to the clock tree stage (``flow/clock_tree.tcl``, ``flow/settings.tcl``).

The tree is built with the fast corner first. Built at the slow corner, the wire-heavy branches to
the edges came out late at the fast corner, where hold is tightest. Timed on the placement
estimate before any repair, this alone cut the total negative hold slack from -11,663 to
-9,276 ps and that of scan shift from -402 to -43 ps.

Each memory's clock buffer is now hung by measurement. It tries the eight nearby tree nets whose
arrival fits best and keeps the one whose measured arrival at the memory pin comes closest to
60 ps ahead of the register mean, in two rounds, because each buffer loads a tree net and moves
the memories hung before it. The earlier flow guessed the buffer's delay and moved it once.

Results
-------

``make final PNR_THREADS=4`` from the scan-stitched database of 03efef6, and the classing above
on each routed layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - 03efef6
     - a3ceaf2
   * - Hold buffers
     - 3,569
     - 3,371
   * - on input port paths, scan shift, register to register
     - 2,633, 873, 63
     - 2,583, 682, 106
   * - on memory paths
     - 0
     - 0
   * - Worst hold slack, fast corner (flow's extraction)
     - +8.0 ps
     - +7.2 ps
   * - Worst setup slack, slow corner (flow's extraction)
     - +27.4 ps
     - +40.4 ps
   * - Admission loop slack against its 60 ps reserve
     - 151.4 ps
     - 122.2 ps
   * - Port register skew off their mean, fast and slow corner
     - 32.4 ps, 36.8 ps
     - 18.2 ps, 23.3 ps
   * - Memory lead, fast corner
     - 27.2 to 58.7 ps
     - 34.0 to 55.6 ps
   * - Memory lead, slow corner
     - 36.0 to 86.2 ps
     - 59.1 to 83.3 ps
   * - Least hold slack into and out of a memory
     - 31.1 ps, 106.7 ps
     - 37.6 ps, 115.3 ps
   * - Design area
     - 32,450 um2
     - 32,563 um2

``signoff run signoff/reedsport_qos.toml --only slack,clocks -j 4`` on the layout of a3ceaf2:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 796 s
   PASS  clocks       16 of 16 items passed, 2456 s
   figures: period_ns=1.0667 setup_slack_ns=0.05804 hold_slack_ns=0.007654

Against the whole sign-off run on 03efef6 (``runs/signoff_review.rst``), the worst setup slack
went from +29.2 to +58.0 ps, the worst hold slack from +7.5 to +7.7 ps, the skew at the port
registers from 37.4 to 25.0 ps, and the slowest clock slew from 28.1 to 33.3 ps.

Setup improved and no path fails. The hold buffers fell by 6% only, and the port path buffers,
three quarters of the total, are hardly touched. The memory lead is matched to within 24 ps at the
slow corner, against 50 ps before.

Tried and dropped
-----------------

The input port registers (1,055 of them) were put on branches of their own, one for each die
edge, and each branch was hung at the register mean. Before repair the port paths' negative
slack fell from -12,374 to -4,768 ps, but the same skew reappeared on the registers' own fan-out
and on the scan chains that join them to other registers. The routed layout had 4,237 hold
buffers (1,522 on port paths, 2,021 in scan shift, 694 register to register), so the change was
not kept. The tree balanced at the fast corner with the earlier memory hang gave 3,117 buffers
and +44.2 ps of setup slack, but left the tag table only 17 ps ahead of the mean and put 7
buffers on paths into it.

Open
----

The hold repair after global routing is where most buffers go to waste, and it lies outside the
clock tree stage. As a trial, the stages from global routing on were run again from the clock tree
database of a3ceaf2 with that stage's last ``repair_timing -hold`` left out (the hold repairs
inside its setup repair stayed). The routed layout then had 1,938 hold buffers, a worst hold
slack of +1.6 ps and a worst setup slack of +41.6 ps (flow's extraction), against 3,371, +7.2 ps
and +40.4 ps with it. That one repair call thus spends 1,433 buffers on 5.6 ps of worst hold
slack. The trial was not committed: the repair needs a fix of its own, with the 5 ps margin kept.

Even for a register clocked at the mean, the derates, the uncertainty and the hold time ask about
25 ps more of each input port path than its port buffer gives at the fast corner, so part of the
port path buffers stays whatever the tree does.

What was not run
----------------

No whole sign-off ran on the layout of a3ceaf2. Its netlist was not checked for equivalence, and
the bench, gate-level runs, power, IR drop, DRC and LVS were not run on it. The figures of the
trials come from the flow's own extraction alone.
