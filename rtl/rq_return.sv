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
  localparam int DEPTH = 3;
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
  logic              side_len_q [N_MASTERS][ROB_LINES];
  logic [RESP_W-1:0] side_resp_q [N_MASTERS][SLOTS];

  // ROB read pipeline, macro stage and corridor top
  logic                m_valid_q;
  logic [MASTER_W-1:0] m_master_q;
  logic [1:0]          m_corridor_q;
  logic [3:0]          m_id_q;
  logic [RESP_W-1:0]   m_resp_q;
  logic                m_last_q;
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
  logic                write_valid_q;
  logic [MASTER_W-1:0] write_master_q;
  logic [ROB_ADDR_W-1:0]   write_addr_q;
  logic [RESP_W-1:0]   write_resp_q;
  logic [DATA_W-1:0]   write_data_q;

  // R output register and skid, entry 0 drives the port
  logic                out_valid_q [DEPTH];
  beat_t               out_q [DEPTH];

  // Arbiter and starvation state
  logic [MASTER_W-1:0] last_grant_q;
  logic [1:0]          lane_wait_q;
  logic [1:0]          skip_q [N_MASTERS];
  logic [2:0]          holdoff_q;
  logic                rready_drop_q;
  logic [1:0]          rready_low_q;
  logic                retire_valid_q;
  logic [MASTER_W-1:0] retire_master_q;

  // Count the output queue
  logic       depart;
  logic [2:0] fill;
  logic [2:0] kept;

  assign depart = out_valid_q[0] & noc_rready;
  assign fill = 3'(out_valid_q[0]) + 3'(out_valid_q[1]) + 3'(out_valid_q[2]);
  assign kept = fill - 3'(depart);

  // Collect per-master state
  logic [N_MASTERS-1:0] busy;
  logic [N_MASTERS-1:0] holding;
  logic [N_MASTERS-1:0] writing;
  logic [N_MASTERS-1:0] head_present;
  logic [N_MASTERS-1:0] head_complete;
  logic [N_MASTERS-1:0] head_len;
  logic [N_MASTERS-1:0] head_last;
  logic [ROB_ADDR_W-1:0]    head_addr [N_MASTERS];
  logic [3:0]           head_id [N_MASTERS];
  logic [RESP_W-1:0]    head_resp [N_MASTERS];

  always_comb begin
    for (int m = 0; m < N_MASTERS; m++) begin
      busy[m] = (m_valid_q & (m_master_q == MASTER_W'(m))) | (t_valid_q & (t_master_q == MASTER_W'(m)));
      holding[m] = hold_valid_q & (hold_master_q == MASTER_W'(m));
      writing[m] = write_valid_q & (write_master_q == MASTER_W'(m));
      head_addr[m] = {head_line_q[m], head_beat_q[m]};
      head_len[m] = side_len_q[m][head_line_q[m]];
      head_id[m] = side_id_q[m][head_line_q[m]];
      head_resp[m] = side_resp_q[m][head_addr[m]];
      head_last[m] = head_beat_q[m] == head_len[m];
      head_present[m] = present_q[m][head_addr[m]];
      head_complete[m] = head_present[m] & (head_beat_q[m] | ~head_len[m] | present_q[m][{head_line_q[m], 1'b1}]);
    end
  end

  // Choose the retire lane, corridor top before the hold register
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
  assign t_go = t_valid_q & lane_go;
  assign hold_go = ~t_valid_q & hold_ready & lane_go;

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

  // Arbitrate ROB reads, round robin
  logic [N_MASTERS-1:0] eligible;
  logic [N_MASTERS-1:0] after_last;
  logic [N_MASTERS-1:0] request_high;
  logic [N_MASTERS-1:0] request_pick;
  logic [N_MASTERS-1:0] grant;
  logic [MASTER_W-1:0]  grant_master;
  logic                 stage_free;
  logic                 granted;

  assign stage_free = ~m_valid_q | ~t_valid_q | (fill <= 3'd1);

  always_comb begin
    for (int m = 0; m < N_MASTERS; m++) begin
      eligible[m] = head_present[m] & ~writing[m] & ~holding[m];
      after_last[m] = MASTER_W'(m) > last_grant_q;
    end
  end

  assign request_high = eligible & after_last;
  assign request_pick = (|request_high) ? request_high : eligible;
  assign grant = stage_free ? (request_pick & (~request_pick + 1'b1)) : '0;
  assign granted = |grant;

  always_comb begin
    grant_master = '0;
    for (int m = 0; m < N_MASTERS; m++) begin
      if (grant[m]) begin
        grant_master = MASTER_W'(m);
      end
    end
  end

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

  // Read the sideband of the granted head
  logic [1:0]        grant_corridor;
  logic [3:0]        grant_id;
  logic [RESP_W-1:0] grant_resp;
  logic              grant_last;

  always_comb begin
    grant_corridor = '0;
    grant_id = '0;
    grant_resp = '0;
    grant_last = 1'b0;
    for (int m = 0; m < N_MASTERS; m++) begin
      if (grant[m]) begin
        grant_corridor = corridor_of(m);
        grant_id = head_id[m];
        grant_resp = head_resp[m];
        grant_last = head_last[m];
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
      m_master_q <= grant_master;
      m_corridor_q <= grant_corridor;
      m_id_q <= grant_id;
      m_resp_q <= grant_resp;
      m_last_q <= grant_last;
    end
    if (m_go) begin
      t_master_q <= m_master_q;
      t_corridor_q <= m_corridor_q;
      t_id_q <= m_id_q;
      t_resp_q <= m_resp_q;
      t_last_q <= m_last_q;
    end
  end

  // Register each corridor's read merge at its top
  always_ff @(posedge clk_core) begin
    for (int c = 0; c < 3; c++) begin
      if (m_go & (m_corridor_q == 2'(c))) begin
        corridor_top_q[c] <= corridor_data[c];
      end
    end
  end

  // Select the retire lane
  beat_t lane;
  beat_t arrival;
  beat_t held;

  assign held = '{hold_master_q, hold_id_q, hold_resp_q, hold_last_q, hold_data_q};
  assign arrival = '{lookup_master, lookup_id, lookup_resp, lookup_last, lookup_data};
  assign lane = t_valid_q ? '{t_master_q, t_id_q, t_resp_q, t_last_q, corridor_top_q[t_corridor_q]} : held;

  // Shift the output queue, then append the lane and the bypass. The data
  // selects depend on early terms only; bypass sets one valid bit late.
  beat_t      shifted [DEPTH];
  logic [2:0] lane_slot;
  logic [2:0] bypass_slot;

  always_comb begin
    for (int s = 0; s < DEPTH - 1; s++) begin
      shifted[s] = depart ? out_q[s + 1] : out_q[s];
    end
    shifted[DEPTH - 1] = out_q[DEPTH - 1];
  end

  assign lane_slot = kept;
  assign bypass_slot = kept + 3'(lane_go);

  always_ff @(posedge clk_core) begin
    for (int s = 0; s < DEPTH; s++) begin
      if (3'(s) < kept) begin
        out_q[s] <= shifted[s];
      end else if (lane_go & (3'(s) == lane_slot)) begin
        out_q[s] <= lane;
      end else begin
        out_q[s] <= arrival;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int s = 0; s < DEPTH; s++) begin
      if (core_reset) begin
        out_valid_q[s] <= 1'b0;
      end else begin
        out_valid_q[s] <= (3'(s) < kept) | (lane_go & (3'(s) == lane_slot)) | (bypass & (3'(s) == bypass_slot));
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

  assign drop = (holdoff_q == '0) & ((lane_wait_q == 2'd2) | any_skipped);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      lane_wait_q <= '0;
      holdoff_q <= '0;
      rready_drop_q <= 1'b0;
      rready_low_q <= '0;
      last_grant_q <= MASTER_W'(N_MASTERS - 1);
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
        last_grant_q <= grant_master;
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
      retire_valid_q <= depart & out_q[0].last;
    end
    retire_master_q <= out_q[0].master;
  end

  assign retire_valid = retire_valid_q;
  assign retire_master = retire_master_q;
  assign rready_drop = rready_drop_q;

  // Drive the R channel
  assign noc_rvalid = out_valid_q[0];
  assign noc_rid = {out_q[0].master, out_q[0].id};
  assign noc_rdata = out_q[0].data;
  assign noc_rresp = out_q[0].resp;
  assign noc_rlast = out_q[0].last;

endmodule
