// Reedsport-QOS B0 testbench runs

  // An admission at edge A reaches the scheduler port at edge A + 3 while sch_arready and
  // sch_awready stay high
  localparam int ADMIT_TO_PORT = 3;

  // Queue pressure levels, by the first edge that samples each
  longint pressure_from [$];
  bit pressure_level [$];
  longint count_pressure_checks = 0;

  // Drive the pin at a falling edge, so that the next rising edge samples it
  task automatic pressure_set(bit level);
    if (clk_core !== 1'b0)
      fail("queue pressure changed away from a falling edge");
    sch_pressure = level;
    pressure_from.push_back(cycle + 1);
    pressure_level.push_back(level);
  endtask

  function automatic bit pressure_at(longint clock_edge);
    bit level;
    level = 1'b0;
    foreach (pressure_from[k])
      if (pressure_from[k] <= clock_edge)
        level = pressure_level[k];
    return level;
  endfunction

  // Streams of single-beat requests, one master after another
  int stream_ar [$];
  int stream_aw [$];
  int stream_ar_next = 0;
  int stream_aw_next = 0;

  always @(negedge clk_core) begin
    if (rst_core_n && !finished) begin
      if (stream_ar.size() > 0)
        while (ar_pending.size() < 3) begin
          void'(new_read(stream_ar[stream_ar_next % stream_ar.size()], 0));
          stream_ar_next++;
        end
      if (stream_aw.size() > 0)
        while (aw_pending.size() < 3) begin
          void'(new_write(stream_aw[stream_aw_next % stream_aw.size()], 0));
          stream_aw_next++;
        end
    end
  end

  task automatic streams_off();
    stream_ar.delete();
    stream_aw.delete();
  endtask

  // Scheduler handshakes by edge
  bit ar_at [longint];
  bit aw_at [longint];
  int ar_read_at [longint];

  function automatic void collect_handshakes(int read_first, int write_first);
    ar_at.delete();
    aw_at.delete();
    ar_read_at.delete();
    for (int k = read_first; k < read_total; k++)
      if (reads[k].t_sch >= 0) begin
        ar_at[reads[k].t_sch] = 1'b1;
        ar_read_at[reads[k].t_sch] = k;
      end
    for (int k = write_first; k < write_total; k++)
      if (writes[k].t_sch >= 0)
        aw_at[writes[k].t_sch] = 1'b1;
  endfunction

  function automatic bit ar_seen(longint clock_edge);
    return ar_at.exists(clock_edge);
  endfunction

  function automatic bit aw_seen(longint clock_edge);
    return aw_at.exists(clock_edge);
  endfunction

  // Compare the handshakes of one channel with the edges that should carry one
  function automatic void check_edges(bit write, longint from, longint to, longint gap_from, longint gap_to, string what);
    int wrong;
    bit seen;
    bit expected;
    wrong = 0;
    for (longint clock_edge = from; clock_edge <= to; clock_edge++) begin
      seen = write ? aw_seen(clock_edge) : ar_seen(clock_edge);
      expected = !(clock_edge >= gap_from && clock_edge <= gap_to);
      if (seen != expected) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("%s: %s handshake %s at edge %0d, gap expected from %0d to %0d", what, write ? "sch_aw" : "sch_ar",
                         seen ? "present" : "missing", clock_edge, gap_from, gap_to));
      end
    end
    if (wrong == 0)
      note($sformatf("%s: %s handshakes at every edge from %0d to %0d but %0d to %0d", what, write ? "sch_aw" : "sch_ar",
                     from, to, gap_from, gap_to));
  endfunction

  // No request at urgency 0 is admitted at an edge that follows an edge with pressure high
  function automatic void check_pressure_rule(int read_first, int write_first, string what);
    for (int k = read_first; k < read_total; k++)
      if (reads[k].t_sch >= 0 && reads[k].qos == 4'd0) begin
        count_pressure_checks++;
        if (pressure_at(reads[k].t_sch - ADMIT_TO_PORT - 1))
          fail($sformatf("%s: read %0d of master %0d at urgency 0 admitted at edge %0d with pressure high at the edge before", what, k,
                         reads[k].master, reads[k].t_sch - ADMIT_TO_PORT));
      end
    for (int k = write_first; k < write_total; k++)
      if (writes[k].t_sch >= 0 && writes[k].qos == 4'd0) begin
        count_pressure_checks++;
        if (pressure_at(writes[k].t_sch - ADMIT_TO_PORT - 1))
          fail($sformatf("%s: write %0d of master %0d at urgency 0 admitted at edge %0d with pressure high at the edge before", what, k,
                         writes[k].master, writes[k].t_sch - ADMIT_TO_PORT));
      end
  endfunction

  function automatic int first_read_back(int back);
    return read_total > back ? read_total - back : 0;
  endfunction

  function automatic int first_write_back(int back);
    return write_total > back ? write_total - back : 0;
  endfunction

  function automatic int ar_count(longint from, longint to);
    int seen;
    seen = 0;
    for (longint clock_edge = from; clock_edge <= to; clock_edge++)
      if (ar_seen(clock_edge))
        seen++;
    return seen;
  endfunction

  function automatic int aw_count(longint from, longint to);
    int seen;
    seen = 0;
    for (longint clock_edge = from; clock_edge <= to; clock_edge++)
      if (aw_seen(clock_edge))
        seen++;
    return seen;
  endfunction

  task automatic wait_read_at_scheduler(int index, int limit, string what);
    int waited;
    waited = 0;
    while (reads[index].t_sch < 0 && waited < limit && !finished) begin
      @(negedge clk_core);
      waited++;
    end
    if (reads[index].t_sch < 0)
      fail($sformatf("%s: read %0d not at the scheduler after %0d cycles", what, index, limit));
  endtask

  task automatic wait_write_at_scheduler(int index, int limit, string what);
    int waited;
    waited = 0;
    while (writes[index].t_sch < 0 && waited < limit && !finished) begin
      @(negedge clk_core);
      waited++;
    end
    if (writes[index].t_sch < 0)
      fail($sformatf("%s: write %0d not at the scheduler after %0d cycles", what, index, limit));
  endtask

  task automatic wait_noc_read(int index, int limit, string what);
    int waited;
    waited = 0;
    while (reads[index].t_noc < 0 && waited < limit && !finished) begin
      @(negedge clk_core);
      waited++;
    end
    if (reads[index].t_noc < 0)
      fail($sformatf("%s: read %0d not taken on noc_ar after %0d cycles", what, index, limit));
  endtask

  task automatic wait_noc_write(int index, int limit, string what);
    int waited;
    waited = 0;
    while (writes[index].t_noc < 0 && waited < limit && !finished) begin
      @(negedge clk_core);
      waited++;
    end
    if (writes[index].t_noc < 0)
      fail($sformatf("%s: write %0d not taken on noc_aw after %0d cycles", what, index, limit));
  endtask

  task automatic pressure_done(string what);
    if (sch_pressure)
      pressure_set(1'b0);
    streams_off();
    wait_idle(3000, what);
    restore_statics();
  endtask

  // Pressure toggled under traffic
  task automatic test_pressure();
    int widths [6];
    longint high_from [6];
    int read_first;
    int write_first;
    int read_mark;
    longint from;
    longint low_from;
    longint ended;
    int held [4];
    int writes_held [3];
    int seen;

    // Pulses of w edges must remove exactly w admissions, ADMIT_TO_PORT + 1 edges later
    phase("pressure: urgency-0 reads at one a cycle, pressure high for 1, 2, 3, 5, 8 and 13 edges");
    profile_quiet();
    widths = '{1, 2, 3, 5, 8, 13};
    stream_ar = '{0, 1, 2, 3};
    wait_cycles(60);
    read_first = first_read_back(8);
    from = cycle;
    foreach (widths[k]) begin
      wait_cycles(30);
      high_from[k] = cycle + 1;
      pressure_set(1'b1);
      wait_cycles(widths[k]);
      pressure_set(1'b0);
    end
    wait_cycles(40);
    collect_handshakes(read_first, write_total);
    check_edges(1'b0, from, high_from[0] - 1, 0, -1, "pressure low");
    foreach (widths[k])
      check_edges(1'b0, high_from[k] - 10, high_from[k] + widths[k] + 25, high_from[k] + ADMIT_TO_PORT + 1,
                  high_from[k] + widths[k] + ADMIT_TO_PORT, $sformatf("pressure for %0d edges", widths[k]));
    check_pressure_rule(read_first, write_total, "pressure pulses");

    // Writes at urgency 5 take every admission while the urgency-0 reads are held
    phase("pressure: urgency-0 reads held for 200 edges while urgency-5 writes keep one a cycle");
    for (int m = 4; m < 8; m++)
      set_static(m, 5, LIMIT_MAX);
    stream_aw = '{4, 5, 6, 7};
    wait_cycles(60);
    read_first = first_read_back(8);
    write_first = first_write_back(8);
    high_from[0] = cycle + 1;
    pressure_set(1'b1);
    wait_cycles(200);
    low_from = cycle + 1;
    pressure_set(1'b0);
    wait_cycles(40);
    collect_handshakes(read_first, write_first);
    seen = ar_count(high_from[0] + ADMIT_TO_PORT + 1, low_from + ADMIT_TO_PORT);
    if (seen != 0)
      fail($sformatf("pressure: %0d urgency-0 reads reached the scheduler while pressure was high", seen));
    check_edges(1'b1, high_from[0] + ADMIT_TO_PORT + 1, low_from + ADMIT_TO_PORT, 0, -1, "writes under pressure");
    seen = ar_count(low_from + ADMIT_TO_PORT + 1, low_from + ADMIT_TO_PORT + 9);
    if (seen != 1)
      fail($sformatf("pressure: %0d reads in the 9 edges after the fall, the held head expected", seen));
    check_pressure_rule(read_first, write_first, "writes under pressure");

    // A held head keeps every request behind it, of any master, in its own channel
    phase("pressure: reads of masters 0 and 8 interleaved, master 0 held at urgency 0");
    stream_aw.delete();
    set_static(8, 5, LIMIT_MAX);
    stream_ar = '{0, 8};
    wait_cycles(60);
    read_first = first_read_back(8);
    high_from[0] = cycle + 1;
    pressure_set(1'b1);
    wait_cycles(100);
    low_from = cycle + 1;
    pressure_set(1'b0);
    wait_cycles(40);
    collect_handshakes(read_first, write_total);
    seen = ar_count(high_from[0] + ADMIT_TO_PORT + 1, low_from + ADMIT_TO_PORT);
    if (seen > 1 || (seen == 1 && (!ar_seen(high_from[0] + ADMIT_TO_PORT + 1)
                                   || reads[ar_read_at[high_from[0] + ADMIT_TO_PORT + 1]].master != 8)))
      fail($sformatf("pressure: %0d reads passed the held head of master 0", seen));
    check_edges(1'b0, low_from + 1, low_from + 30, low_from + 1, low_from + ADMIT_TO_PORT, "release of the held head");
    check_pressure_rule(read_first, write_total, "interleaved reads");

    // Raising the master's urgency releases its head while pressure stays high
    phase("pressure: master 2 held, then raised to urgency 4 and lowered again under pressure");
    stream_ar = '{2};
    wait_cycles(40);
    read_first = first_read_back(8);
    pressure_set(1'b1);
    wait_cycles(40);
    read_mark = count_sch_ar;
    wait_cycles(30);
    if (count_sch_ar != read_mark)
      fail("pressure: master 2 at urgency 0 admitted under pressure");
    set_static(2, 4, LIMIT_MAX);
    ended = cycle;
    collect_handshakes(read_first, write_total);
    seen = ar_count(ended - 20, ended - 1);
    if (seen < 20)
      fail($sformatf("pressure: %0d reads of master 2 in the last 20 cycles of its urgency write", seen));
    set_static(2, 0, LIMIT_MAX);
    ended = cycle;
    wait_cycles(40);
    collect_handshakes(read_first, write_total);
    seen = ar_count(ended + ADMIT_TO_PORT + 1, cycle);
    if (seen != 0)
      fail($sformatf("pressure: %0d reads of master 2 after its urgency returned to 0", seen));
    low_from = cycle + 1;
    pressure_set(1'b0);
    wait_cycles(20);
    collect_handshakes(read_first, write_total);
    check_edges(1'b0, low_from + 1, low_from + 18, low_from + 1, low_from + ADMIT_TO_PORT, "master 2 after the fall");
    check_pressure_rule(read_first, write_total, "urgency under pressure");
    streams_off();
    wait_idle(600, "urgency under pressure");
    restore_statics();

    // A held head takes no count: the limit admits exactly its lines once pressure falls
    phase("pressure: held reads of master 1 at limit 2");
    set_static(1, 0, 2);
    r_mode = R_DIRECTED;
    pressure_set(1'b1);
    read_mark = count_sch_ar;
    foreach (held[k])
      held[k] = new_read(1, 1);
    wait_cycles(150);
    expect_count("reads of master 1 at the scheduler under pressure", count_sch_ar - read_mark, 0);
    low_from = cycle + 1;
    pressure_set(1'b0);
    wait_cycles(40);
    expect_count("reads of master 1 after the fall, limit 2", reads_at_scheduler(held[0], 4), 2);
    if (reads[held[0]].t_sch != low_from + ADMIT_TO_PORT + 1 || reads[held[1]].t_sch != low_from + ADMIT_TO_PORT + 2)
      fail($sformatf("pressure: held reads reached sch_ar at %0d and %0d, expected %0d and %0d", reads[held[0]].t_sch,
                     reads[held[1]].t_sch, low_from + ADMIT_TO_PORT + 1, low_from + ADMIT_TO_PORT + 2));
    for (int k = 0; k < 4; k++) begin
      directed_returns.push_back(2 * held[k]);
      directed_returns.push_back(2 * held[k] + 1);
    end
    wait_idle(600, "held reads");
    r_mode = R_INORDER;

    phase("pressure: held writes of master 5 at limit 1");
    set_static(5, 0, 1);
    b_mode = B_HOLD;
    pressure_set(1'b1);
    foreach (writes_held[k])
      writes_held[k] = new_write(5, 0);
    wait_cycles(150);
    expect_count("writes of master 5 at the scheduler under pressure", writes_at_scheduler(writes_held[0], 3), 0);
    expect_count("W beats taken for held writes", writes[writes_held[0]].w_noc, 0);
    low_from = cycle + 1;
    pressure_set(1'b0);
    wait_cycles(40);
    expect_count("writes of master 5 after the fall, limit 1", writes_at_scheduler(writes_held[0], 3), 1);
    if (writes[writes_held[0]].t_sch != low_from + ADMIT_TO_PORT + 1)
      fail($sformatf("pressure: held write reached sch_aw at %0d, expected %0d", writes[writes_held[0]].t_sch, low_from + ADMIT_TO_PORT + 1));
    b_mode = B_INORDER;
    wait_idle(600, "held writes");
    restore_statics();

    // Random traffic with pressure toggled at random, every admission checked against the rule
    phase("pressure: random traffic of all urgencies, pressure toggled at random");
    traffic_on();
    rready_pct = 100;
    read_first = read_total;
    write_first = write_total;
    for (int m = 0; m < MASTERS; m++)
      if (m % 3 != 0)
        set_static(m, rnd_range(1, 15), rnd_range(4, 32));
    for (int k = 0; k < 40; k++) begin
      pressure_set(chance(50));
      wait_cycles(rnd_range(1, 60));
    end
    gen_mode = GEN_OFF;
    pressure_set(1'b0);
    wait_idle(3000, "random traffic under pressure");
    check_pressure_rule(read_first, write_first, "random traffic");
    note($sformatf("pressure: %0d admissions at urgency 0 checked against the pressure level", count_pressure_checks));
    pressure_done("pressure");
  endtask

  // The held head's loss count neither grows nor clears while it is held
  task automatic losses_trial(bit write, int losses, int offset, string what);
    int index;
    longint eligible;
    longint low_from;
    longint expected;
    int read_first;
    int write_first;

    read_first = first_read_back(8);
    write_first = first_write_back(8);
    if (losses == 0)
      pressure_set(1'b1);
    wait_cycles(10);
    index = write ? new_write(9, 0) : new_read(0, 0);
    if (write)
      wait_noc_write(index, 100, what);
    else
      wait_noc_read(index, 100, what);

    // Let the head lose the given number of times, then hold it
    if (losses > 0) begin
      eligible = (write ? writes[index].t_noc : reads[index].t_noc) + offset;
      if (eligible + losses - 2 < cycle)
        fail($sformatf("%s: head eligible at %0d, too early to raise pressure", what, eligible));
      wait_until(eligible + losses - 2);
      pressure_set(1'b1);
    end
    wait_cycles(120);
    if ((write ? writes[index].t_sch : reads[index].t_sch) >= 0)
      fail($sformatf("%s: the held head reached the scheduler under pressure", what));
    low_from = cycle + 1;
    pressure_set(1'b0);
    wait_cycles(30);
    collect_handshakes(read_first, write_first);

    // The other channel keeps one a cycle while the head is held, and the head goes after its remaining losses
    expected = low_from + LOSSES_MAX - losses + ADMIT_TO_PORT + 1;
    check_edges(!write, low_from - 100, low_from + 20, expected, expected, what);
    if ((write ? writes[index].t_sch : reads[index].t_sch) != expected)
      fail($sformatf("%s: head at the scheduler at edge %0d, expected %0d after %0d more losses", what,
                     write ? writes[index].t_sch : reads[index].t_sch, expected, LOSSES_MAX - losses));
    else
      note($sformatf("%s: head at the scheduler %0d edges after the fall", what, expected - low_from));
    check_pressure_rule(read_first, write_first, what);
  endtask

  task automatic test_pressure_losses();
    int index;
    int offset;

    // Find the edge at which a lone read at the head first competes
    phase("pressure_losses: an urgency-0 read against urgency-5 writes, without pressure");
    profile_quiet();
    for (int m = 4; m < 8; m++)
      set_static(m, 5, LIMIT_MAX);
    stream_aw = '{4, 5, 6, 7};
    wait_cycles(60);
    index = new_read(0, 0);
    wait_read_at_scheduler(index, 100, "read against writes");
    offset = int'(reads[index].t_sch - reads[index].t_noc) - LOSSES_MAX - ADMIT_TO_PORT;
    note($sformatf("pressure_losses: the read waited %0d edges from noc_ar, so it competes from %0d edges after it",
                   reads[index].t_sch - reads[index].t_noc, offset));
    if (reads[index].t_sch - reads[index].t_noc > LOSSES_MAX + REQUEST_PATH)
      fail("pressure_losses: the read waited longer than eight losses");

    phase("pressure_losses: read held with 0 to 7 losses while writes keep one a cycle");
    for (int losses = 0; losses < LOSSES_MAX; losses++)
      losses_trial(1'b0, losses, offset, $sformatf("read held after %0d losses", losses));

    // The same on the write channel
    phase("pressure_losses: write held while urgency-5 reads keep one a cycle");
    stream_aw.delete();
    wait_idle(600, "writes before the swap");
    stream_ar = '{4, 5, 6, 7};
    wait_cycles(60);
    index = new_write(9, 0);
    wait_write_at_scheduler(index, 100, "write against reads");
    offset = int'(writes[index].t_sch - writes[index].t_noc) - LOSSES_MAX - ADMIT_TO_PORT;
    losses_trial(1'b1, 0, offset, "write held after 0 losses");
    losses_trial(1'b1, 3, offset, "write held after 3 losses");
    losses_trial(1'b1, 7, offset, "write held after 7 losses");
    pressure_done("pressure_losses");
  endtask

  // Pressure across a core reset
  task automatic reset_release_trial(bit high, int fall, longint expected, string what, output longint seen);
    int index;
    longint released;

    // Hold pressure through the reset and drop it a given number of edges after the release
    @(negedge clk_core);
    rst_core_n = 1'b0;
    flush_models();
    if (high != sch_pressure)
      pressure_set(high);
    wait_cycles(12);
    rst_core_n = 1'b1;
    released = cycle;
    phase0_cycle = cycle + 4;
    urgency_reset(cycle);
    reset_limits();
    index = new_read(3, 0);
    if (high) begin
      wait_until(released + fall - 1);
      pressure_set(1'b0);
    end
    wait_read_at_scheduler(index, 200, what);
    seen = reads[index].t_sch - released;
    if (expected >= 0 && seen != expected)
      fail($sformatf("%s: first read at sch_ar %0d edges after the release, expected %0d", what, seen, expected));
    else
      note($sformatf("%s: first read at sch_ar %0d edges after the release", what, seen));
    wait_idle(200, what);
  endtask

  task automatic test_pressure_reset();
    int index;
    int write_index;
    int read_first;
    int write_first;
    longint low_from;
    longint quiet;
    longint seen;

    // Reset with traffic in flight and heads held
    phase("pressure_reset: core reset under traffic with pressure high");
    profile_quiet();
    traffic_on();
    set_static(3, 6, LIMIT_MAX);
    wait_cycles(200);
    pressure_set(1'b1);
    wait_cycles(100);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    flush_models();
    gen_mode = GEN_OFF;
    wait_cycles(30);
    rst_core_n = 1'b1;
    phase0_cycle = cycle + 4;
    urgency_reset(cycle);
    reset_limits();
    profile_quiet();
    read_first = read_total;
    write_first = write_total;

    // Master 3 is back at urgency 0, so its first requests wait for the fall
    index = new_read(3, 1);
    write_index = new_write(3, 1);
    wait_cycles(100);
    expect_count("reads at the scheduler after the reset under pressure", reads_at_scheduler(index, 1), 0);
    expect_count("writes at the scheduler after the reset under pressure", writes_at_scheduler(write_index, 1), 0);
    if (reads[index].t_noc < 0 || writes[write_index].t_noc < 0)
      fail("pressure_reset: the first requests after the reset were not taken on the NoC port");
    low_from = cycle + 1;
    pressure_set(1'b0);
    wait_idle(200, "first requests after the reset");
    if (reads[index].t_sch != low_from + ADMIT_TO_PORT + 1 || writes[write_index].t_sch != low_from + ADMIT_TO_PORT + 2)
      fail($sformatf("pressure_reset: read and write at the scheduler at %0d and %0d, expected %0d and %0d", reads[index].t_sch,
                     writes[write_index].t_sch, low_from + ADMIT_TO_PORT + 1, low_from + ADMIT_TO_PORT + 2));
    check_pressure_rule(read_first, write_first, "after the reset");

    // The level at the edge before the first admission decides, whatever the reset did
    phase("pressure_reset: first read after a reset, pressure falling around its first admission edge");
    reset_release_trial(1'b0, 0, -1, "pressure low through the reset", quiet);
    for (int fall = int'(quiet) - ADMIT_TO_PORT - 3; fall <= int'(quiet) - ADMIT_TO_PORT + 2; fall++)
      reset_release_trial(1'b1, fall, fall + 1 > quiet - ADMIT_TO_PORT ? fall + 1 + ADMIT_TO_PORT : quiet,
                          $sformatf("pressure low from edge %0d after the release", fall), seen);
    pressure_done("pressure_reset");
  endtask

  // Sticky saturation bit
  localparam real REG_PERIOD_NS = 10.0;
  longint core_edges = 0;
  realtime core_edge_time = 0;
  realtime core_edge_period = 0;
  longint access_offset = 0;

  always @(posedge clk_core) begin
    core_edges++;
    if (core_edge_time > 0)
      core_edge_period = $realtime - core_edge_time;
    core_edge_time = $realtime;
  end

  // First core edge after a time, numbered as cycle numbers them
  function automatic longint core_edge_after(realtime at);
    return core_edges + longint'($floor((at - core_edge_time) / core_edge_period)) + 1;
  endfunction

  // The port passes a request on a whole number of clk_reg edges after the edge that samples
  // reg_req, and the core performs it a whole number of core edges after that
  int access_reg_edges = 0;

  function automatic longint access_after(realtime sampled);
    return core_edge_after(sampled + access_reg_edges * REG_PERIOD_NS) + access_offset;
  endfunction

  // Read at the clk_reg edge whose access cycle falls nearest a target cycle
  task automatic timed_read(logic [9:0] address, longint target, output logic [31:0] data, output longint access,
                            output realtime sampled);
    longint first;
    longint second;
    int waited;
    forever begin
      @(posedge clk_reg);
      first = access_after($realtime + REG_PERIOD_NS);
      second = access_after($realtime + 2 * REG_PERIOD_NS);
      if ((first >= target ? first - target : target - first) <= (second >= target ? second - target : target - second))
        break;
    end
    access = first;
    sampled = $realtime + REG_PERIOD_NS;
    @(negedge clk_reg);
    reg_req <= 1'b1;
    reg_we <= 1'b0;
    reg_addr <= address;
    reg_wdata <= '0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 400);
    if (reg_ack !== 1'b1)
      fail($sformatf("timed read of %03h got no acknowledge", address));
    data = reg_rdata;
    @(negedge clk_reg);
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 400);
    count_reg_accesses++;
    @(negedge clk_core);
  endtask

  // Learn the access cycle of a read from the phase that SUBWINDOW returns
  localparam int CALIBRATION_READS = 8;

  task automatic calibrate_access();
    logic [31:0] data;
    longint access;
    realtime sampled [CALIBRATION_READS];
    longint seen [CALIBRATION_READS];
    bit steady;
    access_reg_edges = 0;
    access_offset = 0;
    for (int k = 0; k < CALIBRATION_READS; k++) begin
      timed_read(REG_SUBWINDOW, cycle + 40 + 7 * k, data, access, sampled[k]);
      seen[k] = access + longint'((int'(data[7:0]) - phase_of(access) + 256) % 256);
    end

    // Find the clk_reg edge after which the core offset is the same for every read
    for (int edges = 0; edges < 4; edges++) begin
      access_reg_edges = edges;
      access_offset = seen[0] - core_edge_after(sampled[0] + edges * REG_PERIOD_NS);
      steady = 1'b1;
      for (int k = 1; k < CALIBRATION_READS; k++)
        if (seen[k] - core_edge_after(sampled[k] + edges * REG_PERIOD_NS) != access_offset)
          steady = 1'b0;
      if (steady)
        break;
    end
    if (!steady)
      fail("sticky: no fixed delay from the clk_reg edge that samples reg_req to the access cycle");
    else
      note($sformatf("sticky: a read reaches the core %0d core edges after the first core edge after the clk_reg edge %0d periods after the one that samples reg_req",
                     access_offset, access_reg_edges));
  endtask

  task automatic saturate_once(int master);
    reg_write(master_reg(master, K_GAIN), 32'h0000_000F);
    wait_cycles(600);
    reg_write(master_reg(master, K_GAIN), 32'h0);
    wait_cycles(300);
  endtask

  task automatic expect_sticky(bit expected, string what);
    logic [31:0] data;
    reg_read(REG_STATUS, data);
    if (data[16] !== expected || data[31:17] !== 15'h0)
      fail($sformatf("sticky: %s: STATUS %08h, bit 16 expected %0d", what, data, expected));
  endtask

  // Sweep the access cycle of a STATUS read across master 1's saturation, which the filter
  // flags in cycle C_m + 14 of its update
  localparam int SATURATION_STEP = 14;
  int trial_access [$];
  bit trial_set [$];
  bit trial_first [$];
  bit trial_second [$];

  task automatic sticky_sweep(bit set_before, int trials, longint saturation_phase);
    logic [31:0] data;
    logic [31:0] again;
    longint access;
    longint base;
    realtime sampled;
    for (int k = 0; k < trials; k++) begin
      base = phase0_cycle + 256 * (round_of(cycle) + 1) + saturation_phase;
      timed_read(REG_STATUS, base + (k % 3) - 1, data, access, sampled);
      reg_read(REG_STATUS, again);
      trial_access.push_back(int'(access - base));
      trial_set.push_back(set_before);
      trial_first.push_back(data[16]);
      trial_second.push_back(again[16]);
    end
  endtask

  task automatic test_sticky();
    logic [31:0] data;
    int low;
    int high;
    int hits;
    int exact;
    int wrong;
    bit first;
    bit second;

    phase("sticky: forced saturation of master 3, then two reads");
    profile_quiet();
    expect_sticky(1'b0, "after reset");
    reg_write(master_reg(3, K_TARGET), 32'h1FFF);
    saturate_once(3);
    reg_expect(master_reg(3, K_INTEGRATOR), '1, 32'h0000_7FFF, "INTEGRATOR at its bound");
    expect_sticky(1'b1, "first read after the saturation");
    expect_sticky(1'b0, "second read");
    expect_sticky(1'b0, "third read");

    phase("sticky: writes to STATUS while the bit is set");
    saturate_once(3);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'h0);
    expect_sticky(1'b1, "read after two writes");
    expect_sticky(1'b0, "read after the clearing read");

    phase("sticky: register reset alone while the bit is set");
    saturate_once(3);
    @(posedge clk_reg);
    #0.7;
    rst_reg_n = 1'b0;
    repeat (5) @(posedge clk_reg);
    #0.9;
    rst_reg_n = 1'b1;
    expect_sticky(1'b1, "read after a register reset");
    expect_sticky(1'b0, "read after the clearing read");

    phase("sticky: core reset while the bit is set");
    saturate_once(3);
    core_reset_pulse(20);
    wait_cycles(20);
    expect_sticky(1'b0, "read after a core reset");
    reg_expect(REG_STATUS, '1, 32'h0, "STATUS after a core reset");

    // Master 1 saturates at every close, so each round's read can meet it
    phase("sticky: STATUS reads swept across master 1's saturation, bit clear before");
    calibrate_access();
    reg_write(master_reg(1, K_TARGET), 32'h1FFF);
    reg_write(master_reg(1, K_GAIN), 32'h0000_000F);
    wait_cycles(256 * 4);
    reg_read(REG_STATUS, data);
    reg_read(REG_STATUS, data);
    sticky_sweep(1'b0, 20, SLOT + SATURATION_STEP);

    phase("sticky: the same sweep with the bit set by master 0 in each round");
    reg_write(master_reg(0, K_TARGET), 32'h1FFF);
    reg_write(master_reg(0, K_GAIN), 32'h0000_000F);
    wait_cycles(256 * 4);
    sticky_sweep(1'b1, 25, SLOT + SATURATION_STEP);

    // A read returns the saturations before its access cycle, and the next read those from it on
    low = -1000;
    high = 1000;
    foreach (trial_access[k])
      if (!trial_set[k]) begin
        if (trial_first[k] && trial_access[k] < high)
          high = trial_access[k];
        if (!trial_first[k] && trial_access[k] > low)
          low = trial_access[k];
      end
    if (low + 1 != high) begin
      fail($sformatf("sticky: the sweep did not find the saturation cycle, reads at %0d returned 0 and at %0d returned 1", low, high));
    end else begin
      hits = 0;
      exact = 0;
      wrong = 0;
      foreach (trial_access[k]) begin
        first = trial_set[k] || trial_access[k] > low;
        second = trial_access[k] <= low;
        if (trial_access[k] == low && trial_set[k])
          exact++;
        if (trial_access[k] == low)
          hits++;
        if (trial_first[k] != first || trial_second[k] != second) begin
          wrong++;
          fail($sformatf("sticky: read at %0d against a saturation at %0d, bit %s before: returned %0d then %0d, expected %0d then %0d",
                         trial_access[k], low, trial_set[k] ? string'("set") : string'("clear"), trial_first[k], trial_second[k], first, second));
        end
      end
      note($sformatf("sticky: saturation in cycle C_1 + %0d, %0d of %0d reads met it in their access cycle, %0d of them with the bit set",
                     SATURATION_STEP + low, hits, trial_access.size(), exact));
      if (low != 0)
        fail($sformatf("sticky: bit 16 set by the saturation from cycle C_1 + %0d, C_1 + %0d expected", SATURATION_STEP + low + 1,
                       SATURATION_STEP + 1));
      $display("FIGURE sticky_access_hits %0d", exact);
      if (exact == 0)
        fail("sticky: no read with the bit set met the saturation in its access cycle");
    end
    reg_write(master_reg(0, K_GAIN), 32'h0);
    reg_write(master_reg(1, K_GAIN), 32'h0);
    reg_write(master_reg(0, K_TARGET), 32'h0);
    reg_write(master_reg(1, K_TARGET), 32'h0);
    reg_write(master_reg(3, K_TARGET), 32'h0);
  endtask

  // Each frame tracker counts only its own master's beats, and none for a master field at or
  // above MASTERS
  localparam logic [9:0] REG_TRACKER_BASE = 10'h020;
  localparam int TRACKER_PASSES = 3;
  localparam int TRACKER_MASTERS [TRACKER_PASSES][4] = '{'{4, 5, 6, 7}, '{0, 15, 0, 12}, '{12, 0, 13, 0}};
  localparam int TRAFFIC_MASTERS [8] = '{10, 4, 0, 5, 11, 6, 0, 7};

  task automatic test_tracker_masters();
    int beats [16];
    int master;
    int expected;
    logic [31:0] data;

    for (int pass = 0; pass < TRACKER_PASSES; pass++) begin
      phase($sformatf("tracker_masters: trackers 0 to 3 on masters %0d, %0d, %0d and %0d", TRACKER_MASTERS[pass][0],
                      TRACKER_MASTERS[pass][1], TRACKER_MASTERS[pass][2], TRACKER_MASTERS[pass][3]));
      profile_quiet();
      for (int k = 0; k < 4; k++) begin
        reg_write(REG_TRACKER_BASE + 10'(8 * k + 2), 32'h0100_0000);
        reg_write(REG_TRACKER_BASE + 10'(8 * k), {24'h0, 4'(TRACKER_MASTERS[pass][k]), 4'h1});
      end

      // Issue one- and two-beat reads and writes, with masters 0, 10 and 11 the busiest
      for (int m = 0; m < 16; m++)
        beats[m] = 0;
      for (int k = 0; k < 40; k++) begin
        master = TRAFFIC_MASTERS[(k + pass) % 8];
        if (k % 3 == 0) begin
          void'(new_write(master, k % 4 == 0 ? 0 : 1));
          beats[master] += k % 4 == 0 ? 1 : 2;
        end else begin
          void'(new_read(master, k % 5 == 0 ? 0 : 1));
          beats[master] += k % 5 == 0 ? 1 : 2;
        end
        wait_cycles(3);
      end
      wait_idle(600, "tracker traffic");

      // Compare each tracker's count, then stop it so that the next pass starts from 0
      for (int k = 0; k < 4; k++) begin
        master = TRACKER_MASTERS[pass][k];
        expected = master < MASTERS ? beats[master] : 0;
        reg_read(REG_TRACKER_BASE + 10'(8 * k + 4), data);
        if (data !== 32'(expected))
          fail($sformatf("tracker %0d on master %0d served %0d beats, expected %0d", k, master, data, expected));
        else
          note($sformatf("tracker %0d on master %0d served %0d beats", k, master, data));
      end
      for (int k = 0; k < 4; k++)
        reg_write(REG_TRACKER_BASE + 10'(8 * k), 32'h0);
    end
  endtask
