// Reedsport-QOS testbench runs

  localparam int SLOT = 256 / MASTERS;
  localparam int HEAD_WAIT_BOUND = 32;

  function automatic int phase_of(longint at);
    return int'((at - phase0_cycle) % 256);
  endfunction

  function automatic longint round_of(longint at);
    return (at - phase0_cycle) / 256;
  endfunction

  function automatic longint next_phase(int target);
    longint at;
    at = cycle + longint'((target - phase_of(cycle) + 256) % 256);
    if (at <= cycle)
      at += 256;
    return at;
  endfunction

  task automatic wait_until(longint at);
    while (cycle < at && !finished)
      @(negedge clk_core);
  endtask

  task automatic phase(string text);
    note($sformatf("phase: %s", text));
  endtask

  task automatic restore_statics();
    for (int m = 0; m < MASTERS; m++)
      if (urgency_now(m) != 0 || static_limit[m] != LIMIT_MAX)
        set_static(m, 0, LIMIT_MAX);
  endtask

  // Sustained 50/50 workload with the loop filter on
  task automatic test_workload();
    longint start;
    longint stop;
    longint requests;
    longint write_beats;
    longint read_beats;
    longint window;

    phase("workload: traffic starts, loop filter programmed under load");
    profile_quiet();
    r_latency_min = 6;
    r_latency_max = 6;
    b_latency_min = 3;
    b_latency_max = 3;
    gen_mode = GEN_WORKLOAD;
    qos_checked = 1'b0;
    // Set each target a little above the master's share of two beats per cycle
    for (int m = 0; m < MASTERS; m++) begin
      reg_write(master_reg(m, K_TARGET), 32'(4096 / MASTERS + 8));
      reg_write(master_reg(m, K_GAIN), 32'h0000_0201);
      reg_write(master_reg(m, K_QUANT), 32'h0318_0402);
    end
    reg_write(REG_CONTROL, 32'h1);
    wait_cycles(500);

    phase("workload: measuring 10000 cycles");
    start = cycle;
    requests = count_sch_ar + count_sch_aw;
    write_beats = count_sch_w;
    read_beats = count_noc_r;
    wait_cycles(10000);
    stop = cycle;
    window = stop - start;
    requests = count_sch_ar + count_sch_aw - requests;
    write_beats = count_sch_w - write_beats;
    read_beats = count_noc_r - read_beats;

    phase("workload: draining");
    gen_mode = GEN_OFF;
    wait_idle(3000, "workload drain");
    $display("FIGURE req_per_kcycle %0d", requests * 1000 / window);
    $display("FIGURE wbeat_per_kcycle %0d", write_beats * 1000 / window);
    $display("FIGURE rbeat_per_kcycle %0d", read_beats * 1000 / window);
    $display("FIGURE rd_next_latency_max %0d", next_latency_max);
    if (count_next_beats == 0)
      fail("workload measured no next-in-order beat");
    note($sformatf("workload window %0d cycles from %0d: %0d requests, %0d write beats, %0d read beats", window, start, requests, write_beats, read_beats));
  endtask

  // Random traffic with backpressure, errors and tag reuse
  task automatic random_phase(string name, int cycles, int ready_pct, int gap_pct, int error_pct);
    phase(name);
    gen_mode = GEN_RANDOM;
    gen_low_master = 0;
    gen_high_master = MASTERS - 1;
    gen_len_two_pct = 50;
    gen_read_pct = 50;
    ar_gap_pct = gap_pct;
    aw_gap_pct = gap_pct;
    w_gap_pct = gap_pct;
    rready_pct = ready_pct;
    bready_pct = ready_pct;
    sch_arready_pct = ready_pct;
    sch_awready_pct = ready_pct;
    sch_wready_pct = ready_pct;
    r_mode = R_RANDOM;
    r_gap_pct = gap_pct;
    r_latency_min = 0;
    r_latency_max = 60;
    r_error_pct = error_pct;
    r_interleave = chance(70);
    b_mode = B_RANDOM;
    b_latency_min = 0;
    b_latency_max = 30;
    b_error_pct = error_pct;
    wait_cycles(cycles);
  endtask

  task automatic test_random();
    int master;
    int limits [6] = '{1, 2, 3, 5, 8, 32};

    phase("random: static urgencies and limits");
    for (int k = 0; k < 6; k++) begin
      master = rnd_range(0, MASTERS - 1);
      set_static(master, rnd_range(0, 15), limits[rnd_range(0, 5)]);
    end
    random_phase("random: moderate backpressure", 1500, 75, 15, 15);
    random_phase("random: heavy backpressure", 1500, 30, 30, 25);
    random_phase("random: scheduler bursts, NoC sinks slow", 600, 100, 0, 10);
    rready_pct = 40;
    bready_pct = 40;
    phase("random: urgency changes under traffic");
    for (int k = 0; k < 4; k++) begin
      master = rnd_range(0, MASTERS - 1);
      set_static(master, rnd_range(0, 15), static_limit[master]);
    end
    wait_cycles(600);

    phase("random: draining");
    gen_mode = GEN_OFF;
    rready_pct = 100;
    bready_pct = 100;
    sch_arready_pct = 100;
    sch_awready_pct = 100;
    sch_wready_pct = 100;
    wait_idle(6000, "random drain");
    if (count_error_resp == 0)
      fail("random run returned no error response");
  endtask

  // Reorder: out-of-order returns, long bursts, ROB retirement, rready drops
  task automatic test_reorder();
    int first [32];
    int line [4];
    longint base;
    longint head_ready;
    int head_wait;
    int wait_max;
    int follow_latency;
    int follow_max;
    int follow_checked;
    longint drops;

    // Error responses make every beat kept in a ROB carry its own RRESP
    phase("reorder: out-of-order and interleaved returns to four masters");
    profile_quiet();
    gen_mode = GEN_RANDOM;
    gen_low_master = 0;
    gen_high_master = 3;
    gen_len_two_pct = 80;
    gen_read_pct = 85;
    r_mode = R_RANDOM;
    r_latency_min = 1;
    r_latency_max = 40;
    r_interleave = 1'b1;
    r_error_pct = 30;
    wait_cycles(1500);
    gen_mode = GEN_OFF;
    wait_idle(3000, "out-of-order phase");

    // Head line complete in the ROB while thirty later lines are written to the same ROB
    phase("reorder: long out-of-order burst to each master");
    profile_quiet();
    r_mode = R_DIRECTED;
    r_error_pct = 30;
    wait_max = 0;
    drops = count_rready_drops;
    for (int master = 0; master < MASTERS; master++) begin
      base = count_sch_ar;
      for (int k = 0; k < 32; k++)
        first[k] = new_read(master, 1);
      wait_sch_reads(base + 32, 400, "burst reads");
      directed_returns.push_back(2 * first[1]);
      directed_returns.push_back(2 * first[1] + 1);
      directed_returns.push_back(2 * first[0]);
      directed_returns.push_back(2 * first[0] + 1);
      for (int k = 31; k >= 2; k--) begin
        directed_returns.push_back(2 * first[k]);
        directed_returns.push_back(2 * first[k] + 1);
      end
      wait_idle(2000, "long burst");
      head_ready = reads[first[0]].t_del[1];
      if (reads[first[1]].t_ret[1] > head_ready)
        head_ready = reads[first[1]].t_ret[1];
      head_wait = int'(reads[first[1]].t_del[1] - head_ready);
      if (head_wait > wait_max)
        wait_max = head_wait;
      if (head_wait > HEAD_WAIT_BOUND)
        fail($sformatf("master %0d: complete head line waited %0d cycles behind ROB writes", master, head_wait));
    end
    $display("FIGURE rob_head_wait_max %0d", wait_max);
    note($sformatf("bursts: head lines waited at most %0d cycles, %0d sch_rready drops", wait_max, count_rready_drops - drops));

    // Swapped pairs keep each head line in the ROB while the next pair writes it, over every line
    phase("reorder: swapped pairs to each master, two laps of its ROB, noc_rready at 60%");
    profile_quiet();
    r_mode = R_DIRECTED;
    rready_pct = 60;
    for (int master = 0; master < MASTERS; master++)
      for (int block = 0; block < 4; block++) begin
        base = count_sch_ar;
        for (int k = 0; k < 16; k++)
          first[k] = new_read(master, 1);
        wait_sch_reads(base + 16, 200, "pair reads");
        for (int k = 0; k < 16; k += 2) begin
          directed_returns.push_back(2 * first[k + 1]);
          directed_returns.push_back(2 * first[k + 1] + 1);
          directed_returns.push_back(2 * first[k]);
          directed_returns.push_back(2 * first[k] + 1);
        end
        wait_idle(400, "swapped pairs");
      end
    rready_pct = 100;

    // ROB retirement interleaved with next-in-order returns
    phase("reorder: ROB retirement against next-in-order returns, gap 0 to 7");
    follow_max = 0;
    follow_checked = 0;
    for (int gap = 0; gap < 8; gap++) begin
      base = count_sch_ar;
      for (int k = 0; k < 4; k++)
        line[k] = new_read(7, 1);
      wait_sch_reads(base + 4, 200, "retirement reads");
      directed_returns.push_back(2 * line[1]);
      directed_returns.push_back(2 * line[1] + 1);
      directed_returns.push_back(2 * line[0]);
      directed_returns.push_back(2 * line[0] + 1);
      if (gap > 0)
        directed_returns.push_back(-gap);
      for (int k = 2; k < 4; k++) begin
        directed_returns.push_back(2 * line[k]);
        directed_returns.push_back(2 * line[k] + 1);
      end
      wait_idle(300, "retirement order");
      note($sformatf("gap %0d: line 1 delivered at %0d and %0d, line 2 returned at %0d and delivered at %0d", gap,
                     reads[line[1]].t_del[0], reads[line[1]].t_del[1], reads[line[2]].t_ret[0], reads[line[2]].t_del[0]));

      // Line 1 was in flight from the ROB when line 2 came back, so line 2 follows it by edge 5
      base = reads[line[2]].t_ret[0];
      if (reads[line[1]].t_del[1] > base && reads[line[1]].t_del[1] <= base + 4) begin
        follow_checked++;
        if (reads[line[2]].t_del[0] > base + 5)
          fail($sformatf("gap %0d: line 2 returned at %0d behind ROB reads in flight, delivered at %0d", gap, base, reads[line[2]].t_del[0]));
      end
      for (int k = 2; k < 4; k++)
        for (int beat = 0; beat < 2; beat++) begin
          follow_latency = int'(reads[line[k]].t_del[beat] - reads[line[k]].t_ret[beat]);
          if (follow_latency > follow_max)
            follow_max = follow_latency;
        end
    end
    $display("FIGURE rob_follow_latency_max %0d", follow_max);
    if (follow_checked < 3)
      fail($sformatf("only %0d returns met ROB reads in flight", follow_checked));

    // Single-cycle noc_rready drops
    phase("reorder: single-cycle noc_rready drops on in-order returns");
    profile_quiet();
    gen_mode = GEN_RANDOM;
    gen_low_master = 0;
    gen_high_master = MASTERS - 1;
    gen_len_two_pct = 100;
    gen_read_pct = 100;
    r_mode = R_INORDER;
    r_latency_min = 3;
    r_latency_max = 3;
    r_gap_pct = 35;
    rready_drop_min = 8;
    rready_drop_max = 20;
    stall_bound_checked = 1'b1;
    wait_cycles(2000);
    gen_mode = GEN_OFF;
    wait_idle(2000, "rready drops");
    stall_bound_checked = 1'b0;
    rready_drop_min = 0;
    $display("FIGURE rd_next_stall_latency_max %0d", next_stall_latency_max);
    $display("FIGURE reorder_rd_next_latency_max %0d", next_latency_max);
  endtask

  // Static limits and tag exhaustion
  function automatic int reads_at_scheduler(int from, int count);
    int seen;
    seen = 0;
    for (int k = from; k < from + count; k++)
      if (reads[k].t_sch >= 0)
        seen++;
    return seen;
  endfunction

  function automatic int writes_at_scheduler(int from, int count);
    int seen;
    seen = 0;
    for (int k = from; k < from + count; k++)
      if (writes[k].t_sch >= 0)
        seen++;
    return seen;
  endfunction

  task automatic expect_count(string what, int seen, int expected);
    if (seen != expected)
      fail($sformatf("%s: %0d, expected %0d", what, seen, expected));
    else
      note($sformatf("%s: %0d as expected", what, seen));
  endtask

  task automatic test_limits();
    int read_first;
    int write_first;
    int accepted;

    phase("limits: master 0 at limit 1 on AR, master 5 writes pass on AW");
    profile_quiet();
    set_static(0, 0, 1);
    r_mode = R_HOLD;
    b_mode = B_HOLD;
    read_first = read_total;
    for (int k = 0; k < 3; k++)
      void'(new_read(0, 1));
    write_first = write_total;
    for (int k = 0; k < 6; k++)
      void'(new_write(5, 1));
    wait_cycles(150);
    expect_count("master 0 reads at the scheduler, limit 1", reads_at_scheduler(read_first, 3), 1);
    expect_count("master 5 writes at the scheduler", writes_at_scheduler(write_first, 6), 6);
    expect_count("master 0 outstanding", outstanding[0], 1);
    r_mode = R_INORDER;
    b_mode = B_INORDER;
    wait_idle(600, "limit 1");
    if (outstanding_max[0] != 1)
      fail($sformatf("master 0 reached %0d outstanding, limit 1", outstanding_max[0]));

    phase("limits: master 1 at limit 2 on AW, W held back, master 6 reads pass");
    set_static(1, 0, 2);
    r_mode = R_HOLD;
    b_mode = B_HOLD;
    write_first = write_total;
    for (int k = 0; k < 4; k++)
      void'(new_write(1, 1));
    read_first = read_total;
    for (int k = 0; k < 8; k++)
      void'(new_read(6, 1));
    wait_cycles(150);
    expect_count("master 1 writes at the scheduler, limit 2", writes_at_scheduler(write_first, 4), 2);
    expect_count("master 6 reads at the scheduler", reads_at_scheduler(read_first, 8), 8);
    accepted = 0;
    for (int k = write_first + 2; k < write_first + 4; k++)
      accepted += writes[k].w_noc;
    expect_count("W beats taken for writes waiting at the limit", accepted, 0);
    r_mode = R_INORDER;
    b_mode = B_INORDER;
    wait_idle(600, "limit 2");

    phase("limits: master 2 at limit 32 on reads and on writes at once");
    r_mode = R_HOLD;
    b_mode = B_HOLD;
    read_first = read_total;
    for (int k = 0; k < 34; k++)
      void'(new_read(2, 1));
    write_first = write_total;
    for (int k = 0; k < 34; k++)
      void'(new_write(2, 0));
    wait_cycles(250);
    expect_count("master 2 reads outstanding, limit 32", outstanding_dir[0][2], 32);
    expect_count("master 2 writes outstanding, limit 32", outstanding_dir[1][2], 32);
    r_mode = R_INORDER;
    b_mode = B_INORDER;
    wait_idle(1200, "limit 32");
    set_static(0, 0, LIMIT_MAX);
    set_static(1, 0, LIMIT_MAX);

    phase("limits: all 128 tags in use, the next reads wait");
    r_mode = R_HOLD;
    read_first = read_total;
    for (int k = 0; k < 144; k++)
      void'(new_read(k % MASTERS, k % 2));
    wait_cycles(400);
    expect_count("reads at the scheduler with every tag busy", reads_at_scheduler(read_first, 144), 128);
    wait_cycles(100);
    expect_count("reads at the scheduler 100 cycles later", reads_at_scheduler(read_first, 144), 128);

    phase("limits: tags return one by one and the waiting reads resume");
    r_mode = R_RANDOM;
    r_latency_min = 0;
    r_latency_max = 0;
    r_gap_pct = 60;
    r_interleave = 1'b0;
    wait_idle(3000, "tag exhaustion");
    expect_count("reads completed after tag exhaustion", reads_at_scheduler(read_first, 144), 144);

    // The read's own request leaves the window while it is held, so only its completion remains
    phase("limits: a read held past the range of the latency count");
    r_mode = R_DIRECTED;
    read_first = new_read(3, 0);
    wait_cycles(4300);
    directed_returns.push_back(2 * read_first);
    wait_idle(200, "long read");

    // Read the window after master 3's next close, which is the first that holds the read
    wait_until(next_phase(SLOT * 3));
    wait_cycles(16);
    reg_expect(master_reg(3, K_WINDOW_LATENCY), 32'h007F_FFFF, 32'd4095, "latency of a read held 4300 cycles");
    reg_expect(master_reg(3, K_WINDOW_COUNT), 32'h0FFF_0FFF, 32'h0001_0000, "window count of a read held 4300 cycles");
  endtask

  // Register port
  task automatic check_master_resets(int master);
    reg_expect(master_reg(master, K_MODE), '1, 32'h0, "MODE reset");
    reg_expect(master_reg(master, K_TARGET), '1, 32'h0, "TARGET reset");
    reg_expect(master_reg(master, K_LATENCY), '1, 32'h0, "LATENCY reset");
    reg_expect(master_reg(master, K_GAIN), '1, 32'h0, "GAIN reset");
    reg_expect(master_reg(master, K_QUANT), '1, 32'h0820_0800, "QUANT reset");
    reg_expect(master_reg(master, K_STATIC), '1, 32'h0000_2000, "STATIC reset");
    reg_expect(master_reg(master, K_OUTPUT), '1, 32'h2000_2000, "OUTPUT reset");
    reg_expect(master_reg(master, K_INTEGRATOR), '1, 32'h0, "INTEGRATOR reset");
    reg_expect(master_reg(master, K_WINDOW_BEATS), 32'hFFF0_FFFF, 32'h0, "WINDOW_BEATS reset");
    reg_expect(master_reg(master, K_WINDOW_COUNT), '1, 32'h0, "WINDOW_COUNT reset");
    reg_expect(master_reg(master, K_WINDOW_LATENCY), '1, 32'h0, "WINDOW_LATENCY reset");
  endtask

  task automatic check_unused(logic [9:0] address);
    reg_write(address, 32'hFFFF_FFFF);
    reg_expect(address, '1, 32'h0, "unused address");
  endtask

  localparam logic [31:0] WRITABLE_MASK [6] = '{32'h0000_001F, 32'h0000_1FFF, 32'h000F_03FF, 32'h0000_0F0F, 32'h0F3F_0F0F, 32'h0000_3F0F};
  localparam logic [31:0] WRITABLE_RESET [6] = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0820_0800, 32'h0000_2000};

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] again;
    longint started;
    int masters [3];
    logic [31:0] written [16][6];

    phase("registers: global reset values");
    reg_expect(REG_ID, '1, ID_VALUE, "ID");
    reg_expect(REG_CONTROL, '1, 32'h0, "CONTROL reset");
    reg_expect(REG_STATUS, '1, 32'h0, "STATUS reset");
    reg_expect(REG_GEOMETRY, 32'h0000_1F1F, {19'h0, 5'(SLOT), 3'h0, 5'(MASTERS)}, "GEOMETRY");
    started = cycle;
    reg_read(REG_SUBWINDOW, data);
    if (int'(data[7:0]) != phase_of(started) && ((int'(data[7:0]) - phase_of(started) + 256) % 256) > cycle - started)
      fail($sformatf("SUBWINDOW phase %0d outside the access, which started at phase %0d", data[7:0], phase_of(started)));
    if (longint'(data[23:8]) < round_of(started) || longint'(data[23:8]) > round_of(cycle))
      fail($sformatf("SUBWINDOW count %0d, expected %0d", data[23:8], round_of(started)));

    phase("registers: per-master reset values");
    masters = '{0, 7, MASTERS - 1};
    foreach (masters[k])
      check_master_resets(masters[k]);
    for (int m = 0; m < MASTERS; m++)
      for (int k = 0; k < 6; k++)
        reg_expect(master_reg(m, k), '1, WRITABLE_RESET[k], "writable register reset");

    reg_write(REG_CONTROL, 32'hFFFF_FFFD);
    reg_expect(REG_CONTROL, '1, 32'h1, "CONTROL enable");
    reg_write(REG_CONTROL, 32'h0);
    reg_expect(REG_CONTROL, '1, 32'h0, "CONTROL cleared");

    // Write every writable register of every master, then read them all, so that a write that
    // lands on another register or master shows
    phase("registers: write and read back every master under traffic");
    profile_quiet();
    gen_mode = GEN_RANDOM;
    gen_read_pct = 50;
    gen_len_two_pct = 50;
    ar_gap_pct = 85;
    aw_gap_pct = 85;
    r_mode = R_RANDOM;
    r_latency_min = 2;
    r_latency_max = 20;
    for (int pass = 0; pass < 2; pass++) begin
      for (int m = 0; m < MASTERS; m++)
        for (int k = 0; k < 6; k++) begin
          written[m][k] = pass == 0 ? rnd() & WRITABLE_MASK[k] : ~written[m][k] & WRITABLE_MASK[k];
          if (k == K_STATIC)
            set_static(m, int'(written[m][k][3:0]), int'(written[m][k][13:8]));
          else
            reg_write(master_reg(m, k), pass == 0 ? written[m][k] | ~WRITABLE_MASK[k] : written[m][k]);
        end
      for (int m = 0; m < MASTERS; m++)
        for (int k = 0; k < 6; k++)
          reg_expect(master_reg(m, k), '1, written[m][k], "write and read back");
    end
    foreach (masters[k]) begin
      set_static(masters[k], 7, 3);
      reg_expect(master_reg(masters[k], K_OUTPUT), 32'h0000_3F0F, 32'h0000_0307, "OUTPUT in use");
    end
    for (int m = 0; m < MASTERS; m++)
      reg_write(master_reg(m, K_MODE), 32'h0);

    phase("registers: read-only and unused addresses");
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, '1, ID_VALUE, "ID after a write");
    reg_write(master_reg(0, K_OUTPUT), 32'h0);
    reg_expect(master_reg(0, K_OUTPUT), 32'h0000_3F0F, 32'h0000_0307, "OUTPUT after a write");
    check_unused(10'h005);
    check_unused(10'h0FF);
    check_unused(10'h3FF);
    check_unused(master_reg(3, 6));
    check_unused(master_reg(3, 7));
    check_unused(master_reg(3, 13));
    check_unused(master_reg(3, 15));
    if (MASTERS < 16)
      check_unused(master_reg(MASTERS, K_STATIC));
    reg_expect(master_reg(3, K_STATIC), '1, written[3][K_STATIC], "STATIC beside unused addresses");

    phase("registers: restart bit clears itself");
    reg_write(REG_CONTROL, 32'h2);
    wait_cycles(300);
    reg_expect(REG_CONTROL, '1, 32'h0, "CONTROL after a restart");

    // In B0 the first read clears bit 16, and test=sticky checks when a saturation sets it again
    phase("registers: saturate master 3 and read STATUS twice");
    reg_write(master_reg(3, K_TARGET), 32'h1FFF);
    reg_write(master_reg(3, K_GAIN), 32'h0000_000F);
    wait_cycles(256 * 6);
    reg_read(REG_STATUS, data);
    reg_read(REG_STATUS, again);
    if (data[3] !== 1'b1 || again[3] !== 1'b1)
      fail($sformatf("STATUS %08h then %08h, master 3 saturated expected in both", data, again));
    if (data[31:17] !== 15'h0 || again[31:17] !== 15'h0)
      fail("STATUS bits 31 to 17 are not zero");
    if (data[16] !== REVISION_B0)
      fail($sformatf("STATUS bit 16 is %0d after saturations, %0d expected", data[16], REVISION_B0));
    if (!REVISION_B0 && again[16] !== 1'b0)
      fail("STATUS bit 16 is set in A0");
    reg_expect(master_reg(3, K_OUTPUT), 32'h8000_0000, 32'h8000_0000, "OUTPUT saturated");
    reg_expect(master_reg(3, K_INTEGRATOR), '1, 32'h0000_7FFF, "INTEGRATOR at its bound");
    reg_write(master_reg(3, K_GAIN), 32'h0);
    wait_cycles(600);
    reg_expect(REG_STATUS, 32'h0000_0008, 32'h0, "STATUS after the gain is cleared");
    reg_write(master_reg(3, K_TARGET), 32'h0);

    phase("registers: draining");
    gen_mode = GEN_OFF;
    wait_idle(3000, "register traffic");
    restore_statics();
    check_frame_registers();
  endtask

  // Frame tracker fields, and counts that need no frame start
  task automatic check_frame_registers();
    phase("registers: frame tracker reset values");
    for (int t = 0; t < 4; t += 3)
      for (int j = 0; j < 8; j++)
        reg_expect(frame_reg(t, j), '1, 32'h0, "frame tracker reset");

    phase("registers: frame tracker fields");
    for (int t = 1; t < 3; t++) begin
      for (int j = 1; j < 8; j++)
        reg_write(frame_reg(t, j), 32'hFFFF_FFFF);
      reg_write(frame_reg(t, J_FRAME_CONTROL), 32'hFFFF_FFFE);
      reg_expect(frame_reg(t, J_FRAME_CONTROL), '1, 32'h0000_00F0, "FRAME_CONTROL read back");
      reg_write(frame_reg(t, J_FRAME_CONTROL), 32'h0000_00F1);
      reg_expect(frame_reg(t, J_FRAME_CONTROL), '1, 32'h0000_00F1, "FRAME_CONTROL naming no master");
      reg_write(frame_reg(t, J_FRAME_CONTROL), 32'h0000_00F0);
      reg_expect(frame_reg(t, J_FRAME_TARGET), '1, 32'h000F_FFFF, "FRAME_TARGET read back");
      reg_expect(frame_reg(t, J_FRAME_PERIOD), '1, 32'h01FF_FFFF, "FRAME_PERIOD read back");
      for (int j = 3; j < 8; j++)
        reg_expect(frame_reg(t, j), '1, 32'h0, "read-only or unused word of a disabled tracker");
    end

    // Enable every tracker with a frame of 40 beats in 40 cycles, which reaches its cap within an
    // access, each for its own master. Master 11 also issues, with a count that no tracker expects.
    phase("registers: frame tracker counts while enabled");
    for (int t = 0; t < 4; t++) begin
      reg_write(frame_reg(t, J_FRAME_TARGET), 32'd40);
      reg_write(frame_reg(t, J_FRAME_PERIOD), 32'd40);
      reg_write(frame_reg(t, J_FRAME_CONTROL), 32'((3 * t + 1) << 4 | 1));
    end
    for (int t = 0; t < 4; t++) begin
      reg_expect(frame_reg(t, J_FRAME_EXPECTED), '1, 32'd40, "FRAME_EXPECTED at its cap");
      reg_expect(frame_reg(t, J_FRAME_SERVED), '1, 32'd0, "FRAME_SERVED with no traffic");
    end
    for (int t = 0; t < 4; t++) begin
      for (int k = 0; k <= t; k++)
        void'(new_read(3 * t + 1, 1));
      for (int k = 0; k < t; k++)
        void'(new_write(3 * t + 1, 1));
    end
    for (int k = 0; k < 4; k++)
      void'(new_read(MASTERS - 1, 1));
    void'(new_write(MASTERS - 1, 0));
    wait_idle(500, "tracked master traffic");
    for (int t = 0; t < 4; t++)
      reg_expect(frame_reg(t, J_FRAME_SERVED), '1, 32'(4 * t + 2), $sformatf("FRAME_SERVED of tracker %0d after reads and writes of its master", t));

    // Keep the counts over a new period, then clear them with enable
    reg_write(frame_reg(2, J_FRAME_PERIOD), 32'd1000);
    reg_expect(frame_reg(2, J_FRAME_EXPECTED), '1, 32'd40, "FRAME_EXPECTED after a new period");
    reg_expect(frame_reg(2, J_FRAME_SERVED), '1, 32'd10, "FRAME_SERVED after a new period");

    // Move trackers 0 and 1 to masters that do not exist and trackers 2 and 3 to master 0 while
    // enabled. The counts are kept, and only master 0's beats add to them.
    phase("registers: frame tracker masters changed while enabled");
    reg_write(frame_reg(0, J_FRAME_CONTROL), 32'h0000_00F1);
    reg_write(frame_reg(1, J_FRAME_CONTROL), 32'(MASTERS << 4 | 1));
    reg_write(frame_reg(2, J_FRAME_CONTROL), 32'h0000_0001);
    reg_write(frame_reg(3, J_FRAME_CONTROL), 32'h0000_0001);
    for (int k = 0; k < 3; k++)
      void'(new_read(0, 1));
    void'(new_read(MASTERS - 1, 1));
    wait_idle(500, "master 0 traffic");
    for (int t = 0; t < 4; t++)
      reg_expect(frame_reg(t, J_FRAME_SERVED), '1, 32'(4 * t + 2 + (t >= 2 ? 6 : 0)),
                 $sformatf("FRAME_SERVED of tracker %0d after its master changed", t));

    for (int t = 0; t < 4; t++)
      reg_write(frame_reg(t, J_FRAME_CONTROL), 32'h0);
    reg_expect(frame_reg(2, J_FRAME_EXPECTED), '1, 32'd0, "FRAME_EXPECTED after disable");
    reg_expect(frame_reg(2, J_FRAME_SERVED), '1, 32'd0, "FRAME_SERVED after disable");
  endtask

  // Resets, each alone, in mid-traffic
  task automatic traffic_on();
    profile_quiet();
    gen_mode = GEN_RANDOM;
    gen_read_pct = 50;
    gen_len_two_pct = 50;
    r_mode = R_RANDOM;
    r_latency_min = 1;
    r_latency_max = 25;
    rready_pct = 85;
    b_mode = B_RANDOM;
  endtask

  task automatic test_resets();
    logic [31:0] data;
    int waited;
    int read_index;
    int write_index;

    phase("resets: core reset with a register write held across it");
    set_static(4, 9, 4);
    traffic_on();
    wait_cycles(400);
    @(negedge clk_reg);
    reg_req <= 1'b1;
    reg_we <= 1'b1;
    reg_addr <= master_reg(2, K_TARGET);
    reg_wdata <= 32'h0000_0123;
    #1.0;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    flush_models();
    gen_mode = GEN_OFF;
    for (int k = 0; k < 60; k++) begin
      @(negedge clk_core);
      if (reg_ack === 1'b1)
        fail("reg_ack rose during core reset");
    end
    read_index = new_read(1, 1);
    write_index = new_write(1, 1);
    rst_core_n = 1'b1;
    phase0_cycle = cycle + 4;
    urgency_reset(cycle);
    reset_limits();
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 400) begin
      @(posedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b1)
      fail("register write held across core reset did not complete");
    @(negedge clk_reg);
    reg_req <= 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 400) begin
      @(posedge clk_reg);
      waited++;
    end
    @(negedge clk_core);
    wait_idle(400, "first transfers after core reset");
    if (reads[read_index].t_noc < 0 || writes[write_index].t_noc < 0)
      fail("first transfers after core reset were not taken");
    reg_expect(master_reg(2, K_TARGET), '1, 32'h0000_0123, "write held across core reset");
    reg_expect(master_reg(4, K_STATIC), '1, 32'h0000_2000, "STATIC after core reset");
    reg_expect(master_reg(4, K_OUTPUT), '1, 32'h2000_2000, "OUTPUT after core reset");
    reg_write(master_reg(2, K_TARGET), 32'h0);

    phase("resets: register reset alone in mid-access");
    set_static(4, 6, 5);
    traffic_on();
    wait_cycles(200);
    @(negedge clk_reg);
    reg_req <= 1'b1;
    reg_we <= 1'b1;
    reg_addr <= master_reg(7, K_TARGET);
    reg_wdata <= 32'h0000_00BB;
    @(posedge clk_reg);
    #0.7;
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    repeat (3) @(posedge clk_reg);
    #0.1;
    if (reg_ack !== 1'b0)
      fail("reg_ack is not low in register reset");
    repeat (2) @(posedge clk_reg);
    #0.9;
    rst_reg_n = 1'b1;
    reg_write(master_reg(6, K_TARGET), 32'h0000_0055);
    reg_expect(master_reg(6, K_TARGET), '1, 32'h0000_0055, "first access after register reset");
    reg_read(master_reg(7, K_TARGET), data);
    if (data !== 32'h0 && data !== 32'h0000_00BB)
      fail($sformatf("abandoned write left TARGET %08h", data));
    note($sformatf("abandoned write %s taken effect", data == 32'hBB ? "had" : "had not"));
    reg_expect(master_reg(4, K_STATIC), '1, 32'h0000_0506, "STATIC kept through register reset");
    wait_cycles(200);
    gen_mode = GEN_OFF;
    wait_idle(3000, "traffic through register reset");
    reg_write(master_reg(6, K_TARGET), 32'h0);
    reg_write(master_reg(7, K_TARGET), 32'h0);

    // Master 1 had traffic, then every master idles long enough for the clock gates to close
    phase("resets: core reset with every master idle");
    profile_quiet();
    for (int k = 0; k < 8; k++)
      void'(new_read(1, 1));
    wait_idle(400, "traffic before the idle reset");
    wait_cycles(600);
    reg_read(master_reg(1, K_WINDOW_BEATS), data);
    if (data[12:0] == 13'h0)
      fail("master 1 window is empty before the idle reset");
    core_reset_pulse(20);
    wait_cycles(20);
    reg_expect(master_reg(1, K_WINDOW_BEATS), '1, 32'h0, "window beats after the idle reset");
    reg_expect(master_reg(1, K_WINDOW_COUNT), '1, 32'h0, "window count after the idle reset");
    reg_expect(master_reg(4, K_STATIC), '1, 32'h0000_2000, "STATIC after the idle reset");

    // Odd beat counts reach every bit of the window sums
    phase("resets: window sums after one-beat and two-beat requests");
    wait_until(phase0_cycle + 256 + SLOT * (MASTERS - 1) + 16);
    for (int m = 0; m < MASTERS; m++) begin
      for (int k = 0; k <= m % 4; k++)
        void'(new_read(m, 0));
      if (m % 2 == 1)
        void'(new_write(m, 1));
    end
    wait_idle(600, "window traffic");
    wait_cycles(280);
    for (int m = 0; m < MASTERS; m++)
      reg_expect(master_reg(m, K_WINDOW_BEATS), 32'h0000_1FFF, 32'(m % 4 + 1 + 2 * (m % 2)), "window beats");
    reg_expect(master_reg(1, K_WINDOW_COUNT), 32'h0FFF_0FFF, 32'h0002_0003, "window count of master 1");

    // The reset synchronizers are bypassed, so each reset acts straight from its pin
    phase("resets: both resets with scan_mode high");
    @(negedge clk_core);
    scan_mode = 1'b1;
    core_reset_pulse(10);
    wait_cycles(4);
    @(posedge clk_reg);
    #0.5;
    rst_reg_n = 1'b0;
    repeat (3) @(posedge clk_reg);
    #0.5;
    rst_reg_n = 1'b1;
    reg_write(master_reg(5, K_TARGET), 32'h0000_01AB);
    reg_expect(master_reg(5, K_TARGET), '1, 32'h0000_01AB, "register access with scan_mode high");
    reg_expect(master_reg(4, K_STATIC), '1, 32'h0000_2000, "STATIC after a reset with scan_mode high");
    traffic_on();
    wait_cycles(300);
    gen_mode = GEN_OFF;
    wait_idle(3000, "traffic with scan_mode high");
    @(negedge clk_core);
    scan_mode = 1'b0;
    core_reset_pulse(10);
    wait_cycles(20);
  endtask

  // Register reset during a write of master 7's GAIN. The host is reset with the block. It drops
  // reg_req at once and, with its own reset not yet complete, keeps reg_we high while part of the
  // address and data is already cleared, so that a wrong write lands on master 3's GAIN.
  localparam logic [31:0] WRITE_OLD = 32'h0000_0301;
  localparam logic [31:0] WRITE_INTENDED = 32'h0000_0C0E;
  localparam logic [31:0] WRITE_SENTINEL = 32'h0000_0506;
  localparam logic [9:0] WRITE_ADDRESS_CLEARED = 10'h040;
  localparam logic [31:0] WRITE_DATA_CLEARED = 32'h0000_000E;

  task automatic start_gain_write();
    @(posedge clk_reg);
    #0.7;
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = master_reg(7, K_GAIN);
    reg_wdata = WRITE_INTENDED;
  endtask

  task automatic host_reset();
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    reg_addr = reg_addr & ~WRITE_ADDRESS_CLEARED;
    reg_wdata = reg_wdata & ~WRITE_DATA_CLEARED;
  endtask

  task automatic host_release();
    repeat (6) @(posedge clk_reg);
    #0.1;
    if (reg_ack !== 1'b0)
      fail("reg_ack is not low in register reset");
    #0.8;
    rst_reg_n = 1'b1;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  task automatic check_gains(logic [31:0] previous, logic [31:0] sentinel, string what, inout int completed);
    logic [31:0] data;
    reg_read(master_reg(7, K_GAIN), data);
    if (data !== previous && data !== WRITE_INTENDED)
      fail($sformatf("%s: master 7 GAIN %08h, expected %08h or the intended %08h", what, data, previous, WRITE_INTENDED));
    if (data === WRITE_INTENDED)
      completed++;
    reg_expect(master_reg(3, K_GAIN), '1, sentinel, $sformatf("%s: master 3 GAIN", what));
  endtask

  task automatic test_reset_write();
    int completed;
    string what;

    phase("reset_write: register reset 1 to 6 edges after the request");
    completed = 0;
    for (int edges = 1; edges <= 6; edges++) begin
      reg_write(master_reg(7, K_GAIN), WRITE_OLD);
      reg_write(master_reg(3, K_GAIN), WRITE_SENTINEL);
      start_gain_write();
      repeat (edges) @(posedge clk_reg);
      #0.7;
      host_reset();
      host_release();
      what = $sformatf("register reset %0d edges after the request", edges);
      check_gains(WRITE_OLD, WRITE_SENTINEL, what, completed);
    end
    note($sformatf("intended write performed in %0d of 6 register resets", completed));

    // The core leaves reset while the register side enters it, so that the core may start the
    // held write as late as it can still see the request
    phase("reset_write: register reset while the core leaves reset with the write waiting");
    completed = 0;
    for (int offset = 0; offset < 36; offset++) begin
      @(negedge clk_core);
      rst_core_n = 1'b0;
      flush_models();
      start_gain_write();
      repeat (4) @(posedge clk_reg);
      #0.7;
      host_reset();
      fork
        begin
          wait_cycles(offset);
          rst_core_n = 1'b1;
          phase0_cycle = cycle + 4;
          urgency_reset(cycle);
          reset_limits();
        end
        host_release();
      join
      what = $sformatf("core released %0d cycles after the register reset", offset);
      check_gains(32'h0, 32'h0, what, completed);
    end
    note($sformatf("intended write performed in %0d of 36 core releases", completed));
  endtask

  // DR-5: urgency changes while the request waits at the head
  task automatic test_urgency();
    int held;
    int waiting;
    int old_urgency;
    int new_urgency;
    int master;

    phase("urgency: raise and lower under a read waiting at its limit");
    profile_quiet();
    for (int trial = 0; trial < 4; trial++) begin
      master = 2 + trial;
      old_urgency = rnd_range(0, 15);
      new_urgency = (old_urgency + rnd_range(1, 15)) % 16;
      set_static(master, old_urgency, 1);
      r_mode = R_DIRECTED;
      held = new_read(master, 1);
      wait_until(cycle + 60);
      waiting = new_read(master, 0);
      wait_cycles(40);
      if (reads[waiting].t_noc < 0)
        fail("the waiting read was not taken into the slice");
      set_static(master, new_urgency, 1);
      wait_cycles(URGENCY_SETTLE + 4);
      if (reads[waiting].t_sch >= 0)
        fail("the waiting read passed its limit");
      directed_returns.push_back(2 * held);
      directed_returns.push_back(2 * held + 1);
      directed_returns.push_back(2 * waiting);
      wait_idle(300, "urgency read");
      if (reads[waiting].qos !== 4'(new_urgency))
        fail($sformatf("master %0d read admitted with ARQOS %0d, urgency %0d before admission", master, reads[waiting].qos, new_urgency));
      else
        note($sformatf("master %0d: ARQOS %0d -> %0d as written", master, old_urgency, new_urgency));
    end

    phase("urgency: raise and lower under a write waiting at its limit");
    r_mode = R_INORDER;
    for (int trial = 0; trial < 4; trial++) begin
      master = 6 + trial;
      old_urgency = rnd_range(0, 15);
      new_urgency = (old_urgency + rnd_range(1, 15)) % 16;
      set_static(master, old_urgency, 1);
      b_mode = B_HOLD;
      held = new_write(master, 1);
      wait_cycles(60);
      waiting = new_write(master, 1);
      wait_cycles(40);
      set_static(master, new_urgency, 1);
      wait_cycles(URGENCY_SETTLE + 4);
      if (writes[waiting].t_sch >= 0)
        fail("the waiting write passed its limit");
      b_mode = B_INORDER;
      wait_idle(300, "urgency write");
      if (writes[waiting].qos !== 4'(new_urgency))
        fail($sformatf("master %0d write admitted with AWQOS %0d, urgency %0d before admission", master, writes[waiting].qos, new_urgency));
      else
        note($sformatf("master %0d: AWQOS %0d -> %0d as written", master, old_urgency, new_urgency));
    end

    phase("urgency: changes of every master under random traffic");
    profile_quiet();
    gen_mode = GEN_RANDOM;
    gen_read_pct = 50;
    r_mode = R_RANDOM;
    r_latency_min = 2;
    r_latency_max = 30;
    sch_arready_pct = 60;
    sch_awready_pct = 60;
    for (int k = 0; k < 12; k++) begin
      master = rnd_range(0, MASTERS - 1);
      set_static(master, rnd_range(0, 15), rnd_range(1, 32));
      wait_cycles(rnd_range(10, 80));
    end
    gen_mode = GEN_OFF;
    sch_arready_pct = 100;
    sch_awready_pct = 100;
    wait_idle(3000, "urgency traffic");
  endtask

  // Model vectors
  int cases_run = 0;
  string case_words [$];
  int case_reg_address [$];
  int case_reg_data [$];
  int traffic_fields [$][6];
  int frame_fields [$][3];
  int expect_fields [$][14];
  int tracker_fields [$][4];

  function automatic void split_list(string text, ref string parts [$]);
    string part;
    part = "";
    for (int k = 0; k < text.len(); k++) begin
      if (text[k] == ",") begin
        if (part.len() > 0)
          parts.push_back(part);
        part = "";
      end else begin
        part = {part, text.substr(k, k)};
      end
    end
    if (part.len() > 0)
      parts.push_back(part);
  endfunction

  task automatic load_case(string file, output bit usable, output int rounds, output bit restart, output int control);
    int handle;
    string text;
    string word;
    int values [14];
    int count;
    int status;
    usable = 1'b1;
    rounds = 0;
    restart = 1'b0;
    control = 0;
    case_reg_address.delete();
    case_reg_data.delete();
    traffic_fields.delete();
    frame_fields.delete();
    expect_fields.delete();
    tracker_fields.delete();
    handle = $fopen(file, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open vector file %s", file));
      usable = 1'b0;
      return;
    end
    while (!$feof(handle)) begin
      text = "";
      status = $fgets(text, handle);
      if (status == 0 || text.len() == 0 || text[0] == "#" || text[0] == "\n")
        continue;
      word = "";
      void'($sscanf(text, "%s", word));
      if (word == "case") begin
        count = $sscanf(text, "case %s %d", word, values[0]);
        rounds = values[0];
        note($sformatf("vector case %s, %0d rounds", word, rounds));
      end else if (word == "masters") begin
        count = $sscanf(text, "masters %d %d", values[0], values[1]);
        if (values[0] != MASTERS || values[1] != SLOT) begin
          note($sformatf("case made for %0d masters, design has %0d: skipped", values[0], MASTERS));
          usable = 1'b0;
        end
      end else if (word == "offset") begin
        count = $sscanf(text, "offset %d", values[0]);
      end else if (word == "reg") begin
        count = $sscanf(text, "reg %h %h", values[0], values[1]);
        if (count != 2)
          fail($sformatf("%s: bad line %s", file, text));
        case_reg_address.push_back(values[0]);
        case_reg_data.push_back(values[1]);
        if (values[0] == int'(REG_CONTROL))
          control = values[1];
      end else if (word == "restart") begin
        restart = 1'b1;
      end else if (word == "traffic") begin
        count = $sscanf(text, "traffic %d %d %d %d %d %d", values[0], values[1], values[2], values[3], values[4], values[5]);
        if (count != 6)
          fail($sformatf("%s: bad line %s", file, text));
        traffic_fields.push_back('{values[0], values[1], values[2], values[3], values[4], values[5]});
      end else if (word == "frame") begin
        count = $sscanf(text, "frame %d %d %d", values[0], values[1], values[2]);
        if (count != 3)
          fail($sformatf("%s: bad line %s", file, text));
        frame_fields.push_back('{values[0], values[1], values[2]});
      end else if (word == "tracker") begin
        count = $sscanf(text, "tracker %d %d %d %d", values[0], values[1], values[2], values[3]);
        if (count != 4)
          fail($sformatf("%s: bad line %s", file, text));
        tracker_fields.push_back('{values[0], values[1], values[2], values[3]});
      end else if (word == "expect") begin
        count = $sscanf(text, "expect %d %d %d %d %d %d %d %d %d %d %d %d %d %d", values[0], values[1], values[2], values[3],
                        values[4], values[5], values[6], values[7], values[8], values[9], values[10], values[11], values[12], values[13]);
        if (count != 14)
          fail($sformatf("%s: bad line %s", file, text));
        expect_fields.push_back(values);
      end else if (word == "end") begin
        break;
      end else begin
        fail($sformatf("%s: unknown line %s", file, text));
      end
    end
    $fclose(handle);
  endtask

  // Value that the case's reg lines leave in a register, or the given default
  function automatic int case_register(logic [9:0] address, int value);
    foreach (case_reg_address[k])
      if (case_reg_address[k] == int'(address))
        value = case_reg_data[k];
    return value;
  endfunction

  // Master that an enabled tracker of the case serves, or -1
  function automatic int case_tracked_master(int tracker);
    int control;
    control = case_register(frame_reg(tracker, J_FRAME_CONTROL), 0);
    if (!control[0] || control[7:4] >= MASTERS)
      return -1;
    return control[7:4];
  endfunction

  function automatic int expected_limit(int round, int master);
    foreach (expect_fields[k])
      if (expect_fields[k][0] == round && expect_fields[k][1] == master)
        return expect_fields[k][3];
    return -1;
  endfunction

  // Requests of the case, issued two cycles apart so that timed returns never collide
  task automatic issue_case_traffic(longint round0);
    longint at [$];
    int kind [$];
    int who [$];
    longint start;
    longint next;
    int pick;
    int master;
    int limit;
    for (int k = 0; k < traffic_fields.size(); k++) begin
      start = round0 + 256 * traffic_fields[k][0] + SLOT * traffic_fields[k][1] + traffic_fields[k][5];
      for (int i = 0; i < traffic_fields[k][2] || i < traffic_fields[k][3]; i++) begin
        if (i < traffic_fields[k][2]) begin
          at.push_back(start + 4 * i);
          kind.push_back(0);
          who.push_back(k);
        end
        if (i < traffic_fields[k][3]) begin
          at.push_back(start + 4 * i + 2);
          kind.push_back(1);
          who.push_back(k);
        end
      end
    end
    while (at.size() > 0 && !finished) begin
      pick = 0;
      for (int k = 1; k < at.size(); k++)
        if (at[k] < at[pick])
          pick = k;
      next = at[pick];
      wait_until(next);
      master = traffic_fields[who[pick]][1];
      timed_latency[master] = traffic_fields[who[pick]][4];

      // Hold the master to the model's limit for this round
      limit = expected_limit(traffic_fields[who[pick]][0], master);
      if (limit > 0) begin
        limit_pending[master] = limit;
        if (limit >= limit_bound[master])
          limit_bound[master] = limit;
      end
      if (kind[pick] == 0)
        void'(new_read(traffic_fields[who[pick]][1], 1));
      else
        void'(new_write(traffic_fields[who[pick]][1], 1));
      at.delete(pick);
      kind.delete(pick);
      who.delete(pick);
    end
  endtask

  // Expected state after a close, one register of it
  task automatic check_expect_field(int k, int field, string name);
    logic [31:0] data;
    int master;
    int round;
    master = expect_fields[k][1];
    round = expect_fields[k][0];
    case (field)
      0: begin
        reg_read(master_reg(master, K_OUTPUT), data);
        if (int'(data[3:0]) != expect_fields[k][2] || int'(data[13:8]) != expect_fields[k][3] || int'(data[19:16]) != expect_fields[k][4]
            || int'(data[29:24]) != expect_fields[k][5] || int'(data[31]) != expect_fields[k][7] || int'(data[30]) != expect_fields[k][8])
          fail($sformatf("%s round %0d master %0d: OUTPUT %08h, expected urgency %0d limit %0d filter %0d %0d saturated %0d hold %0d", name,
                         round, master, data, expect_fields[k][2], expect_fields[k][3], expect_fields[k][4], expect_fields[k][5],
                         expect_fields[k][7], expect_fields[k][8]));
      end
      1: begin
        reg_read(master_reg(master, K_WINDOW_BEATS), data);
        if (int'(data[12:0]) != expect_fields[k][10] || int'(data[19:16]) != expect_fields[k][9])
          fail($sformatf("%s round %0d master %0d: WINDOW_BEATS %08h, expected beats %0d fill %0d", name, round, master, data,
                         expect_fields[k][10], expect_fields[k][9]));
      end
      2: begin
        reg_read(master_reg(master, K_INTEGRATOR), data);
        if (int'(data) != expect_fields[k][6])
          fail($sformatf("%s round %0d master %0d: INTEGRATOR %0d, expected %0d", name, round, master, int'(data), expect_fields[k][6]));
      end
      3: begin
        reg_read(master_reg(master, K_WINDOW_COUNT), data);
        if (int'(data[11:0]) != expect_fields[k][11] || int'(data[27:16]) != expect_fields[k][12])
          fail($sformatf("%s round %0d master %0d: WINDOW_COUNT %08h, expected requests %0d completions %0d", name, round, master,
                         data, expect_fields[k][11], expect_fields[k][12]));
      end
      default: begin
        reg_read(master_reg(master, K_WINDOW_LATENCY), data);
        if (int'(data[22:0]) != expect_fields[k][13])
          fail($sformatf("%s round %0d master %0d: WINDOW_LATENCY %0d, expected %0d", name, round, master, data[22:0], expect_fields[k][13]));
      end
    endcase
  endtask

  // The state after a close holds until the next close, or until a frame start restarts the window
  function automatic longint window_end(longint round0, int round, int master);
    longint closing;
    longint frame_at;
    int mode;
    closing = round0 + 256 * (round + 1) + SLOT * master;
    mode = 0;
    foreach (case_reg_address[k])
      if (case_reg_address[k] == int'(master_reg(master, K_MODE)))
        mode = case_reg_data[k];
    if (mode[0])
      foreach (frame_fields[k]) begin
        frame_at = round0 + 256 * frame_fields[k][0] + frame_fields[k][2];
        if (frame_fields[k][1] == mode[2:1] && frame_at > closing - 256 && frame_at < closing)
          closing = frame_at;
      end
    return closing;
  endfunction

  // Read three registers a round, rotating over masters and fields, each while its value is stable
  task automatic check_case_expects(longint round0, string name);
    longint start [$];
    longint stop [$];
    int which [$];
    int field [$];
    int framed [$];
    int chosen;
    longint from;
    int pick;
    int round;
    int master;
    int slot;
    int checked;
    int skipped;
    checked = 0;
    skipped = 0;

    // Frame and tracked masters get an integrator read every round, since their pro-rated target shows there
    for (int m = 0; m < MASTERS; m++) begin
      bit tracked;
      tracked = 1'b0;
      for (int t = 0; t < 4; t++)
        if (case_tracked_master(t) == m)
          tracked = 1'b1;
      if (case_register(master_reg(m, K_MODE), 0) % 2 == 1 || tracked)
        framed.push_back(m);
    end

    for (int k = 0; k < expect_fields.size(); k++) begin
      round = expect_fields[k][0];
      master = expect_fields[k][1];
      slot = (master - 5 * round + 5 * 16 * MASTERS) % MASTERS;
      chosen = -1;
      if (slot == 0)
        chosen = 0;
      else if (slot == 4)
        chosen = 2;
      else if (framed.size() > 0 && master == framed[round % framed.size()])
        chosen = 2;
      else if (framed.size() == 0 && slot == 8)
        chosen = round % 3 == 0 ? 1 : round % 3 == 1 ? 3 : 4;
      if (chosen >= 0) begin
        start.push_back(round0 + 256 * round + SLOT * master + 16);
        which.push_back(k);
        field.push_back(chosen);
        stop.push_back(window_end(round0, round, master));
      end
    end
    while (start.size() > 0 && !finished) begin
      pick = 0;
      for (int k = 1; k < start.size(); k++)
        if (start[k] < start[pick])
          pick = k;
      from = start[pick];
      wait_until(from);
      if (cycle > stop[pick] - 110) begin
        skipped++;
      end else begin
        check_expect_field(which[pick], field[pick], name);
        checked++;
      end
      start.delete(pick);
      which.delete(pick);
      field.delete(pick);
      stop.delete(pick);
    end
    note($sformatf("%s: %0d register reads compared, %0d left out for lack of time in their window", name, checked, skipped));
    if (checked == 0)
      fail($sformatf("%s: no expected value was compared", name));
  endtask

  task automatic run_case(string file, bit deficit = 1'b0);
    bit usable;
    bit restart;
    int rounds;
    int control;
    longint round0;
    longint closing;
    int master;
    int last_round;

    load_case(file, usable, rounds, restart, control);
    if (!usable)
      return;
    if (!restart) begin
      fail($sformatf("%s has no restart line", file));
      return;
    end
    cases_run++;
    phase($sformatf("vectors: %s", file));
    core_reset_pulse(10);
    wait_cycles(20);
    profile_quiet();
    r_mode = R_TIMED;
    qos_checked = !deficit;
    urgency_reset(cycle, -1);
    for (int k = 0; k < case_reg_address.size(); k++)
      reg_write(10'(case_reg_address[k]), case_reg_data[k]);

    // Arm the restart early in a round so that it reaches the core before phase 200
    while (phase_of(cycle) < 40 || phase_of(cycle) > 60)
      @(negedge clk_core);
    round0 = phase0_cycle + 256 * (round_of(cycle) + 1);
    if (restart) begin
      reg_write(REG_CONTROL, 32'(control | 2));
      if (cycle >= round0 - 56)
        fail("restart write reached the core too late in its round");
    end
    note($sformatf("round 0 of the case begins at cycle %0d", round0));

    // Urgency of each master in the window after each expected close, unknown elsewhere
    for (int k = 0; k < expect_fields.size(); k++) begin
      master = expect_fields[k][1];
      urgency_change(master, expect_fields[k][2], round0 + 256 * expect_fields[k][0] + SLOT * master + 11,
                     round0 + 256 * expect_fields[k][0] + SLOT * master + 11);
      urgency_change(master, -1, round0 + 256 * (expect_fields[k][0] + 1) + SLOT * master + 11,
                     round0 + 256 * (expect_fields[k][0] + 1) + SLOT * master + 11);
    end

    frame_cycle.delete();
    frame_line.delete();
    for (int k = 0; k < frame_fields.size(); k++) begin
      frame_cycle.push_back(round0 + 256 * frame_fields[k][0] + frame_fields[k][2]);
      frame_line.push_back(frame_fields[k][1]);
    end

    fork
      issue_case_traffic(round0);
      if (deficit)
        check_deficit(round0, rounds);
      else
        check_case_expects(round0, file);
    join
    last_round = rounds;
    closing = round0 + 256 * (last_round + 1);
    wait_until(closing);
    wait_idle(1000, file);
    if (count_late_returns > 0)
      fail($sformatf("%s: %0d reads returned after their due cycle", file, count_late_returns));
    frame_cycle.delete();
    frame_line.delete();
    r_mode = R_INORDER;
    qos_checked = 1'b1;
  endtask

  task automatic test_vectors();
    string list;
    string files [$];
    list = "";
    if (!$value$plusargs("cases=%s", list))
      fail("no +cases= list of vector files");
    split_list(list, files);
    if (files.size() == 0)
      fail("the +cases= list is empty");
    cases_run = 0;
    foreach (files[k])
      run_case(files[k]);
    if (cases_run == 0)
      fail("no vector case was made for this design's master count");
  endtask

  // Frame starts while masters idle, beyond the vectors
  task automatic test_frame();
    logic [31:0] data;
    longint at;

    test_vectors();

    // A frame start that only an idle, gated master sees must still restart its window
    phase("frame: frame start while master 2 idles");
    core_reset_pulse(10);
    wait_cycles(20);
    profile_quiet();
    reg_write(master_reg(2, K_MODE), 32'h0000_0003);
    wait_until(phase0_cycle + 256 + SLOT * 2 + 20);
    for (int k = 0; k < 16; k++)
      void'(new_read(2, 1));
    wait_idle(400, "master 2 traffic before its idle frame start");
    wait_until(phase0_cycle + 256 * (round_of(cycle) + 2) + SLOT * 2 + 20);
    reg_read(master_reg(2, K_WINDOW_BEATS), data);
    if (data[12:0] != 13'd32)
      fail($sformatf("master 2 window holds %0d beats before the frame start, expected 32", data[12:0]));
    wait_cycles(400);
    at = cycle + 5;
    frame_cycle.push_back(at);
    frame_line.push_back(1);
    wait_cycles(30);
    frame_cycle.delete();
    frame_line.delete();
    reg_expect(master_reg(2, K_WINDOW_BEATS), '1, 32'h0, "window after an idle frame start");
    reg_write(master_reg(2, K_MODE), 32'h0);
  endtask

  // Frames far longer than a window, with traffic exactly on schedule
  localparam int FRAME_MASTER = 1;
  localparam int FRAME_ROUNDS = 128;
  localparam int FRAME_COUNT = 3;
  localparam int FRAME_TARGET = 256;
  localparam int FRAME_PERIOD = 16;
  localparam int FRAME_ISSUE_PHASE = 4;
  bit on_schedule = 1'b0;

  // Frame starts after a close of the master. The first lies on the request grid, the second one
  // cycle after it, so that the first sub-window of that frame is one cycle short of whole requests.
  localparam int FRAME_OFFSET [FRAME_COUNT] = '{224, 97, 190};

  // Issue on a grid 4 cycles after the master's closes, so that no admission lands within a few
  // cycles of a close or of a frame start
  task automatic issue_on_schedule();
    longint at;
    at = cycle + 1;
    while ((at - phase0_cycle - SLOT * FRAME_MASTER - FRAME_ISSUE_PHASE) % FRAME_PERIOD != 0)
      at++;
    while (on_schedule && !finished) begin
      wait_until(at);
      void'(new_read(FRAME_MASTER, 1));
      at += FRAME_PERIOD;
    end
  endtask

  function automatic int frame_total(longint from, longint ending);
    int beats;
    beats = 0;
    for (int k = 0; k < read_total; k++)
      if (reads[k].master == FRAME_MASTER && reads[k].t_noc >= from && reads[k].t_noc < ending)
        beats += reads[k].len + 1;
    return beats;
  endfunction

  // Read the error, urgency and limit after every close of the frame master
  task automatic check_frame_closes(longint round0, int rounds, longint frames [$]);
    logic [31:0] data;
    logic [31:0] output_expected;
    longint closing;
    longint window_start;
    longint from;
    int fill_before;
    int first_length;
    int span;
    int expected;
    int integrator;
    int previous;
    int error;
    int error_max;
    int urgency;
    int limit;
    int nonzero;
    previous = 0;
    error_max = 0;
    nonzero = 0;
    for (int r = 1; r <= rounds && !finished; r++) begin
      closing = round0 + 256 * r + SLOT * FRAME_MASTER;

      // Find the fill before this close, from the restart or the last frame start
      window_start = round0 + SLOT * FRAME_MASTER;
      foreach (frames[k])
        if (frames[k] < closing)
          window_start = frames[k];
      fill_before = int'((closing - window_start - 1) / 256);
      if (fill_before > 8)
        fill_before = 8;

      // Pro-rate the target over the window's span and take off the beats that the window holds
      wait_until(closing + 16);
      first_length = int'((closing - window_start) % 256);
      if (first_length == 0)
        first_length = 256;
      span = fill_before == 8 ? 2048 : first_length + 256 * fill_before;
      from = fill_before == 8 ? closing - 2048 : window_start;
      expected = ((FRAME_TARGET * span) >>> 11) - frame_total(from, closing);
      if (expected != 0)
        nonzero++;

      // Take the error from the integrator, which gains it whole at a gain of 1
      reg_read(master_reg(FRAME_MASTER, K_INTEGRATOR), data);
      integrator = int'(data);
      error = integrator - previous;
      previous = integrator;
      if ((error < 0 ? -error : error) > error_max)
        error_max = error < 0 ? -error : error;
      if (error != expected)
        fail($sformatf("round %0d: error %0d on schedule with %0d sub-windows in the window over %0d cycles, expected %0d", r, error,
                       fill_before, span, expected));

      // Check the urgency and limit in use, or the window sum, on alternate rounds. The integrator
      // only falls here, so the outputs are never held.
      if (r % 2 == 0) begin
        urgency = 4 + (integrator >>> 4);
        urgency = urgency < 0 ? 0 : urgency > 15 ? 15 : urgency;
        limit = 16 + (integrator >>> 4);
        limit = limit < 1 ? 1 : limit > 32 ? 32 : limit;
        output_expected = {2'b00, 6'(limit), 4'h0, 4'(urgency), 2'b00, 6'(limit), 4'h0, 4'(urgency)};
        reg_read(master_reg(FRAME_MASTER, K_OUTPUT), data);
        if (data != output_expected)
          fail($sformatf("round %0d: OUTPUT %08h on schedule, expected %08h", r, data, output_expected));
      end else begin
        reg_read(master_reg(FRAME_MASTER, K_WINDOW_BEATS), data);
        if (fill_before == 8 && (data[12:0] != 13'(FRAME_TARGET) || data[19:16] != 4'd8))
          fail($sformatf("round %0d: WINDOW_BEATS %08h on schedule, expected %0d beats and fill 8", r, data, FRAME_TARGET));

        // Show the window sum beside the frame total in mid-frame
        if (closing - window_start > 128 * FRAME_ROUNDS && closing - window_start <= 128 * FRAME_ROUNDS + 512)
          note($sformatf("mid-frame, round %0d: window sum %0d beats, frame total %0d beats, error %0d, integrator %0d",
                         r, data[12:0], frame_total(window_start, closing), error, integrator));
      end
    end
    note($sformatf("frame_total: largest error %0d beats over %0d closes, %0d closes expected a nonzero error, integrator ends at %0d",
                   error_max, rounds, nonzero, previous));
    if (nonzero == 0)
      fail("frame_total: no close expected a nonzero error, so the off-grid frame start was not tested");
  endtask

  task automatic test_frame_total();
    longint round0;
    longint first;
    longint frames [$];
    int rounds;

    phase("frame_total: master 1 frame-aligned, target 256 beats a window, gain 1");
    urgency_reset(cycle, -1);
    reg_write(master_reg(FRAME_MASTER, K_MODE), 32'h0000_0001);
    reg_write(master_reg(FRAME_MASTER, K_TARGET), 32'(FRAME_TARGET));
    reg_write(master_reg(FRAME_MASTER, K_GAIN), 32'h0000_0001);
    reg_write(master_reg(FRAME_MASTER, K_QUANT), 32'h0410_0404);

    // Start the traffic ahead of the restart, so that every window sees it
    on_schedule = 1'b1;
    fork
      issue_on_schedule();
    join_none

    // Arm the restart early in a round, as the vector runs do
    while (phase_of(cycle) < 40 || phase_of(cycle) > 60)
      @(negedge clk_core);
    round0 = phase0_cycle + 256 * (round_of(cycle) + 1);
    reg_write(REG_CONTROL, 32'h0000_0003);
    if (cycle >= round0 - 56)
      fail("restart write reached the core too late in its round");

    // Place frame starts FRAME_ROUNDS rounds apart, each at its own offset after a close of the master
    first = round0 + 256 * 2 + SLOT * FRAME_MASTER;
    for (int k = 0; k < FRAME_COUNT; k++) begin
      frames.push_back(first + 256 * FRAME_ROUNDS * k + FRAME_OFFSET[k]);
      frame_cycle.push_back(first + 256 * FRAME_ROUNDS * k + FRAME_OFFSET[k]);
      frame_line.push_back(0);
    end
    rounds = 2 + FRAME_ROUNDS * (FRAME_COUNT - 1) + 12;
    phase($sformatf("frame_total: one two-beat read every %0d cycles, %0d frames of %0d cycles", FRAME_PERIOD, FRAME_COUNT, 256 * FRAME_ROUNDS));

    check_frame_closes(round0, rounds, frames);
    on_schedule = 1'b0;
    frame_cycle.delete();
    frame_line.delete();
    wait_idle(500, "frame_total drain");
  endtask

  // A frame master that falls behind early in its frame
  localparam string DEFICIT_CASE = "tests/cases/frame_deficit.txt";
  localparam int DEFICIT_REPORTS = 6;
  int deficit_reported = 0;
  int deficit_mismatches = 0;
  string deficit_first = "";

  // Report a broken rule in full a few times, then only count it
  function automatic void deficit_fail(string text);
    deficit_reported++;
    if (deficit_reported <= DEFICIT_REPORTS)
      fail(text);
    else
      errors++;
  endfunction

  // Count a register that differs from the model, and report only the first
  function automatic void deficit_mismatch(string text);
    deficit_mismatches++;
    if (deficit_mismatches == 1) begin
      deficit_first = text;
      fail(text);
    end
  endfunction

  function automatic bit case_traffic_in(int round, int master);
    foreach (traffic_fields[k])
      if (traffic_fields[k][0] == round && traffic_fields[k][1] == master && traffic_fields[k][2] + traffic_fields[k][3] > 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // FRAME_EXPECTED in a cycle, from the frame start that the tracker saw
  function automatic longint frame_count_at(longint at, longint frame_at, longint target, longint period);
    longint count;
    if (at - frame_at < 1)
      return 0;
    count = target * (at - frame_at - 1) / period;
    return count < target ? count : target;
  endfunction

  // Beats of a master's reads whose NoC handshake lies in the interval
  function automatic longint beats_between(int master, longint from, longint ending);
    longint beats;
    beats = 0;
    for (int k = 0; k < read_total; k++)
      if (reads[k].master == master && reads[k].t_noc > from && reads[k].t_noc < ending)
        beats += reads[k].len + 1;
    return beats;
  endfunction

  // After each close of the tracked master, check the rules of a shortfall and compare with the model
  task automatic check_deficit(longint round0, int rounds);
    logic [31:0] data;
    longint closing;
    longint frame_at;
    longint access_start;
    longint low;
    longint high;
    int tracker;
    int master;
    int quant;
    int base;
    int target;
    int period;
    int model_expected;
    int model_served;
    int behind;
    int integrator;
    int previous;
    int urgency;
    int floor_urgency;
    int peak_urgency;
    int model_row;
    int wide;
    int wide_row;
    bit returned;
    bit repaid;

    // Find the tracker of the master with traffic, and another tracked master that idles
    tracker = -1;
    master = -1;
    wide = -1;
    for (int t = 0; t < 4; t++)
      if (case_tracked_master(t) >= 0) begin
        if (case_traffic_in(1, case_tracked_master(t))) begin
          tracker = t;
          master = case_tracked_master(t);
        end else begin
          wide = case_tracked_master(t);
        end
      end
    if (master < 0) begin
      fail("frame_deficit: the case has no enabled tracker");
      return;
    end
    target = case_register(frame_reg(tracker, J_FRAME_TARGET), 0);
    period = case_register(frame_reg(tracker, J_FRAME_PERIOD), 1);
    quant = case_register(master_reg(master, K_QUANT), 32'h0820_0800);
    base = quant[3:0];
    note($sformatf("frame_deficit: tracker %0d serves master %0d, %0d beats in %0d cycles, urgency base %0d",
                   tracker, master, target, period, base));

    previous = 0;
    floor_urgency = 0;
    peak_urgency = 0;
    returned = 1'b0;
    repaid = 1'b0;
    deficit_reported = 0;
    deficit_mismatches = 0;
    for (int r = 1; r <= rounds && !finished; r++) begin
      closing = round0 + 256 * r + SLOT * master;

      // Take the frame start before this close, and the model's counts in the close cycle
      frame_at = -1;
      foreach (frame_fields[k])
        if (frame_fields[k][1] == tracker && round0 + 256 * frame_fields[k][0] + frame_fields[k][2] < closing)
          frame_at = round0 + 256 * frame_fields[k][0] + frame_fields[k][2];
      model_expected = -1;
      model_served = -1;
      foreach (tracker_fields[k])
        if (tracker_fields[k][0] == r && tracker_fields[k][1] == tracker) begin
          model_expected = tracker_fields[k][2];
          model_served = tracker_fields[k][3];
        end
      model_row = -1;
      foreach (expect_fields[k])
        if (expect_fields[k][0] == r && expect_fields[k][1] == master)
          model_row = k;
      if (frame_at < 0 || model_expected < 0 || model_row < 0) begin
        fail($sformatf("frame_deficit round %0d: the case gives no frame start, tracker counts or state", r));
        return;
      end
      wait_until(closing + 16);
      if (frame_count_at(closing, frame_at, target, period) != model_expected)
        fail($sformatf("frame_deficit round %0d: the case expects %0d beats, the frame formula %0d", r, model_expected,
                       frame_count_at(closing, frame_at, target, period)));
      if (beats_between(master, frame_at, closing) != model_served)
        fail($sformatf("frame_deficit round %0d: %0d beats were issued in the frame, the case counts %0d", r,
                       beats_between(master, frame_at, closing), model_served));
      behind = model_expected - model_served;

      // Read one tracker or output register while the master has no traffic, then the integrator
      access_start = cycle;
      if (wide < 0 || r <= rounds - 8) case (r % 3)
        0: begin
          reg_read(master_reg(master, K_OUTPUT), data);
          if (int'(data[3:0]) != expect_fields[model_row][2] || int'(data[19:16]) != expect_fields[model_row][4]
              || int'(data[13:8]) != expect_fields[model_row][3] || int'(data[30]) != expect_fields[model_row][8])
            deficit_mismatch($sformatf("frame_deficit round %0d: OUTPUT %08h, the model expects urgency %0d limit %0d hold %0d",
                                       r, data, expect_fields[model_row][2], expect_fields[model_row][3], expect_fields[model_row][8]));
        end
        1: begin
          reg_read(frame_reg(tracker, J_FRAME_SERVED), data);
          high = model_served + beats_between(master, closing, cycle);
          if (int'(data) < model_served || int'(data) > high)
            deficit_mismatch($sformatf("frame_deficit round %0d: FRAME_SERVED %0d, the model expects %0d to %0d", r, data,
                                       model_served, high));
        end
        default: begin
          reg_read(frame_reg(tracker, J_FRAME_EXPECTED), data);
          low = frame_count_at(access_start, frame_at, target, period);
          high = frame_count_at(cycle, frame_at, target, period);
          if (int'(data) < low || int'(data) > high)
            deficit_mismatch($sformatf("frame_deficit round %0d: FRAME_EXPECTED %0d, the model expects %0d to %0d", r, data,
                                       low, high));
        end
      endcase
      reg_read(master_reg(master, K_INTEGRATOR), data);
      integrator = int'(data);
      if (integrator != expect_fields[model_row][6])
        deficit_mismatch($sformatf("frame_deficit round %0d: INTEGRATOR %0d, the model expects %0d", r, integrator,
                                   expect_fields[model_row][6]));

      // Read the idle master's integrator in the last rounds, once its own close of the round has passed
      wide_row = -1;
      foreach (expect_fields[k])
        if (expect_fields[k][0] == r && expect_fields[k][1] == wide && r > rounds - 8)
          wide_row = k;
      if (wide_row >= 0) begin
        wait_until(round0 + 256 * r + SLOT * wide + 16);
        reg_read(master_reg(wide, K_INTEGRATOR), data);
        if (int'(data) != expect_fields[wide_row][6])
          deficit_mismatch($sformatf("frame_deficit round %0d: INTEGRATOR %0d of idle master %0d, the model expects %0d", r,
                                     int'(data), wide, expect_fields[wide_row][6]));
      end

      // Take the urgency from the master's requests of this round, which carry it on ARQOS
      wait_until(closing + 250);
      urgency = -1;
      for (int k = 0; k < read_total; k++)
        if (reads[k].master == master && reads[k].t_noc > closing + 16 && reads[k].t_sch >= 0 && reads[k].t_sch < closing + 250) begin
          if (urgency >= 0 && int'(reads[k].qos) != urgency)
            deficit_fail($sformatf("frame_deficit round %0d: master %0d requests carry urgency %0d and %0d in one sub-window",
                                   r, master, urgency, reads[k].qos));
          urgency = int'(reads[k].qos);
        end
      if (urgency < 0) begin
        if (case_traffic_in(r, master))
          fail($sformatf("frame_deficit round %0d: master %0d issued no request to show its urgency", r, master));
        previous = integrator;
        continue;
      end
      if (urgency != expect_fields[model_row][2])
        deficit_mismatch($sformatf("frame_deficit round %0d: ARQOS %0d, the model expects urgency %0d", r, urgency,
                                   expect_fields[model_row][2]));

      // While the master is behind, neither its integrator nor its urgency may fall
      if (behind > 0) begin
        if (repaid)
          note($sformatf("frame_deficit round %0d: behind again after repayment", r));
        if (integrator < previous)
          deficit_fail($sformatf("frame_deficit round %0d: master %0d is %0d beats behind its frame (expected %0d, served %0d) but its integrator fell from %0d to %0d",
                                 r, master, behind, model_expected, model_served, previous, integrator));
        if (urgency < floor_urgency)
          deficit_fail($sformatf("frame_deficit round %0d: master %0d is %0d beats behind its frame but its urgency fell from %0d to %0d",
                                 r, master, behind, floor_urgency, urgency));
        if (urgency > floor_urgency)
          floor_urgency = urgency;
        if (urgency > peak_urgency)
          peak_urgency = urgency;
      end else begin
        if (!repaid)
          note($sformatf("frame_deficit round %0d: repaid (expected %0d, served %0d), urgency %0d, integrator %0d", r,
                         model_expected, model_served, urgency, integrator));
        repaid = 1'b1;
        floor_urgency = 0;
        if (urgency <= base && peak_urgency > base && !returned) begin
          note($sformatf("frame_deficit round %0d: urgency back at %0d, %0d beats ahead", r, urgency, -behind));
          returned = 1'b1;
        end
      end
      if (r % 8 == 0)
        note($sformatf("frame_deficit round %0d: %0d beats behind, integrator %0d, urgency %0d", r, behind, integrator, urgency));
      previous = integrator;
    end

    // The shortfall must have raised the master, and repayment must have lowered it again
    if (peak_urgency < base + 2)
      fail($sformatf("frame_deficit: the shortfall raised master %0d only to urgency %0d from a base of %0d", master, peak_urgency, base));
    if (!repaid)
      fail("frame_deficit: the master was never repaid");
    else if (!returned)
      fail($sformatf("frame_deficit: master %0d was repaid but its urgency never returned to %0d", master, base));
    if (deficit_reported > DEFICIT_REPORTS)
      fail($sformatf("frame_deficit: %0d shortfall rules broken in all", deficit_reported));
    if (deficit_mismatches > 1)
      fail($sformatf("frame_deficit: %0d register values differ from the model in all, the first: %s", deficit_mismatches, deficit_first));
    note($sformatf("frame_deficit: peak urgency %0d, %0d rules broken, %0d values differ from the model", peak_urgency,
                   deficit_reported, deficit_mismatches));
  endtask

  task automatic test_frame_deficit();
    cases_run = 0;
    run_case(DEFICIT_CASE, 1'b1);
    if (cases_run == 0)
      fail("frame_deficit: the case was not made for this design's master count");
  endtask

  // Counterexamples of the ordering models
  task automatic wait_returned(int index, int beat, int limit, string what);
    int waited;
    waited = 0;
    while (reads[index].t_ret[beat] < 0 && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (reads[index].t_ret[beat] < 0)
      fail($sformatf("%s: read %0d beat %0d was not returned", what, index, beat));
  endtask

  task automatic test_model();
    int line [4];
    int other [2];
    int head;
    longint base;
    longint drops;
    longint timed_before;
    int wait_max;
    int untimed_max;

    // A beat returned after noc_rready rises, behind its own beat that waited while it was low
    phase("model: timed-beat counterexample, two masters with mixed lengths behind a full R queue");
    profile_quiet();
    r_mode = R_DIRECTED;
    untimed_max = 0;
    for (int trial = 0; trial < 4; trial++) begin
      base = count_sch_ar;
      line[0] = new_read(0, 1);
      line[1] = new_read(0, 0);
      other[0] = new_read(1, 0);
      other[1] = new_read(1, 1);
      wait_sch_reads(base + 4, 200, "counterexample reads");
      rready_pct = 0;
      wait_cycles(3 + trial);
      directed_returns.push_back(2 * line[0]);
      directed_returns.push_back(2 * line[0] + 1);
      directed_returns.push_back(2 * line[1]);
      directed_returns.push_back(2 * other[0]);
      directed_returns.push_back(2 * other[1]);
      wait_returned(other[1], 0, 100, "timed-beat counterexample");
      timed_before = count_next_beats;
      rready_pct = 100;
      directed_returns.push_back(2 * other[1] + 1);
      wait_idle(300, "timed-beat counterexample");
      if (count_next_beats != timed_before)
        fail("the beat behind its stalled predecessor was counted as timed");
      head = int'(reads[other[1]].t_del[1] - reads[other[1]].t_ret[1]);
      if (head > untimed_max)
        untimed_max = head;
    end
    $display("FIGURE model_untimed_latency_max %0d", untimed_max);

    // A later beat goes to the ROB while the master's head beat waits in the hold register
    phase("model: hold register taken, the next beat of the master goes to the ROB");
    for (int trial = 0; trial < 4; trial++) begin
      base = count_sch_ar;
      for (int k = 0; k < 4; k++)
        line[k] = new_read(2, 1);
      wait_sch_reads(base + 4, 200, "hold reads");
      rready_pct = 0;
      wait_cycles(2);
      for (int k = 0; k < 2; k++) begin
        directed_returns.push_back(2 * line[k]);
        directed_returns.push_back(2 * line[k] + 1);
      end
      directed_returns.push_back(2 * line[2]);
      if (trial > 0)
        directed_returns.push_back(-trial);
      directed_returns.push_back(2 * line[2] + 1);
      wait_returned(line[2], 1, 100, "hold counterexample");
      wait_cycles(4 - trial);
      rready_pct = 100;
      directed_returns.push_back(2 * line[3]);
      directed_returns.push_back(2 * line[3] + 1);
      wait_idle(300, "hold counterexample");
    end

    // A head line in the ROB must not starve behind in-order traffic at one beat per cycle
    phase("model: head line in the ROB against in-order traffic at one beat per cycle");
    held_master[1] = 1'b1;
    wait_max = 0;
    drops = count_rready_drops;
    for (int trial = 0; trial < 4; trial++) begin
      base = count_sch_ar;
      line[0] = new_read(1, 1);
      line[1] = new_read(1, 1);
      wait_sch_reads(base + 2, 100, "master 1 reads");
      gen_mode = GEN_RANDOM;
      gen_low_master = 2;
      gen_high_master = MASTERS - 1;
      gen_read_pct = 100;
      gen_len_two_pct = 100;
      r_mode = R_INORDER;
      r_latency_min = 2;
      r_latency_max = 2;
      wait_cycles(40);
      directed_returns.push_back(2 * line[1]);
      directed_returns.push_back(2 * line[1] + 1);
      directed_returns.push_back(-(2 + trial));
      directed_returns.push_back(2 * line[0]);
      directed_returns.push_back(2 * line[0] + 1);
      wait_cycles(200);
      gen_mode = GEN_OFF;
      wait_idle(2000, "starvation counterexample");
      head = int'(reads[line[1]].t_del[1] - reads[line[0]].t_del[1]);
      if (head > wait_max)
        wait_max = head;
    end
    held_master[1] = 1'b0;
    $display("FIGURE rob_starve_wait_max %0d", wait_max);
    note($sformatf("head line in the ROB waited at most %0d cycles, %0d sch_rready drops", wait_max, count_rready_drops - drops));
    if (wait_max > HEAD_WAIT_BOUND)
      fail($sformatf("head line in the ROB waited %0d cycles behind in-order traffic", wait_max));
  endtask

  // In-order returns of other masters at one beat per cycle
  task automatic stream_on(int low, int high);
    gen_mode = GEN_RANDOM;
    gen_low_master = low;
    gen_high_master = high;
    gen_read_pct = 100;
    gen_len_two_pct = 100;
    r_mode = R_INORDER;
    r_latency_min = 2;
    r_latency_max = 2;
  endtask

  // Report the stream's rate; every cycle with sch_rready high must carry a beat
  task automatic check_stream(longint start, longint beats, longint drops, string what);
    longint window;
    longint taken;
    window = cycle - start;
    taken = count_sch_r - beats;
    note($sformatf("%s: %0d beats on sch_r in %0d cycles, %0d sch_rready drops", what, taken, window, count_rready_drops - drops));
    if (taken + 2 * (count_rready_drops - drops) + 2 < window)
      fail($sformatf("%s: the stream ran below one beat per cycle", what));
  endtask

  // Complete head lines in the buffers while other masters return in order
  task automatic test_starve();
    int line [8];
    int lines [16][3];
    longint base;
    longint start;
    longint beats;
    longint drops;
    longint ready;
    int head;
    int wait_max;
    int waited;
    int delivered;

    // Display's line 1 returns first, then line 0 bypasses and leaves line 1 complete at the head
    phase("starve: display line 1 complete at the head against ten masters in order");
    profile_quiet();
    held_master[1] = 1'b1;
    wait_max = 0;
    for (int trial = 0; trial < 4; trial++) begin
      base = count_sch_ar;
      line[0] = new_read(1, 1);
      line[1] = new_read(1, 1);
      wait_sch_reads(base + 2, 100, "display reads");
      stream_on(2, MASTERS - 1);
      wait_cycles(40);
      start = cycle;
      beats = count_sch_r;
      drops = count_rready_drops;
      directed_returns.push_back(2 * line[1]);
      directed_returns.push_back(2 * line[1] + 1);
      if (trial > 0)
        directed_returns.push_back(-trial);
      directed_returns.push_back(2 * line[0]);
      directed_returns.push_back(2 * line[0] + 1);
      wait_cycles(100);
      check_stream(start, beats, drops, "display stream");
      gen_mode = GEN_OFF;
      wait_idle(2000, "display line");
      head = int'(reads[line[1]].t_del[1] - reads[line[0]].t_del[1]);
      note($sformatf("trial %0d: line 1 delivered %0d cycles after line 0", trial, head));
      if (head > wait_max)
        wait_max = head;
    end
    $display("FIGURE starve_display_wait_max %0d", wait_max);

    // Seven complete lines queue behind line 0, so the skid cannot take them all
    phase("starve: display lines 1 to 7 complete behind line 0 against ten masters in order");
    base = count_sch_ar;
    for (int k = 0; k < 8; k++)
      line[k] = new_read(1, 1);
    wait_sch_reads(base + 8, 100, "display reads");
    stream_on(2, MASTERS - 1);
    for (int k = 1; k < 8; k++) begin
      directed_returns.push_back(2 * line[k]);
      directed_returns.push_back(2 * line[k] + 1);
    end
    wait_cycles(40);
    start = cycle;
    beats = count_sch_r;
    drops = count_rready_drops;
    directed_returns.push_back(2 * line[0]);
    directed_returns.push_back(2 * line[0] + 1);
    wait_cycles(200);
    check_stream(start, beats, drops, "display stream");
    gen_mode = GEN_OFF;
    wait_idle(2000, "display lines");
    wait_max = 0;
    for (int k = 1; k < 8; k++) begin
      head = int'(reads[line[k]].t_del[1] - reads[line[k - 1]].t_del[1]);
      if (head > wait_max)
        wait_max = head;
    end
    note($sformatf("lines 1 to 7 delivered from %0d to %0d after line 0", reads[line[1]].t_del[1] - reads[line[0]].t_del[1],
                   reads[line[7]].t_del[1] - reads[line[0]].t_del[1]));
    $display("FIGURE starve_display_line_wait_max %0d", wait_max);
    held_master[1] = 1'b0;

    // Every master but one holds two complete lines while master 0 alone returns in order
    phase("starve: eleven masters with two complete lines each against master 0 in order");
    base = count_sch_ar;
    for (int m = 1; m < MASTERS; m++) begin
      held_master[m] = 1'b1;
      for (int k = 0; k < 3; k++)
        lines[m][k] = new_read(m, 1);
    end
    wait_sch_reads(base + 3 * (MASTERS - 1), 200, "buffer reads");
    for (int m = 1; m < MASTERS; m++)
      for (int k = 1; k < 3; k++) begin
        directed_returns.push_back(2 * lines[m][k]);
        directed_returns.push_back(2 * lines[m][k] + 1);
      end
    stream_on(0, 0);
    wait_cycles(80);
    start = cycle;
    beats = count_sch_r;
    drops = count_rready_drops;
    for (int m = 1; m < MASTERS; m++) begin
      directed_returns.push_back(2 * lines[m][0]);
      directed_returns.push_back(2 * lines[m][0] + 1);
    end
    wait_cycles(600);
    check_stream(start, beats, drops, "master 0 stream");
    gen_mode = GEN_OFF;
    wait_idle(2000, "eleven masters");
    wait_max = 0;
    for (int m = 1; m < MASTERS; m++) begin
      held_master[m] = 1'b0;
      for (int k = 1; k < 3; k++) begin
        ready = reads[lines[m][k - 1]].t_del[1];
        head = int'(reads[lines[m][k]].t_del[1] - ready);
        if (head > wait_max)
          wait_max = head;
      end
    end
    $display("FIGURE starve_masters_wait_max %0d", wait_max);

    // Display's one-beat lines 1 and 2 fill the skid, line 3 waits for a slot, and line 4 returns
    // while line 3 is in flight, so it is held. Ten masters' complete lines then compete for the slots.
    phase("starve: display line held behind its own buffer read while ten masters' lines compete");
    wait_max = 0;
    for (int gap = 0; gap < 8; gap++) begin
      base = count_sch_ar;
      for (int m = 2; m < MASTERS; m++) begin
        held_master[m] = 1'b1;
        for (int k = 0; k < 3; k++)
          lines[m][k] = new_read(m, 1);
      end
      for (int k = 0; k < 5; k++)
        line[k] = new_read(1, 0);
      held_master[1] = 1'b1;
      wait_sch_reads(base + 3 * (MASTERS - 2) + 5, 200, "held-beat reads");
      for (int m = 2; m < MASTERS; m++)
        for (int k = 1; k < 3; k++) begin
          directed_returns.push_back(2 * lines[m][k]);
          directed_returns.push_back(2 * lines[m][k] + 1);
        end
      for (int k = 1; k < 4; k++)
        directed_returns.push_back(2 * line[k]);
      stream_on(0, 0);
      wait_cycles(80);
      directed_returns.push_back(2 * line[0]);
      if (gap > 0)
        directed_returns.push_back(-gap);
      directed_returns.push_back(2 * line[4]);
      for (int m = 2; m < MASTERS; m++) begin
        directed_returns.push_back(2 * lines[m][0]);
        directed_returns.push_back(2 * lines[m][0] + 1);
      end
      wait_cycles(500);
      gen_mode = GEN_OFF;
      wait_idle(2000, "held display line");
      for (int m = 1; m < MASTERS; m++)
        held_master[m] = 1'b0;
      ready = reads[line[4]].t_ret[0];
      if (reads[line[3]].t_del[0] > ready)
        ready = reads[line[3]].t_del[0];
      head = int'(reads[line[4]].t_del[0] - ready);
      note($sformatf("gap %0d: line 3 delivered at %0d, line 4 returned at %0d and delivered at %0d, %0d cycles after it was due", gap,
                     reads[line[3]].t_del[0], reads[line[4]].t_ret[0], reads[line[4]].t_del[0], head));
      if (head > wait_max)
        wait_max = head;
    end
    $display("FIGURE starve_held_wait_max %0d", wait_max);

    // Display's line 0 returns last, so that line 1 falls due behind ten masters' complete lines.
    // One beat of its line 2 returns at sixteen offsets after the next delivery of a buffered beat
    // of master 7, looking for an offset that writes it to the display buffer in the cycle in which
    // the arbiter comes back to display.
    phase("starve: display line due while one beat of its next line reaches its buffer");
    wait_max = 0;
    for (int offset = 0; offset < 16; offset++) begin
      base = count_sch_ar;
      for (int m = 1; m < MASTERS; m++) begin
        held_master[m] = 1'b1;
        for (int k = 0; k < 3; k++)
          lines[m][k] = new_read(m, 1);
      end
      wait_sch_reads(base + 3 * (MASTERS - 1), 200, "own-beat reads");
      directed_returns.push_back(2 * lines[1][1]);
      directed_returns.push_back(2 * lines[1][1] + 1);
      for (int m = 2; m < MASTERS; m++)
        for (int k = 1; k < 3; k++) begin
          directed_returns.push_back(2 * lines[m][k]);
          directed_returns.push_back(2 * lines[m][k] + 1);
        end
      stream_on(0, 0);
      wait_cycles(80);
      for (int m = 2; m < MASTERS; m++) begin
        directed_returns.push_back(2 * lines[m][0]);
        directed_returns.push_back(2 * lines[m][0] + 1);
      end
      directed_returns.push_back(2 * lines[1][0]);
      directed_returns.push_back(2 * lines[1][0] + 1);

      // Return the display beat at the offset after master 7's next buffered beat
      waited = 0;
      while (reads[lines[1][0]].t_del[1] < 0 && waited < 1000) begin
        wait_cycles(1);
        waited++;
      end
      delivered = reads[lines[7][1]].delivered + reads[lines[7][2]].delivered;
      while (reads[lines[7][1]].delivered + reads[lines[7][2]].delivered == delivered && waited < 1000) begin
        wait_cycles(1);
        waited++;
      end
      if (offset > 0)
        directed_returns.push_back(-offset);
      directed_returns.push_back(2 * lines[1][2]);
      wait_cycles(400);
      directed_returns.push_back(2 * lines[1][2] + 1);
      gen_mode = GEN_OFF;
      wait_idle(2000, "display line with its next line returning");
      for (int m = 1; m < MASTERS; m++)
        held_master[m] = 1'b0;
      head = int'(reads[lines[1][1]].t_del[1] - reads[lines[1][0]].t_del[1]);
      note($sformatf("offset %0d: display line 1 delivered %0d cycles after it was due, line 2 beat 0 returned %0d cycles before that",
                     offset, head, reads[lines[1][1]].t_del[1] - reads[lines[1][2]].t_ret[0]));
      if (head > wait_max)
        wait_max = head;
    end
    $display("FIGURE starve_own_beat_wait_max %0d", wait_max);
    $display("FIGURE rd_due_wait_max %0d", due_wait_free_max);
    if (closest_due_wait >= 0)
      note($sformatf("closest due read with later beats of its master: %0d cycles with %0d such beats, %0d below the bound",
                     closest_due_wait, closest_due_beats, closest_due_slack));
    note($sformatf("%0d due reads checked, longest wait %0d cycles, %0d with no later beat of the master returned", count_due_checks,
                   due_wait_max, due_wait_free_max));
  endtask

  // Two reads of one line with one ID, the later at a higher AxQOS, and another master's write between them
  task automatic test_same_line();
    int first;
    int second;
    int write;
    int waited;
    longint b_before;
    logic [35:0] address;

    phase("same_line: master 3 reads a line twice with one ID, master 5 writes it between");
    profile_quiet();
    for (int trial = 0; trial < 2; trial++) begin
      r_mode = R_DIRECTED;
      b_mode = B_HOLD;
      set_static(3, 0, LIMIT_MAX);
      first = new_read(3, 1);
      address = reads[first].addr;
      wait_sch_reads(count_sch_ar + 1, 100, "first read");
      set_static(3, 12, LIMIT_MAX);
      second = new_read(3, trial == 0 ? 1 : 0);
      reads[second].id = reads[first].id;
      reads[second].addr = address;
      wait_sch_reads(count_sch_ar + 1, 100, "second read");
      if (reads[second].qos <= reads[first].qos)
        fail($sformatf("the second read left with AxQOS %0d, the first with %0d", reads[second].qos, reads[first].qos));
      write = new_write(5, 1);
      writes[write].addr = address;
      waited = 0;
      while (writes[write].t_wlast < 0 && waited < 100) begin
        wait_cycles(1);
        waited++;
      end

      // The scheduler prefers the higher AxQOS and performs the write after the first read it serves
      directed_returns.push_back(2 * second);
      if (reads[second].len == 1)
        directed_returns.push_back(2 * second + 1);
      directed_returns.push_back(-6);
      directed_returns.push_back(2 * first);
      directed_returns.push_back(2 * first + 1);
      waited = 0;
      while (!(r_busy && (r_current == first || r_current == second)) && waited < 100) begin
        wait_cycles(1);
        waited++;
      end
      b_before = count_sch_b;
      b_mode = B_INORDER;
      wait_idle(300, "same-line reads");
      if (count_sch_b == b_before)
        fail("the write to the line got no response");
      note($sformatf("trial %0d: read %0d saw %0d writes, read %0d saw %0d", trial, first, read_version[first], second, read_version[second]));
      if (read_version[first] + read_version[second] != 1)
        fail("the write was not served between the two reads");
    end
    restore_statics();
  endtask

  // A copying master whose read data waits on its own writes
  task automatic test_copy();
    localparam int DMA = 3;
    localparam int OTHER = 7;
    localparam int COPY_LINES = 48;
    localparam int BLOCK_LINES = 16;
    localparam int OTHER_READS = 8;
    int other_first;
    int written;
    int other_delivered;
    bit other_started;
    bit write_at_read_limit;
    longint start;

    // The read latency lets all 32 reads be admitted before the first line returns
    phase("copy: master 3 reads 48 lines ahead and writes them back in blocks of 16");
    profile_quiet();
    r_latency_min = 60;
    r_latency_max = 60;
    b_latency_min = 3;
    b_latency_max = 3;
    copy_master = DMA;
    copy_buffer_beats = 0;
    copy_lines_in = 0;
    start = cycle;
    for (int k = 0; k < COPY_LINES; k++)
      void'(new_read(DMA, 1));

    // Write back each block once it is in the buffer, and start master 7 when the buffer fills
    written = 0;
    other_first = 0;
    other_started = 1'b0;
    write_at_read_limit = 1'b0;
    while (!models_idle() && cycle < start + 3000 && !finished) begin
      if (copy_lines_in - written >= BLOCK_LINES) begin
        note($sformatf("copy: block of %0d lines full, %0d reads of master %0d outstanding, writing back", BLOCK_LINES,
                       outstanding_dir[0][DMA], DMA));
        for (int k = 0; k < BLOCK_LINES; k++)
          void'(new_write(DMA, 1));
        written += BLOCK_LINES;
      end
      if (!other_started && copy_buffer_beats == COPY_BUFFER_BEATS) begin
        other_first = read_total;
        for (int k = 0; k < OTHER_READS; k++)
          void'(new_read(OTHER, 0));
        other_started = 1'b1;
      end
      if (outstanding_dir[0][DMA] == LIMIT_MAX && outstanding_dir[1][DMA] > 0)
        write_at_read_limit = 1'b1;
      @(negedge clk_core);
    end

    other_delivered = 0;
    for (int k = other_first; other_started && k < other_first + OTHER_READS; k++)
      other_delivered += reads[k].delivered;
    if (!models_idle()) begin
      fail($sformatf("copy stopped at cycle %0d: %0d of %0d lines in, buffer %0d of %0d beats, master %0d with %0d reads and %0d writes outstanding, %0d writes waiting",
                     cycle - start, copy_lines_in, COPY_LINES, copy_buffer_beats, COPY_BUFFER_BEATS, DMA, outstanding_dir[0][DMA],
                     outstanding_dir[1][DMA], aw_pending.size() + aw_accepted.size() + int'(aw_busy)));
      fail($sformatf("copy stopped: master %0d has %0d of %0d read beats delivered", OTHER, other_delivered, OTHER_READS));
      finish_run();
    end
    $display("FIGURE copy_cycles %0d", cycle - start);
    note($sformatf("copy: %0d lines copied in %0d cycles, reads of master %0d peaked at %0d, writes at %0d", COPY_LINES, cycle - start, DMA,
                   outstanding_dir_max[0][DMA], outstanding_dir_max[1][DMA]));
    if (outstanding_dir_max[0][DMA] != LIMIT_MAX)
      fail($sformatf("copy: reads of master %0d peaked at %0d, the case needs the limit of %0d", DMA, outstanding_dir_max[0][DMA], LIMIT_MAX));
    if (!write_at_read_limit)
      fail("copy: no write was outstanding while the reads stood at the limit");
    if (other_delivered != OTHER_READS)
      fail($sformatf("copy: master %0d has %0d of %0d read beats delivered", OTHER, other_delivered, OTHER_READS));
    copy_master = -1;
  endtask

  // Strict urgency between the AR and AW heads, with a bound on losses
  localparam int LOSSES_MAX = 8;
  localparam int REQUEST_PATH = 4;

  task automatic test_arbitration();
    localparam int READERS = 6;
    localparam int BEST_EFFORT = 9;
    localparam int CAMERA = 10;
    localparam int WINDOW = 1000;
    longint start;
    longint read_requests;
    longint read_beats;
    longint write_requests;
    int best;
    int camera;
    int waited;

    phase("arbitration: single-beat reads of masters 0 to 5 at urgency 1, one a cycle");
    profile_quiet();
    for (int m = 0; m < READERS; m++)
      set_static(m, 1, LIMIT_MAX);
    set_static(CAMERA, 15, LIMIT_MAX);
    gen_mode = GEN_RANDOM;
    gen_low_master = 0;
    gen_high_master = READERS - 1;
    gen_len_two_pct = 0;
    gen_read_pct = 100;
    wait_cycles(100);
    start = cycle;
    read_requests = count_sch_ar;
    read_beats = count_noc_r;
    wait_cycles(WINDOW);
    read_requests = count_sch_ar - read_requests;
    read_beats = count_noc_r - read_beats;
    $display("FIGURE arbitration_req_per_kcycle %0d", read_requests * 1000 / (cycle - start));
    $display("FIGURE arbitration_rbeat_per_kcycle %0d", read_beats * 1000 / (cycle - start));
    if (read_requests * 1000 / (cycle - start) < 999 || read_beats * 1000 / (cycle - start) < 999)
      fail($sformatf("arbitration: %0d reads and %0d read beats in %0d cycles", read_requests, read_beats, cycle - start));

    // The best-effort write stays at urgency 0 and the camera write waits behind it
    phase("arbitration: a best-effort write at urgency 0, then a camera write at urgency 15");
    best = new_write(BEST_EFFORT, 1);
    camera = new_write(CAMERA, 1);
    waited = 0;
    while (writes_at_scheduler(best, 2) < 2 && waited < 200) begin
      @(negedge clk_core);
      waited++;
    end
    if (writes[best].t_sch < 0)
      fail($sformatf("arbitration: write of master %0d not admitted in 200 cycles of reads at urgency 1", BEST_EFFORT));
    else if (writes[best].t_sch - writes[best].t_noc > LOSSES_MAX + REQUEST_PATH)
      fail($sformatf("arbitration: write of master %0d reached sch_aw %0d cycles after noc_aw", BEST_EFFORT, writes[best].t_sch - writes[best].t_noc));
    if (writes[camera].t_sch < 0)
      fail($sformatf("arbitration: camera write of master %0d not admitted in 200 cycles", CAMERA));
    else if (writes[camera].t_sch - writes[best].t_sch > 1)
      fail($sformatf("arbitration: camera write reached sch_aw %0d cycles after the write ahead of it", writes[camera].t_sch - writes[best].t_sch));
    if (writes[best].t_sch >= 0 && writes[camera].t_sch >= 0)
      note($sformatf("arbitration: best-effort write took %0d cycles from noc_aw to sch_aw, the camera write %0d",
                     writes[best].t_sch - writes[best].t_noc, writes[camera].t_sch - writes[camera].t_noc));

    // Every ninth request is a write while both channels are full
    phase("arbitration: best-effort writes against the reads, one write in every nine requests");
    wait_cycles(20);
    start = cycle;
    read_requests = count_sch_ar;
    write_requests = count_sch_aw;
    while (cycle < start + WINDOW && !finished) begin
      if (aw_pending.size() < 2)
        void'(new_write(BEST_EFFORT, 0));
      @(negedge clk_core);
    end
    read_requests = count_sch_ar - read_requests;
    write_requests = count_sch_aw - write_requests;
    $display("FIGURE arbitration_wreq_per_kcycle %0d", write_requests * 1000 / (cycle - start));
    note($sformatf("arbitration: %0d reads and %0d writes in %0d cycles", read_requests, write_requests, cycle - start));
    if (write_requests < (cycle - start) / (LOSSES_MAX + 1) - 1)
      fail($sformatf("arbitration: %0d writes in %0d cycles, at least %0d expected", write_requests, cycle - start, (cycle - start) / (LOSSES_MAX + 1) - 1));
    if (read_requests + write_requests < cycle - start - 2)
      fail($sformatf("arbitration: %0d requests in %0d cycles", read_requests + write_requests, cycle - start));

    // The same bound holds for a read against writes
    phase("arbitration: a best-effort read at urgency 0 against single-beat writes at urgency 1");
    gen_read_pct = 0;
    wait_cycles(50);
    best = new_read(BEST_EFFORT, 0);
    waited = 0;
    while (reads[best].t_sch < 0 && waited < 200) begin
      @(negedge clk_core);
      waited++;
    end
    if (reads[best].t_sch < 0)
      fail($sformatf("arbitration: read of master %0d not admitted in 200 cycles of writes at urgency 1", BEST_EFFORT));
    else if (reads[best].t_sch - reads[best].t_noc > LOSSES_MAX + REQUEST_PATH)
      fail($sformatf("arbitration: read of master %0d reached sch_ar %0d cycles after noc_ar", BEST_EFFORT, reads[best].t_sch - reads[best].t_noc));
    else
      note($sformatf("arbitration: best-effort read took %0d cycles from noc_ar to sch_ar", reads[best].t_sch - reads[best].t_noc));

    phase("arbitration: draining");
    gen_mode = GEN_OFF;
    wait_idle(2000, "arbitration drain");
    restore_statics();
  endtask

  task automatic run_one(string name);
    case (name)
      "workload": test_workload();
      "random": test_random();
      "reorder": test_reorder();
      "limits": test_limits();
      "filter": test_vectors();
      "frame": test_frame();
      "frame_total": test_frame_total();
      "frame_deficit": test_frame_deficit();
      "registers": test_registers();
      "resets": test_resets();
      "reset_write": test_reset_write();
      "urgency": test_urgency();
      "model": test_model();
      "starve": test_starve();
      "same_line": test_same_line();
      "copy": test_copy();
      "arbitration": test_arbitration();
      "pressure": test_pressure();
      "pressure_losses": test_pressure_losses();
      "pressure_reset": test_pressure_reset();
      "sticky": test_sticky();
      "tracker_masters": test_tracker_masters();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic close_test(string name);
    gen_mode = GEN_OFF;
    wait_idle(5000, $sformatf("end of %s", name));
    for (int m = 0; m < MASTERS; m++)
      if (outstanding[m] != 0)
        fail($sformatf("%s: master %0d ends with %0d lines outstanding", name, m, outstanding[m]));
    if (sched_reads.size() != 0 || sched_writes.size() != 0 || b_expected.size() != 0)
      fail($sformatf("%s: scheduler model ends with transfers open", name));
  endtask

  // Run the tests that test_name lists, separated by commas, with a core reset between them
  task automatic run_test();
    string names [$];
    int from;
    from = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    end
    foreach (names[i]) begin
      if (i > 0) begin
        profile_quiet();
        for (int m = 0; m < 16; m++)
          held_master[m] = 1'b0;
        core_reset_pulse(20);
        wait_cycles(16);
      end
      phase($sformatf("test %s", names[i]));
      run_one(names[i]);
      close_test(names[i]);
    end
  endtask
