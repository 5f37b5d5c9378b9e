Reedsport-QOS interface
=======================

Reedsport-QOS sits between the system NoC and the scheduler of one LPDDR5X-7500 channel. It
takes read and write requests on an AXI4 slave port, admits each master's requests while its
count of outstanding lines is below its limit, stamps every request with the master's urgency
on AxQOS, and passes it to the scheduler on an AXI4 master port. Read data comes back from the
scheduler in any order and leaves on the NoC port in AXI order. A regulator per master measures
its traffic, and a shared loop filter turns the measurements into the urgency and the limit.
Registers on a separate clock set the targets and gains and show the state.

This document gives what you can observe at the ports and registers. It is the reference for
the testbench. The design is built with ``N_MASTERS`` = 12 (any value from 12 to 16 is legal),
and every figure below that depends on it is given for 12.

Conventions
-----------

Every port belongs to ``clk_core`` unless a table says otherwise. An edge is a rising edge of
``clk_core``. A transfer on a channel completes at an edge when its valid and ready are both high
just before that edge. Cycle *k* is the interval that begins with edge *k*. A master is named by
its index *m* (0 to ``N_MASTERS`` - 1), which is AxUSER. A line is one request of up to 64 bytes,
that is one or two 256-bit beats.

Ports
-----

Every output is driven by a flop. Every valid and data input is registered before it is used,
and each ready input acts on the output stage of its own channel.

.. list-table:: Clocks, resets and modes
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - Core clock, 937.5 MHz (1.0667 ns)
   * - ``clk_reg``
     - in
     - 1
     - Register clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously
   * - ``rst_reg_n``
     - in
     - 1
     - Register port reset, active low, asserted asynchronously
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, low in functional mode
   * - ``scan_mode``
     - in
     - 1
     - Scan mode, low in functional mode. When high, each reset pin acts directly, without its
       synchronizer.
   * - ``scan_in``
     - in
     - 17
     - Scan chain inputs. Bits 0 to 15 are ``clk_core`` chains, bit 16 the ``clk_reg`` chain.
   * - ``scan_out``
     - out
     - 17
     - Scan chain outputs, in the same order

.. list-table:: NoC slave port (north edge)
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``noc_arvalid``, ``noc_arready``
     - in, out
     - 1, 1
     - Read request handshake
   * - ``noc_arid``
     - in
     - 8
     - Read ID. Bits 7 to 4 must equal ``noc_aruser``.
   * - ``noc_araddr``
     - in
     - 36
     - Byte address, forwarded unchanged
   * - ``noc_arlen``
     - in
     - 8
     - 0 (one beat) or 1 (two beats)
   * - ``noc_arsize``
     - in
     - 3
     - 5 (32 bytes) only
   * - ``noc_arburst``
     - in
     - 2
     - 1 (INCR) only
   * - ``noc_aruser``
     - in
     - 4
     - Master index, below ``N_MASTERS``
   * - ``noc_awvalid``, ``noc_awready``, ``noc_awid``, ``noc_awaddr``, ``noc_awlen``,
       ``noc_awsize``, ``noc_awburst``, ``noc_awuser``
     - in, out, in
     - as AR
     - Write request, with the same rules as the read request
   * - ``noc_wvalid``, ``noc_wready``
     - in, out
     - 1, 1
     - Write data handshake
   * - ``noc_wdata``, ``noc_wstrb``, ``noc_wlast``
     - in
     - 256, 32, 1
     - Write data, byte strobes and last flag, forwarded unchanged
   * - ``noc_rvalid``, ``noc_rready``
     - out, in
     - 1, 1
     - Read data handshake
   * - ``noc_rid``
     - out
     - 8
     - The read's ARID
   * - ``noc_rdata``, ``noc_rresp``, ``noc_rlast``
     - out
     - 256, 2, 1
     - Read data, the scheduler's response for the beat, last flag
   * - ``noc_bvalid``, ``noc_bready``
     - out, in
     - 1, 1
     - Write response handshake
   * - ``noc_bid``, ``noc_bresp``
     - out
     - 8, 2
     - ``sch_bid`` and ``sch_bresp`` of the response, unchanged

.. list-table:: Scheduler master port (south edge)
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``sch_arvalid``, ``sch_arready``
     - out, in
     - 1, 1
     - Read request handshake
   * - ``sch_arid``
     - out
     - 8
     - Tag of the read, 0 to 127 (bit 7 is 0)
   * - ``sch_araddr``, ``sch_arlen``, ``sch_arsize``, ``sch_arburst``
     - out
     - 36, 8, 3, 2
     - The NoC request's fields, unchanged
   * - ``sch_arqos``
     - out
     - 4
     - Urgency of the master (see Admission)
   * - ``sch_awvalid``, ``sch_awready``
     - out, in
     - 1, 1
     - Write request handshake
   * - ``sch_awid``
     - out
     - 8
     - The NoC AWID, unchanged
   * - ``sch_awaddr``, ``sch_awlen``, ``sch_awsize``, ``sch_awburst``, ``sch_awqos``
     - out
     - 36, 8, 3, 2, 4
     - As for reads
   * - ``sch_wvalid``, ``sch_wready``
     - out, in
     - 1, 1
     - Write data handshake
   * - ``sch_wdata``, ``sch_wstrb``, ``sch_wlast``
     - out
     - 256, 32, 1
     - The NoC write beats, unchanged and in order
   * - ``sch_rvalid``, ``sch_rready``
     - in, out
     - 1, 1
     - Read data handshake
   * - ``sch_rid``
     - in
     - 8
     - Tag of the beat's read. Bit 7 is ignored.
   * - ``sch_rdata``, ``sch_rresp``, ``sch_rlast``
     - in
     - 256, 2, 1
     - Read data, response, last flag
   * - ``sch_bvalid``, ``sch_bready``
     - in, out
     - 1, 1
     - Write response handshake
   * - ``sch_bid``, ``sch_bresp``
     - in
     - 8, 2
     - The write's AWID and response
   * - ``sch_pressure``
     - in
     - 1
     - Queue pressure from the scheduler (B0, see Revision B0). A0 does not read it. Tie it
       low or drive it from the scheduler's queue pressure signal.

.. list-table:: Frame starts and register port (west edge)
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``frame_start``
     - in
     - 4
     - Frame start of four display or camera sources, each a one-cycle pulse
   * - ``reg_req``
     - in
     - 1
     - Access request (``clk_reg``), four-phase
   * - ``reg_we``
     - in
     - 1
     - 1 for a write (``clk_reg``)
   * - ``reg_addr``
     - in
     - 10
     - Word address (``clk_reg``)
   * - ``reg_wdata``
     - in
     - 32
     - Write data (``clk_reg``)
   * - ``reg_ack``
     - out
     - 1
     - Access acknowledge (``clk_reg``)
   * - ``reg_rdata``
     - out
     - 32
     - Read data (``clk_reg``), valid while ``reg_ack`` is high after a read

Requests
--------

The NoC must keep to these rules, which the block does not check. A request outside them has
no defined outcome.

- AxLEN is 0 or 1, AxSIZE is 5 and AxBURST is INCR.
- AxUSER is below ``N_MASTERS``, and AxID[7:4] equals AxUSER. Each master therefore owns its
  IDs.
- Each write has AWLEN + 1 W beats, sent in the order of the AWs, with WLAST on the last.
  ``noc_wready`` is low until the write's AW has been admitted, so you must not hold back an AW
  until its data has been accepted.

The scheduler must keep to these rules.

- It returns exactly AxLEN + 1 beats for each read, in order, with ``sch_rlast`` high on the
  last, and only for tags that are outstanding.
- It may return the beats of different tags in any order and interleaved.
- It serves reads of one line (one 64-byte aligned address) in the order in which they arrive on
  ``sch_ar``, whatever their tags and AxQOS. A read then never returns older data than a read of
  the same line that arrived before it. The block gives every read its own tag, so AXI's rule
  for reads with one ID does not order them at this port.
- It returns one response on ``sch_b`` for each write, with the write's AWID. Responses to
  writes with the same AWID come back in the order of those writes.

Admission
---------

Each master has two counts of outstanding lines, one for its reads and one for its writes, and
each is compared with the master's limit (1 to 32). A read adds one to the read count when it is
admitted and releases it when its last beat is delivered on ``noc_r``. A write adds one to the
write count when its AW is admitted and releases it at its handshake on ``sch_b``. After a
read's last beat is delivered at edge *D*, its master's next read can be admitted at edge
*D* + 2 at the earliest, and after a write's handshake on ``sch_b`` at edge *E*, its master's
next write at edge *E* + 3. A read is admitted only while its master's read count is below the
limit, and a write only while the write count is. A read also needs a free tag (128 tags) and a
free entry in the south AR queue, and a write a free entry in the south AW queue.

The outstanding count that the limit applies to is therefore the count of the request's own
direction, as AXI counts outstanding reads and writes apart. The counts are kept apart because
the two directions are independent in AXI, and a master may hold back its read data until one
of its own writes has gone. A master that copies through a buffer does this. With one shared
count, its read lines could fill the count while its data waits in the buffer, the write that
empties the buffer would wait for the count, and its beat at the R output would hold ``noc_r``
for every master. With two counts, a master can have up to its limit of reads and its limit of
writes outstanding at once. The read count still holds each master's reads to the 32 lines of
its reorder buffer, and writes use neither a tag nor a line.

At most one request is admitted per cycle, from the head of the AR channel or the head of the
AW channel. Each channel is a queue in arrival order, so a head that cannot be admitted holds
back every request behind it, of any master, in its own channel only. When both heads can be
admitted, the one with the higher urgency goes first. On equal urgency the channel that was not
admitted last goes first, and AR goes first after reset.

Urgency can delay a channel but not stop it. A head that could be admitted and was passed over
for the other channel 8 times goes first in the next cycle in which it can be admitted, whatever
the urgencies, and the count of times passed over starts again at 0 for the next head. A head
that can be admitted is therefore admitted within 9 cycles of reaching the head, and while both
channels are kept full, the channel with the lower urgency gets at least one admission in nine.
A request that can be admitted as soon as it reaches the head of an empty channel reaches the
scheduler port at most 12 cycles after its handshake on the NoC port, while the south queue is
empty and its ready is high. The testbench run ``test=arbitration`` checks these figures, and
``test=copy`` the copying master.

AxQOS of a request admitted at edge *A* is its master's urgency in use in cycle *A* - 2, not its
urgency when it arrived, and the request is admitted only if its count is below the limit in use
in cycle *A* - 2. The arbiter compares the same urgencies. A request that waits at the head
therefore takes up any change of urgency while it waits. At the ports, a request whose handshake
on ``noc_ar`` or ``noc_aw`` follows the rise of ``reg_ack`` for a write that changes its
master's urgency in use carries the new urgency on ``sch_arqos`` or ``sch_awqos``, as long as
nothing else changes that urgency. A request admitted before the core performs the write carries
the old one.

You can check both counts at the ports. For each master, the read figure is the handshakes on
``sch_ar`` less the last beats delivered on ``noc_r``, and the write figure is the handshakes on
``sch_aw`` less the handshakes on ``sch_b``. While the master's limit is constant, neither
figure exceeds the limit, because every request is admitted before its handshake on the
scheduler port and released after its completion there. When a limit in use is lowered below a
count in cycle *L*, nothing outstanding is cancelled, and from edge *L* + 2 the master is not
admitted in that direction until the count falls below the new limit.

Writes and write responses
--------------------------

W beats are accepted on ``noc_w`` only for writes whose AW has been admitted, AWLEN + 1 beats
for each, and leave on ``sch_w`` in the order in which they were accepted, which is AW order.
WLAST is forwarded unchanged and is not checked. The south AW and W queues are independent, so a
write's data may reach ``sch_w`` before or after its AW reaches ``sch_aw``, and an AW never
waits for its data.

Responses from ``sch_b`` are passed to ``noc_b`` in the order in which the scheduler returns
them, with ``noc_bid`` = ``sch_bid`` and ``noc_bresp`` = ``sch_bresp``. An 8-entry queue with
eight credits holds them. ``sch_bready`` stays high while ``noc_bready`` is high. It is
registered, so it falls when at most one credit is free and rises again when one is free.

Reads and read data
-------------------

Each read is sent to the scheduler with ``sch_arid`` set to a free tag. The tag is free again
from the handshake of the read's last beat on ``sch_r``, and the block does not issue it before
then. Which free tag is chosen is not specified.

The beats of each master are delivered on ``noc_r`` in the order in which the master's reads
were admitted, which is the order of their handshakes on ``noc_ar``, first beat then second.
``noc_rlast`` is high on the last beat of each read, and ``noc_rid`` equals the read's ARID.
``noc_rresp`` and ``noc_rdata`` are the values that the scheduler returned with that beat.
Beats of different masters may interleave in any order.

``sch_rready`` is high outside reset, because every admitted read owns its tag and its line in
the reorder buffer. It is low for single cycles only, and two such cycles are at least six
cycles apart. The block drops it when a master whose complete head line waits in its reorder
buffer has been passed over twice while that buffer was being written, or when a beat read from
a reorder buffer or held behind one has waited two cycles for the R output. The drop lets the
waiting beats move and bounds how long a master can starve.

Read latency
------------

A beat accepted on ``sch_r`` at edge *t0* is timed when ``noc_rready`` is high at every edge
from *t0* until the beat is delivered, and every earlier beat of its master, in that master's
AXI order, was delivered at or before *t0*, or was accepted on ``sch_r`` at or before *t0* and
is itself timed. Its latency is the number of cycles from *t0* to the edge at which it is
delivered on ``noc_r``.

Every timed beat is delivered with a latency of at most 5 cycles, and the fastest path takes 3.
With ``noc_rready`` held high, as in the workload run, the first condition always holds. The
testbench reports the largest latency of a timed beat as ``bench_rd_next_latency_max``.

A read is due from the later of two edges: the handshake of its last beat on ``sch_r``, and the
delivery of the last beat of its master's previous read. If ``noc_rready`` is high at every edge
from then on, a due read is delivered within 200 cycles, plus 176 cycles for each later beat of
its master accepted on ``sch_r`` while it waits. The bound holds whatever the other masters'
traffic, including in-order returns at one beat per cycle. The testbench checks it on every
read and reports the longest wait of a due read with no such beat as ``bench_rd_due_wait_max``.

The 176-cycle term is derived in *Reedsport-QOS specification*, Reorder buffers, and no test
reaches it. Run ``test=starve`` returns one later beat of a due master at sixteen offsets while
ten other masters' complete lines compete and master 0 returns in order, and reports the longest
wait as ``bench_starve_own_beat_wait_max``. No offset lengthened the wait by a turn of the arbiter. While the R output
queue is full, the retire lane does not move in a cycle in which a beat arrives from the south,
and the arbiter grants only in the cycle after the lane moves. The buffer write that an arriving
beat causes one cycle later therefore never meets a grant. A write can meet a grant only while
the queue has a free slot, and that case is not driven by any test.

Throughput
----------

With ``sch_arready``, ``sch_awready``, ``sch_wready``, ``noc_rready`` and ``noc_bready`` held
high, the block sustains one admitted request (read or write), one write beat and one read beat
per cycle, when read returns are spread over the masters. The workload run measures each per
thousand cycles (``bench_req_per_kcycle``, ``bench_wbeat_per_kcycle`` and
``bench_rbeat_per_kcycle``), and each must be at least 999.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Reads with the same ID, or of the same master
     - Delivered on ``noc_r`` in admission order, whatever order the scheduler returns them in.
   * - Reads of one line by one master, with another master's write to the line served between
       them
     - The later read returns data at least as new as the earlier one, because the block sends
       the reads in admission order and the scheduler serves them in arrival order (see
       Requests). A scheduler that served the later read first, for its higher AxQOS, then the
       write, then the earlier read, would have the master see new data and then old.
   * - Reads of different masters
     - Order is free. Their beats may interleave on ``noc_r``.
   * - Writes of one master or with one ID
     - Forwarded to ``sch_aw`` and ``sch_w`` in admission order. Responses follow the
       scheduler's order.
   * - A read and a write to one address
     - AR and AW are independent channels and the order between them is free. The NoC must wait
       for the write's response before it issues a read that depends on the write, and for the
       read data before it issues a write that must follow the read.
   * - AR head and AW head in one cycle
     - One is admitted, by urgency and then by turn, unless the other head has been passed
       over 8 times (see Admission).
   * - AR head and AW head of one master
     - Each is held by its own count, so neither waits for the other's lines to complete.
   * - Tag reuse
     - A tag may be reissued from the cycle after the handshake of its read's last beat on
       ``sch_r``. The scheduler must not return a tag that is not outstanding.
   * - A beat returns while its master's head line is being read from the reorder buffer
     - The beat waits in a hold register and follows the lines being read, so order is kept.
   * - A beat is written to a reorder buffer while that buffer's head line is due to retire
     - The write wins the buffer's single port. The retirement waits a cycle, and a drop of
       ``sch_rready`` follows after two such waits.
   * - Register access during core reset
     - ``reg_ack`` stays low and the access waits. It completes after the core reset ends while
       ``reg_req`` is held high. An access that the core had already performed before the reset
       is not performed again, and its ``reg_ack`` may rise up to three ``clk_reg`` edges after
       the reset acts, or after the reset ends. A write performed before the reset is cleared by
       it like any register.
   * - Register access while traffic flows
     - Allowed. A write takes effect in the core before ``reg_ack`` rises.
   * - Limit lowered below the count
     - Nothing is cancelled. From the second edge after the new limit comes into use, the
       master's requests in that direction wait until its count is below it (see Admission).

Resets
------

The two resets are independent, and each can be asserted alone at any time. A pin clears its
domain's synchronizer at once, and two more flops retime that level to the clock, so that every
register of the domain takes the reset at the same edge. A reset therefore acts at the third
rising edge of its clock after the pin falls. Hold the pin low for at least three rising edges
of its clock, and keep the clock running during reset. The release passes the same four flops,
so the domain leaves reset at the fourth edge after the pin rises (release the pin away from a
rising edge).

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - Core side
     - Register side
   * - ``rst_core_n`` alone
     - Every NoC and scheduler valid and ready output is low. Counts, tags, the reorder state,
       the regulators, the loop filter and every register return to their reset values. Requests
       in flight are lost, so you must reset the NoC and the scheduler with the core.
     - ``reg_ack`` is not raised while the core is in reset, except for an access that the
       core performed before the reset, whose ``reg_ack`` can rise up to three ``clk_reg``
       edges after the reset acts. An access in progress waits and completes after the core
       reset ends.
   * - ``rst_reg_n`` alone
     - Nothing changes but the abandoned access. The core performs it once, with the
       ``reg_we``, ``reg_addr`` and ``reg_wdata`` that came with ``reg_req``, or not at all.
     - The port returns to idle with ``reg_ack`` and ``reg_rdata`` low. An abandoned access may
       already have taken effect in the core. A write may have been performed, and a STATUS
       read may have sent its read strobe. What the pins show after ``reg_req`` has fallen never
       reaches the core, because the port takes the command at the edge that first sees
       ``reg_req`` high.
   * - Both
     - As for ``rst_core_n``
     - As for ``rst_reg_n``

At power-up both domains start in an unknown state, and until its reset acts the register port
may start an access of its own. Assert both pins together, and keep ``rst_core_n`` low until
``rst_reg_n`` has been low for four ``clk_reg`` edges, so that the port is idle before the core
leaves reset. A core reset alone, or a register reset alone, needs no such order.

From the third edge of a core reset on, no control output is unknown: every valid, ready and
last flag, ``sch_arqos``, ``sch_awqos`` and ``reg_ack`` carry a known value, even while the valid
of their channel is low.

After ``rst_core_n`` rises, ``noc_arready``, ``noc_awready``, ``sch_rready`` and ``sch_bready``
rise after the fifth edge, so the first transfer on those channels can complete at the sixth
edge. ``noc_wready`` rises once a write has been admitted. Phase 0 of the regulation schedule
is the cycle that begins with the fourth edge. After ``rst_reg_n`` rises, an
access can begin at once, and ``reg_req`` is first sampled at the fifth ``clk_reg`` edge. A new
access after a register reset waits until the core has dropped its acknowledge of any abandoned
access, so it is never confused with it.

Register port
-------------

The register port is a four-phase handshake on ``clk_reg``.

1. You set ``reg_we``, ``reg_addr`` and, for a write, ``reg_wdata``, and raise ``reg_req``. Keep
   them stable while ``reg_req`` is high.
2. The block performs the access in the core and raises ``reg_ack``. For a read, ``reg_rdata``
   is valid while ``reg_ack`` is high. After a write its value is not defined.
3. You drop ``reg_req``.
4. The block drops ``reg_ack``. You may raise ``reg_req`` for the next access once ``reg_ack``
   is low.

An access takes about five ``clk_reg`` cycles from ``reg_req`` to ``reg_ack``, and ``reg_ack``
falls about four cycles after ``reg_req`` falls.

Registers
---------

All registers are in the ``clk_core`` domain and are 32 bits wide. ``reg_addr`` is a word
address. Unused addresses, unused words of a master's block and the blocks of masters at or
above ``N_MASTERS`` read 0 and ignore writes. Writable fields read back as written, and unused
bits read 0. Every register is reset by ``rst_core_n`` and not by ``rst_reg_n``.

.. list-table:: Global registers
   :header-rows: 1
   :widths: 8 12 16 12 10 42

   * - Address
     - Name
     - Field
     - Reset
     - Access
     - Meaning
   * - 0x000
     - ID
     - [31:0]
     - 0x52510A00
     - RO
     - Constant
   * - 0x001
     - CONTROL
     - [0] enable
     - 0
     - RW
     - 1: the filter outputs drive urgency and limit, except for masters with MODE.override
       set
   * -
     -
     - [1] restart
     - 0
     - RW, self-clearing
     - Write 1 to arm every master at the next phase 255, so that its next close (phase
       *C_m* of the following round) is a restart close. Reads 1 until the phase 255 at which
       it arms. Writing 0 does not cancel a pending restart.
   * - 0x002
     - STATUS
     - [15:0] saturated
     - 0
     - RO
     - Bit *m*: the integrator of master *m* clipped at its last update. Bits of masters at or
       above ``N_MASTERS`` read 0. A read of STATUS sends a one-cycle read strobe inside the
       core, which A0 does not use.
   * -
     -
     - [31:16]
     - 0
     - RO
     - Read 0 in A0. B0 adds the sticky saturation bit at [16].
   * - 0x003
     - SUBWINDOW
     - [7:0] phase, [23:8] subwindow_count
     - 0
     - RO
     - Sampled when the read reaches the core
   * - 0x004
     - GEOMETRY
     - [4:0] ``N_MASTERS``, [12:8] SLOT
     - 0x0000150C
     - RO
     - Constant (12 masters, slot of 21 cycles)

Frame tracker *k* (0 to 3) has a block of 8 words at 0x020 + 8 *k* + *j*. Words 5 to 7 of
each block are unused.

.. list-table:: Registers of frame tracker *k*
   :header-rows: 1
   :widths: 5 16 20 8 8 43

   * - *j*
     - Name
     - Fields
     - Reset
     - Access
     - Meaning
   * - 0
     - FRAME_CONTROL
     - [0] enable, [7:4] master
     - 0
     - RW
     - enable: track the frame of ``frame_start[k]`` for master *master*. A master field at or
       above ``N_MASTERS`` names no master.
   * - 1
     - FRAME_TARGET
     - [19:0] frame_target
     - 0
     - RW
     - Beats of 32 bytes that the master must receive in one frame
   * - 2
     - FRAME_PERIOD
     - [24:0] frame_period
     - 0
     - RW
     - Cycles of ``clk_core`` in one frame
   * - 3
     - FRAME_EXPECTED
     - [19:0] expected
     - 0
     - RO
     - Pro-rated target since the last frame start, sampled when the read reaches the core
   * - 4
     - FRAME_SERVED
     - [19:0] served
     - 0
     - RO
     - Beats admitted since the last frame start, sampled when the read reaches the core

Master *m* has a block of 16 words at 0x100 + 16 *m* + *k*.

.. list-table:: Registers of master *m*
   :header-rows: 1
   :widths: 5 14 27 12 7 35

   * - *k*
     - Name
     - Fields
     - Reset
     - Access
     - Meaning
   * - 0
     - MODE
     - [0] frame, [2:1] frame_select, [3] override, [4] latency_enable
     - 0
     - RW
     - frame: align the window to ``frame_start[frame_select]``. override: use STATIC even
       with CONTROL.enable set. latency_enable: add the latency term to the error.
   * - 1
     - TARGET
     - [12:0] target
     - 0
     - RW
     - Beats of 32 bytes per full window of 2048 cycles, pro-rated while the window fills
   * - 2
     - LATENCY
     - [9:0] latency_target, [19:16] latency_shift
     - 0
     - RW
     - Target cycles per read, and the shift of the latency excess
   * - 3
     - GAIN
     - [3:0] gain_mult, [11:8] gain_shift
     - 0
     - RW
     - Gain = gain_mult / 2^gain_shift. The reset gain of 0 holds the integrator.
   * - 4
     - QUANT
     - [3:0] urgency_base, [11:8] urgency_shift, [21:16] limit_base, [27:24] limit_shift
     - 0x08200800
     - RW
     - Quantizer bases and steps (urgency base 0, shift 8, limit base 32, shift 8)
   * - 5
     - STATIC
     - [3:0] static_urgency, [13:8] static_limit
     - 0x00002000
     - RW
     - Static urgency (0) and limit (32). The limit is clamped to 1 to 32 where it is used.
   * - 8
     - OUTPUT
     - [3:0] urgency, [13:8] limit, [19:16] filter_urgency, [29:24] filter_limit, [30] hold,
       [31] saturated
     - 0x20002000
     - RO
     - Urgency and limit in use, the filter's own outputs, the hold-off and saturation flags
   * - 9
     - INTEGRATOR
     - [31:0]
     - 0
     - RO
     - 16-bit signed integrator, sign-extended
   * - 10
     - WINDOW_BEATS
     - [12:0] beats, [19:16] fill
     - 0
     - RO
     - Window sum of beats, and the sub-windows in the window (0 to 8)
   * - 11
     - WINDOW_COUNT
     - [11:0] requests, [27:16] completions
     - 0
     - RO
     - Window sums of admitted requests and of completed reads
   * - 12
     - WINDOW_LATENCY
     - [22:0] latency
     - 0
     - RO
     - Window sum of read latencies in cycles

Urgency and limit in use
------------------------

Each master's urgency and limit in use are registered every cycle:

- ``use_static = !CONTROL.enable | MODE.override``
- ``urgency = use_static ? static_urgency : filter_urgency``
- ``limit = use_static ? clamp(static_limit, 1, 32) : filter_limit``

A write of STATIC, MODE or CONTROL reaches the urgency and limit in use two cycles after the core
performs it, which is before ``reg_ack`` rises. After reset, with CONTROL.enable at 0, every
master runs at urgency 0 and limit 32. CONTROL.enable does not stop the filter, which keeps
updating its own outputs.

Regulation schedule
-------------------

A free-running 8-bit phase counts the cycles of a round of 256. Phase 0 is the cycle that
begins with the fourth edge after ``rst_core_n`` rises, with ``scan_mode`` low, and
``subwindow_count`` increments when the phase wraps from 255 to 0. SLOT is 256 / ``N_MASTERS``
rounded down, 21 at 12 masters. Master *m* closes its sub-window in the cycle with phase
*C_m* = *m* x SLOT, so at 12 masters phases 232 to 255 carry no close. A sub-window of master *m*
runs from one close cycle (included) to the next (excluded), and a window is the last eight
sub-windows.

The first close of every master after a core reset, and after an armed restart, is a restart
close. After a core reset the first phase 0 carries no close, so master 0's first close, a
restart close, is at the next phase 0. The filter state of master *m* (window sums, fill,
integrator, flags and filter outputs) changes at the end of cycle *C_m* + 14, and its urgency
and limit in use at the end of *C_m* + 15. Values read between *C_m* + 16 and the next close are
stable.

Admission and latency events reach the regulator one cycle after they leave their source, and
an event seen in the close cycle belongs to the new sub-window. At the ports, a request counts
in the sub-window in which it was admitted, and a read's latency in the sub-window in which its
last beat was accepted on ``sch_r``. Traffic within a few cycles of a close may fall on either
side of it, so a check that predicts sums must keep traffic at least 24 cycles from the closes
of the master it affects.

Sub-window accumulation
~~~~~~~~~~~~~~~~~~~~~~~

An admitted request of master *m*, read or write, adds AxLEN + 1 beats and one request. A read
whose last beat is accepted on ``sch_r`` adds one completion and its latency in cycles. At most
one event of each kind arrives per cycle, so no accumulator can overflow.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Sub-window width
     - Bound per sub-window
     - Window sum width
   * - beats
     - 10
     - 512
     - 13
   * - requests
     - 9
     - 256
     - 12
   * - completions
     - 9
     - 256
     - 12
   * - latency
     - 20
     - 256 x 4095
     - 23

A read's latency is 3 plus the cycles from its handshake on ``sch_ar`` to the handshake of its
last beat on ``sch_r``, when the AR was handed over at the first edge it was presented (AR queue
empty and ``sch_arready`` high). Cycles that the AR waits in the south queue add to it. The
figure saturates at 4095, and a read outstanding for 65,536 cycles or more wraps.

Frame restart
~~~~~~~~~~~~~

When a master with MODE.frame set sees ``frame_start[frame_select]`` in a cycle with phase *P*,
its sub-window accumulators restart (events in that cycle count), its window sums and fill
become 0, and its restart phase becomes *P*. A close whose update is still in flight does not
overwrite the restarted window, though its filter update still takes place. A frame start in the
close cycle itself counts as after that close. A master's frame start is seen even while the
master is idle.

Frame tracking
~~~~~~~~~~~~~~

A display or camera master owes a frame's worth of data by the end of each frame, not a steady
rate over 2,048 cycles. A frame tracker holds it to that. Tracker *k* serves the master named in
FRAME_CONTROL *k* and restarts at ``frame_start[k]``. While it is enabled, the filter takes that
master's bandwidth error from the tracker and not from the window (step 5 of the filter), so a
shortfall is carried until the master has been repaid or the next frame starts. The master's
window, its WINDOW registers and its latency term go on as before, and MODE.frame still restarts
the window. Masters without a tracker keep the sliding window.

Each tracker keeps two counts. FRAME_SERVED adds AxLEN + 1 for each admitted request of its
master, read or write, and saturates at 2^20 - 1. The event reaches the tracker one cycle after
it leaves its source, as it reaches the regulator. FRAME_EXPECTED is the frame's target
pro-rated by the cycles since the frame start, with a 25-bit remainder that grows by
FRAME_TARGET each cycle and gives one beat each time it passes FRAME_PERIOD. In the cycle *n*
cycles after the one in which the tracker sees its frame start (*n* of 1 or more), the two
counts are::

    expected = min(frame_target, floor(frame_target * (n - 1) / frame_period))
    served   = beats of the master's admission events that reach the tracker in cycles 1 to n - 1

A frame start is seen in the same cycle in which a master with MODE.frame would see it (see
Frame restart). In that cycle both counts and the remainder restart from 0, and an admission
event that arrives in it is not counted. FRAME_TARGET must not exceed FRAME_PERIOD, because no
master can take more than one beat a cycle. An 8 MB frame at 60 Hz is 262,144 beats in
15,625,000 cycles, and at 30 Hz 262,144 beats in 31,250,000 cycles. The widths hold a frame of
up to 32 MB and 35.7 ms.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Frame start on time
     - Both counts restart. A shortfall of the frame that ends is dropped.
   * - Frame start early
     - Both counts restart, and the rest of the old frame's target is dropped.
   * - Frame start late or missed
     - FRAME_EXPECTED stops at FRAME_TARGET, and the shortfall stays until the next frame start
       or until the master is repaid.
   * - FRAME_CONTROL.enable at 0
     - The counts and the remainder hold 0 and the tracker serves no master. Counting starts in
       the cycle after the write that sets enable reaches the core, as if a frame had started
       in the write's cycle.
   * - FRAME_TARGET, FRAME_PERIOD or FRAME_CONTROL.master written while enabled
     - The new values act from the next cycle, and the counts and the remainder are kept, so
       the formula above no longer holds until the next frame start. A FRAME_EXPECTED already
       above a new FRAME_TARGET stays as it is and stops growing.
   * - Two enabled trackers name one master
     - The tracker with the lower *k* feeds the filter. Both count.
   * - CONTROL.restart
     - The trackers keep counting.

Filter arithmetic
~~~~~~~~~~~~~~~~~

The filter runs once at each close of master *m*. It uses the master's TARGET, LATENCY, GAIN,
QUANT and MODE.latency_enable as they stand in its close cycle *C_m*. A write performed later
acts from its next close. ``>>>`` is an arithmetic shift right (toward minus infinity),
``sat_s16(x)`` clips to -32768 to 32767 and ``clamp(x, a, b)`` clips to *a* to *b*. The widths
given never overflow.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - Step
     - Operation
   * - 0
     - Restart close. Discard the sub-window. Window sums and fill become 0 and the restart phase
       *C_m*. Integrator, saturated and hold become 0, ``filter_urgency = clamp(urgency_base, 0,
       15)`` and ``filter_limit = clamp(limit_base, 1, 32)``. No further steps follow.
   * - 1
     - ``f`` is the fill before the close (0 to 8) and ``new`` this sub-window's accumulators.
       ``old`` is the entry written eight closes ago if ``f`` = 8, and 0 otherwise.
   * - 2
     - Window update. ``sum_x = sum_x + new_x - old_x`` for beats, requests, completions and
       latency, and ``fill = min(f + 1, 8)``. The new entry is written to the history at the
       master's pointer, which then advances modulo 8.
   * - 3
     - Span of the window in cycles, 12 bits, 1 to 2048. ``first_len = (C_m - restart_phase) mod
       256``, or 256 when that is 0. ``span = 2048`` if ``f`` = 8, else ``first_len + 256 * f``.
   * - 4
     - Pro-rated target, 13 bits. ``target_now = (target * span) >> 11``.
   * - 5
     - Bandwidth error, 15 bits signed. ``e_bw = target_now - sum_beats``. For a master that
       an enabled frame tracker serves, ``e_bw = sat_s15(expected - served)`` instead, from the
       tracker's counts in the close cycle *C_m*. ``sat_s15(x)`` clips to -16384 to 16383.
   * - 6
     - Latency excess, 24 bits signed. ``e_lat = sum_latency - latency_target *
       sum_completions``.
   * - 7
     - Error, 16 bits signed. ``e = sat_s16(e_bw + (latency_enable ? (e_lat >>> latency_shift) :
       0))``.
   * - 8
     - Gain and integrator, 16 bits signed. ``g = (e * gain_mult) >>> gain_shift``, where ``e *
       gain_mult`` is 20 bits signed. ``raw = integrator + g``, ``integrator = sat_s16(raw)`` and
       ``saturated = (raw != integrator)``.
   * - 9
     - Quantizer. ``u = clamp(urgency_base + (integrator >>> urgency_shift), 0, 15)`` and ``l =
       clamp(limit_base + (integrator >>> limit_shift), 1, 32)``.
   * - 10
     - Hold-off. If hold is set, the filter outputs keep their values and hold clears. Otherwise
       ``raise = (u > filter_urgency) | (l > filter_limit)``, ``filter_urgency = u``,
       ``filter_limit = l`` and ``hold = raise``.

A positive error means that the master received less than its target, or saw more latency than
its target, so urgency and limit rise. The integrator, window and saturation flag update at every
close. Hold-off freezes only the two filter outputs, for the one close after a raise.

Reference vectors
-----------------

The reference model writes the filter cases in ``tests/cases`` (``filter_basic``,
``filter_frame``, ``filter_static``, ``filter_latency``, ``filter_tracker`` and
``frame_deficit``). Line 1 says that the file is
generated, and lines that begin with ``#`` are comments. Every other line is a keyword followed
by decimal numbers, except ``reg``, whose two numbers are hexadecimal. Rounds count from the
restart round (round 0), the round that follows the arming phase 255.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Line
     - Meaning
   * - ``case NAME ROUNDS``
     - Case name, and the rounds after the restart round that it covers
   * - ``masters N SLOT``
     - ``N_MASTERS`` and SLOT of the case. A case generated for another master count does not
       apply to the design and must be generated again for it.
   * - ``offset D``
     - The 3 of the read latency above
   * - ``reg ADDR DATA``
     - Register write, in file order, before the restart
   * - ``restart``
     - Write CONTROL with restart set (and the enable bit that the ``reg`` lines gave) so that
       it reaches the core between phase 32 and 200 of a round
   * - ``traffic R M READS WRITES LATENCY START``
     - In round *R*, from phase *C_m* + START, master *M* issues READS two-beat reads and WRITES
       two-beat writes, interleaved. The scheduler returns each read's first beat in any free
       earlier cycle and its last beat exactly LATENCY cycles after its ``sch_ar`` handshake,
       with ``sch_arready`` high. All of it completes before phase *C_m* + 224.
   * - ``frame R LINE PHASE``
     - ``frame_start[LINE]`` is high at the edge that begins phase PHASE of round *R*, so it is
       driven high in the cycle before
   * - ``expect R M URGENCY LIMIT FURGENCY FLIMIT INTEGRATOR SATURATED HOLD FILL BEATS
       REQUESTS COMPLETIONS LATENCY``
     - State of master *M* after its close in round *R*, as OUTPUT, INTEGRATOR (signed) and the
       WINDOW registers show it from phase *C_m* + 16 of round *R* to phase *C_m* of round
       *R* + 1. Requests of that master admitted from edge *C_m* + 18 of round *R* to edge
       *C_m* + 17 of round *R* + 1 carry URGENCY on AxQOS, and its read and write counts never
       exceed LIMIT.
   * - ``tracker R K EXPECTED SERVED``
     - FRAME_EXPECTED and FRAME_SERVED of tracker *K* in the close cycle of its master in round
       *R*, for the tracker that feeds that master's filter
   * - ``end``
     - End of the case

The cases keep traffic and frame starts at least 24 cycles from every close of the master they
affect, except a frame start placed exactly 4 cycles after a close, which lands while that
close's update is in flight. Frame-mode targets are chosen so that a frame start one to three
cycles off its phase gives the same results. A tracked master's counts are exact to the cycle
of its frame start, so the testbench drives that cycle exactly. Every enabled tracker has a
frame start before the first close after the restart, because the cycle in which the write
that enables it reaches the core is not known at the pins. A last beat that a dropped ``sch_rready`` or a
busy R channel pushes later adds to the latency sum, and the case's expectations then no longer
hold for that master.

Revision B0
-----------

B0 is a metal-only respin of A0 with two changes. Everything else in this document holds for
both revisions. The RTL of B0 is the RTL of A0 with the patch ``eco/b0_rtl.patch`` applied.

Queue pressure
~~~~~~~~~~~~~~

While ``sch_pressure`` is high, a request whose master is at urgency 0 is not admitted. The pin
is registered at every edge, with no reset. A request at the head of its channel is held at
edge *N* + 1 if ``sch_pressure`` was high at edge *N* and the urgency that it would carry on
AxQOS is 0, which is its master's urgency in use in cycle *N* - 1 (see Admission). A
pressure level that falls at edge *N* lets the head be admitted at edge *N* + 1.

A held head is treated as if its channel were empty:

- it takes no tag, credit or count, and its master's counts are unchanged;
- the other channel's head is admitted whenever it can be, at its full rate, and an admission
  of the other channel is not a loss of the held head, so the held head's loss count neither
  grows nor clears (see Admission, the bound of eight losses);
- requests behind it in the same channel wait with it, because each channel is a queue in
  arrival order.

A head is held for as long as pressure stays high and its master stays at urgency 0, without
bound. It is admitted once pressure falls or the filter raises its master's urgency, and the
scheduler must not hold pressure high for longer than the NoC can wait. During a core reset
nothing is admitted, and the pressure register keeps sampling the pin, so the first request
after the reset is held or not by the level at the edge before it.

Sticky saturation bit
~~~~~~~~~~~~~~~~~~~~~

STATUS bit 16 is set in the cycle after any master's integrator saturates and is cleared by a
read of STATUS. The access cycle of a STATUS access is the cycle in which the core performs it
(the cycle in which ``read_data`` is loaded). A read returns the bit as it stands in its access
cycle, which holds every saturation up to the cycle before. The read clears the bit at the end
of the same cycle, but a saturation in that cycle sets it again, so the saturation is returned
by the next read. A write to STATUS neither returns nor clears the bit, and its ``reg_rdata`` is
not defined.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - STATUS[16]
   * - Saturation in cycle *t*, no STATUS access
     - 1 from cycle *t* + 1 on
   * - Read with access cycle *a*, no saturation in *a*
     - Returns the bit of cycle *a*. 0 from cycle *a* + 1.
   * - Read with access cycle *a*, saturation in *a*
     - Returns the bit of cycle *a*. 1 from cycle *a* + 1, and the next read returns 1.
   * - Write to STATUS
     - Unchanged
   * - ``rst_core_n``
     - 0 from the edge at which the core's registers reset
   * - ``rst_reg_n`` alone
     - Unchanged, unless an abandoned STATUS read has its access cycle in the core (see Resets)

A saturation is the one-cycle flag that the filter raises in step 14 of an update that clips
the integrator (step 8 of Filter arithmetic), ``u_regulation.u_loop_filter.integrator_saturated_q``.
In the RTL the change to ``rtl/rq_regs.sv`` is::

    // STATUS read in the access cycle
    logic status_read_next;
    logic sticky_saturated;

    assign status_read_next = access_valid && !access_write && global_space && (word == 4'd2);

    always_ff @(posedge clk) begin
      if (reset) begin
        sticky_saturated <= 1'b0;
      end else begin
        sticky_saturated <= integrator_saturated || (sticky_saturated && !status_read_next);
      end
    end

    // in the read of STATUS
    4'd2: read_data <= {15'd0, sticky_saturated && !access_write, 16'(saturated)};

``status_read_q`` loads ``status_read_next``. In the netlist the read term is an OR of the
existing D net of ``read_data[16]`` with the D net of ``status_read_q`` ANDed with the bit, so a
write to STATUS, which loads ``read_data`` too, returns 0 in bit 16 in both forms.
