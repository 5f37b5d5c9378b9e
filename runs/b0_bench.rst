B0 bench runs
=============

B0's design file runs the A0 tests and five tests of its own, joined into the twelve runs of
the A0 file, on a bench built with ``BENCH_B0``. That define makes ``test=registers`` expect bit
16 of STATUS to be set after its saturations. Every other A0 check is unchanged, and the bench
drives ``sch_pressure`` low in every A0 test. The runs below were made with ``python3
tb/run_bench.py --design design_b0.json`` after ``make rtl-b0``, on three threads.

Queue pressure
--------------

``test=pressure`` streams urgency-0 reads at one a cycle and raises pressure for 1, 2, 3, 5, 8
and 13 edges. Each pulse removed exactly the ``sch_ar`` handshakes from 4 edges after the first
edge that sampled it high to 3 edges after the last, as a held admission at edge *N* + 1 and the
three edges from admission to the port predict. With urgency-5 writes beside the reads, every
edge of a 200-edge hold carried a write, and none a read. A held read of master 0 held back the
reads of master 8 behind it. Raising master 2's urgency released its head under pressure, and
lowering it again held the next one. Held reads of a master at limit 2 took no count, so exactly
two went out at the fall, at the first two edges, and a write at limit 1 likewise. A random
phase checked 1,168 admissions at urgency 0 against the level at the edge before each.

``test=pressure_losses`` holds an urgency-0 head while the other channel keeps one request a
cycle at urgency 5. A read held after 0 to 7 losses reached ``sch_ar`` 12 to 5 edges after the
fall, so it took exactly its remaining losses and the hold neither added losses nor cleared
them. Writes held after 0, 3 and 7 losses did the same. In every trial the other channel lost
only the one edge at which the head went.

``test=pressure_reset`` resets the core under traffic with pressure high. After the release
master 3 is at urgency 0 again, and its first read and write waited for the fall and then went
at the first two edges. With pressure low through the reset, the first read after the release
reached ``sch_ar`` 10 edges after it. With pressure falling from edge 4 to 9 after the release,
it reached it after 10, 10, 10, 11, 12 and 13 edges, so the level at the edge before its first
admission decided.

Sticky saturation bit
---------------------

``test=sticky`` saturates master 3 and reads STATUS bit 16 as 1, then 0 and 0. Two writes to
STATUS, and a register reset alone, left it set, and a core reset cleared it. The access cycle
of a read is found from SUBWINDOW reads: the core performs a read two core edges after the first
core edge that follows the ``clk_reg`` edge one period after the one that samples ``reg_req``.
Master 1 then saturates in every round, and 45 reads are each placed at the ``clk_reg`` edge
whose access cycle lies nearest the saturation, 20 with the bit clear and 25 with the bit set by
master 0 earlier in the round. The saturation fell in cycle *C*\ :sub:`1` + 14. Four reads met it
in their access cycle, three of them with the bit set (``bench_sticky_access_hits`` 3), and each
returned 1 and then 1 on the next read.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - B0 RTL
     - A0 RTL, same bench
   * - ``test=pressure``
     - pass
     - ``pressure for 1 edges: sch_ar handshake present at edge 148, gap expected from 148 to
       148``, and the same for every pulse
   * - ``test=pressure_losses``
     - pass
     - ``read held after 0 losses: the held head reached the scheduler under pressure``
   * - ``test=pressure_reset``
     - pass
     - ``reads at the scheduler after the reset under pressure: 1, expected 0``
   * - ``test=sticky``
     - pass
     - ``first read after the saturation: STATUS 00000000, bit 16 expected 1``
   * - ``test=registers``
     - pass
     - ``STATUS bit 16 is 0 after saturations, 1 expected``

The A0 column was run on an unoptimized build of the same bench with ``BENCH_B0`` and A0's RTL.

Three scratch copies of the B0 RTL, not kept, showed the new checks failing. The first gated only
the admit term, so the held head still counted losses, and took the sticky clear from the read
strobe one cycle after the access. ``test=pressure`` then failed with ``writes under pressure:
sch_aw handshake missing at edge 920``, ``test=pressure_losses`` with ``read held after 0
losses: sch_aw handshake missing at edge 659``, and ``test=sticky`` with ``read at 0 against a
saturation at 0, bit clear before: returned 0 then 0, expected 0 then 1``. The second inverted
the frame trackers' master compare, and ``test=tracker_masters`` failed with ``tracker 3 of
master 7 served 19 beats, expected 10``. The third inverted only the compare with master 0, the
mutant described below, and the same test failed with ``tracker 1 on master 15 served 18 beats,
expected 0`` and ``tracker 0 on master 0 served 0 beats, expected 18``.

Sign-off
--------

The bench, coverage and mutant checks ran twice on B0's configuration::

    signoff run signoff/reedsport_qos_b0.toml --only lock,design,bench,coverage,mutants --out build/so-b0tb -j 4

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - c059f85
     - fe9d534
   * - Bench runs passed
     - all
     - 12 of 12
     - 12 of 12
   * - Line coverage
     - 90%
     - 99.619% (1047 of 1051)
     - 99.619% (1047 of 1051)
   * - Branch coverage
     - 90%
     - 98.661% (442 of 448)
     - 98.661% (442 of 448)
   * - Mutants caught, all
     - 26 of 30
     - 29 of 30
     - 30 of 30
   * - Mutants caught, control
     - 14 of 20
     - 20 of 20
     - 20 of 20

The survivor of the first run inverted tracker 3's compare with master 0 (``if (master ==
4'(m))`` in ``rq_frame_tracker``, the iteration for master 0). A later master's compare overrides
it, so it shows only when the tracker serves master 0, which it then never counts, or a master
field of 12 or more, for which it counts master 0. ``test=tracker_masters`` now covers both, and
joins the model run. The lock check had nothing to compare (N/A), and the note that the mutant
proofs were not tried concerns survivors, of which the second run had none. The twelve runs of
the second run took 24.0 s together in sign-off's own build, the longest being
``test=frame,frame_total`` (6.7 s) and ``test=registers,sticky`` (6.3 s).

A0's own design file, with the revised ``test=registers``, passed all twelve runs on A0's RTL in
18.5 s.

Not checked
-----------

The pressure rule is checked from the port edges only while ``sch_arready`` and
``sch_awready`` stay high, because an admission reaches the port a fixed three edges later only
then. A STATUS read abandoned by a register reset is not run, since either outcome is allowed.
