Timing audit time: cause and time-outs
======================================

Release 1.0's ``make signoff`` was run again from a clean clone on a 15-core, 47 GB host. A0's
run failed there. The timing audit of func SS (``timing/func/SS/audit.log``) had not finished
when its 60-minute time-out ran out. The checks that read that audit then failed with it:
clocks, sdc, constrained and exceptions. The record check failed as well, because it found none
of the four figures that the audit gives. B0's audit finished on that host in about 55 minutes.
This record finds where the audit spends its time, and rules in or out the candidates that
belong to the design and its constraints.

What was run
------------

1. **The audit itself, timed step by step.** This was the audit script that sign-off wrote for
   A0's release run at 70aa5ab (in ``build/signoff/reedsport_qos/timing/func/SS/``). A copy
   outside the repository was run by hand, on the same layout and extraction, with the same
   single thread. The copy printed the time after each of its steps, and after each port search
   that took longer than 0.5 s. It ran on the 15-core host from 01:15 to 01:56 UTC. For most of that
   time one to four other jobs ran beside it: the sessions of run 2, a layout run and the
   project's checks.
   Its table of facts is byte for byte that of the release run, once the checkout path is
   replaced.
2. **Single-port searches under variants of the func SDC.** A draft of
   ``scripts/port_search_time.tcl``, with the same searches, timed ``find_timing_paths`` from ten
   input ports and to three output ports, on the release run's layout and SS extraction. Each
   variant ran in its own single-threaded session, four at a time (v4 alone, after the others):

   - v0: the committed SDC;
   - v1: the core period written as 1066.667 ps in place of 1066.67;
   - v2: no exceptions at all, so no reset, crossing or hold-removal exception;
   - v3: without the reset ports' ``set_max_delay``;
   - v4: v1, with the port delays counted from the clock (``-clock``) in place of the
     mean-arrival reference pin.

3. **The committed script on the committed SDC.** ``scripts/port_search_time.tcl`` itself, run
   alone at 02:02 UTC on v0, gave 0.82 to 1.00 s for each search from a port, 0 to 16 ms for each
   search to a port, and 49 s for the first full timing.

Where the time goes
-------------------

The steps of the audit as timed in run 1, in seconds from the start:

.. list-table::
   :header-rows: 1

   * - Step
     - Time, s
     - Share
   * - Read Liberty, the database and the extraction; apply the SDC, whose port budgets need the
       clock arrival at every register
     - 191
     - 8%
   * - First full timing, register data pins, SDC read-back, unconstrained endpoints
     - 45
     - 2%
   * - Census before the exceptions: paths between each pair of clocks
     - 76
     - 3%
   * - Census before the exceptions: each port traced on its own
     - 829
     - 34%
   * - What each exception covers (10 exceptions)
     - 31
     - 1%
   * - Census after the exceptions: paths between each pair of clocks
     - 96
     - 4%
   * - Census after the exceptions: each port traced on its own
     - 1,176
     - 48%
   * - Port registers
     - 21
     - 1%
   * - Whole audit
     - 2,464 (41.1 min)
     -

The audit traces each of the 1,502 ports on its own, once before the exceptions and once after
them. It traces an output with a search *to* the port, which took 0 to 25 ms. It traces an input
with a search *from* the port, and each such search re-times the whole layout's arrivals, about
96,000 instances. That took 1.0 to 1.8 s, even for a port with no path at all. There are 754
inputs. The two censuses made 768 searches over 0.5 s each: 819 s before the exceptions, at 1.07 s
a search, and 1,174 s after them, at 1.53 s. The second census ran while the other jobs were
loading the host. Input ports therefore take 81% of the audit. The rest of it is close to fixed.
In a whole run, the audit shares the host with eight sign-off jobs, so it stretches. In release 1.0's own
release run, on the host of that session, it took 33 minutes (17:59 to 18:32 UTC).

The candidates
--------------

.. list-table::
   :header-rows: 1

   * - Candidate
     - Finding
     - Verdict
   * - Clocks clk_core and clk_reg with no common period, warning STA-1010
     - The core period is written as 1066.67 ps. 75 core periods make 80,000.25 ps against 8
       register periods of 80,000 ps, so the timer finds no common period and warns on every
       search that crosses the two. Written as 1066.667 ps (v1), the warning is gone (0 against
       13 in v0), but a search from a port takes as long as before: 1.0 to 1.5 s in v1, 1.1 to
       1.5 s in v0. The warning costs no time. It changes no path either, because every path
       between the two clocks is bounded by its own ``set_max_delay -ignore_clock_latency``.
     - Ruled out as the cause. The exact period was not taken for this release. Synthesis reads
       the SDC, and with 1066.667 ps it gave another netlist, 74,641 standard cells against 74,574
       (``make final`` in a separate build, stopped after synthesis and detailed placement).
       That would mean a new layout. The period waits for the next layout.
   * - Paths between the clocks that no crossing constraint covers
     - Before the exceptions, 34 endpoints in clk_reg are reached from clk_core and 1,052 in
       clk_core from clk_reg. Covered by the crossing exceptions: 1 endpoint for the request
       synchronizer, 1,051 for the command bus, 2 for the acknowledge and reset synchronizers and
       32 for the read data, which adds up to 34 and 1,052. After the exceptions, each pair is
       still timed, under its bound.
     - Ruled out: every crossing has its bound.
   * - Large object lists in the exceptions
     - The largest are the command bus (``write_q``, ``address_q``, ``wdata_q``) and the reset
       ports' bound, which covers 5,527 endpoints through the synchronizers' clear arcs.
       Searches without any exception (v2), and without the reset bound (v3), took 0.8 to 1.5 s
       and 1.0 to 1.5 s.
     - Ruled out.
   * - The mean-arrival reference pin of the port delays
     - With ``-clock`` in place of ``-reference_pin`` (v4), searches took 0.9 to 1.5 s.
     - Ruled out. The reference pin is sign-off's rule for port budgets, in any case.

The cause is the number of input ports, 754, which the specification sets, times one whole-layout
re-timing for each input in each census. The SDC and the exceptions have no measurable part in it.
No constraint was changed: every crossing keeps its bound, and no port budget, derate or
uncertainty moved.

The fix: time-outs
------------------

Both sign-off configurations now set ``patience = 3``. The comment above it gives the audit's
measured time. Every tool gets three times its time-out, so the audit gets 180 minutes. Alone, it
takes 41 minutes on the 15-core host. In a whole run there, A0's took more than 60 minutes and
B0's about 55. At 180 minutes, either run's audit takes at most half of its time-out, unless a
whole run stretches it past 90 minutes. The time after the change, from release 1.0.1's release run on the same 15-core host
(runs/release_1.0.1.rst): A0's audit took 36 min 22 s and B0's 37 min 36 s, 20% and 21% of
their 180-minute time-outs. Both runs passed.

Commands
--------

Run 2, for one variant (the Liberty list is that of the audit script)::

    PORT_RUN=build/signoff/reedsport_qos PORT_SDC=<variant SDC> PORT_LIBS="<Liberty files>" \
        openroad -no_splash -no_init -threads 1 -exit scripts/port_search_time.tcl

The variants were copies of ``constraints/reedsport_qos.func.sdc`` outside the repository,
edited as listed above.
