// Read return and reorder control

module rq_return
  import rq_pkg::*;
#(
  parameter int N_MASTERS = N_MASTERS_DEFAULT,
  parameter int WEST_BANKS = 4,
  parameter int MIDDLE_BANKS = 6
) (
  input  logic                               clk_core,
  input  logic                               core_reset,

  // Line allocation at read admission
  input  logic                               alloc_valid,
  input  logic [MASTER_W-1:0]                alloc_master,
  input  logic [LINE_W-1:0]                  alloc_line,
  input  logic [3:0]                         alloc_id,
  input  logic                               alloc_len,

  // Looked-up beat from the south
  input  logic                               lookup_valid,
  input  logic [MASTER_W-1:0]                lookup_master,
  input  logic [LINE_W-1:0]                  lookup_line,
  input  logic                               lookup_beat,
  input  logic                               lookup_last,
  input  logic [3:0]                         lookup_id,
  input  logic [RESP_W-1:0]                  lookup_resp,
  input  logic [DATA_W-1:0]                  lookup_data,

  // Reorder buffer banks
  output logic [N_MASTERS-1:0]               rob_read,
  output logic [N_MASTERS-1:0][LINE_W:0]     rob_read_addr,
  output logic [N_MASTERS-1:0]               rob_corridor_read,
  output logic [N_MASTERS-1:0]               rob_write,
  output logic [LINE_W:0]                    rob_write_addr,
  output logic [DATA_W-1:0]                  rob_write_data,
  input  logic [2:0][DATA_W-1:0]             corridor_data,

  // NoC read data
  output logic                               noc_rvalid,
  input  logic                               noc_rready,
  output logic [ID_W-1:0]                    noc_rid,
  output logic [DATA_W-1:0]                  noc_rdata,
  output logic [RESP_W-1:0]                  noc_rresp,
  output logic                               noc_rlast,

  // Events to admission and the scheduler port
  output logic                               retire_valid,
  output logic [MASTER_W-1:0]                retire_master,
  output logic                               rready_drop
);

  localparam int ROB_ADDR_W = LINE_W + 1;
  localparam int ROB_LINES = 1 << LINE_W;
  localparam int SLOTS = 2 * ROB_LINES;
  localparam int SKID = 3;
  localparam int MIDDLE_END = WEST_BANKS + MIDDLE_BANKS;
  localparam logic [2:0] HOLDOFF = 3'd6;

  typedef struct packed {
    logic [MASTER_W-1:0] master;
    logic [3:0]          id;
    logic [RESP_W-1:0]   resp;
    logic                last;
    logic [DATA_W-1:0]   data;
  } beat_t;

  function automatic logic [1:0] corridor_of(int master);
    if (master < WEST_BANKS) begin
      return 2'd0;
    end else if (master < MIDDLE_END) begin
      return 2'd1;
    end
    return 2'd2;
  endfunction

  // Head pointers and line sideband
  logic [LINE_W-1:0] head_line_q [N_MASTERS];
  logic              head_beat_q [N_MASTERS];
  logic [SLOTS-1:0]  present_q [N_MASTERS];
  logic [3:0]        side_id_q [N_MASTERS][ROB_LINES];
  logic [ROB_LINES-1:0] side_len_q [N_MASTERS];
  logic [RESP_W-1:0] side_resp_q [N_MASTERS][SLOTS];

  // ROB read pipeline, macro stage and corridor top
  logic [ROB_ADDR_W-1:0] read_addr_q [N_MASTERS];
  logic                m_valid_q;
  logic [N_MASTERS-1:0] m_onehot_q;
  logic                t_valid_q;
  logic [MASTER_W-1:0] t_master_q;
  logic [1:0]          t_corridor_q;
  logic [3:0]          t_id_q;
  logic [RESP_W-1:0]   t_resp_q;
  logic                t_last_q;
  logic [DATA_W-1:0]   corridor_top_q [3];

  // Hold register
  logic                hold_valid_q;
  logic [MASTER_W-1:0] hold_master_q;
  logic [3:0]          hold_id_q;
  logic [RESP_W-1:0]   hold_resp_q;
  logic                hold_last_q;
  logic [DATA_W-1:0]   hold_data_q;

  // ROB write register
  logic                  write_valid_q;
  logic [MASTER_W-1:0]   write_master_q;
  logic [ROB_ADDR_W-1:0] write_addr_q;
  logic [RESP_W-1:0]     write_resp_q;
  logic [DATA_W-1:0]     write_data_q;

  // R output register and skid
  logic       out_valid_q;
  beat_t      out_q;
  beat_t      skid_q [SKID];
  logic [1:0] skid_head_q;
  logic [1:0] skid_tail_q;
  logic [1:0] skid_count_q;

  // Arbiter and starvation state
  logic [N_MASTERS-1:0] last_grant_q;
  logic [1:0]          lane_wait_q;
  logic [1:0]          skip_q [N_MASTERS];
  logic [2:0]          holdoff_q;
  logic                rready_drop_q;
  logic [1:0]          rready_low_q;
  logic                retire_valid_q;
  logic [MASTER_W-1:0] retire_master_q;

  // Count the output queue. Decisions assume a delivery in this cycle when
  // noc_rready was high in the last one, so noc_rready itself reaches only
  // the output register and the skid pointers. The skid's third entry takes
  // the beat that enters when that guess is wrong.
  logic       depart;
  logic       expect_depart;
  logic [2:0] fill;
  logic [2:0] kept;

  assign depart = out_valid_q & noc_rready;
  assign expect_depart = out_valid_q & ~rready_low_q[0];
  assign fill = 3'(out_valid_q) + 3'(skid_count_q);
  assign kept = fill - 3'(expect_depart);

  // Collect per-master state
  logic [N_MASTERS-1:0]  busy;
  logic [N_MASTERS-1:0]  holding;
  logic [N_MASTERS-1:0]  writing;
  logic [N_MASTERS-1:0]  head_present;
  logic [N_MASTERS-1:0]  head_complete;
  logic [N_MASTERS-1:0]  head_len;
  logic [ROB_ADDR_W-1:0] head_addr [N_MASTERS];

  always_comb begin
    for (int m = 0; m < N_MASTERS; m++) begin
      busy[m] = (m_valid_q & m_onehot_q[m]) | (t_valid_q & (t_master_q == MASTER_W'(m)));
      holding[m] = hold_valid_q & (hold_master_q == MASTER_W'(m));
      writing[m] = write_valid_q & (write_master_q == MASTER_W'(m));
      head_addr[m] = {head_line_q[m], head_beat_q[m]};
      head_len[m] = side_len_q[m][head_line_q[m]];
      head_present[m] = present_q[m][head_addr[m]];
      head_complete[m] = head_present[m] & (head_beat_q[m] | ~head_len[m] | present_q[m][{head_line_q[m], 1'b1}]);
    end
  end

  // Choose the retire lane. A ready held beat goes before the corridor top,
  // which the arbiter keeps refilled from other masters' buffers, so that the
  // held beat never waits for them to drain.
  logic hold_ready;
  logic lane_ready;
  logic lane_go;
  logic t_go;
  logic hold_go;
  logic rready_was_low;

  // A beat accepted with noc_rready low in the last two cycles carries no
  // latency bound, so the retire lane may take the last free slot ahead of it.
  assign rready_was_low = |rready_low_q;
  assign hold_ready = hold_valid_q & ~busy[hold_master_q];
  assign lane_ready = t_valid_q | hold_ready;
  assign lane_go = lane_ready & ((kept <= 3'd1) | ((kept == 3'd2) & (~lookup_valid | rready_was_low)));
  assign t_go = t_valid_q & ~hold_ready & lane_go;
  assign hold_go = hold_ready & lane_go;

  // Compare the arriving beat with every head
  logic [N_MASTERS-1:0] head_match;
  logic                 match;
  logic                 match_ready;
  logic                 room;
  logic                 bypass;
  logic                 hold_free;
  logic                 to_hold;
  logic                 to_rob;

  always_comb begin
    for (int m = 0; m < N_MASTERS; m++) begin
      head_match[m] = (lookup_master == MASTER_W'(m)) & (lookup_line == head_line_q[m]) & (lookup_beat == head_beat_q[m]);
    end
  end

  assign match = lookup_valid & |head_match;
  assign match_ready = lookup_valid & |(head_match & ~busy & ~holding);
  assign room = (kept + 3'(lane_go)) <= 3'd2;
  assign bypass = match_ready & room;
  assign hold_free = ~hold_valid_q | hold_go;
  assign to_hold = match & ~bypass & hold_free;
  assign to_rob = lookup_valid & ~bypass & ~to_hold;

  // Arbitrate ROB reads, round robin. The last grant is kept one-hot and the
  // first request is found with a prefix OR, so the grant is a few gates past
  // the presence lookup.
  logic [N_MASTERS-1:0] eligible;
  logic [N_MASTERS-1:0] after_last;
  logic [N_MASTERS-1:0] request_high;
  logic [N_MASTERS-1:0] request_pick;
  logic [N_MASTERS-1:0] request_below;
  logic [N_MASTERS-1:0] grant;
  logic                 stage_free;
  logic                 granted;

  assign stage_free = ~m_valid_q | ~t_valid_q | ((fill <= 3'd1) & ~hold_ready);

  always_comb begin
    for (int m = 0; m < N_MASTERS; m++) begin
      eligible[m] = head_present[m] & ~writing[m] & ~holding[m];
    end
  end

  // Mark masters after the last grant, then every request below each master
  always_comb begin
    after_last = last_grant_q << 1;
    for (int span = 1; span < N_MASTERS; span = span * 2) begin
      after_last = after_last | (after_last << span);
    end
  end

  assign request_high = eligible & after_last;
  assign request_pick = (|request_high) ? request_high : eligible;

  always_comb begin
    request_below = request_pick << 1;
    for (int span = 1; span < N_MASTERS; span = span * 2) begin
      request_below = request_below | (request_below << span);
    end
  end

  assign grant = (request_pick & ~request_below) & {N_MASTERS{stage_free}};
  assign granted = |grant;

  // Drive the banks
  always_comb begin
    for (int m = 0; m < N_MASTERS; m++) begin
      rob_read[m] = grant[m];
      rob_read_addr[m] = head_addr[m];
      rob_write[m] = writing[m];
      rob_corridor_read[m] = 1'b0;
      for (int k = 0; k < N_MASTERS; k++) begin
        if (corridor_of(k) == corridor_of(m)) begin
          rob_corridor_read[m] = rob_corridor_read[m] | grant[k];
        end
      end
    end
  end

  assign rob_write_addr = write_addr_q;
  assign rob_write_data = write_data_q;

  // Encode the macro stage's master and corridor
  logic [MASTER_W-1:0] m_master;
  logic [1:0]          m_corridor;

  always_comb begin
    m_master = '0;
    m_corridor = '0;
    for (int m = 0; m < N_MASTERS; m++) begin
      if (m_onehot_q[m]) begin
        m_master = MASTER_W'(m);
        m_corridor = corridor_of(m);
      end
    end
  end

  // Read the sideband of the beat in the macro stage. The arbiter only
  // notes each master's read address; the sideband is looked up one cycle
  // later, which is safe because a line's sideband stays until it retires.
  logic [3:0]        read_id;
  logic [RESP_W-1:0] read_resp;
  logic              read_last;

  always_comb begin
    read_id = '0;
    read_resp = '0;
    read_last = 1'b0;
    for (int m = 0; m < N_MASTERS; m++) begin
      if (m_onehot_q[m]) begin
        read_id = side_id_q[m][read_addr_q[m][ROB_ADDR_W-1:1]];
        read_resp = side_resp_q[m][read_addr_q[m]];
        read_last = read_addr_q[m][0] == side_len_q[m][read_addr_q[m][ROB_ADDR_W-1:1]];
      end
    end
  end

  // Move the macro stage to the corridor top
  logic m_go;

  assign m_go = m_valid_q & (~t_valid_q | t_go);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      m_valid_q <= 1'b0;
      t_valid_q <= 1'b0;
    end else begin
      m_valid_q <= granted | (m_valid_q & ~m_go);
      t_valid_q <= m_go | (t_valid_q & ~t_go);
    end
    if (granted) begin
      m_onehot_q <= grant;
    end
    if (m_go) begin
      t_master_q <= m_master;
      t_corridor_q <= m_corridor;
      t_id_q <= read_id;
      t_resp_q <= read_resp;
      t_last_q <= read_last;
    end
  end

  // Note each master's read address
  always_ff @(posedge clk_core) begin
    for (int m = 0; m < N_MASTERS; m++) begin
      if (grant[m]) begin
        read_addr_q[m] <= head_addr[m];
      end
    end
  end

  // Register each corridor's read merge at its top
  always_ff @(posedge clk_core) begin
    for (int c = 0; c < 3; c++) begin
      if (m_go & (m_corridor == 2'(c))) begin
        corridor_top_q[c] <= corridor_data[c];
      end
    end
  end

  // Select the retire lane
  beat_t             lane;
  beat_t             arrival;
  beat_t             held;
  logic [DATA_W-1:0] top_data;

  assign top_data = (t_corridor_q == 2'd0) ? corridor_top_q[0] : (t_corridor_q == 2'd1) ? corridor_top_q[1] : corridor_top_q[2];
  assign held = '{hold_master_q, hold_id_q, hold_resp_q, hold_last_q, hold_data_q};
  assign arrival = '{lookup_master, lookup_id, lookup_resp, lookup_last, lookup_data};
  assign lane = hold_ready ? held : '{t_master_q, t_id_q, t_resp_q, t_last_q, top_data};

  // Append the lane, then the bypass beat, to the skid
  logic [1:0] pushes;
  logic       pop;
  logic [1:0] lane_slot;
  logic [1:0] bypass_slot;

  function automatic logic [1:0] skid_step(logic [1:0] slot, logic [1:0] count);
    logic [2:0] sum;
    sum = 3'(slot) + 3'(count);
    return (sum >= 3'(SKID)) ? 2'(sum - 3'(SKID)) : 2'(sum);
  endfunction

  assign pushes = 2'(lane_go) + 2'(bypass);
  assign lane_slot = skid_tail_q;
  assign bypass_slot = skid_step(skid_tail_q, 2'(lane_go));

  always_ff @(posedge clk_core) begin
    for (int s = 0; s < SKID; s++) begin
      if (lane_go & (lane_slot == 2'(s))) begin
        skid_q[s] <= lane;
      end else if ((bypass_slot == 2'(s)) & ((3'(skid_count_q) + 3'(lane_go)) < 3'(SKID))) begin
        skid_q[s] <= arrival;
      end
    end
  end

  // Load the output register from the skid head, or straight from an arrival
  // when the skid is empty. That arrival is still written to a skid slot,
  // which is released in the same cycle.
  logic out_free;

  assign out_free = depart | ~out_valid_q;
  assign pop = out_free & ((skid_count_q != '0) | (pushes != '0));

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      out_valid_q <= 1'b0;
      skid_head_q <= '0;
      skid_tail_q <= '0;
      skid_count_q <= '0;
    end else begin
      if (out_free) begin
        out_valid_q <= pop;
      end
      skid_head_q <= skid_step(skid_head_q, 2'(pop));
      skid_tail_q <= skid_step(skid_tail_q, pushes);
      skid_count_q <= skid_count_q + pushes - 2'(pop);
    end
  end

  // Load the R output register, and keep RLAST low while no beat is shown
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      out_q.last <= 1'b0;
    end else if (out_free) begin
      if (skid_count_q != '0) begin
        out_q <= skid_q[skid_head_q];
      end else if (lane_go) begin
        out_q <= lane;
      end else begin
        out_q <= arrival;
      end
      if (!pop) begin
        out_q.last <= 1'b0;
      end
    end
  end

  // Hold a head beat that would pass its master's reads in flight
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      hold_valid_q <= 1'b0;
    end else begin
      hold_valid_q <= to_hold | (hold_valid_q & ~hold_go);
    end
    if (hold_free) begin
      hold_master_q <= lookup_master;
      hold_id_q <= lookup_id;
      hold_resp_q <= lookup_resp;
      hold_last_q <= lookup_last;
      hold_data_q <= lookup_data;
    end
  end

  // Register the ROB write
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= to_rob;
    end
    write_master_q <= lookup_master;
    write_addr_q <= {lookup_line, lookup_beat};
    write_resp_q <= lookup_resp;
    write_data_q <= lookup_data;
  end

  // Advance head pointers, one dispatch per master and cycle
  logic [N_MASTERS-1:0] dispatch;

  assign dispatch = grant | (head_match & {N_MASTERS{lookup_valid & (bypass | to_hold)}});

  always_ff @(posedge clk_core) begin
    for (int m = 0; m < N_MASTERS; m++) begin
      if (core_reset) begin
        head_line_q[m] <= '0;
        head_beat_q[m] <= 1'b0;
      end else if (dispatch[m]) begin
        if (~head_beat_q[m] & head_len[m]) begin
          head_beat_q[m] <= 1'b1;
        end else begin
          head_line_q[m] <= head_line_q[m] + 1'b1;
          head_beat_q[m] <= 1'b0;
        end
      end
    end
  end

  // Mark beats written to the ROB, clear them when read
  always_ff @(posedge clk_core) begin
    for (int m = 0; m < N_MASTERS; m++) begin
      for (int a = 0; a < SLOTS; a++) begin
        if (core_reset) begin
          present_q[m][a] <= 1'b0;
        end else if (writing[m] & (write_addr_q == ROB_ADDR_W'(a))) begin
          present_q[m][a] <= 1'b1;
        end else if (grant[m] & (head_addr[m] == ROB_ADDR_W'(a))) begin
          present_q[m][a] <= 1'b0;
        end
      end
    end
  end

  // Write the line sideband, ID and length at admission, response per beat
  always_ff @(posedge clk_core) begin
    for (int m = 0; m < N_MASTERS; m++) begin
      for (int l = 0; l < ROB_LINES; l++) begin
        if (alloc_valid & (alloc_master == MASTER_W'(m)) & (alloc_line == LINE_W'(l))) begin
          side_id_q[m][l] <= alloc_id;
          side_len_q[m][l] <= alloc_len;
        end
      end
      for (int a = 0; a < SLOTS; a++) begin
        if (writing[m] & (write_addr_q == ROB_ADDR_W'(a))) begin
          side_resp_q[m][a] <= write_resp_q;
        end
      end
    end
  end

  // Count starved retirements
  logic any_skipped;
  logic drop;

  always_comb begin
    any_skipped = 1'b0;
    for (int m = 0; m < N_MASTERS; m++) begin
      any_skipped = any_skipped | (skip_q[m] == 2'd2);
    end
  end

  // Ask again only after the last drop's bubble has reached the decision,
  // five edges after the request.
  assign drop = (holdoff_q == '0) & ((lane_wait_q == 2'd2) | any_skipped);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      lane_wait_q <= '0;
      holdoff_q <= '0;
      rready_drop_q <= 1'b0;
      rready_low_q <= '0;
      last_grant_q <= {1'b1, {(N_MASTERS - 1){1'b0}}};
    end else begin
      if (lane_ready & ~lane_go) begin
        lane_wait_q <= (lane_wait_q == 2'd2) ? lane_wait_q : lane_wait_q + 1'b1;
      end else begin
        lane_wait_q <= '0;
      end
      if (drop) begin
        holdoff_q <= HOLDOFF;
      end else if (holdoff_q != '0) begin
        holdoff_q <= holdoff_q - 1'b1;
      end
      rready_drop_q <= drop;
      rready_low_q <= {rready_low_q[0], ~noc_rready};
      if (granted) begin
        last_grant_q <= grant;
      end
    end
  end

  // Count skips of a complete head line behind ROB writes
  always_ff @(posedge clk_core) begin
    for (int m = 0; m < N_MASTERS; m++) begin
      if (core_reset | grant[m] | ~head_complete[m]) begin
        skip_q[m] <= '0;
      end else if (writing[m] & (skip_q[m] != 2'd2)) begin
        skip_q[m] <= skip_q[m] + 1'b1;
      end
    end
  end

  // Report retirement
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      retire_valid_q <= 1'b0;
    end else begin
      retire_valid_q <= depart & out_q.last;
    end
    retire_master_q <= out_q.master;
  end

  assign retire_valid = retire_valid_q;
  assign retire_master = retire_master_q;
  assign rready_drop = rready_drop_q;

  // Drive the R channel
  assign noc_rvalid = out_valid_q;
  assign noc_rid = {out_q.master, out_q.id};
  assign noc_rdata = out_q.data;
  assign noc_rresp = out_q.resp;
  assign noc_rlast = out_q.last;

endmodule
