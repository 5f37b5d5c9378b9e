Design review
=============

The plan was reviewed before design work against concrete cases: area and pins against the
floorplan, timing budgets, clocks and power, and the design's own hazards. Every finding below
was shown with a failing case, and the plan was fixed before the RTL was written. The last column
names the test or run that covers the fix. Testbench runs are named as the sign-off command
names them, from their plusargs, and a phase of a run by the line it prints. The ordering models
are named by their file under ``model/murphi`` (``make model``), and the layout checks by their
make target. A B0 test is open until the B0 work begins.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A south W credit is busy for about six cycles (two crossing stages, the queue, the port
       register and the credit's return), so four entries carry at most 0.67 beat per cycle.
       AR and AW are capped the same way.
     - Serious
     - Each south queue has 8 slots, a port register and 8 credits against a 6-cycle round
       trip (*Reedsport-QOS specification*, South queues and credits).
     - ``test=workload``: ``bench_req_per_kcycle`` and ``bench_wbeat_per_kcycle`` at least 999
       with the scheduler ready high. ``admit_credit.m``: no queue overflow, credits conserved.
   * - DR-2
     - Line L of master X is read from the ROB in cycles 0 and 1 while line M becomes next in
       order at edge 0. M's first beat reaches R at edge 3, ahead of L's second beat.
     - Serious
     - The north tracks each master's ROB reads in flight, and a next-in-order beat waits in a
       hold register behind them.
     - ``return_path.m`` (order, with the three-edge ROB read), which catches the bug when it
       is planted. ``test=reorder,seed=3``, phase "ROB retirement against next-in-order
       returns", ``bench_rob_follow_latency_max``.
   * - DR-3
     - A one-cycle drop of ``noc_rready`` sends a next-in-order beat to the ROB, and it reaches R
       at edge 7.
     - Serious
     - A skid in front of the R output register, with two entries for the bound and a third
       for a beat that enters as ``noc_rready`` falls. The bound applies to timed beats, which
       need ``noc_rready`` high.
     - ``return_path.m`` (a timed beat late). ``test=reorder,seed=3``, phase "single-cycle
       noc_rready drops", ``bench_rd_next_stall_latency_max``. ``test=model,seed=5``: the
       model's counterexamples of a beat taken behind a full R queue while ``noc_rready`` was
       low, and of a held beat whose successor goes to the ROB.
   * - DR-4
     - Line L returns early on tag 17 and goes to the ROB, tag 17 is reused by master Y, and at
       retirement RID, RRESP and RLAST are stored nowhere.
     - Serious
     - Each line's NoC ID bits and length (at admission) and each beat's RRESP (with the beat)
       are kept in flops beside the ROB.
     - ``test=random,seed=1`` and ``test=random,seed=2``: error responses, out-of-order and
       interleaved returns, tag reuse, with RID, RRESP and RLAST checked on every beat.
   * - DR-5
     - Master 2's AR becomes the head at urgency 0, pressure rises and the filter raises master 2
       to urgency 4. A copy taken on arrival still reads 0, so the request and the urgent reads
       behind it wait while pressure lasts.
     - Serious
     - Each slice entry's urgency flop is reloaded every cycle from the master's registered
       urgency in use, and AxQOS comes from the same flops, so it follows an urgency change
       two cycles later.
     - ``test=urgency,seed=4`` (A0: AxQOS follows an urgency change under a waiting
       request). B0 pressure gate with an urgency change under pressure: open.
   * - DR-6
     - At 20 masters, slots of 16 cycles need 320 cycles of a 256-cycle sub-window, and a 4-bit
       AxUSER names only 16 masters.
     - Serious
     - ``N_MASTERS`` is 12 to 16, with a slot of 256 / ``N_MASTERS`` cycles. The first synthesis
       count set 12.
     - ``runs/synthesis_count.rst``. Every testbench run at ``N_MASTERS`` = 12, with the
       vectors generated for 12.
   * - DR-7
     - The history memory has no reset, so the first close after a reset or a frame restart
       subtracts a stale or unknown entry, and AxQOS goes unknown in four-state simulation.
     - Serious
     - Each master counts sub-windows written since its reset or restart, and the oldest entry
       counts as zero until eight are written.
     - ``make reset-x`` and ``make reset-x-netlist``, four-state from an unknown start (no
       control output unknown after reset), and ``make bench-sim``, the testbench in four
       states. ``test=filter`` and ``test=frame``: window sums against the reference model,
       with frame restarts.
   * - DR-8
     - A spare flop on master 7's gated leaf misses master 2's saturation while master 7 is
       idle. On a ``clk_reg`` leaf its inputs arrive unsynchronized. B0 cannot mend either.
     - Serious
     - Every spare flop is clocked from the ``clk_core`` net ahead of any gate, with clusters
       reserved beside ``rq_admit`` and ``rq_regs``.
     - ``make check-targets`` (clock net of every spare flop). B0 crossings check: open.
   * - DR-9
     - A pressure flop by the south pin leaves 140 to 250 um of spare buffers inside the
       admission cycle, 220 to 470 ps against a 60 ps reserve.
     - Serious
     - The pressure flop sits in the cluster beside ``rq_admit``, so the crossing falls in the
       input path, and A0 keeps 60 ps of slack in the admit loop.
     - Admit loop slack in ``runs/placement_trial.rst``. B0 timing from ``sch_pressure``: open.
   * - DR-10
     - With its gate off, an idle master's synchronous-reset flops see no edge, and a camera in
       blanking misses its one-cycle ``frame_start``.
     - Minor
     - The gate enable covers the core reset, the restart arm, the selected frame start, the
       close and write-back of the master's slot, and every event of the master.
     - ``test=resets``, phase "core reset with every master idle". ``test=frame``, phase
       "frame start while master 2 idles".
   * - DR-11
     - A STATUS read completes in the core, and ``rst_reg_n`` then drops the acknowledge, so the
       retry may read a different value.
     - Minor
     - The specification states that an abandoned access may have taken effect in the core.
     - ``test=resets``, phase "register reset alone in mid-access", with an access in the
       first cycle after it.
   * - DR-12
     - Thirty out-of-order lines returned back to back keep one master's ROB written for about
       60 cycles while its complete head line waits.
     - Minor
     - After two such skips ``sch_rready`` drops for one cycle. A retire lane that waits two
       cycles for the R queue requests the same drop.
     - ``return_path.m`` (starvation bound). ``test=reorder,seed=3``, phase "long
       out-of-order burst to each master", ``bench_rob_head_wait_max``. ``test=model,seed=5``:
       a head line in the ROB against in-order traffic, ``bench_rob_starve_wait_max``.
   * - DR-13
     - On a 40 um grid the centre of a square is 40 um from a cluster by wire, and one row of
       clusters leaves band corners 38 um away.
     - Minor
     - Manhattan distance, a pitch of about 30 um, two rows of clusters in each band, and the
       gaps between column pairs blocked.
     - ``make check-targets`` (spare reach), seen to fail on ``tests/cases/targets_bad.def``
       (``make check-targets-bad``).
   * - DR-14
     - Six macros, three 32 um corridors and two gaps make 299.5 um against a 302 um core.
     - Minor
     - The floorplan script derives the corridor width from the core width.
     - ``make check-targets`` in CI (macro positions and orientation).

Second review
-------------

A second reading of the plan against the requirements raised six cases after RTL freeze. Each
was turned into a directed test and run on the design as it stood. Where the test failed, the
design was changed at the cause, and the test is now part of the bench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-15
     - Display's line 1 is complete at the head of its ROB while other masters return in order
       at one beat per cycle, so no R slot is left for a ROB read. A beat held behind its own
       ROB read was found to wait 329 cycles, because the corridor top kept being refilled from
       other masters' ROBs ahead of the hold register.
     - Serious
     - The case as raised was already bounded by the skid and the lane-wait drop. A ready held
       beat now goes before the corridor top, and a due read is delivered within 200 cycles
       plus 176 for each later beat of its own master (*Reedsport-QOS interface*, Read latency).
     - ``test=starve,same_line,copy,arbitration``, phases "starve: ...". A due-read monitor in
       every run, ``bench_rd_due_wait_max``. ``return_path.m`` with the new lane order.
   * - DR-16
     - Two reads of one line with one ARID leave with different tags, the scheduler serves the
       later one first and another master's write between them, so the master sees new data
       and then old data.
     - Serious
     - A rule of the scheduler port: reads of one line are served in arrival order, whatever
       their tags and AxQOS. Holding such reads in the block would put line compares into the
       admission loop.
     - ``test=starve,same_line,copy,arbitration``, phase "same_line: ...", with the scheduler
       model asserting the rule. It fails when the model may break the rule.
   * - DR-17
     - A frame-aligned master's pro-rated target grows through the whole frame while its
       window sum covers 2,048 cycles, so an on-schedule display saturates.
     - None
     - Not a fault as raised. TARGET is a rate per 2,048-cycle window, and pro-rating ends once
       the window holds eight sub-windows, so the target never exceeds TARGET. The related
       weakness, a shortfall that is forgotten after 2,048 cycles, is fixed under R-1.
     - ``test=frame,frame_total,frame_deficit``, phase "frame_total": frames on schedule, one
       starting off the sub-window grid, error exact at every close.
   * - DR-18
     - A DMA master with a 16-line buffer has 32 reads outstanding and its R beats wait for a
       write, which waits for the shared count, while its beat holds ``noc_r`` for every master.
     - Serious
     - Separate read and write counts per master, each compared with the limit.
     - ``test=starve,same_line,copy,arbitration``, phase "copy: ...". ``test=limits``, phase
       with 32 reads and 32 writes at once. ``admit_credit.m``: each count within the limit and
       equal to the lines in flight of its direction.
   * - DR-19
     - Single-beat reads at urgency 1 win every cycle against an AW head at urgency 0, and a
       camera write at urgency 15 waits behind it forever.
     - Serious
     - A channel head that loses eight times while it could be admitted goes first.
     - ``test=starve,same_line,copy,arbitration``, phases "arbitration: ...", with a bound of
       12 cycles from the NoC to the scheduler port.
   * - DR-20
     - ``rst_reg_n`` falls just before the edge that captures a write. Skew on the reset net
       lets the request flop take the request while address or data flops clear, and the core
       writes a wrong register.
     - Serious
     - Each reset synchronizer's output passes two plain flops before any register, so
       assertion is timed too. The register port takes the command at the edge that first
       sees ``reg_req`` and holds it.
     - ``test=resets,reset_write``, phase "reset_write: ...", which fails on the old RTL with
       skew modelled and on the retiming alone. The sign-off fault ``reset_write_skew``
       restores the old register reset and command capture and makes the request flop take
       the reset one ``clk_reg`` edge late, and the bench must fail on it.

Third review
------------

A reading of the signed-off A0 against the requirements, before B0 was cut from it, raised six
findings on A0 (R-1 to R-6) and five on the B0 plan (B-1 to B-5). The B0 findings had to be
settled while A0 could still change, because B0 can add no cell.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - A display master with an 8 MB frame at 60 Hz falls 300 beats behind early in its frame
       while other traffic holds the channel. About 2,048 cycles later its window no longer
       holds the shortfall, and once it catches up part of the way its window error turns
       negative and its urgency falls while it is still behind.
     - Serious
     - Four frame trackers, one for each ``frame_start`` input, count the assigned master's
       beats and the frame's target pro-rated by the cycles since the frame start. The filter
       takes their difference as that master's bandwidth error, so a shortfall is carried to
       the end of the frame (*Reedsport-QOS interface*, Frame tracking).
     - ``test=frame,frame_total,frame_deficit``, phase "frame_deficit": a display 1,024 beats a
       frame of 64 sub-windows falls behind and is repaid at sub-window 37. Its integrator and
       urgency must not fall while it is behind. It fails on the RTL of 03efef6 (10 rules broken,
       ``runs/frame_tracking.rst``). The ``filter_tracker`` vectors hold a tracked master on
       schedule at error 0.
   * - R-2
     - Three bench checks (the reset skew case of ``test=reset_write``, the stream rate of
       ``test=starve`` and the write between two reads of ``test=same_line``) had never been
       seen to fail, and no test drove the per-beat term of the due-read bound.
     - Minor
     - Each check has a bad design under ``tests/cases`` that sign-off's faults check applies
       before it runs the bench. The per-beat term could not be reached by any traffic that was
       tried, and the interface specification says it is derived and untested.
     - Faults ``reset_write_skew``, ``starve_stream`` and ``same_line_write``
       (``runs/bench_faults.rst``). ``test=starve``, phase with a due read behind later own
       beats, ``starve_own_beat_wait_max`` 144 against 376.
   * - R-3
     - Spare reach was measured to each cluster's centre, while a cluster's cells spread over 6
       to 26 um. Measured to the farthest cell of the nearest cluster, the worst point of the
       layout of 03efef6 was 37.5 um from a spare, against 30 um.
     - Serious
     - Each cluster is packed into two abutting rows (6.8 um wide at most) and fixed before
       global placement, with 86 clusters in place of 80. The layout check measures every point
       to the farthest cell of the nearest cluster.
     - ``make checks`` (spare reach, cluster size), which fails on the layout of 03efef6.
       ``runs/spare_clusters.rst``.
   * - R-4
     - The outline was derived before the second review's RTL, and the frame trackers add
       about 2,900 cells, so utilization drifts above 56%.
     - Minor
     - The outline is derived once more from the routed area of the final RTL at 56.0% and
       3:2, and stays fixed from there on, B0 included.
     - ``runs/outline.rst``, ``make checks`` (utilization, aspect).
   * - R-5
     - The run records gave no worst paths, did not say where the 3,569 hold buffers sit, and
       reported a rise of the memories' power from 39.7 to 71.7 mW without a cause.
     - Minor
     - The ten worst setup and hold paths of the final run are in its record. No hold buffer
       serves a memory path. Three quarters serve input ports whose minimum delay is 0. The tree
       now hangs each memory on the nearby tree net whose measured arrival comes closest to the
       planned lead; on the final layout the lead is 9 to 75 ps at SS, and no memory path is
       among the worst hold paths. The memory power did not rise,
       because the earlier figure came from a stopped run that summed Liberty power alone.
     - ``make worst-paths``, ``runs/hold_repair.rst``, ``runs/memory_power.rst``
   * - R-6
     - The admission model kept one count per master, while the RTL keeps a read count and a
       write count.
     - Minor
     - The model keeps both counts. Two configurations finish within the five-minute cap.
     - ``admit_credit.m`` and its write configuration (``make model``)
   * - B-1
     - With a gate on one channel's admit only, a held urgency-0 AR head stays eligible to the
       arbiter. Eight AW admissions set its loss flag, after which neither channel admits while
       pressure stays high.
     - Serious
     - B0 gates each slice entry's valid flag where admission reads it, ahead of the head
       select, so both admits and the loss counts see a held head as an empty channel.
     - B0 run with an urgency-0 AR head held and steady AW traffic (open until B0's bench runs).
       Equivalence of B0's netlist with the patched RTL.
   * - B-2
     - The plan allowed 470 ps of wire and buffers on the ``sch_pressure`` input against 554.7 ps
       less driver, derate, setup and clock offset, about 14 ps short.
     - Moderate
     - Measured on the routed A0: two spare BUFx4 cells bring the pin to the pressure flop
       beside admission, and the path has over 300 ps of setup slack at SS. No second flop
       and no added cycle.
     - ``make eco-b0-timing``, ``runs/b0_trial.rst``
   * - B-3
     - A zero detect selected by the head pointer and then gated puts about four gates (155 ps)
       into the admit loop against its 60 ps reserve.
     - Serious
     - Each entry's blocked term comes from its urgency flops and the pressure flop, and only
       an OR2 after the entry's valid flop is in series.
     - ``make eco-b0-timing``: admit loop reserve left after the gate
   * - B-4
     - With the sticky bit set by master 0, master 1 saturates in the STATUS access cycle. The
       read returns 1, and the plan's clear in the next cycle drops master 1's event, so the next
       read returns 0.
     - Moderate
     - The bit is cleared by the read strobe of the access cycle, and a saturation in that
       cycle wins (*Reedsport-QOS interface*, Sticky saturation bit).
     - B0 run with a saturation in the access cycle (open until B0's bench runs)
   * - B-5
     - ``read_data`` loads on reads and writes of STATUS alike, while the plan's gate used the
       read strobe, so a plain RTL change and the ECO differ on a write while the bit is set.
     - Moderate
     - Bit 16 is the sticky bit ANDed with not-write, in the RTL and in the netlist. The exact
       RTL change is in the interface specification.
     - Equivalence of B0's netlist with the patched RTL, and a B0 run that writes STATUS while
       the bit is set
