Bench faults
============

Three checks of the bench had passed on every run but had never been seen to fail on a bad
design: the register reset case of ``test=reset_write`` with reset skew, the stream rate of
``test=starve`` and the check of ``test=same_line`` that the other master's write is served
between the two reads. Each now has a bad design, a patch in ``tests/cases/``, which sign-off's
faults check applies to a copy of the project before it runs the bench.

The reset fault restores the register reset without its two retiming flops and the command
capture at every idle edge, and makes the request flop take the reset one ``clk_reg`` edge after
the others. The request level then goes out for one edge with the command that the host had half
cleared, and the core writes master 3's GAIN. The stream fault makes the scheduler port stop
issuing reads for 16 cycles after each ``sch_rready`` drop, so that the in-order stream runs dry
while buffered lines retire. The write fault holds a write head for up to 128 cycles while any
read is outstanding, so that master 5's write reaches the scheduler only after both reads of the
line have been served.

Each patch was first applied to a scratch worktree with its own build, and the one bench run
that should catch it was run alone. The faults check then ran on commit 0372286::

    signoff run signoff/reedsport_qos.toml --only faults --out build/so-faults -j 3
    PASS  faults       3 of 3 items passed, 266 s

Its clean copy passed the bench, 16 of 16 items in 130 s. The lines that caught each fault:

.. list-table::
   :header-rows: 1

   * - Fault
     - Without it
     - With it
   * - ``reset_write_skew``
     - ``test=resets,reset_write`` passes
     - ``register reset 1 edges after the request: master 3 GAIN: register 133 reads 00000c00,
       expected 00000506``, and the same wrong write in four of the 36 core releases
   * - ``starve_stream``
     - 188 beats in 200 cycles with 12 drops, and 558 in 600 with 42 drops
     - ``display stream: the stream ran below one beat per cycle`` (175 beats in 200 cycles,
       9 drops), and the same for the master 0 stream (546 in 600, 15 drops)
   * - ``same_line_write``
     - the two reads saw 0 and 1 writes in both trials
     - ``the write was not served between the two reads`` in both trials (0 and 0 writes)

Sign-off names the first run that failed. For ``same_line_write`` that is the workload run
(``workload drain: 0 reads and 6157 writes still open after 3000 cycles``), because the fault
holds writes in every run with reads outstanding. The ``same_line`` line above is from the same
copy, and ``test=copy`` fails there too. The whole sign-off has not been run since the faults
were added.

The due-read bound's 176-cycle term got a phase of its own in ``test=starve``. Display's line 1
falls due behind ten masters' complete lines while master 0 returns in order, and one beat of
display's line 2 returns at sixteen offsets after a buffered beat of master 7 is delivered. The
line was delivered 142 to 144 cycles after it was due at every offset
(``bench_starve_own_beat_wait_max`` 144), with one later beat and 232 cycles below its bound of
376. No offset cost the display a turn, for the reason given in *Reedsport-QOS interface*, Read
latency, so the term stays derived and untested.

To see the phase's check fail once, a scratch copy left a master out of arbitration for 511
cycles after a write to its buffer behind a complete head. That patch is not kept. The phase
then failed at every offset:

.. code-block:: text

    ERROR [9195] read 3597 of master 1 waited 943 cycles for delivery after its last beat returned, with 2 later beats of its master returned meanwhile
