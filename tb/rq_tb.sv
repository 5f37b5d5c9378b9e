// Reedsport-QOS top-level testbench

module rq_tb;

  // Revision that the bench expects, which B0's design file defines
`ifdef BENCH_B0
  localparam bit REVISION_B0 = 1'b1;
`else
  localparam bit REVISION_B0 = 1'b0;
`endif

  localparam int MASTERS = rq_pkg::N_MASTERS_DEFAULT;
  localparam int TAGS = 128;
  localparam int LIMIT_MAX = 32;
  localparam int READS_MAX = 32768;
  localparam int WRITES_MAX = 32768;
  localparam int ERROR_LIMIT = 20;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  // Register map
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_CONTROL = 10'h001;
  localparam logic [9:0] REG_STATUS = 10'h002;
  localparam logic [9:0] REG_SUBWINDOW = 10'h003;
  localparam logic [31:0] ID_VALUE = 32'h5251_0A00;
  localparam logic [9:0] REG_MASTER_BASE = 10'h100;
  localparam logic [9:0] REG_GEOMETRY = 10'h004;
  localparam int K_MODE = 0;
  localparam int K_TARGET = 1;
  localparam int K_LATENCY = 2;
  localparam int K_GAIN = 3;
  localparam int K_QUANT = 4;
  localparam int K_STATIC = 5;
  localparam int K_OUTPUT = 8;
  localparam int K_INTEGRATOR = 9;
  localparam int K_WINDOW_BEATS = 10;
  localparam int K_WINDOW_COUNT = 11;
  localparam int K_WINDOW_LATENCY = 12;
  localparam logic [9:0] REG_FRAME_BASE = 10'h020;
  localparam int J_FRAME_CONTROL = 0;
  localparam int J_FRAME_TARGET = 1;
  localparam int J_FRAME_PERIOD = 2;
  localparam int J_FRAME_EXPECTED = 3;
  localparam int J_FRAME_SERVED = 4;

  // Scheduler return and response modes
  localparam int R_INORDER = 0;
  localparam int R_RANDOM = 1;
  localparam int R_HOLD = 2;
  localparam int R_DIRECTED = 3;
  localparam int R_TIMED = 4;
  localparam int B_INORDER = 0;
  localparam int B_RANDOM = 1;
  localparam int B_HOLD = 2;

  // Request generator modes
  localparam int GEN_OFF = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_RANDOM = 2;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  real period_ns = 1.06667;

  // NoC port
  logic noc_arvalid = 1'b0;
  logic noc_arready;
  logic [7:0] noc_arid = '0;
  logic [35:0] noc_araddr = '0;
  logic [7:0] noc_arlen = '0;
  logic [2:0] noc_arsize = 3'd5;
  logic [1:0] noc_arburst = 2'd1;
  logic [3:0] noc_aruser = '0;
  logic noc_awvalid = 1'b0;
  logic noc_awready;
  logic [7:0] noc_awid = '0;
  logic [35:0] noc_awaddr = '0;
  logic [7:0] noc_awlen = '0;
  logic [2:0] noc_awsize = 3'd5;
  logic [1:0] noc_awburst = 2'd1;
  logic [3:0] noc_awuser = '0;
  logic noc_wvalid = 1'b0;
  logic noc_wready;
  logic [255:0] noc_wdata = '0;
  logic [31:0] noc_wstrb = '0;
  logic noc_wlast = 1'b0;
  logic noc_rvalid;
  logic noc_rready = 1'b0;
  logic [7:0] noc_rid;
  logic [255:0] noc_rdata;
  logic [1:0] noc_rresp;
  logic noc_rlast;
  logic noc_bvalid;
  logic noc_bready = 1'b0;
  logic [7:0] noc_bid;
  logic [1:0] noc_bresp;

  // Scheduler port
  logic sch_arvalid;
  logic sch_arready = 1'b0;
  logic [7:0] sch_arid;
  logic [35:0] sch_araddr;
  logic [7:0] sch_arlen;
  logic [2:0] sch_arsize;
  logic [1:0] sch_arburst;
  logic [3:0] sch_arqos;
  logic sch_awvalid;
  logic sch_awready = 1'b0;
  logic [7:0] sch_awid;
  logic [35:0] sch_awaddr;
  logic [7:0] sch_awlen;
  logic [2:0] sch_awsize;
  logic [1:0] sch_awburst;
  logic [3:0] sch_awqos;
  logic sch_wvalid;
  logic sch_wready = 1'b0;
  logic [255:0] sch_wdata;
  logic [31:0] sch_wstrb;
  logic sch_wlast;
  logic sch_rvalid = 1'b0;
  logic sch_rready;
  logic [7:0] sch_rid = '0;
  logic [255:0] sch_rdata = '0;
  logic [1:0] sch_rresp = '0;
  logic sch_rlast = 1'b0;
  logic sch_bvalid = 1'b0;
  logic sch_bready;
  logic [7:0] sch_bid = '0;
  logic [1:0] sch_bresp = '0;
  logic sch_pressure = 1'b0;

  // Frame starts, register port and scan
  logic [3:0] frame_start = '0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [9:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  reedsport_qos dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .noc_arvalid(noc_arvalid),
    .noc_arready(noc_arready),
    .noc_arid(noc_arid),
    .noc_araddr(noc_araddr),
    .noc_arlen(noc_arlen),
    .noc_arsize(noc_arsize),
    .noc_arburst(noc_arburst),
    .noc_aruser(noc_aruser),
    .noc_awvalid(noc_awvalid),
    .noc_awready(noc_awready),
    .noc_awid(noc_awid),
    .noc_awaddr(noc_awaddr),
    .noc_awlen(noc_awlen),
    .noc_awsize(noc_awsize),
    .noc_awburst(noc_awburst),
    .noc_awuser(noc_awuser),
    .noc_wvalid(noc_wvalid),
    .noc_wready(noc_wready),
    .noc_wdata(noc_wdata),
    .noc_wstrb(noc_wstrb),
    .noc_wlast(noc_wlast),
    .noc_rvalid(noc_rvalid),
    .noc_rready(noc_rready),
    .noc_rid(noc_rid),
    .noc_rdata(noc_rdata),
    .noc_rresp(noc_rresp),
    .noc_rlast(noc_rlast),
    .noc_bvalid(noc_bvalid),
    .noc_bready(noc_bready),
    .noc_bid(noc_bid),
    .noc_bresp(noc_bresp),
    .sch_arvalid(sch_arvalid),
    .sch_arready(sch_arready),
    .sch_arid(sch_arid),
    .sch_araddr(sch_araddr),
    .sch_arlen(sch_arlen),
    .sch_arsize(sch_arsize),
    .sch_arburst(sch_arburst),
    .sch_arqos(sch_arqos),
    .sch_awvalid(sch_awvalid),
    .sch_awready(sch_awready),
    .sch_awid(sch_awid),
    .sch_awaddr(sch_awaddr),
    .sch_awlen(sch_awlen),
    .sch_awsize(sch_awsize),
    .sch_awburst(sch_awburst),
    .sch_awqos(sch_awqos),
    .sch_wvalid(sch_wvalid),
    .sch_wready(sch_wready),
    .sch_wdata(sch_wdata),
    .sch_wstrb(sch_wstrb),
    .sch_wlast(sch_wlast),
    .sch_rvalid(sch_rvalid),
    .sch_rready(sch_rready),
    .sch_rid(sch_rid),
    .sch_rdata(sch_rdata),
    .sch_rresp(sch_rresp),
    .sch_rlast(sch_rlast),
    .sch_bvalid(sch_bvalid),
    .sch_bready(sch_bready),
    .sch_bid(sch_bid),
    .sch_bresp(sch_bresp),
    .sch_pressure(sch_pressure),
    .frame_start(frame_start),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name = "workload";
  longint cycle = 0;
  int errors = 0;
  bit finished = 1'b0;
  longint max_cycles = 400000;
  longint core_reset_cycles = 0;
  longint core_live_cycle = NEVER;
  longint phase0_cycle = 0;
  longint trace_from = NEVER;
  longint trace_to = 0;
  longint reg_reset_edges = 0;

  // Pseudo-random source, the same in every simulator
  longint unsigned rand_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned rnd();
    rand_state = rand_state ^ (rand_state << 13);
    rand_state = rand_state ^ (rand_state >> 7);
    rand_state = rand_state ^ (rand_state << 17);
    return rand_state[47:16];
  endfunction

  function automatic int rnd_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rnd() % 100) < percent;
  endfunction

  // Report and finish
  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    print_summary();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed in test %s", errors, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR [%0d] %s", cycle, text);
    if (errors == ERROR_LIMIT)
      finish_run();
  endfunction

  // Beat data from the transfer's serial number
  function automatic logic [255:0] beat_data(int serial, int beat, bit write);
    logic [255:0] data;
    logic [31:0] word;
    for (int k = 0; k < 8; k++) begin
      word = 32'(serial) * 32'h9E37_79B1 + 32'(k) * 32'h85EB_CA6B + 32'(beat) * 32'hC2B2_AE35;
      word = word ^ (write ? 32'h27D4_EB2F : 32'h1656_67B1);
      word = word ^ (word >> 15);
      word = word * 32'h2C1B_3C6D;
      word = word ^ (word >> 12);
      data[32*k +: 32] = word;
    end
    return data;
  endfunction

  function automatic logic [31:0] beat_strobe(int serial, int beat);
    logic [255:0] data;
    data = beat_data(serial, beat + 2, 1'b1);
    return data[31:0];
  endfunction

  // Transfer records
  typedef struct {
    int master;
    logic [7:0] id;
    logic [35:0] addr;
    int len;
    longint t_noc;
    longint t_sch;
    longint ready;
    int tag;
    int returned;
    int delivered;
    longint t_ret [2];
    longint t_del [2];
    longint low_count_ret [2];
    logic [1:0] resp [2];
    bit next_in_order [2];
    bit clear [2];
    logic [3:0] qos;
  } read_t;

  typedef struct {
    int master;
    logic [7:0] id;
    logic [35:0] addr;
    int len;
    longint t_noc;
    longint t_sch;
    longint t_wlast;
    int w_noc;
    int w_sch;
    logic [1:0] resp;
    logic [3:0] qos;
  } write_t;

  read_t reads [READS_MAX];
  write_t writes [WRITES_MAX];
  int read_total = 0;
  int write_total = 0;
  int read_closed = 0;
  int write_closed = 0;

  // Queues between the models
  int ar_pending [$];
  int aw_pending [$];
  int w_pending [$];
  int ar_accepted [$];
  int aw_accepted [$];
  int w_accepted [$];
  int read_order [16][$];
  int sched_reads [$];
  int sched_writes [$];
  int b_expected [$];
  int directed_returns [$];

  // Outstanding state seen at the ports
  bit tag_busy [TAGS];
  int outstanding [16];
  int outstanding_max [16];
  int outstanding_dir [2][16];
  int outstanding_dir_max [2][16];
  int limit_bound [16];
  int limit_pending [16];
  int static_limit [16];

  // Urgency history of each master for the AxQOS check
  int urgency_value [16][$];
  longint urgency_from [16][$];
  longint urgency_to [16][$];
  bit qos_checked = 1'b1;
  localparam int URGENCY_SETTLE = 8;


  // Driver state
  bit ar_busy = 1'b0;
  int ar_current = 0;
  bit aw_busy = 1'b0;
  int aw_current = 0;
  bit w_busy = 1'b0;
  int w_beat = 0;
  bit r_busy = 1'b0;
  int r_current = 0;
  int r_beat = 0;
  logic [1:0] r_resp = '0;
  int r_stick = -1;
  bit b_busy = 1'b0;
  int b_current = 0;

  // Traffic profile
  int gen_mode = GEN_OFF;
  int gen_low_master = 0;
  int gen_high_master = MASTERS - 1;
  int gen_len_two_pct = 100;
  int gen_read_pct = 50;
  int gen_serial = 0;
  int ar_gap_pct = 0;
  int aw_gap_pct = 0;
  int w_gap_pct = 0;
  int rready_pct = 100;
  int bready_pct = 100;
  int rready_drop_min = 0;
  int rready_drop_max = 0;
  longint rready_drop_next = NEVER;
  int sch_arready_pct = 100;
  int sch_awready_pct = 100;
  int sch_wready_pct = 100;
  int r_mode = R_INORDER;
  int r_gap_pct = 0;
  int r_latency_min = 4;
  int r_latency_max = 4;
  int r_error_pct = 0;
  bit r_interleave = 1'b1;
  int b_mode = B_INORDER;
  int b_latency_min = 2;
  int b_latency_max = 2;
  int b_error_pct = 0;
  int timed_latency [16];
  bit held_master [16];
  longint count_late_returns = 0;

  // Copy master: its read beats fill a buffer that its own W beats drain
  localparam int COPY_BUFFER_BEATS = 32;
  int copy_master = -1;
  int copy_buffer_beats = 0;
  int copy_lines_in = 0;

  // Frame starts to drive, by the cycle whose edge samples them
  longint frame_cycle [$];
  int frame_line [$];

  // Counts for the summary and the figures
  longint count_noc_ar = 0;
  longint count_noc_aw = 0;
  longint count_noc_w = 0;
  longint count_noc_r = 0;
  longint count_noc_b = 0;
  longint count_sch_ar = 0;
  longint count_sch_aw = 0;
  longint count_sch_w = 0;
  longint count_sch_r = 0;
  longint count_sch_b = 0;
  longint count_error_resp = 0;
  longint count_qos_checks = 0;
  longint count_limit_checks = 0;
  longint count_reg_accesses = 0;
  longint count_rready_drops = 0;
  longint count_flushed = 0;
  longint count_next_beats = 0;
  longint rready_low_count = 0;
  longint last_untimed_delivery [16];
  longint last_rready_drop = -100;
  int next_latency_max = 0;
  int next_stall_latency_max = 0;
  bit stall_bound_checked = 1'b0;
  longint sch_rready_low_run = 0;
  bit sch_rready_seen_high = 1'b0;

  // Due lines: the head read of a master with every beat returned
  localparam int DUE_WAIT_BOUND = 8 * 2 * MASTERS + 8;
  localparam int DUE_WAIT_PER_BEAT = 8 * 2 * (MASTERS - 1);
  int due_read [16] = '{default: -1};
  longint due_cycle [16];
  longint due_low_count [16];
  longint due_own_beats [16];
  longint own_beats [16];
  int due_wait_max = 0;
  int due_wait_free_max = 0;
  int closest_due_wait = -1;
  longint closest_due_beats = 0;
  longint closest_due_slack = 0;
  longint count_due_checks = 0;

  // Line contents at the scheduler, counted in writes served
  bit line_order_kept = 1'b1;
  int line_version [longint];
  int read_version [READS_MAX];
  int seen_version [longint];

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #3.217;
    forever begin
      #5.0;
      clk_reg = ~clk_reg;
    end
  end

  // Master and ID of a new transfer
  function automatic logic [7:0] make_id(int master);
    logic [3:0] low;
    low = 4'(rnd());
    return {4'(master), low};
  endfunction

  function automatic logic [35:0] make_addr();
    logic [29:0] line;
    line = 30'(rnd());
    return {line, 6'b0};
  endfunction

  function automatic int new_read(int master, int len);
    int index;
    index = read_total;
    if (index >= READS_MAX) begin
      fail("read record space exhausted");
      return 0;
    end
    read_total++;
    reads[index].master = master;
    reads[index].id = make_id(master);
    reads[index].addr = make_addr();
    reads[index].len = len;
    reads[index].t_noc = -1;
    reads[index].t_sch = -1;
    reads[index].ready = NEVER;
    reads[index].tag = -1;
    reads[index].returned = 0;
    reads[index].delivered = 0;
    for (int beat = 0; beat < 2; beat++) begin
      reads[index].t_ret[beat] = -1;
      reads[index].t_del[beat] = -1;
      reads[index].low_count_ret[beat] = 0;
      reads[index].resp[beat] = 2'b00;
      reads[index].next_in_order[beat] = 1'b0;
      reads[index].clear[beat] = 1'b0;
    end
    ar_pending.push_back(index);
    return index;
  endfunction

  function automatic int new_write(int master, int len);
    int index;
    index = write_total;
    if (index >= WRITES_MAX) begin
      fail("write record space exhausted");
      return 0;
    end
    write_total++;
    writes[index].master = master;
    writes[index].id = make_id(master);
    writes[index].addr = make_addr();
    writes[index].len = len;
    writes[index].t_noc = -1;
    writes[index].t_sch = -1;
    writes[index].t_wlast = -1;
    writes[index].w_noc = 0;
    writes[index].w_sch = 0;
    writes[index].resp = 2'b00;
    aw_pending.push_back(index);
    w_pending.push_back(index);
    return index;
  endfunction

  // Urgency history
  function automatic void urgency_reset(longint from, int value = 0);
    for (int m = 0; m < 16; m++) begin
      urgency_value[m].delete();
      urgency_from[m].delete();
      urgency_to[m].delete();
      urgency_value[m].push_back(value);
      urgency_from[m].push_back(from);
      urgency_to[m].push_back(NEVER);
    end
  endfunction

  function automatic void urgency_change(int master, int value, longint from, longint closing);
    int last;
    last = urgency_to[master].size() - 1;
    urgency_to[master][last] = closing + URGENCY_SETTLE;
    urgency_value[master].push_back(value);
    urgency_from[master].push_back(from);
    urgency_to[master].push_back(NEVER);
    if (urgency_value[master].size() > 64) begin
      void'(urgency_value[master].pop_front());
      void'(urgency_from[master].pop_front());
      void'(urgency_to[master].pop_front());
    end
  endfunction

  function automatic bit urgency_allowed(int master, longint t_noc, longint t_sch, int qos);
    for (int k = 0; k < urgency_value[master].size(); k++)
      if ((urgency_value[master][k] == qos || urgency_value[master][k] < 0) && urgency_from[master][k] <= t_sch && urgency_to[master][k] >= t_noc)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string urgency_text(int master, longint t_noc);
    string text;
    text = $sformatf("history since request at %0d:", t_noc);
    for (int k = 0; k < urgency_value[master].size(); k++)
      if (urgency_to[master][k] >= t_noc)
        text = {text, $sformatf(" %0d from %0d to %0d", urgency_value[master][k], urgency_from[master][k], urgency_to[master][k])};
    return text;
  endfunction

  function automatic int urgency_now(int master);
    return urgency_value[master][urgency_value[master].size() - 1];
  endfunction

  // Outstanding counts against the limit, reads and writes each on their own
  function automatic void count_up(int master, bit write);
    outstanding[master]++;
    outstanding_dir[write][master]++;
    count_limit_checks++;
    if (outstanding[master] > outstanding_max[master])
      outstanding_max[master] = outstanding[master];
    if (outstanding_dir[write][master] > outstanding_dir_max[write][master])
      outstanding_dir_max[write][master] = outstanding_dir[write][master];
    if (outstanding_dir[write][master] > limit_bound[master])
      fail($sformatf("master %0d has %0d %s outstanding at the ports, limit %0d", master, outstanding_dir[write][master],
                     write ? "writes" : "reads", limit_bound[master]));
  endfunction

  function automatic void count_down(int master, bit write);
    outstanding[master]--;
    outstanding_dir[write][master]--;
    if (outstanding_dir[write][master] < 0)
      fail($sformatf("master %0d completed more %s than it issued", master, write ? "writes" : "reads"));
  endfunction

  // The copy master takes read beats only while its buffer has room. It
  // never refuses another master's beat, which the NoC would take.
  function automatic bit copy_rready();
    if (copy_buffer_beats < COPY_BUFFER_BEATS)
      return 1'b1;
    return noc_rvalid === 1'b1 && !noc_rready && int'(noc_rid[7:4]) != copy_master;
  endfunction

  // A lower limit binds once nothing admitted under the old one is left
  function automatic bit master_in_flight(int master);
    if (outstanding[master] != 0)
      return 1'b1;
    foreach (ar_accepted[k])
      if (reads[ar_accepted[k]].master == master)
        return 1'b1;
    foreach (aw_accepted[k])
      if (writes[aw_accepted[k]].master == master)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void adopt_limits();
    for (int m = 0; m < 16; m++)
      if (limit_pending[m] < limit_bound[m] && !master_in_flight(m))
        limit_bound[m] = limit_pending[m];
  endfunction

  function automatic void reset_limits();
    for (int m = 0; m < 16; m++) begin
      limit_bound[m] = LIMIT_MAX;
      limit_pending[m] = LIMIT_MAX;
      static_limit[m] = LIMIT_MAX;
    end
  endfunction

  // Flush every model when the core and its neighbours are reset
  function automatic void flush_models();
    count_flushed += (read_total - read_closed) + (write_total - write_closed);
    read_closed = read_total;
    write_closed = write_total;
    ar_pending.delete();
    aw_pending.delete();
    w_pending.delete();
    ar_accepted.delete();
    aw_accepted.delete();
    w_accepted.delete();
    for (int m = 0; m < 16; m++) begin
      read_order[m].delete();
      outstanding[m] = 0;
      outstanding_dir[0][m] = 0;
      outstanding_dir[1][m] = 0;
      last_untimed_delivery[m] = 0;
      held_master[m] = 1'b0;
    end
    sched_reads.delete();
    sched_writes.delete();
    b_expected.delete();
    directed_returns.delete();
    for (int t = 0; t < TAGS; t++)
      tag_busy[t] = 1'b0;
    ar_busy = 1'b0;
    aw_busy = 1'b0;
    w_busy = 1'b0;
    w_beat = 0;
    r_busy = 1'b0;
    r_stick = -1;
    b_busy = 1'b0;
    noc_arvalid = 1'b0;
    noc_awvalid = 1'b0;
    noc_wvalid = 1'b0;
    noc_rready = 1'b0;
    noc_bready = 1'b0;
    sch_arready = 1'b0;
    sch_awready = 1'b0;
    sch_wready = 1'b0;
    sch_rvalid = 1'b0;
    sch_bvalid = 1'b0;
    sch_rready_seen_high = 1'b0;
    sch_rready_low_run = 0;
  endfunction

  // Control outputs in core reset
  task automatic check_reset_outputs();
    if (noc_arready !== 1'b0 || noc_awready !== 1'b0 || noc_wready !== 1'b0)
      fail("a NoC ready is not low in core reset");
    if (noc_rvalid !== 1'b0 || noc_bvalid !== 1'b0)
      fail("a NoC valid is not low in core reset");
    if (sch_arvalid !== 1'b0 || sch_awvalid !== 1'b0 || sch_wvalid !== 1'b0)
      fail("a scheduler valid is not low in core reset");
    if (sch_rready !== 1'b0 || sch_bready !== 1'b0)
      fail("a scheduler ready is not low in core reset");
  endtask

  // Unknown values on control outputs
  task automatic check_known();
    if ($isunknown({noc_arready, noc_awready, noc_wready, noc_rvalid, noc_bvalid}))
      fail("unknown value on a NoC control output");
    if ($isunknown({sch_arvalid, sch_awvalid, sch_wvalid, sch_rready, sch_bready}))
      fail("unknown value on a scheduler control output");
    if (noc_rvalid === 1'b1 && $isunknown({noc_rid, noc_rresp, noc_rlast, noc_rdata}))
      fail("unknown value on noc_r while valid");
    if (noc_bvalid === 1'b1 && $isunknown({noc_bid, noc_bresp}))
      fail("unknown value on noc_b while valid");
    if (sch_arvalid === 1'b1 && $isunknown({sch_arid, sch_araddr, sch_arlen, sch_arsize, sch_arburst, sch_arqos}))
      fail("unknown value on sch_ar while valid");
    if (sch_awvalid === 1'b1 && $isunknown({sch_awid, sch_awaddr, sch_awlen, sch_awsize, sch_awburst, sch_awqos}))
      fail("unknown value on sch_aw while valid");
    if (sch_wvalid === 1'b1 && $isunknown({sch_wdata, sch_wstrb, sch_wlast}))
      fail("unknown value on sch_w while valid");
  endtask

  // Next-in-order test of a beat at its return
  function automatic bit is_next_in_order(int index, int beat);
    int master;
    int other;
    master = reads[index].master;
    for (int k = 0; k < read_order[master].size(); k++) begin
      other = read_order[master][k];
      if (other == index) begin
        for (int b = 0; b < beat; b++)
          if (reads[index].t_del[b] < 0 && !reads[index].next_in_order[b])
            return 1'b0;
        return 1'b1;
      end
      for (int b = 0; b <= reads[other].len; b++)
        if (reads[other].t_del[b] < 0 && !reads[other].next_in_order[b])
          return 1'b0;
    end
    return 1'b0;
  endfunction

  // Start the wait of a head read once every beat is returned
  function automatic void mark_due(int master, int index, bit counted);
    if (reads[index].returned <= reads[index].len)
      return;
    due_read[master] = index;
    due_cycle[master] = cycle;
    due_low_count[master] = rready_low_count - (noc_rready ? 0 : 1);
    due_own_beats[master] = own_beats[master] - (counted ? 1 : 0);
  endfunction

  // Bound the wait of a due read, counting only waits with noc_rready high throughout
  function automatic void check_due(int master, int index);
    int waited;
    longint beats;
    if (due_read[master] != index || rready_low_count != due_low_count[master])
      return;
    waited = int'(cycle - due_cycle[master]);
    beats = own_beats[master] - due_own_beats[master];
    count_due_checks++;
    if (waited > due_wait_max)
      due_wait_max = waited;
    if (beats == 0 && waited > due_wait_free_max)
      due_wait_free_max = waited;
    // Keep the due read with later beats that came closest to its bound
    if (beats > 0 && (closest_due_wait < 0 || DUE_WAIT_BOUND + DUE_WAIT_PER_BEAT * beats - waited < closest_due_slack)) begin
      closest_due_wait = waited;
      closest_due_beats = beats;
      closest_due_slack = DUE_WAIT_BOUND + DUE_WAIT_PER_BEAT * beats - waited;
    end
    if (waited > DUE_WAIT_BOUND + DUE_WAIT_PER_BEAT * beats)
      fail($sformatf("read %0d of master %0d waited %0d cycles for delivery after its last beat returned, with %0d later beats of its master returned meanwhile",
                     index, master, waited, beats));
  endfunction

  // Reads of one line by one master see the line's writes in admission order
  function automatic void check_line_order(int index);
    longint key;
    key = {reads[index].master[3:0], reads[index].addr[35:6]};
    if (seen_version.exists(key) && read_version[index] < seen_version[key])
      fail($sformatf("read %0d of master %0d: line %09h holds %0d writes, an earlier read of the line saw %0d",
                     index, reads[index].master, reads[index].addr, read_version[index], seen_version[key]));
    seen_version[key] = read_version[index];
  endfunction

  // Delivered read beat
  task automatic take_noc_r();
    int master;
    int index;
    int beat;
    int latency;
    longint stalls;
    bit timed;
    count_noc_r++;
    master = int'(noc_rid[7:4]);
    if (read_order[master].size() == 0) begin
      fail($sformatf("noc_r beat with RID %02h and no read of master %0d open", noc_rid, master));
      return;
    end
    index = read_order[master][0];
    beat = reads[index].delivered;
    if (beat >= reads[index].returned) begin
      fail($sformatf("read %0d beat %0d delivered before the scheduler returned it", index, beat));
      return;
    end
    if (noc_rid !== reads[index].id)
      fail($sformatf("read %0d: RID %02h, expected %02h", index, noc_rid, reads[index].id));
    if (noc_rdata !== beat_data(index, beat, 1'b0))
      fail($sformatf("read %0d beat %0d: data differs", index, beat));
    if (noc_rresp !== reads[index].resp[beat])
      fail($sformatf("read %0d beat %0d: RRESP %0d, expected %0d", index, beat, noc_rresp, reads[index].resp[beat]));
    if (noc_rlast !== (beat == reads[index].len))
      fail($sformatf("read %0d beat %0d: RLAST %0d", index, beat, noc_rlast));
    reads[index].t_del[beat] = cycle;
    reads[index].delivered++;
    if (master == copy_master) begin
      copy_buffer_beats++;
      if (copy_buffer_beats > COPY_BUFFER_BEATS)
        fail($sformatf("master %0d took a read beat with its buffer full", master));
      if (reads[index].delivered > reads[index].len)
        copy_lines_in++;
    end

    // Latency of a next-in-order beat
    timed = 1'b0;
    if (reads[index].next_in_order[beat]) begin
      latency = int'(cycle - reads[index].t_ret[beat]);
      stalls = rready_low_count - reads[index].low_count_ret[beat];
      timed = stalls == 0 && last_untimed_delivery[master] <= reads[index].t_ret[beat];
      if (stalls == 0 && last_untimed_delivery[master] <= reads[index].t_ret[beat]) begin
        count_next_beats++;
        if (latency > next_latency_max)
          next_latency_max = latency;
        if (latency > 5)
          fail($sformatf("read %0d beat %0d next in order took %0d cycles", index, beat, latency));
      end else if (stalls > 0) begin
        if (latency > next_stall_latency_max)
          next_stall_latency_max = latency;
        if (stall_bound_checked && reads[index].clear[beat] && latency > 5 + stalls)
          fail($sformatf("read %0d beat %0d next in order took %0d cycles with %0d stall cycles", index, beat, latency, stalls));
      end
    end

    if (!timed)
      last_untimed_delivery[master] = cycle;

    if (beat == 0)
      check_line_order(index);

    if (reads[index].delivered > reads[index].len) begin
      check_due(master, index);
      void'(read_order[master].pop_front());
      count_down(master, 1'b0);
      read_closed++;
      if (read_order[master].size() > 0)
        mark_due(master, read_order[master][0], 1'b0);
    end
  endtask

  // Delivered write response
  task automatic take_noc_b();
    logic [9:0] expected;
    count_noc_b++;
    if (b_expected.size() == 0) begin
      fail($sformatf("noc_b with BID %02h and no response pending", noc_bid));
      return;
    end
    expected = 10'(b_expected.pop_front());
    if ({noc_bid, noc_bresp} !== expected)
      fail($sformatf("noc_b BID %02h BRESP %0d, expected %02h %0d", noc_bid, noc_bresp, expected[9:2], expected[1:0]));
    write_closed++;
  endtask

  // Read request at the scheduler
  task automatic take_sch_ar();
    int index;
    int master;
    int tag;
    count_sch_ar++;
    if (ar_accepted.size() == 0) begin
      fail("sch_ar request with no NoC read waiting");
      return;
    end
    index = ar_accepted.pop_front();
    master = reads[index].master;
    tag = int'(sch_arid);
    if (sch_araddr !== reads[index].addr || sch_arlen !== 8'(reads[index].len) || sch_arsize !== 3'd5 || sch_arburst !== 2'd1)
      fail($sformatf("read %0d: sch_ar address or burst fields differ from the NoC request", index));
    if (sch_arid[7] !== 1'b0) begin
      fail($sformatf("read %0d: ARID %02h is not a tag", index, sch_arid));
      tag = tag % TAGS;
    end
    if (tag_busy[tag])
      fail($sformatf("read %0d: tag %0d issued while outstanding", index, tag));
    if (qos_checked) begin
      count_qos_checks++;
      if (!urgency_allowed(master, reads[index].t_noc, cycle, int'(sch_arqos)))
        fail($sformatf("read %0d of master %0d: ARQOS %0d, urgency %s", index, master, sch_arqos, urgency_text(master, reads[index].t_noc)));
    end
    tag_busy[tag] = 1'b1;
    reads[index].tag = tag;
    reads[index].t_sch = cycle;
    reads[index].qos = sch_arqos;
    if (r_mode == R_TIMED)
      reads[index].ready = cycle + longint'(timed_latency[master]);
    else
      reads[index].ready = cycle + longint'(rnd_range(r_latency_min, r_latency_max));
    sched_reads.push_back(index);
    count_up(master, 1'b0);
  endtask

  // Write request at the scheduler
  task automatic take_sch_aw();
    int index;
    int master;
    count_sch_aw++;
    if (aw_accepted.size() == 0) begin
      fail("sch_aw request with no NoC write waiting");
      return;
    end
    index = aw_accepted.pop_front();
    master = writes[index].master;
    if (sch_awid !== writes[index].id || sch_awaddr !== writes[index].addr || sch_awlen !== 8'(writes[index].len) || sch_awsize !== 3'd5 || sch_awburst !== 2'd1)
      fail($sformatf("write %0d: sch_aw fields differ from the NoC request", index));
    if (qos_checked) begin
      count_qos_checks++;
      if (!urgency_allowed(master, writes[index].t_noc, cycle, int'(sch_awqos)))
        fail($sformatf("write %0d of master %0d: AWQOS %0d, urgency %s", index, master, sch_awqos, urgency_text(master, writes[index].t_noc)));
    end
    writes[index].t_sch = cycle;
    writes[index].qos = sch_awqos;
    sched_writes.push_back(index);
    count_up(master, 1'b1);
  endtask

  // Write beat at the scheduler
  task automatic take_sch_w();
    int entry;
    int index;
    int beat;
    count_sch_w++;
    if (w_accepted.size() == 0) begin
      fail("sch_w beat with no NoC beat waiting");
      return;
    end
    entry = w_accepted.pop_front();
    index = entry / 2;
    beat = entry % 2;
    if (sch_wdata !== beat_data(index, beat, 1'b1) || sch_wstrb !== beat_strobe(index, beat))
      fail($sformatf("write %0d beat %0d: sch_w data or strobes differ", index, beat));
    if (sch_wlast !== (beat == writes[index].len))
      fail($sformatf("write %0d beat %0d: WLAST %0d", index, beat, sch_wlast));
    writes[index].w_sch++;
    if (writes[index].w_sch > writes[index].len)
      writes[index].t_wlast = cycle;
  endtask

  // Read beat returned by the scheduler
  task automatic finish_sch_r();
    int index;
    int beat;
    index = r_current;
    beat = r_beat;
    count_sch_r++;
    reads[index].t_ret[beat] = cycle;
    reads[index].low_count_ret[beat] = rready_low_count - (noc_rready ? 0 : 1);
    reads[index].resp[beat] = r_resp;
    reads[index].returned++;
    if (r_resp != 2'b00)
      count_error_resp++;
    reads[index].next_in_order[beat] = is_next_in_order(index, beat);
    reads[index].clear[beat] = read_order[reads[index].master].size() > 0 && read_order[reads[index].master][0] == index
                               && reads[index].delivered == beat;
    own_beats[reads[index].master]++;
    if (read_order[reads[index].master].size() > 0 && read_order[reads[index].master][0] == index)
      mark_due(reads[index].master, index, 1'b1);
    if (beat == reads[index].len) begin
      tag_busy[reads[index].tag] = 1'b0;
      for (int k = 0; k < sched_reads.size(); k++)
        if (sched_reads[k] == index) begin
          sched_reads.delete(k);
          break;
        end
      if (r_stick == index)
        r_stick = -1;
    end
  endtask

  function automatic bit return_ready(int index);
    return reads[index].ready <= cycle && reads[index].returned <= reads[index].len;
  endfunction

  // Timed returns put each last beat exactly at its due edge when they can
  function automatic int pick_timed();
    int index;
    int best;
    longint due;
    best = -1;
    for (int k = 0; k < sched_reads.size(); k++) begin
      index = sched_reads[k];
      due = reads[index].ready;
      if (reads[index].returned == reads[index].len && due <= cycle + 1) begin
        if (due < cycle + 1)
          count_late_returns++;
        return index;
      end
    end
    for (int k = 0; k < sched_reads.size(); k++) begin
      index = sched_reads[k];
      if (reads[index].returned < reads[index].len)
        if (best < 0 || reads[index].ready < reads[best].ready)
          best = index;
    end
    return best;
  endfunction

  // Oldest read of a line at the scheduler whose data is not yet served
  function automatic int oldest_of_line(int index);
    int other;
    for (int k = 0; k < sched_reads.size(); k++) begin
      other = sched_reads[k];
      if (other == index)
        return index;
      if (reads[other].returned == 0 && reads[other].addr[35:6] == reads[index].addr[35:6])
        return other;
    end
    return index;
  endfunction

  // Next read beat from the scheduler
  task automatic pick_sch_r();
    int candidates [$];
    int index;
    int entry;
    int older;
    bit idle;
    bit directed;
    index = -1;
    idle = 1'b0;
    directed = 1'b0;

    // Directed returns first, with their gaps
    if (directed_returns.size() > 0) begin
      entry = directed_returns[0];
      if (entry < 0) begin
        directed_returns[0] = entry + 1;
        if (entry + 1 == 0)
          void'(directed_returns.pop_front());
        idle = r_mode == R_DIRECTED;
      end else if (reads[entry / 2].t_sch >= 0 && reads[entry / 2].returned == entry % 2) begin
        index = entry / 2;
        directed = 1'b1;
        void'(directed_returns.pop_front());
      end
    end

    // Returns of the other masters
    if (index < 0 && !idle) begin
      if (r_mode == R_INORDER) begin
        for (int k = 0; k < sched_reads.size() && index < 0; k++)
          if (!held_master[reads[sched_reads[k]].master]) begin
            if (return_ready(sched_reads[k]) && !chance(r_gap_pct))
              index = sched_reads[k];
            break;
          end
      end else if (r_mode == R_RANDOM) begin
        if (!r_interleave && r_stick >= 0) begin
          index = r_stick;
        end else if (!chance(r_gap_pct)) begin
          for (int k = 0; k < sched_reads.size(); k++)
            if (return_ready(sched_reads[k]) && !held_master[reads[sched_reads[k]].master])
              candidates.push_back(sched_reads[k]);
          if (candidates.size() > 0)
            index = candidates[rnd_range(0, candidates.size() - 1)];
          r_stick = index;
        end
      end else if (r_mode == R_TIMED) begin
        index = pick_timed();
      end
    end
    if (index < 0) begin
      sch_rvalid <= 1'b0;
      return;
    end

    // Serve the reads of one line in the order they reached the scheduler. A directed
    // return of a later read brings the older read's beats to the front of the list.
    if (line_order_kept && reads[index].returned == 0) begin
      older = oldest_of_line(index);
      if (older != index) begin
        if (directed) begin
          directed_returns.push_front(2 * index);
          for (int k = directed_returns.size() - 1; k >= 0; k--)
            if (directed_returns[k] >= 0 && directed_returns[k] / 2 == older)
              directed_returns.delete(k);
          for (int b = reads[older].len; b >= 1; b--)
            directed_returns.push_front(2 * older + b);
        end
        if (r_stick == index)
          r_stick = older;
        index = older;
      end
    end

    // Take the line's data when its first beat is served
    if (reads[index].returned == 0) begin
      older = oldest_of_line(index);
      if (older != index)
        fail($sformatf("scheduler model served read %0d of line %09h before read %0d, which reached it first", index, reads[index].addr, older));
      read_version[index] = line_version.exists(reads[index].addr[35:6]) ? line_version[reads[index].addr[35:6]] : 0;
    end
    r_busy = 1'b1;
    r_current = index;
    r_beat = reads[index].returned;
    r_resp = 2'b00;
    if (chance(r_error_pct))
      r_resp = chance(50) ? 2'b10 : 2'b11;
    sch_rvalid <= 1'b1;
    sch_rid <= 8'(reads[index].tag);
    sch_rdata <= beat_data(index, r_beat, 1'b0);
    sch_rresp <= r_resp;
    sch_rlast <= (r_beat == reads[index].len);
  endtask

  // Write response from the scheduler
  function automatic bit response_ready(int position);
    int index;
    index = sched_writes[position];
    if (writes[index].t_wlast < 0)
      return 1'b0;
    if (writes[index].t_wlast + longint'(b_latency_min) > cycle)
      return 1'b0;
    for (int k = 0; k < position; k++)
      if (writes[sched_writes[k]].id == writes[index].id)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic pick_sch_b();
    int candidates [$];
    int position;
    int index;
    position = -1;
    if (b_mode == B_INORDER) begin
      if (sched_writes.size() > 0 && response_ready(0))
        position = 0;
    end else if (b_mode == B_RANDOM) begin
      for (int k = 0; k < sched_writes.size(); k++)
        if (response_ready(k))
          candidates.push_back(k);
      if (candidates.size() > 0 && chance(60))
        position = candidates[rnd_range(0, candidates.size() - 1)];
    end
    if (position < 0) begin
      sch_bvalid <= 1'b0;
      return;
    end
    index = sched_writes[position];
    sched_writes.delete(position);
    if (line_version.exists(writes[index].addr[35:6]))
      line_version[writes[index].addr[35:6]]++;
    else
      line_version[writes[index].addr[35:6]] = 1;
    b_busy = 1'b1;
    b_current = index;
    writes[index].resp = chance(b_error_pct) ? (chance(50) ? 2'b10 : 2'b11) : 2'b00;
    sch_bvalid <= 1'b1;
    sch_bid <= writes[index].id;
    sch_bresp <= writes[index].resp;
  endtask

  // Requests for the generator
  task automatic generate_requests();
    int master;
    if (gen_mode == GEN_WORKLOAD) begin
      while (ar_pending.size() < 3) begin
        master = gen_low_master + (gen_serial % (gen_high_master - gen_low_master + 1));
        void'(new_read(master, 1));
        master = gen_low_master + ((gen_serial + 7) % (gen_high_master - gen_low_master + 1));
        void'(new_write(master, 1));
        gen_serial++;
      end
    end else if (gen_mode == GEN_RANDOM) begin
      if (ar_pending.size() < 2 && chance(gen_read_pct))
        void'(new_read(rnd_range(gen_low_master, gen_high_master), chance(gen_len_two_pct) ? 1 : 0));
      if (aw_pending.size() < 2 && chance(100 - gen_read_pct))
        void'(new_write(rnd_range(gen_low_master, gen_high_master), chance(gen_len_two_pct) ? 1 : 0));
    end
  endtask

  // Core clock: every model and check, in a fixed order
  logic [3:0] frame_next;

  always @(posedge clk_core) begin
    cycle++;
    if (cycle > max_cycles) begin
      fail("watchdog: the run did not finish");
      finish_run();
    end

    if (!rst_core_n) begin
      core_reset_cycles++;
      if (core_reset_cycles >= 4)
        check_reset_outputs();
    end else begin
      core_reset_cycles = 0;
      if (cycle >= core_live_cycle)
        check_known();

      // Track noc_rready stalls
      if (!noc_rready)
        rready_low_count++;

      // Check sch_rready drops
      if (sch_rready === 1'b1) begin
        sch_rready_seen_high = 1'b1;
        sch_rready_low_run = 0;
      end else if (sch_rready_seen_high) begin
        sch_rready_low_run++;
        if (sch_rready_low_run == 1) begin
          count_rready_drops++;
          if (cycle - last_rready_drop < 6)
            fail($sformatf("sch_rready dropped again %0d cycles after the last drop", cycle - last_rready_drop));
          last_rready_drop = cycle;
        end
        if (sch_rready_low_run == 2)
          fail("sch_rready low for more than one cycle outside reset");
      end

      // Trace window for debugging
      if (cycle >= trace_from && cycle <= trace_to) begin
        if (noc_rvalid === 1'b1 || noc_rready)
          $display("trace %0d noc_r valid %0d ready %0d id %02h last %0d", cycle, noc_rvalid, noc_rready, noc_rid, noc_rlast);
        if (sch_rvalid && sch_rready === 1'b1)
          $display("trace %0d sch_r tag %0d read %0d beat %0d master %0d", cycle, sch_rid, r_current, r_beat, reads[r_current].master);
      end

      // Sinks
      if (noc_rvalid === 1'b1 && noc_rready)
        take_noc_r();
      if (noc_bvalid === 1'b1 && noc_bready)
        take_noc_b();
      if (sch_arvalid === 1'b1 && sch_arready)
        take_sch_ar();
      if (sch_awvalid === 1'b1 && sch_awready)
        take_sch_aw();
      if (sch_wvalid === 1'b1 && sch_wready)
        take_sch_w();

      // Scheduler read returns
      if (r_busy && sch_rvalid && sch_rready === 1'b1) begin
        finish_sch_r();
        r_busy = 1'b0;
      end
      if (!r_busy)
        pick_sch_r();

      // Scheduler write responses
      if (b_busy && sch_bvalid && sch_bready === 1'b1) begin
        count_sch_b++;
        b_expected.push_back({writes[b_current].id, writes[b_current].resp});
        count_down(writes[b_current].master, 1'b1);
        b_busy = 1'b0;
      end
      if (!b_busy)
        pick_sch_b();

      // NoC read requests
      if (ar_busy && noc_arvalid && noc_arready === 1'b1) begin
        count_noc_ar++;
        reads[ar_current].t_noc = cycle;
        read_order[reads[ar_current].master].push_back(ar_current);
        ar_accepted.push_back(ar_current);
        ar_busy = 1'b0;
      end
      if (!ar_busy) begin
        if (ar_pending.size() > 0 && !chance(ar_gap_pct)) begin
          ar_current = ar_pending.pop_front();
          ar_busy = 1'b1;
          noc_arvalid <= 1'b1;
          noc_arid <= reads[ar_current].id;
          noc_araddr <= reads[ar_current].addr;
          noc_arlen <= 8'(reads[ar_current].len);
          noc_aruser <= 4'(reads[ar_current].master);
        end else begin
          noc_arvalid <= 1'b0;
        end
      end

      // NoC write requests
      if (aw_busy && noc_awvalid && noc_awready === 1'b1) begin
        count_noc_aw++;
        writes[aw_current].t_noc = cycle;
        aw_accepted.push_back(aw_current);
        aw_busy = 1'b0;
      end
      if (!aw_busy) begin
        if (aw_pending.size() > 0 && !chance(aw_gap_pct)) begin
          aw_current = aw_pending.pop_front();
          aw_busy = 1'b1;
          noc_awvalid <= 1'b1;
          noc_awid <= writes[aw_current].id;
          noc_awaddr <= writes[aw_current].addr;
          noc_awlen <= 8'(writes[aw_current].len);
          noc_awuser <= 4'(writes[aw_current].master);
        end else begin
          noc_awvalid <= 1'b0;
        end
      end

      // NoC write data, in AW order and offered before the AW is taken
      if (w_busy && noc_wvalid && noc_wready === 1'b1) begin
        count_noc_w++;
        if (writes[w_pending[0]].master == copy_master)
          copy_buffer_beats--;
        if (writes[w_pending[0]].t_noc < 0 || writes[w_pending[0]].t_noc >= cycle)
          fail($sformatf("write %0d: W beat accepted before its AW was admitted", w_pending[0]));
        w_accepted.push_back(2 * w_pending[0] + w_beat);
        writes[w_pending[0]].w_noc++;
        w_beat++;
        if (w_beat > writes[w_pending[0]].len) begin
          void'(w_pending.pop_front());
          w_beat = 0;
        end
        w_busy = 1'b0;
      end
      if (!w_busy) begin
        if (w_pending.size() > 0 && !chance(w_gap_pct)) begin
          w_busy = 1'b1;
          noc_wvalid <= 1'b1;
          noc_wdata <= beat_data(w_pending[0], w_beat, 1'b1);
          noc_wstrb <= beat_strobe(w_pending[0], w_beat);
          noc_wlast <= (w_beat == writes[w_pending[0]].len);
        end else begin
          noc_wvalid <= 1'b0;
        end
      end

      generate_requests();
      adopt_limits();

      // Frame starts
      frame_next = '0;
      for (int k = 0; k < frame_cycle.size(); k++)
        if (frame_cycle[k] == cycle + 1)
          frame_next[frame_line[k]] = 1'b1;
      frame_start <= frame_next;

      // Ready of the NoC sinks and the scheduler
      if (copy_master >= 0) begin
        noc_rready <= copy_rready();
      end else if (rready_drop_min > 0) begin
        if (rready_drop_next == NEVER)
          rready_drop_next = cycle + longint'(rnd_range(rready_drop_min, rready_drop_max));
        noc_rready <= (cycle != rready_drop_next);
        if (cycle == rready_drop_next)
          rready_drop_next = NEVER;
      end else begin
        noc_rready <= chance(rready_pct);
      end
      noc_bready <= chance(bready_pct);
      sch_arready <= chance(sch_arready_pct);
      sch_awready <= chance(sch_awready_pct);
      sch_wready <= chance(sch_wready_pct);
    end
  end

  // Register port, four-phase on clk_reg
  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_reset_edges++;
    end else if (reg_reset_edges > 0) begin
      if ($isunknown({reg_ack}))
        fail("unknown value on reg_ack");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        fail("unknown value on reg_rdata while reg_ack is high");
    end
  end

  task automatic reg_access(bit write, logic [9:0] address, logic [31:0] data_in, output logic [31:0] data_out);
    int waited;

    // Drive the pins at the falling edge, half a period ahead of the edge that samples them
    @(posedge clk_reg);
    @(negedge clk_reg);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data_in;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 400);
    if (reg_ack !== 1'b1)
      fail($sformatf("register access to %03h got no acknowledge", address));
    data_out = reg_rdata;
    @(negedge clk_reg);
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 400);
    if (reg_ack !== 1'b0)
      fail($sformatf("register access to %03h: acknowledge did not fall", address));
    count_reg_accesses++;
    @(negedge clk_core);
  endtask

  task automatic reg_write(logic [9:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(logic [9:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(logic [9:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data, expected, mask));
  endtask

  // Waits on the core clock
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  function automatic bit models_idle();
    return read_closed == read_total && write_closed == write_total;
  endfunction

  task automatic wait_idle(int limit, string what);
    int waited;
    waited = 0;
    while (!models_idle() && waited < limit && !finished) begin
      @(negedge clk_core);
      waited++;
    end
    if (!models_idle()) begin
      fail($sformatf("%s: %0d reads and %0d writes still open after %0d cycles", what, read_total - read_closed, write_total - write_closed, limit));
      finish_run();
    end
  endtask

  task automatic wait_sch_reads(int expected, int limit, string what);
    int waited;
    waited = 0;
    while (count_sch_ar < expected && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (count_sch_ar < expected)
      fail($sformatf("%s: %0d reads at the scheduler, expected %0d", what, count_sch_ar, expected));
  endtask

  // Profiles
  task automatic profile_quiet();
    gen_mode = GEN_OFF;
    ar_gap_pct = 0;
    aw_gap_pct = 0;
    w_gap_pct = 0;
    rready_pct = 100;
    bready_pct = 100;
    rready_drop_min = 0;
    rready_drop_max = 0;
    sch_arready_pct = 100;
    sch_awready_pct = 100;
    sch_wready_pct = 100;
    r_mode = R_INORDER;
    r_gap_pct = 0;
    r_latency_min = 4;
    r_latency_max = 4;
    r_error_pct = 0;
    r_interleave = 1'b1;
    b_mode = B_INORDER;
    b_latency_min = 2;
    b_latency_max = 2;
    b_error_pct = 0;
    copy_master = -1;
  endtask

  // Resets
  task automatic core_reset_pulse(int cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    flush_models();
    wait_cycles(cycles);
    rst_core_n = 1'b1;
    phase0_cycle = cycle + 4;
    urgency_reset(cycle);
    reset_limits();
  endtask

  task automatic start_up();
    profile_quiet();
    urgency_reset(0);
    reset_limits();
    for (int m = 0; m < 16; m++) begin
      outstanding[m] = 0;
      outstanding_max[m] = 0;
      for (int write = 0; write < 2; write++) begin
        outstanding_dir[write][m] = 0;
        outstanding_dir_max[write][m] = 0;
      end
      last_untimed_delivery[m] = 0;
      held_master[m] = 1'b0;
    end
    for (int t = 0; t < TAGS; t++)
      tag_busy[t] = 1'b0;
    // Let both pins fall after time zero, so that the synchronizers see the clear
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    #0.2;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    wait_cycles(20);

    // Release the core only once the register reset has acted, so that the port cannot start an access of its own
    wait (reg_reset_edges >= 4);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    phase0_cycle = cycle + 4;
    core_live_cycle = cycle + 8;
    urgency_reset(cycle);

    // Hold the register reset over four clk_reg edges, because the retimed reset acts at the third
    wait (reg_reset_edges >= 4);
    #1.3;
    rst_reg_n = 1'b1;
    wait_cycles(16);
  endtask

  // Static registers of a master
  function automatic logic [9:0] master_reg(int master, int k);
    return REG_MASTER_BASE + 10'(16 * master + k);
  endfunction

  function automatic logic [9:0] frame_reg(int tracker, int j);
    return REG_FRAME_BASE + 10'(8 * tracker + j);
  endfunction

  task automatic set_static(int master, int urgency, int limit);
    longint from;
    int used;
    from = cycle;
    note($sformatf("master %0d static urgency %0d, limit %0d", master, urgency, limit));
    urgency_change(master, urgency, from, NEVER - URGENCY_SETTLE);
    used = limit < 1 ? 1 : limit > LIMIT_MAX ? LIMIT_MAX : limit;
    if (used >= limit_bound[master]) begin
      limit_bound[master] = used;
      limit_pending[master] = used;
    end
    reg_write(master_reg(master, K_STATIC), {18'h0, 6'(limit), 4'h0, 4'(urgency)});
    urgency_to[master][urgency_to[master].size() - 2] = cycle + URGENCY_SETTLE;
    static_limit[master] = used;
    limit_pending[master] = used;
  endtask

  // Summary
  function automatic void print_summary();
    $display("SUMMARY test %s cycles %0d errors %0d", test_name, cycle, errors);
    $display("SUMMARY noc: %0d AR, %0d AW, %0d W beats, %0d R beats, %0d B", count_noc_ar, count_noc_aw, count_noc_w, count_noc_r, count_noc_b);
    $display("SUMMARY scheduler: %0d AR, %0d AW, %0d W beats, %0d R beats (%0d with errors), %0d B", count_sch_ar, count_sch_aw, count_sch_w, count_sch_r, count_error_resp, count_sch_b);
    $display("SUMMARY checks: %0d AxQOS, %0d limit, %0d next-in-order latencies (max %0d, with stalls %0d), %0d register accesses, %0d sch_rready drops, %0d transfers flushed by reset",
             count_qos_checks, count_limit_checks, count_next_beats, next_latency_max, next_stall_latency_max, count_reg_accesses, count_rready_drops, count_flushed);
  endfunction

  `include "rq_tb_tests.svh"
  `include "rq_tb_b0.svh"

  // Test sequence
  initial begin
    longint unsigned seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    if ($test$plusargs("break_line_order"))
      line_order_kept = 1'b0;
    rand_state = rand_state ^ (seed * 64'hD134_2543_DE82_EF95);
    void'(rnd());
    note($sformatf("test %s, seed %0d, core period %0.5f ns", test_name, seed, period_ns));
    start_up();
    run_test();
    finish_run();
  end

endmodule
