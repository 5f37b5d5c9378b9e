Reedsport-QOS specification
===========================

Reedsport-QOS is the quality-of-service regulator and read reorder stage of one LPDDR5X-7500
channel of the application processor, with one instance per channel. It admits the NoC's
requests under a per-master limit on outstanding lines, stamps each with the master's urgency,
and hands it to the channel scheduler. Read data returns from the scheduler in any order and
leaves to the NoC in AXI order. The block is one flat level, ``reedsport_qos``, in ASAP7 at
937.5 MHz, one eighth of the channel's data rate, so that one 256-bit beat per cycle matches the
channel's 30 GB/s.

What you see at the ports and registers is specified in *Reedsport-QOS interface*. This
document gives the design behind it and derives its main sizes and margins.

Size
----

The block was planned at about 50,000 cells, with the number of regulated masters set by the
first synthesis to the value between 12 and 16 that comes nearest that figure (more than 16 is
ruled out, *Design review*, DR-6). The first synthesis (``runs/synthesis_count.rst``) counted
78,698 cells at 16 masters and 65,777 at 12, about 2,600 cells a master on top of about 34,600
that do not scale with the master count. ``N_MASTERS`` is therefore 12, the lowest value
allowed, and the block has 14 memories: 12 reorder buffers, the tag table and the history
memory.

The count is above the planned 50,000 for three reasons. The reorder buffer sideband, added by
the design review (*Design review*, DR-4), is 288 flops a master. The south W queue holds eight
289-bit slots and its port register. The per-master state of the regulators and registers is
about 200 flops a master. In addition, most
registers need an inverter behind them, because ASAP7's scan-capable flops have only an
inverted output and synthesis keeps every register's stored value equal to the RTL's. Those
inverters are about a fifth of the count.

Units
-----

The block is written as one module per file. Three groups meet at the top level.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Unit (instance)
     - Band
     - Contents
   * - ``rq_noc_slave`` (``u_noc_slave``)
     - north
     - Two-entry AR, AW and W input slices, an urgency flop and a one-hot master decode for each
       AR and AW entry, the B output queue
   * - ``rq_admit`` (``u_admit``)
     - north
     - Outstanding counts and below-limit bits, the arbiter, the tag free list, ROB tail
       pointers, south queue credits, W beat count, issue registers, events to the regulators
   * - ``rq_sched_master`` (``u_sched_master``)
     - middle, south
     - Crossing registers, AR, AW and W queues with their port registers, credit returns, the
       ``sch_r`` and ``sch_b`` input registers, ``sch_rready`` and ``sch_bready``
   * - ``rq_reorder`` (``u_reorder``)
     - south to north
     - The tag table (``u_tag_table``), the return control (``u_return``) and one
       ``rq_rob_bank`` per master (``g_bank[m].u_rob_bank``)
   * - ``rq_regulation`` (``u_regulation``)
     - regulator region
     - One ``rq_regulator`` per master behind its own clock gate, the loop filter with the
       history memory, the registers (``u_regs``) and the register port (``u_reg_port``)
   * - ``rq_reset_sync``, ``rq_sync``, ``rq_clock_gate``, memory wrappers
     - where used
     - The only modules that name kit cells or macros

Request path
------------

A request is held in its input slice, admitted, and carried south in two registered stages.
The table follows one read with every queue empty and the scheduler ready.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Event
   * - 0
     - Handshake on ``noc_ar``. The request enters the slice and its entry urgency flop is loaded.
   * - 1
     - Admission. The request moves to the issue register in the north band, takes a credit
       and a tag, and its master's count rises.
   * - 2
     - Crossing register in the middle of the die
   * - 3
     - AR port register (queue bypass) loaded, tag table written
   * - 4
     - Earliest handshake on ``sch_ar``

A write follows the same steps without the tag. A write beat accepted on ``noc_w`` at edge *N*
reaches its issue register at *N* + 1, the crossing register in the middle corridor at *N* + 2
and the W port register at *N* + 3, and can leave at *N* + 4.

Admission loop
~~~~~~~~~~~~~~

The admit decision must see the previous cycle's admission and completions, so the count, the
limit compare, the arbiter and the count update close in one cycle. Each master has a read count
and a write count, both compared with its limit (see *Reedsport-QOS interface*, Admission, for
why they are apart). The loop is kept shallow by registering a below-limit bit per master and
direction, computed at each edge from the next count. The AR head reads only the read bits and
the AW head only the write bits. The loop is then the below-limit bits ANDed with the entry
one-hots, a 2:1 select by the slice head pointer, the AND of the eligibility terms, the two-way
arbiter, the admitted term of the master and direction, and a 2:1 select into the flop. The
limit compare and the decrement for a completed read or write lie outside it. The below-limit
bits are computed from the registered limit in use, so a request admitted at edge *A* is held to
the limit in use in cycle *A* - 2. Splitting the count shortens the loop a little, because each
admitted term is now one AND of an admit with a one-hot bit, where it was an OR of two, and each
count releases at most one line a cycle.

The read count keeps each master's reads within the 32 lines of its reorder buffer, and the
128 tags bound the reads of all masters together, as before. Writes hold neither. The write
count bounds the beats that admitted writes still owe to 64 a master, 768 at 12 masters, within
the 11-bit W beat count (see South queues and credits).

Each channel has a 4-bit count of the cycles in which its head could be admitted and the other
channel's head was admitted instead. It clears when its own head is admitted. Bit 3 is set after
the eighth loss and puts that head first in the arbiter, ahead of the urgency compare and the
turn flop. The flag is a register and joins the select of the arbiter, which the urgency flops
and the turn flop drive and which settles long before the eligibility terms arrive, so no gate
is added in series in the loop. The count loads through one more 2:1 select after the admit
terms, as the turn flop does. Both flags cannot be set at once, because a head's eighth loss is
an admission of the other head, which clears the other count. A bound of 8 leaves the channel
of higher urgency 8 admissions in 9 while both channels are full and admits a waiting head
within 9 cycles, and bit 3 of a 4-bit count needs no compare.

The AR and AW entry urgency flops are reloaded every cycle from the master's registered urgency
in use, and AxQOS and the arbiter read the same flops, so a request admitted at edge *A* carries
the urgency in use in cycle *A* - 2. Because the slice entries never move, the flops stay out of
the loop.

B0 adds one gate to each slice entry's valid flag as admission reads it (see B0 revision). The
gate and its detour to a spare cluster must fit in the slack that A0 leaves, so A0 keeps at
least 60 ps of setup slack in the loop at the slow corner. The reserve is sized from the kit's
slow-corner Liberty and the router's wire capacitance of about 0.17 fF per um. With a 20 ps
input slew, an AND2x2 takes 38 ps into 2.9 fF and 48 ps into 5.8 fF, about 3.5 ps per fF. A
detour of 15 um to the reserved cluster and 15 um back loads the gate with about 3 fF and the
driver before it with about 2.6 fF, so the gate and its detour cost about 39 + 9 = 48 ps, or 50
ps with the 5% derate. The layout flow reports the loop's worst slack against the reserve after
detailed placement.

South queues and credits
~~~~~~~~~~~~~~~~~~~~~~~~

Admission never sees ``sch_arready`` or ``sch_awready`` in the same cycle. It spends a credit
for the south queue instead, and the credit comes back after the handshake on the scheduler
port. One credit's round trip is:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Step
   * - *A*
     - Credit spent at admission
   * - *A* + 1
     - Crossing register
   * - *A* + 2
     - Port register (empty queue)
   * - *A* + 3
     - Earliest handshake, credit return register set
   * - *A* + 4
     - Credit crossing register
   * - *A* + 5
     - Credit counter and its available bit updated
   * - *A* + 6
     - Credit spent again

A queue therefore needs at least six credits to sustain one transfer per cycle, and with five
it gives five transfers in six cycles. Each south queue has 8 credits, 8 slots and the port
register, so every credit has a slot however long the scheduler stalls, and two credits of margin
remain. The ready input only enables the port register. The slot that fed it is retired at the
next edge from a registered copy of the handshake, so a slot is held one cycle longer than its
entry, which the 8 slots cover. W credits work the same way from the W slice to the W issue
register. The B queue in the north band has the same round trip in the other direction, also
with 8 credits.

W beats are accepted only for writes whose AW has been admitted. An 11-bit count of the beats
that admitted writes still expect (AWLEN + 1 for each) opens ``noc_wready``, so a held AW never
blocks the scheduler's W channel. WLAST is carried to the scheduler and not checked.

Tags
~~~~

A free map of 128 flops marks tags that are free. Two tags are staged ahead of admission, found
lowest first in two levels (16 groups of 8), one a cycle. A read is eligible only while a tag is
staged. A tag freed by the return path crosses north in one register and is back in the map two
edges later, so it can be admitted again four edges after it is freed at the earliest.

Read return path
----------------

The tag table, the return control and the reorder buffers form the read reorder stage. The south
band only looks up the tag. The north band owns the head pointers and makes every in-order,
bypass and retire decision, so no decision reads a stale copy of another unit's state.

Latency bound
~~~~~~~~~~~~~

The bound is 5 cycles from the handshake on ``sch_r`` to the delivery on ``noc_r``, for a timed
beat (defined in *Reedsport-QOS interface*, Read latency). The table follows a beat that bypasses
the reorder buffer and one that goes through it.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Edge
     - Where
     - Event
   * - 0
     - south
     - Handshake on ``sch_r``. The beat is in the ``sch_r`` input register.
   * - 1
     - south
     - Tag table read, and the beat copied into a register beside it. In cycle 1 both cross the
       die and the north compares the beat with every master's head pointer.
   * - 2
     - north
     - The beat is in the R output queue, the hold register or the ROB write register.
   * - 3
     - north
     - Earliest delivery on ``noc_r``. A beat bound for the reorder buffer is written.
   * - 4
     - bank
     - Earliest macro read of that beat
   * - 5
     - corridor top
     - Read merge registered at the top of the corridor
   * - 6
     - north
     - The beat from the buffer is in the R output queue.
   * - 7
     - north
     - Earliest delivery of a beat that went through the buffer

The R output queue is the R output register with a three-entry skid in front of it. The
decisions count the queue as if the beat in the output register leaves whenever ``noc_rready``
was high in the cycle before, so that ``noc_rready`` itself reaches only the output register and
the skid pointers. The skid's third entry takes the beat that enters when that guess is wrong.
A timed beat can find at most two beats ahead of it, and each leaves in one cycle while
``noc_rready`` is high, so the beat is delivered by edge 3 + 2 = 5. A register at the south after
the tag read, with the decision a cycle later, would deliver at edge 4 and, behind two skid
entries, at edge 6. The tag macro's output and the beat register beside it therefore launch the
die crossing directly. This is the
return path's longest path: the macro's clock-to-output time (218 ps, 240 ps with its 10%
derate), about 200 um of wire, a 6-bit compare against all heads in parallel, and the valid bits
and head pointers that depend on the decision. The data selects into the queue, the hold
register and the ROB write register are made from early terms. After placement the path meets
the period only once the repair steps have sized and buffered it (placement trial,
``runs/placement_trial.rst``), and the figure rests on the macro's typical-only view.

A read from a reorder buffer takes three edges to reach the R output queue, the macro read, the
register at the top of its corridor, and the queue. The north therefore tracks each master's
reads in flight through those two stages. A next-in-order beat whose master still has a read in
flight waits in the hold register and follows it, so it can never pass an earlier beat. Once
that read has left, the held beat goes to the queue ahead of the corridor top, which belongs to
another master. The arbiter refills the corridor top as soon as it moves, so with the corridor
top first a held beat waited until every other buffer had drained (329 cycles in the testbench
run ``test=starve``). A beat
read from a buffer or held may take the last free queue slot ahead of a new arrival only when
``noc_rready`` was low at one of the two edges before, because an arrival accepted then carries
no bound. A timed beat therefore always bypasses, and the ordering model checks that it is
never held or written to a buffer.

Reorder buffers
~~~~~~~~~~~~~~~

Each master has its own 64x256 buffer, addressed by line and beat (32 lines of two beats). The
line of a read is the master's tail pointer at admission, and a master's read count never
exceeds 32, so lines never overflow. The macro holds data only. Each line's
NoC ID bits (4) and length (1) are written at admission, and each beat's RRESP (2 bits) with the
beat, into flops beside the buffer::

    32 x (4 + 1) + 64 x 2 = 288 flops a master, 3,456 at 12 masters

A presence bit per beat adds 64 flops a master (768). The buffer is single-ported. A write from
the return path always wins, and the retire arbiter, a round robin over masters whose head beat
is present, skips that master for the cycle. Once a master with a complete head line has been
skipped twice in this way, or a beat read from a buffer or held has waited two cycles for a
queue slot, the north asks for a one-cycle drop of ``sch_rready``. The request crosses south in
one register, and no new request is made for six cycles after one.

The drops bound how long a due read (defined in *Reedsport-QOS interface*, Read latency) waits.
While other masters' in-order returns arrive at one beat per cycle, the R output queue stays
full, and each beat from a buffer or the hold register needs the gap that a drop makes. The beat
waits two cycles, the drop is requested, and the gap reaches the decision five cycles later, so
one such beat leaves every 8 cycles. The arbiter grants one beat per master in turn, so at most
one beat of each other master goes ahead of each of a due read's two beats::

    wait <= 8 x 2 x N_MASTERS + 8 = 200 cycles at 12 masters

The last 8 cycles cover the pipeline. A beat written to the master's own buffer in the cycle in
which its turn comes makes the arbiter pass it over, which adds one turn, 8 x 2 x
(``N_MASTERS`` - 1) = 176 cycles for each such beat.

The banks of one corridor share a read merge. Each bank ANDs its read data with its select and
ORs the result into the merge from the bank below, so the merge collects northward and is
registered at the top of the corridor. The ROB instances are split over the three corridors as
evenly as the floorplan allows (4, 4 and 4 at 12 masters), and the split is a function of
``N_MASTERS`` in the RTL.

Tag table
~~~~~~~~~

The tag table is the 128x64 register file. It is written when a read enters the south AR queue,
at least one edge before the AR can leave, so a return never reads an unwritten entry. The entry
holds the master, line, length, NoC ID bits and a 16-bit issue time. The last beat frees the tag
and sends the read's latency to the regulators. The latency is the time at the lookup less the
issue time stamped at the queue push edge, which is 3 cycles more than the time from the
``sch_ar`` handshake to the last beat's ``sch_r`` handshake when the AR leaves at once. It
saturates at 4095.

Ordering models
---------------

The ordering rules of the return path and of the admission and credit loop were checked in two
Murphi models before the RTL of those units was written. Each step of a model is one clock edge,
with every table and only the stalls and bypasses described above, and the environment picks
every input at each edge. ``make model`` runs both and fails a model that runs past five minutes.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Model
     - Size
     - What it holds and checks
   * - ``return_path.m``
     - 2 masters, 2 lines each, 4 tags, both banks in one corridor
     - Tag table, ``sch_r`` input and lookup stages, head pointers, bypass and hold decisions,
       presence bits and buffer contents, the single buffer port, the read pipeline with its
       macro and corridor-top stages, the R output queue, the sideband and the retire event. The
       scheduler returns the next beat of any outstanding tag in any order, and ``noc_rready``
       is arbitrary. It checks order, data, RRESP, RID and RLAST of every delivered beat, that no
       queue overflows, that a bank is never read and written in one cycle, that each read merge
       has one driver, that a timed beat is never held or written to a buffer (so it leaves by
       edge 5), and that a returned head beat leaves within 8 cycles once the scheduler is quiet.
       A second configuration turns on the ``sch_rready`` drop, holds ``noc_rready`` high, lets
       both masters issue two-beat reads, and checks that a returned head beat leaves within 6
       cycles whatever the scheduler does.
   * - ``admit_credit.m``
     - 2 masters with limits 1 and 2, 2 tags, south queues of 2 entries, B queue of 1. Master 0
       reads and writes, master 1 only reads
     - Read and write counts and their below-limit bits, the tag staging, the issue and crossing
       registers, the AR, AW and W credits and their return, the count of open writes that opens
       ``noc_wready``, the B path and the count releases. It checks that no count passes the
       limit or underflows and that each equals the lines in flight of its direction, that
       credits are conserved, that no queue overflows, that no tag is issued or freed twice, that
       W beats are accepted only for admitted writes and reach the scheduler in AW order, and
       that something moves within 8 cycles while work is left and the environment cooperates.
       A second configuration (``admit_credit_writes``) lets master 1 write one-beat bursts
       instead of reading, so that writes of both masters meet in the AW channel.

The models leave out the following, mostly to stay under five minutes. In the main
configuration of ``return_path.m`` master 1 issues one-beat reads only (with two-beat reads from
both masters it had not finished after 4.5 minutes), and the ``sch_rready`` drop is left out,
since a drop only withholds a return, which the environment may do anyway. The arbiter's
fairness over more than two masters is not covered, and the latency bound is checked from the
pipeline's structure instead of a cycle count per beat. ``admit_credit.m`` has equal urgencies
only, single-entry NoC slices, queues of 2 instead of 8 (the credit logic is the same, and the
workload run measures the throughput), one ready for both scheduler address channels, fixed
write lengths per master, early W data and ``noc_bready`` held high. It opens ``noc_wready``
from a count of writes whose last beat has not arrived, as an earlier RTL did, where the RTL now
counts the beats that admitted writes still expect. With separate address readies and a B
queue of 2, the model with one count per master passed in 1,814,339 states but took 319 s, so
the B queue was cut to 1.

``admit_credit.m`` was later given a read and a write count per master, as the RTL now has. With reads and
writes from both masters (write limits of 1 and at most two write bursts in the NoC) it found no
error in 2,420,000 states but had not finished after 300 s on two threads. Master 0 therefore
reads and writes two-beat bursts, and master 1 only reads or only writes. With master 1 writing
two-beat bursts it passed in 3,249,857 states but took 864 s on one thread, so its bursts are one
beat. Master 1 never has a read and a write outstanding at once, so both counts of one master
are covered at a limit of 1 only, and reads of two masters never meet writes of two masters. A
copying master, which holds back its read data until one of its own writes has gone, is not
modelled. The deadlock that the split counts remove therefore rests on ``test=copy``, and the
testbench's scoreboard checks each count against the limit on every request.

Four decisions came out of the models and of writing them.

- The read latency bound cannot hold for a beat whose earlier beat was accepted while
  ``noc_rready`` was low. With the R output queue full and one beat in the hold register, a beat
  accepted as ``noc_rready`` rises has two queue entries and its own earlier beat ahead of it, so
  it leaves at *t0* + 6 at the earliest. The bound is therefore stated for timed beats (see
  *Reedsport-QOS interface*, Read latency). The testbench run ``test=model,seed=5`` drives this
  case, reports the beat's latency as ``bench_model_untimed_latency_max`` and checks that the
  timed beats of the run still meet 5 cycles.
- A master whose beat waits in the hold register may have a later beat written to its buffer,
  and if the arbiter read that beat it would pass the held one. The arbiter therefore skips a
  master whose beat is held. A planted bug that removes the skip is caught ("beat out of order"),
  and the testbench run ``test=model,seed=5`` drives the case at the ports.
- In-order traffic at one beat per cycle from other masters keeps the R output queue full, so a
  master whose head beat is in its buffer would starve forever. A beat that waits two cycles for
  a queue slot therefore also asks for a drop of ``sch_rready``. Two masters cannot keep the
  queue full, so the model passes with this rule removed, and the rule rests on the argument for
  12 masters (see Reorder buffers) and on the testbench run ``test=starve``, which keeps the
  stream at one beat per cycle against complete lines of one and of eleven masters and against
  a held beat, and checks the wait of every due read.
- The register at the south after the tag read was removed, so that the bound holds behind a
  full skid (see Latency bound).

A planted bug that lets a head beat bypass a read in flight from its buffer (the case of
*Design review*, DR-2) is caught in 50,864 states. The main configuration of
``return_path.m`` explores 477,096 states in 86 s and the drop configuration 1,189,916 states
in 164 s, both without error and with two threads. Planted bugs that never release the hold register, or that cut
the starvation bound to 4 cycles, are caught as well. A planted bug in which the retire lane
takes the queue slot that a timed beat needs is not caught. It needs three beats in the queue, a
waiting beat from a buffer and a timed arrival in one cycle, which two masters with two lines
each did not produce, even in 480 s with two-beat reads from both. That rule rests on the
testbench, which checks the latency of every timed beat.

With two threads, ``admit_credit.m`` explores 556,023 states in 77 s and ``admit_credit_writes``
1,844,639 states in 223 s and 242 s in two runs, both without error, and neither found a
counterexample in the request path. The second configuration therefore has less than a minute
of margin to the limit on a loaded machine. A planted bug in which the AW head reads the read count's below-limit bits is caught in both
configurations ("count above limit"). A planted bug in which a write response releases the read
count is caught as well, because the counts no longer match the lines in flight.

Regulation
----------

Each master's regulator accumulates beats, requests, completions and latency over its
sub-window of 256 cycles. The shared loop filter visits one master per slot, reads the oldest
sub-window from the history memory, slides the window, and computes the urgency and limit. The
filter follows the digital loop filter of *An Adaptive Power Controller for Closed-Loop AVS*
(Section 4): a signed error against the target, a programmable gain, an integrator with
saturation, and a quantizer. The hold-off after a raise follows the mux control logic of
*Closed-Loop Adaptive Voltage Scaling Controller For Standard-Cell ASICs* (Section 2.3.1),
where a step increase locks the setting until the update has completed. The exact arithmetic is
in *Reedsport-QOS interface*, Filter arithmetic.

Display and camera masters align their window to a frame. Such a master restarts its window at
the frame start that it selects (one of the four ``frame_start`` inputs) and compares its beats
with the target pro-rated by the cycles since the window began, so a frame that has just started
is not judged against a full window's target. The same pro-rating covers every master while its
window fills after a reset or restart.

Pro-rating of the window ends once it holds eight sub-windows, so the window alone judges a
master over its last 2,048 cycles, and a display that fell behind early in a frame would be
lowered again once the shortfall left its window. Four frame trackers, one for each
``frame_start`` input, carry the shortfall through the frame instead (*Reedsport-QOS interface*,
Frame tracking). Firmware assigns a tracker to a master and gives it the frame's size in beats
and its period in cycles. The tracker counts the master's admitted beats since the frame start
and the frame's target pro-rated by the cycles since then, and the filter takes the difference
as that master's bandwidth error.

The pro-rated target needs no divider. A 25-bit remainder grows by FRAME_TARGET each cycle,
and each time it passes FRAME_PERIOD the period is taken off and the target count grows by one,
which gives the frame's target pro-rated exactly to the cycle, rounded down. One compare and
two adds of 26 bits run in a cycle of their own, outside the admit loop. The tracker's counts
are read by the filter at the close, like the window sums, so the filter's fourteen steps do not
change. The widths follow from the longest frame to be held, 8 MB at 30 Hz::

    262,144 beats < 2^20, and 31,250,000 cycles < 2^25

A tracker is 20 + 25 bits of settings, 5 of control and 65 bits of counts, so the four
trackers add about 460 flops. Four trackers serve the four frame sources, and a tracker per
master would cost three times as much for masters that have no frame. ``test=frame_deficit``
holds a display master behind through most of a frame and checks that its urgency stays raised
until it is repaid, and ``test=frame_total`` holds one master on schedule through frames of
32,768 cycles with the frame start off the sub-window boundary.

Filter slot
~~~~~~~~~~~

An update takes fourteen cycles after the close, with the history read in cycle 0 and the write
in cycle 14, and the urgency and limit registers load in cycle 15. A slot of at least 16 cycles
therefore keeps one master at a time in the filter and the single-ported history memory free of
conflicts. The slot is 256 / ``N_MASTERS`` cycles rounded down::

    SLOT = 256 / 12 = 21 cycles, and 12 x 21 = 252 of the 256 phases

The last close of a round falls at phase 231 and its update ends at phase 246, so the restart
arming pulse at phase 255 never meets an update. Above 16 masters the slot would fall below 16
cycles, and a 4-bit AxUSER could not name the masters.

The filter's arithmetic is spread over the fourteen cycles as a chain of working registers, one
step a cycle, with no step wider than a 13 x 3 bit product or a sum of four partial products.
A single 13 x 6 bit product missed the period by 25 ps in trial synthesis at the slow corner.

History memory
~~~~~~~~~~~~~~

Each master keeps eight sub-windows. The history memory is the 128x64 single-port macro,
addressed by master and a 3-bit pointer::

    12 masters x 8 sub-windows = 96 of 128 words, 48 of 64 bits used

A word holds beats (10 bits), requests (9), completions (9) and latency (20). The memory has no
reset, so each master counts the sub-windows written since its reset or restart, and the oldest
word is masked to zero until eight have been written. In four-state simulation the masked word is
a clean zero and no unknown reaches the window sums, the urgency or the limit.

Clock gates
~~~~~~~~~~~

Every register of a regulator sits behind one ICGx1 for its master, with SE on ``scan_en``. The
enable is the OR of the core reset, the restart arm, the master's admit and latency events, its
frame start pulse, its close and its write-back. Each term but the last is a register output,
and the write-back is a 4-bit compare of registers. A gated master therefore still resets, sees
its frame start, arms for a restart and takes its close and update. The admit and latency
events and the frame start are registered once per master at the input of the regulation group,
which keeps the die crossing and the decode out of the accumulators' cycle.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 24 8 18 32

   * - Memory
     - Macro
     - Count
     - Size (um)
     - Use
   * - Reorder buffer
     - fakeram7_64x256, 1RW
     - 12
     - 33.25 x 46.8
     - 32 lines of two beats per master
   * - Tag table
     - fakeregfile_128x64, 1R1W
     - 1
     - 8.36 x 33.6
     - master, line, length, ID bits and issue time of each outstanding read
   * - History
     - fakeram7_128x64, 1RW
     - 1
     - 16.72 x 21.6
     - 12 masters x 8 sub-windows

The macro views are typical only (218 ps from clock to output, 50 ps setup and hold), so every
timing figure that rests on them is an estimate. Their delays are derated by 10% each way,
twice the cells' 5%.

Register port
-------------

All registers live in the core domain. The port's ``clk_reg`` side registers the pins, takes the
command at the edge that first sees ``reg_req`` high and holds it while the access is open, and
raises a request level. The core sees the level through two flops, performs the access for one
cycle outside core reset, copies the read data into a holding register and raises its acknowledge
level. The ``clk_reg`` side sees the acknowledge through two flops and, when a synchronized copy
of the core reset is low, takes the read data and raises ``reg_ack``. The core's acknowledge
follows the request level and is not reset, so an access that completed before a core reset is
neither lost nor performed twice.

Each crossing is a level into a two-flop synchronizer, or a bus held still while the level that
qualifies it is high. The bus paths are bounded to 1000 ps, less than the two synchronizer
stages that the qualifying level passes, and carry no hold check.

A register reset drops the request level at the same edge at which it returns the port to idle,
and the command can change one ``clk_reg`` edge later at the earliest, 10 ns on. The core sees the
level fall within three of its edges, and an access that it started on the level reads the command
one edge later, so at most four core edges (4.3 ns) after the reset. An access abandoned by the
reset is therefore performed with its own command or not at all, and because the command is taken
with the first sample of ``reg_req``, pins that a host in reset changes after dropping ``reg_req``
never reach the core.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Uncertainty (setup, hold)
   * - ``clk_core``
     - 1066.667 ps
     - 10 ns
     - 32 ps, 8 ps
   * - ``clk_reg``
     - 10 ns
     - 10 ns
     - 32 ps, 8 ps

The two clocks are asynchronous. No clock group is declared, and each path between them is a
named crossing with a bound, so a crossing that nobody listed is timed, fails and is noticed.
Cell and net delays are derated by 5% early and late.

``clk_core`` has one tree of BUFx12 cells, built for a skew of 30 ps, with the 12 regulator
clock gates as its only gating. ``clk_reg`` has a tree of its own. The memories' clock pins are
taken off ``clk_core`` before the tree is built, so that the tree balances the registers alone.
Each memory then gets a BUFx4 of its own beside its clock pin, fed by a tap buffer that sits
beside the driver of the tree net whose arrival brings the memory closest to 60 ps before the
registers' mean at the slow corner, so that the memories' 50 ps hold comes from skew and not from
thousands of delay cells. The tree net sees the tap's input pin alone, and the tap drives the long
wire, so the memories do not slow the branches of the register tree. The drive strengths of the
tap and of the memory's buffer then trim the arrival, since the tree's levels are 20 to 40 ps
apart.

The lead is planned at the slow corner, 60 +- 15 ps. The same tree is faster at the fast corner,
where the lead scales with the insertion delay: with the core registers' reference at 319 ps at
SS and 189 ps at FF, 60 +- 15 ps at SS is 35.6 +- 8.9 ps at FF. That fast-corner figure is
re-derived from the memories' hold and setup, which bound the lead. At FF, with leads of 27 to
44 ps, every memory input keeps at least 23.6 ps of hold slack with no delay cell on a memory path;
at SS the memories' inputs and outputs keep at least 139 ps of setup slack, so neither bound is
near (runs/release_1.1.rst). ``make port-arrivals`` checks the lead against these windows.

Resets
------

Each domain has an active-low reset pin, asserted asynchronously and released through a two-flop
synchronizer (``rq_reset_sync``), which is the only place that uses a flop with an asynchronous
clear. The synchronizer's output falls between clock edges, so it passes two plain flops of its
own domain before it reaches any logic, and every other register takes a synchronous reset from
the second of them, because no ASAP7 scan flop has an asynchronous reset. Assertion and release
both leave a flop at a clock edge and reach every register through paths that setup and hold
analysis covers, while recovery and removal checks apply to the four synchronizer flops alone.
Without the two flops, a reset net with skew would reach some registers before an edge and others
after it, and the register port could pass on a request level from one edge with a command from
the next. The retiming delays assertion and release by two edges each. The memories have no reset.

A core reset alone clears the request path, the tags, the reorder state, the regulators and the
filter, and every register. The NoC and scheduler ready and valid outputs are low from the third
edge, and ``reg_ack`` is held low through the synchronized copy of the core reset. That copy and
the copy of the core's acknowledge both pass two ``clk_reg`` flops, so an access that the core
performed just before the reset can raise ``reg_ack`` up to three ``clk_reg`` edges after the
reset acts. The system must reset the NoC and the scheduler with the core, since requests in
flight are lost. A register reset alone returns the port's ``clk_reg`` side to idle and leaves
the core running with its registers. An access abandoned by it may already have taken effect in
the core, and a STATUS read may already have sent its read strobe. The outcomes at the ports are
listed in *Reedsport-QOS interface*, Resets.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Use
   * - func
     - 0
     - 0
     - Normal operation, resets through the synchronizers
   * - shift
     - 1
     - 1
     - Every chain shifts, and each reset comes straight from its pin

Every flop is a scan flop except the four reset synchronizer flops, which have an asynchronous
clear that no ASAP7 scan flop offers. The two retiming flops behind each synchronizer are scan
flops on the chains of their clock, stitched as a synchronizer pair. ``scan_mode`` bypasses the
synchronizer and its retiming flops together, so each reset follows its pin and stays released
while the chains shift. The RTL ties ``scan_out`` low. The layout swaps each flop for its scan
twin, keeping name, place and nets, and stitches the chains by location after detailed placement.
The ``clk_core`` flops, the gated regulator flops and the 172 spare flops included, are ordered
along a serpentine of bands four rows high and cut into 16 chains of 1,119 or 1,120 flops on the
final layout, well within the 10% balance limit. Chain 16, on ``scan_in[16]`` and
``scan_out[16]``, holds the 82 flops of the register port's ``clk_reg`` side and of the register
reset's retiming. No chain mixes clocks, and a synchronizer's two stages stay next to each other,
so no chain ends on a first stage. The SI pin of each flop takes the QN of the flop before it, so
the data inverts at every flop of a chain.

In shift mode every data port has 30% of the 10 ns shift period outside the block. In functional
mode the ``clk_core`` scan ports take the NoC's budget and chain 16 the register port's.

Floorplan
---------

Utilization counts standard cells (spares included, fill excluded) and macros over the core
area. The target is 56% on a rectangle of 3:2, wider than tall.

Outline
~~~~~~~

The floorplan script derives the outline from two figures. The macro area is read from the
LEFs: 12 reorder buffers of 33.25 x 46.8 um, the tag table of 8.36 x 33.6 um and the history
memory of 16.72 x 21.6 um, 19,315.2 um2 in all. The standard-cell area is the 13,460 um2 of cells,
spares, taps, clock tree and repair buffers measured on the routed layout of the final RTL at the
previous outline (own check, ``runs/outline.rst``), fill excluded::

    core area = (13,460 + 19,315.2) / 0.56 = 58,527 um2
    width = sqrt(58,527 x 1.5) = 296.30 um, height = 197.53 um

Rounded up to whole sites (0.054 um) and rows (0.27 um), the core is 296.298 x 197.640 um, and
the planned utilization 55.97%. The die adds 2.16 um on each side, a common multiple of the site,
the row and the M4 track pitch, and is 300.618 x 201.960 um (60,713 um2). Every position below
follows from the cell area figure. It was 12,400 um2 for the placement trial and 12,833 um2 at RTL
freeze (cores of 291.492 x 194.400 um and 293.490 x 195.750 um).

Arrangement
~~~~~~~~~~~

Data flow sets the arrangement. Requests enter on the north edge and leave on the south, read
data returns from the south to the north, and write data runs from the north to the south. The
north area holds the NoC slices, admission, the return decisions and the R output queue. The
south band holds the scheduler queues, the ``sch_r`` input register and the tag table. The
reorder buffers stand between them in three pairs of columns. Each pair faces a vertical
corridor, with the left column mirrored (MY) so that both columns' pin edges face it. The
corridors carry the return path's write data and read merge, and the middle one also carries
the W data on its way south. M1 to M4 are blocked over the memories, which are never rotated
because their pins are M4 shapes on one edge. The regulators, filter, history memory, registers
and register port sit in the west pair's upper tier, next to the west-edge pins of the register
port and frame starts.

The pairs stand back to back with 2 um gaps, flush with the west and east core edges, so the
three corridors share what the six columns and two gaps leave of the core width::

    corridor = (296.298 - 6 x 33.25 - 2 x 2) / 3 = 30.933 um

Rounded down to 1 nm, the corridors are 30.932, 30.934 and 30.932 um wide, the middle one taking
the 2 nm left over. The gaps are placement blockages as high as the memories beside them, and a
2 um halo without rows surrounds each macro.

The south band is 38 um on the M4 track grid, 38.016 um, which holds the 33.6 um tag table with
2.2 um above and below it. A tier is one memory high, 46.8 um or exactly 975 M4 tracks, and the
tiers stand 0.192 um (4 tracks) apart, so that every memory pin lies on a track and the lowest
pin of an upper memory can still be reached by the router, which it could not when the memories
abutted. At 12 masters the middle and east pairs fill only the two lower tiers, and the north
area reaches down over them.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Region
     - Extent (um, core origin)
     - Contents
   * - South band
     - y 0 to 38.016
     - scheduler queues, ``sch_r`` input register, tag table under the east corridor
   * - Tier 0
     - y 38.016 to 84.816
     - ROB 0, 1 (west), 4, 5 (middle), 8, 9 (east)
   * - Tier 1
     - y 85.008 to 131.808
     - ROB 2, 3, 6, 7, 10, 11
   * - Regulator region
     - x 0 to 97.432, y 132.000 to 178.800
     - regulators, loop filter, history memory at its foot, registers, register port
   * - North area
     - y 131.808 to 197.640 east of x 99.432, and y 178.800 to 197.640 above the regulator
       region
     - NoC slices, admission, return decisions, R output queue

.. list-table::
   :header-rows: 1

   * - Pair
     - MY column x
     - Corridor x
     - N column x
     - Masters
   * - West
     - 0
     - 33.250 to 64.182
     - 64.182
     - 0 to 3
   * - Middle
     - 99.432
     - 132.682 to 163.616
     - 163.616
     - 4 to 7
   * - East
     - 198.866
     - 232.116 to 263.048
     - 263.048
     - 8 to 11

Each pair is filled tier by tier from the south, MY column first, and within a corridor the read
merge runs from the lowest master at the bottom to the highest at the top. For any count from 12
to 16, masters 0 to 3 take the west pair, the next ceil((``N_MASTERS`` - 4) / 2) the middle pair
and the rest the east pair, which is the split that the RTL uses.

Pins
~~~~

The pitch on each edge is the span over the pin count, rounded down to whole tracks, and each
group is centred in its span. The south edge follows the north one, so ``noc_wdata[i]`` and
``sch_wdata[i]`` stand within one pitch of each other and the W data runs straight down over the
middle pair. The R data leaves from the east third of the north edge, over the east corridor,
which is the natural route north for the beats returning from the tag table.

.. list-table::
   :header-rows: 1
   :widths: 18 8 24 14 8 28

   * - Edge
     - Pins
     - Span (die, um)
     - Pitch (um)
     - Layer
     - Order, west to east or south to north
   * - North
     - 698
     - 3.0 to 297.618
     - 0.384
     - M5
     - AR, AW, B, W, then R
   * - South
     - 699
     - 3.0 to 297.618
     - 0.384
     - M5
     - AR, AW, B, ``sch_pressure``, W, then R
   * - West, south part
     - 36
     - 3.0 to 48.0
     - 1.248
     - M4
     - scan ports
   * - West, middle
     - 8
     - 70.0 to 110.0
     - 4.992
     - M4
     - ``rst_core_n``, ``clk_core``, ``frame_start[3:0]``, ``clk_reg``, ``rst_reg_n``
   * - West, north part
     - 77
     - 125.0 to 198.96
     - 0.960
     - M4
     - register port

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54
   * - M5
     - straps, also over the memories to reach their M4 pins
     - 0.12
     - 5.4
   * - M6
     - straps
     - 0.288
     - 5.4
   * - M7
     - straps across M6 and M8, which are both horizontal
     - 0.544
     - 10.8
   * - M8, M9
     - mesh, the block's supply pins on M9
     - 2.0
     - 6.0

Signals stay on M1 to M7. M6 and M8 run the same way, so without the M7 straps the mesh would
reach the M6 straps only where an M8 strap happens to lie over one (``runs/grid_rework.rst``).
The M6 to M7 cuts stand on a 0.34 x 0.08 um pitch, because the grid generator's default arrays
break the deck's 45 nm V6 spacing. The static drop limit is 3% per rail at the
workload's power, with 2.5 mW per 64x256 memory and 1.0 mW per 128x64 memory, and the grid is
fed at points that model the chip's bumps on a 50 um pitch per rail. Because the chip's drop adds
to the block's, the chip team gives the block its share of the chip-level limit.

Spare cells
-----------

Spare cells are at least 2% of the instances, in clusters placed so that every point of the
standard-cell area is within 30 um of the farthest cell of some cluster by Manhattan distance,
which is the distance a reconnection is wired. Each cluster is packed into two abutting rows
about 6.5 um long, so the floorplan plans with a footprint of 7.0 by 0.54 um (0.3 um is left for
stepping over a tap) and measures every point to the far corner of that footprint, which lies
3.5 + 0.27 = 3.77 um beyond the centre. On a square grid of pitch *p* the farthest point is at
the centre of a square, *p* / 2 + *p* / 2 = *p* from its corners, so the pitch must be well under
30 um. In a band of height *h* with one row of clusters along its middle the farthest point is
*h* / 2 + *p* / 2, which is 34 um in the 38 um south band. Each band therefore has two rows, at a
quarter and three quarters of its height, which gives *h* / 4 + *p* / 2 = 24.5 um to a centre and
28.3 um to a far corner at a pitch of 30 um. The regulator region has two rows and each corridor
a column of clusters. A cluster whose footprint meets a macro halo, a blockage or the core edge
is moved to the nearest place where it fits. A cluster is then added at the farthest point until
every point is within 29.75 um of a far corner, the reach less 0.25 um for snapping the cluster
to rows and sites. At 12 masters that gives 84 clusters, with the farthest point 28.6 um from a
far corner in the plan.

The spare stage places every cluster before global placement. It shares the cells out between
the two rows, widest first, so that the rows have about the same length, and takes the nearest
pair of abutting rows in which both fit within the footprint, stepping over taps. The cells are
locked, so global placement keeps their area free and neither repair nor legalization moves
them.

Each cluster has 30 cells: two SDFHx1 scan flops with D tied low, a TIELO and a TIEHI, and NAND2,
NOR2, AND2, OR2, AO21, OA21, AO22, OA22, NAND3 and NOR3 gates, inverters and buffers for a long
reconnection. A cluster takes more cells only if 30 would put the spares below 3% of the
instances when they are inserted. Gate inputs are tied low and the gates are kept from
optimization. The flops are not kept, so that the clock tree builder can reach them. Every spare
flop is clocked from the ``clk_core`` net ahead of any clock gate, never from a gated or a
``clk_reg`` leaf, because B0 cannot move a flop to another leaf.

Two more clusters are reserved for B0 and placed in the same way, at sites given in the layout
settings (``spare_admit_site`` and ``spare_regs_site``, in die coordinates). One stands at the
middle of the below-limit registers of admission (``u_admit.below_limit_q``), which feed the
eligibility terms that the pressure gate changes, and one at the middle of ``u_regs``, for the
sticky bit. The sites were read off the placement. You move a reserved cluster by changing its
site. The target check after detailed placement fails when a reserved cluster stands more than
30 um from the middle of its logic.

On the layout of commit 7307212 (``runs/spare_clusters.rst``) the 86 clusters hold 2,580 cells,
2.80% of the 92,293 routed instances, fill excluded. Every cluster lies within 6.80 um by two
rows, and the farthest point of the rows is 28.5 um from the farthest cell of its nearest
cluster. The reserved clusters stand 3.1 um (admission) and 1.5 um (``u_regs``) from the middle
of their logic. All 172 spare flops are on the scan chains and are clocked from ``clk_core``
through buffers and inverters alone.

B0 revision
-----------

B0 is a metal-only respin of A0 with two changes. No cell is added, moved or resized, the clock tree
is frozen, and only V1 and above change. A script reconnects spare cells on A0's routed database,
and its netlist is proved equal to the patched RTL. Only the nets that the script reconnects are
routed again. The router rips up and reroutes any regular net beside a new wire, clock nets
included, so the new wires are routed in a session of their own in which every other net is a
special net that carries A0's wiring, and they are then put into the reconnected DEF. Every other
net, the clock tree's among them, keeps A0's wiring exactly. Synthesis keeps the registers that B0
taps by name. The equivalence checker pairs a spare flop with a new register of the patched RTL only
by name, so the proof runs on a copy of B0's netlist in which each spare flop that B0 uses carries
the name of its register.

Pressure gate
~~~~~~~~~~~~~

While the scheduler's queue pressure is high, a request whose master is at urgency 0 is not
admitted. ``sch_pressure`` is registered once, beside admission, so a level sampled at one edge
acts on the admission decision of the cycle that follows it.

Each channel's eligibility term has three readers: the channel's own admit, the other channel's
admit and the loss counts. The gate must act ahead of all three. A gate on the admit alone leaves
the held head eligible to the arbiter, so every admission of the other channel counts as a loss
of the held head. After eight of them its loss flag puts it first, and then neither channel
admits while pressure stays high. B0 therefore gates each slice entry's valid flag where
admission reads it, and leaves the slice's own valid flops and their next state alone. A blocked
entry looks empty to admission and to nothing else.

The gate is formed from registers ahead of the head select. The head pointer changes with every
admission, so a zero detect selected by the head pointer and then gated would put about four
gates (155 ps) into the loop. Here every entry gets its own blocked term from its urgency flops
and the pressure flop, and only the OR into the entry's valid flag stands in series. That OR
follows the valid flop directly, so it is not on the path from the below-limit bits.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - Design
   * - Input
     - ``sch_pressure`` on the south edge, constrained in A0 like the other scheduler inputs
       (480 ps outside the block)
   * - Crossing
     - Spare BUFx4 cells in the clusters on the way north, at least 40 um apart and at most
       12 um off the shortest route
   * - Register
     - A spare flop in the reserved cluster beside admission, clocked from a ``clk_core`` leaf
       ahead of any clock gate
   * - Taps, per slice entry
     - ``u_noc_slave.ar_entry_urgency_q`` or ``aw_entry_urgency_q`` (4 bits), and
       ``u_noc_slave.u_ar_slice.entry_valid_q`` or ``u_aw_slice.entry_valid_q``
   * - Logic, per slice entry
     - Two NAND2 and a NOR3 on the QN outputs of the urgency flops and the pressure flop give
       pressure with urgency 0. An OR2 adds it to the entry's QN (not valid) net and drives
       the pins by which admission reads that net. Where admission reads the valid flag
       through an inverter that the slice's own logic shares, a NOR2 of the same two nets
       drives admission's loads of the inverter instead. Four gates an entry, 16 for the four
       entries.

The ECO script finds those pins by query, as the loads of the valid flop's QN net whose cone
reaches a loss count. In release 1.0's A0 they were inputs of the head select of each channel's
eligibility term (five pins in all), and the flop's other loads were the slice's own next-state
logic and its scan successor. Release 1.1's synthesis reads each AW entry's QN net through one
inverter whose output feeds both the head select and the slice's own valid and ready logic.
Gating that inverter's input changed the slice's state, and B0's whole run found three registers
unequal; the script now takes, for such an inverter, only its loads whose cone reaches a loss
count, and drives them from a NOR2 (runs/release_1.1.rst). The equivalence check of B0's netlist
against the patched RTL is what proves the choice.

The input path has 1066.667 - 480 - 32 = 554.7 ps inside the block at the slow corner. From that
come the port's driver, the 5% late derate, the flop's setup and the flop's clock arrival
against the mean arrival from which the input delay counts. The reserved cluster lies 136 um
from the pin by Manhattan distance, which two spare buffers cover. The pressure flop therefore
stays beside admission, no second flop is needed in the south band, and B0 adds no cycle beyond
the port register. The trial on A0's routed layout (``runs/b0_trial.rst``) gives the figures.

Sticky saturation bit
~~~~~~~~~~~~~~~~~~~~~

STATUS bit 16 is set when any integrator saturates and cleared by a read of STATUS
(*Reedsport-QOS interface*, Sticky saturation bit).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - Design
   * - Register
     - The free spare flop nearest ``status_read_q``, clocked from a ``clk_core`` leaf ahead of
       any clock gate
   * - Taps
     - ``u_regulation.u_loop_filter.integrator_saturated_q`` (high for one cycle when an update
       clips), the D net of ``u_regulation.u_regs.status_read_q`` (high in the access cycle of
       a STATUS read), the D net of ``u_regulation.u_regs.read_data[16]``, and the core reset
       through a spare buffer beside its driver
   * - Next state
     - ``sticky = !core_reset & (integrator_saturated_q | (sticky & !status_read_next))``, from
       the QN outputs by an OR2, an AND2 and a NOR2
   * - Read
     - An AO21 at the D pin of ``read_data[16]`` ORs the existing D net with
       ``status_read_next`` ANDed with ``sticky``, so a STATUS read returns the bit

The clear is taken from the read strobe in the access cycle, in which ``read_data`` samples the
bit, and a saturation in that cycle wins over it. A saturation that arrives while the bit is
already set is therefore returned by the next read, which a clear one cycle after the sample
would lose. ``read_data`` loads on writes of STATUS too, and the strobe is low for a write, so
bit 16 of a write's read data is 0 in the netlist as in the RTL. The reset term is needed
because the spare flop has no reset of its own.

The core reset has no name in A0's netlist. The ECO script finds it among the gates after the
synchronizer's last flop as the net that equals ``!rst_core_n`` in scan mode and the flop's
complement otherwise, for all eight values of the three inputs.

Budgets and results
-------------------

The figures at 12 masters come from release 1.1: the layout that ``make final`` builds from
commit 06fb5e6, with the frame trackers and the outline derived at the final RTL, the whole
sign-off run of that layout (``runs/release_1.1.rst``), and B0's whole run of its metal change
at commit 60cbb76 (``runs/b0_held_route.rst``).
Release 1.0's figures are in ``runs/signoff_third.rst`` and ``runs/signoff_b0.rst``. The placement
trial (``runs/placement_trial.rst``) gave the first figures, with ideal clocks and placement
parasitics.

.. list-table::
   :header-rows: 1
   :widths: 30 28 42

   * - Item
     - Target
     - Figure (run)
   * - Cells
     - nearest 50,000 within 12 to 16 masters
     - 65,777 (first synthesis, ``runs/synthesis_count.rst``), 74,641 standard cells and 14
       memories after synthesis of 06fb5e6
   * - Utilization
     - 56%
     - 55.86% after routing (own check, ``make checks``)
   * - SLVT cells
     - at most 35%
     - 1.8% after synthesis, 4.62% after routing (own check)
   * - Admit loop slack, SS
     - at least 60 ps
     - +150.4 ps routed (the flow's own extraction)
   * - B0 ``sch_pressure`` input slack, SS
     - 0 ps or more, with 480 ps outside the block
     - +315.8 ps on sign-off's extraction (``make b0-paths`` on B0's whole run,
       ``runs/b0_held_route.rst``)
   * - Admit loop slack with the B0 gate, SS
     - at least 60 ps
     - +191.3 ps through the pressure gate, +99.6 ps on the loop's worst path, on sign-off's
       extraction (``make b0-paths``)
   * - Hold on the new B0 paths, FF
     - 0 ps or more
     - +30.8 ps at the pressure flop and +57.2 ps into the sticky bit on sign-off's extraction
       (``make b0-paths``)
   * - Worst setup slack of ``clk_core`` at placement, SS
     - no worse than -53 ps
     - +53.5 ps, total negative slack 0
   * - Spare cells
     - at least 2%, every point within 30 um
     - 2,580 cells in 86 clusters, 2.76% of the instances, every point within 29.1 um of the
       farthest cell of a cluster (own check, ``runs/spare_clusters.rst``). The layout of
       03efef6 missed with 37.5 um.
   * - Scan chains
     - every chain shifts
     - 17 chains, 17,999 flops, every bit right in the shift simulation of the routed netlist
       (own check)
   * - No control output unknown after reset, four-state
     - none unknown
     - none unknown, on the RTL and on the routed netlist (own check)
   * - Setup and hold sign-off, every mode and corner, extracted parasitics
     - 0 ps
     - A0: setup +110.9 ps (func, SS), hold +5.4 ps (FF), shift setup +154.6 ps (whole sign-off);
       B0: the same, with shift setup +153.8 ps (whole sign-off, ``runs/b0_held_route.rst``)
   * - Static IR drop per rail
     - 3%
     - 1.58% on the worst rail (VSS), an estimate on typical-only memory views (whole sign-off
       of A0 and of B0)
   * - Requests, write beats and read beats per 1000 cycles
     - at least 999 each
     - 1000 requests, 999 write beats and 999 read beats (testbench run ``test=workload``)
   * - Read latency of a timed beat
     - at most 5 cycles
     - 3 cycles (testbench run ``test=workload``), 5 with out-of-order returns (testbench run
       ``test=reorder,seed=3``)

Timing figures that involve the memories rest on their typical-only views and are estimates.
