// Admission gate

module rq_admit
  import rq_pkg::*;
#(
  parameter int N_MASTERS = N_MASTERS_DEFAULT
) (
  input  logic                      clk_core,
  input  logic                      core_reset,

  // Limits from the loop filter
  input  logic [LIMIT_W*N_MASTERS-1:0] limit_flat,

  // Read request head
  input  logic                      ar_head_valid,
  input  logic [MASTER_W-1:0]       ar_head_master,
  input  logic                      ar_head_ptr,
  input  logic [2*N_MASTERS-1:0]    ar_entry_onehot,
  input  logic [URGENCY_W-1:0]      ar_head_urgency,
  input  logic [ID_W-1:0]           ar_head_id,
  input  logic [ADDR_W-1:0]         ar_head_addr,
  input  logic [LEN_W-1:0]          ar_head_len,
  input  logic [SIZE_W-1:0]         ar_head_size,
  input  logic [BURST_W-1:0]        ar_head_burst,
  output logic                      ar_pop,

  // Write request head
  input  logic                      aw_head_valid,
  input  logic [MASTER_W-1:0]       aw_head_master,
  input  logic                      aw_head_ptr,
  input  logic [2*N_MASTERS-1:0]    aw_entry_onehot,
  input  logic [URGENCY_W-1:0]      aw_head_urgency,
  input  logic [ID_W-1:0]           aw_head_id,
  input  logic [ADDR_W-1:0]         aw_head_addr,
  input  logic [LEN_W-1:0]          aw_head_len,
  input  logic [SIZE_W-1:0]         aw_head_size,
  input  logic [BURST_W-1:0]        aw_head_burst,
  output logic                      aw_pop,

  // Write data head
  input  logic                      w_head_valid,
  input  logic [DATA_W-1:0]         w_head_data,
  input  logic [STRB_W-1:0]         w_head_strb,
  input  logic                      w_head_last,
  output logic                      w_pop,
  input  logic                      w_ready,
  input  logic                      w_beat_accepted,
  output logic                      w_data_open,

  // Credits returned by the south queues
  input  logic                      ar_credit_return,
  input  logic                      aw_credit_return,
  input  logic                      w_credit_return,

  // Completions
  input  logic                      tag_free_valid,
  input  logic [TAG_W-1:0]          tag_free_tag,
  input  logic                      retire_valid,
  input  logic [MASTER_W-1:0]       retire_master,
  input  logic                      write_done_valid,
  input  logic [MASTER_W-1:0]       write_done_master,

  // Read issue stage
  output logic                      ar_issue_valid,
  output logic [ADDR_W-1:0]         ar_issue_addr,
  output logic [LEN_W-1:0]          ar_issue_len,
  output logic [SIZE_W-1:0]         ar_issue_size,
  output logic [BURST_W-1:0]        ar_issue_burst,
  output logic [QOS_W-1:0]          ar_issue_qos,
  output logic [TAG_W-1:0]          ar_issue_tag,
  output logic [ID_W-1:0]           ar_issue_id,
  output logic [MASTER_W-1:0]       ar_issue_master,
  output logic [LINE_W-1:0]         ar_issue_line,

  // Write issue stage
  output logic                      aw_issue_valid,
  output logic [ADDR_W-1:0]         aw_issue_addr,
  output logic [LEN_W-1:0]          aw_issue_len,
  output logic [SIZE_W-1:0]         aw_issue_size,
  output logic [BURST_W-1:0]        aw_issue_burst,
  output logic [QOS_W-1:0]          aw_issue_qos,
  output logic [ID_W-1:0]           aw_issue_id,

  // Write data issue stage
  output logic                      w_issue_valid,
  output logic [DATA_W-1:0]         w_issue_data,
  output logic [STRB_W-1:0]         w_issue_strb,
  output logic                      w_issue_last,

  // Read allocation to the return path
  output logic                      alloc_valid,
  output logic [MASTER_W-1:0]       alloc_master,
  output logic [LINE_W-1:0]         alloc_line,
  output logic [3:0]                alloc_id,
  output logic                      alloc_len,

  // Admission events to the regulators
  output logic                      admit_valid,
  output logic [MASTER_W-1:0]       admit_master,
  output logic                      admit_len
);

  localparam logic [CREDIT_W-1:0] CREDITS = CREDIT_W'(SOUTH_DEPTH);
  localparam int BEAT_COUNT_W = 11;
  localparam int READ = 0;
  localparam int WRITE = 1;

  // Bring credits and freed tags north
  logic             ar_credit_cross_q;
  logic             aw_credit_cross_q;
  logic             w_credit_cross_q;
  logic             tag_free_cross_valid_q;
  logic [TAG_W-1:0] tag_free_cross_tag_q;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      ar_credit_cross_q <= 1'b0;
      aw_credit_cross_q <= 1'b0;
      w_credit_cross_q <= 1'b0;
      tag_free_cross_valid_q <= 1'b0;
    end else begin
      ar_credit_cross_q <= ar_credit_return;
      aw_credit_cross_q <= aw_credit_return;
      w_credit_cross_q <= w_credit_return;
      tag_free_cross_valid_q <= tag_free_valid;
    end
    tag_free_cross_tag_q <= tag_free_tag;
  end

  // Admission state. Reads and writes of a master are counted apart, each
  // against the master's limit, so that a write never waits for read data.
  logic [COUNT_W-1:0]   count_q [2][N_MASTERS];
  logic [N_MASTERS-1:0] below_limit_q [2];
  logic [LINE_W-1:0]    rob_tail_q [N_MASTERS];
  logic                 tag_available_q;
  logic                 ar_credit_available_q;
  logic                 aw_credit_available_q;
  logic                 w_credit_available_q;
  logic                 ar_turn_q;
  logic [TAG_W-1:0]     tag_ready_q [2];

  // Look up both entries of each slice, then pick the head. The head
  // pointer comes last because it changes with every admission.
  logic [N_MASTERS-1:0] ar_head_onehot;
  logic [N_MASTERS-1:0] aw_head_onehot;
  logic [1:0]           ar_entry_below;
  logic [1:0]           aw_entry_below;
  logic                 ar_below_limit;
  logic                 aw_below_limit;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    assign ar_entry_below[i] = |(below_limit_q[READ] & ar_entry_onehot[N_MASTERS*i +: N_MASTERS]);
    assign aw_entry_below[i] = |(below_limit_q[WRITE] & aw_entry_onehot[N_MASTERS*i +: N_MASTERS]);
  end

  assign ar_below_limit = ar_entry_below[ar_head_ptr];
  assign aw_below_limit = aw_entry_below[aw_head_ptr];
  assign ar_head_onehot = ar_entry_onehot[N_MASTERS*ar_head_ptr +: N_MASTERS];
  assign aw_head_onehot = aw_entry_onehot[N_MASTERS*aw_head_ptr +: N_MASTERS];

  // Qualify the heads
  logic ar_eligible;
  logic aw_eligible;

  assign ar_eligible = ar_head_valid & ar_below_limit & tag_available_q & ar_credit_available_q;
  assign aw_eligible = aw_head_valid & aw_below_limit & aw_credit_available_q;

  // Pick one, higher urgency first, then alternate. A head that has lost
  // eight times while eligible goes first, so that urgency can delay a
  // channel but never stop it. Bit 3 of the loss count is that flag.
  logic [3:0] ar_losses_q;
  logic [3:0] aw_losses_q;
  logic       ar_urgent;
  logic       ar_first;
  logic       admit_ar;
  logic       admit_aw;

  assign ar_urgent = (ar_head_urgency > aw_head_urgency) | ((ar_head_urgency == aw_head_urgency) & ar_turn_q);
  assign ar_first = ar_losses_q[3] | (~aw_losses_q[3] & ar_urgent);
  assign admit_ar = ar_eligible & (~aw_eligible | ar_first);
  assign admit_aw = aw_eligible & (~ar_eligible | ~ar_first);

  assign ar_pop = admit_ar;
  assign aw_pop = admit_aw;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      ar_turn_q <= 1'b1;
    end else if (admit_ar) begin
      ar_turn_q <= 1'b0;
    end else if (admit_aw) begin
      ar_turn_q <= 1'b1;
    end
  end

  // Count each head's losses until it is admitted
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      ar_losses_q <= '0;
      aw_losses_q <= '0;
    end else begin
      if (admit_ar) begin
        ar_losses_q <= '0;
      end else if (ar_eligible & admit_aw) begin
        ar_losses_q <= ar_losses_q + 1'b1;
      end
      if (admit_aw) begin
        aw_losses_q <= '0;
      end else if (aw_eligible & admit_ar) begin
        aw_losses_q <= aw_losses_q + 1'b1;
      end
    end
  end

  // Update outstanding counts. Both outcomes of the compare are formed
  // from the decremented count before admission is known, so the loop
  // ends in one mux per master and direction.
  logic [N_MASTERS-1:0] admitted [2];

  assign admitted[READ] = {N_MASTERS{admit_ar}} & ar_head_onehot;
  assign admitted[WRITE] = {N_MASTERS{admit_aw}} & aw_head_onehot;

  for (genvar m = 0; m < N_MASTERS; m++) begin : g_master
    logic [LIMIT_W-1:0] limit;
    logic [1:0]         released;

    assign limit = limit_flat[LIMIT_W*m +: LIMIT_W];
    assign released[READ] = retire_valid & (retire_master == MASTER_W'(m));
    assign released[WRITE] = write_done_valid & (write_done_master == MASTER_W'(m));

    for (genvar d = 0; d < 2; d++) begin : g_direction
      logic [COUNT_W-1:0] count_base;
      logic [COUNT_W-1:0] count_raised;
      logic               below_if_admitted;
      logic               below_if_idle;

      assign count_base = count_q[d][m] - COUNT_W'(released[d]);
      assign count_raised = count_base + 1'b1;
      assign below_if_admitted = count_raised < limit;
      assign below_if_idle = count_base < limit;

      always_ff @(posedge clk_core) begin
        if (core_reset) begin
          count_q[d][m] <= '0;
          below_limit_q[d][m] <= 1'b1;
        end else if (admitted[d][m]) begin
          count_q[d][m] <= count_raised;
          below_limit_q[d][m] <= below_if_admitted;
        end else begin
          count_q[d][m] <= count_base;
          below_limit_q[d][m] <= below_if_idle;
        end
      end
    end

    // Advance the reorder tail per admitted read
    always_ff @(posedge clk_core) begin
      if (core_reset) begin
        rob_tail_q[m] <= '0;
      end else if (admit_ar & ar_head_onehot[m]) begin
        rob_tail_q[m] <= rob_tail_q[m] + 1'b1;
      end
    end
  end

  // Find the lowest free tag, eight at a time
  logic [TAGS-1:0]  tag_free_q;
  logic [15:0]      tag_group_any;
  logic [3:0]       tag_group;
  logic [7:0]       tag_group_bits;
  logic [2:0]       tag_bit;
  logic [TAG_W-1:0] tag_pick;
  logic             tag_fill;
  logic [1:0]       tag_ready_count_q;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      tag_group_any[g] = |tag_free_q[8*g +: 8];
    end
    tag_group = '0;
    for (int g = 15; g >= 0; g--) begin
      if (tag_group_any[g]) begin
        tag_group = 4'(g);
      end
    end
    tag_group_bits = tag_free_q[8*tag_group +: 8];
    tag_bit = '0;
    for (int b = 7; b >= 0; b--) begin
      if (tag_group_bits[b]) begin
        tag_bit = 3'(b);
      end
    end
  end

  assign tag_pick = {tag_group, tag_bit};
  assign tag_fill = (tag_ready_count_q != 2'd2) & (|tag_group_any);

  // Keep the free map. A tag leaves it when staged and returns when freed.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      tag_free_q <= '1;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if (tag_free_cross_valid_q & (tag_free_cross_tag_q == TAG_W'(t))) begin
          tag_free_q[t] <= 1'b1;
        end else if (tag_fill & (tag_pick == TAG_W'(t))) begin
          tag_free_q[t] <= 1'b0;
        end
      end
    end
  end

  // Stage two tags ahead of admission
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      tag_ready_count_q <= '0;
      tag_available_q <= 1'b0;
    end else begin
      tag_ready_count_q <= tag_ready_count_q + 2'(tag_fill) - 2'(admit_ar);
      tag_available_q <= tag_fill | (tag_ready_count_q == 2'd2) | ((tag_ready_count_q == 2'd1) & ~admit_ar);
    end
  end

  always_ff @(posedge clk_core) begin
    if ((tag_ready_count_q == 2'd0) | ((tag_ready_count_q == 2'd1) & admit_ar)) begin
      tag_ready_q[0] <= tag_pick;
    end else if (admit_ar) begin
      tag_ready_q[0] <= tag_ready_q[1];
    end
    if ((tag_ready_count_q == 2'd1) & ~admit_ar) begin
      tag_ready_q[1] <= tag_pick;
    end
  end

  // Track south queue credits
  logic [CREDIT_W-1:0] ar_credit_q;
  logic [CREDIT_W-1:0] aw_credit_q;
  logic [CREDIT_W-1:0] w_credit_q;
  logic [CREDIT_W-1:0] ar_credit_kept;
  logic [CREDIT_W-1:0] aw_credit_kept;
  logic [CREDIT_W-1:0] w_credit_kept;
  logic [CREDIT_W-1:0] ar_credit_spent;
  logic [CREDIT_W-1:0] aw_credit_spent;
  logic [CREDIT_W-1:0] w_credit_spent;

  assign ar_credit_kept = ar_credit_q + CREDIT_W'(ar_credit_cross_q);
  assign aw_credit_kept = aw_credit_q + CREDIT_W'(aw_credit_cross_q);
  assign w_credit_kept = w_credit_q + CREDIT_W'(w_credit_cross_q);
  assign ar_credit_spent = ar_credit_kept - 1'b1;
  assign aw_credit_spent = aw_credit_kept - 1'b1;
  assign w_credit_spent = w_credit_kept - 1'b1;

  assign w_pop = w_head_valid & w_credit_available_q;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      ar_credit_q <= CREDITS;
      aw_credit_q <= CREDITS;
      w_credit_q <= CREDITS;
      ar_credit_available_q <= 1'b1;
      aw_credit_available_q <= 1'b1;
      w_credit_available_q <= 1'b1;
    end else begin
      ar_credit_q <= admit_ar ? ar_credit_spent : ar_credit_kept;
      aw_credit_q <= admit_aw ? aw_credit_spent : aw_credit_kept;
      w_credit_q <= w_pop ? w_credit_spent : w_credit_kept;
      ar_credit_available_q <= admit_ar ? (ar_credit_spent != '0) : (ar_credit_kept != '0);
      aw_credit_available_q <= admit_aw ? (aw_credit_spent != '0) : (aw_credit_kept != '0);
      w_credit_available_q <= w_pop ? (w_credit_spent != '0) : (w_credit_kept != '0);
    end
  end

  // Count the W beats that admitted writes still expect. Accepted beats are
  // counted from their registered handshake, so noc_wready stays high only
  // while a beat would be left if the current cycle took one.
  logic [BEAT_COUNT_W-1:0] w_beats_q;
  logic [BEAT_COUNT_W-1:0] w_beats_next;
  logic [BEAT_COUNT_W-1:0] w_beats_added;
  logic              aw_issue_valid_q;
  logic [LEN_W-1:0]  aw_issue_len_q;

  assign w_beats_added = aw_issue_valid_q ? BEAT_COUNT_W'(aw_issue_len_q[0]) + 1'b1 : '0;
  assign w_beats_next = w_beats_q + w_beats_added - BEAT_COUNT_W'(w_beat_accepted);
  assign w_data_open = w_beats_next > BEAT_COUNT_W'(w_ready);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      w_beats_q <= '0;
    end else begin
      w_beats_q <= w_beats_next;
    end
  end

  // Load the read issue stage. The payload follows the heads every cycle
  // and only the valid bit depends on admission, which keeps the fan-out of
  // the admission loop small.
  logic                ar_issue_valid_q;
  logic [ADDR_W-1:0]   ar_issue_addr_q;
  logic [LEN_W-1:0]    ar_issue_len_q;
  logic [SIZE_W-1:0]   ar_issue_size_q;
  logic [BURST_W-1:0]  ar_issue_burst_q;
  logic [QOS_W-1:0]    ar_issue_qos_q;
  logic [TAG_W-1:0]    ar_issue_tag_q;
  logic [ID_W-1:0]     ar_issue_id_q;
  logic [MASTER_W-1:0] ar_issue_master_q;
  logic [LINE_W-1:0]   ar_issue_line_q;
  logic [LINE_W-1:0]   ar_head_line;

  always_comb begin
    ar_head_line = '0;
    for (int m = 0; m < N_MASTERS; m++) begin
      ar_head_line = ar_head_line | (rob_tail_q[m] & {LINE_W{ar_head_onehot[m]}});
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      ar_issue_valid_q <= 1'b0;
    end else begin
      ar_issue_valid_q <= admit_ar;
    end
    ar_issue_addr_q <= ar_head_addr;
    ar_issue_len_q <= ar_head_len;
    ar_issue_size_q <= ar_head_size;
    ar_issue_burst_q <= ar_head_burst;
    ar_issue_qos_q <= ar_head_urgency;
    ar_issue_tag_q <= tag_ready_q[0];
    ar_issue_id_q <= ar_head_id;
    ar_issue_master_q <= ar_head_master;
    ar_issue_line_q <= ar_head_line;
  end

  assign ar_issue_valid = ar_issue_valid_q;
  assign ar_issue_addr = ar_issue_addr_q;
  assign ar_issue_len = ar_issue_len_q;
  assign ar_issue_size = ar_issue_size_q;
  assign ar_issue_burst = ar_issue_burst_q;
  assign ar_issue_qos = ar_issue_qos_q;
  assign ar_issue_tag = ar_issue_tag_q;
  assign ar_issue_id = ar_issue_id_q;
  assign ar_issue_master = ar_issue_master_q;
  assign ar_issue_line = ar_issue_line_q;

  // Load the write issue stage
  logic [ADDR_W-1:0]  aw_issue_addr_q;
  logic [SIZE_W-1:0]  aw_issue_size_q;
  logic [BURST_W-1:0] aw_issue_burst_q;
  logic [QOS_W-1:0]   aw_issue_qos_q;
  logic [ID_W-1:0]    aw_issue_id_q;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      aw_issue_valid_q <= 1'b0;
    end else begin
      aw_issue_valid_q <= admit_aw;
    end
    aw_issue_addr_q <= aw_head_addr;
    aw_issue_len_q <= aw_head_len;
    aw_issue_size_q <= aw_head_size;
    aw_issue_burst_q <= aw_head_burst;
    aw_issue_qos_q <= aw_head_urgency;
    aw_issue_id_q <= aw_head_id;
  end

  assign aw_issue_valid = aw_issue_valid_q;
  assign aw_issue_addr = aw_issue_addr_q;
  assign aw_issue_len = aw_issue_len_q;
  assign aw_issue_size = aw_issue_size_q;
  assign aw_issue_burst = aw_issue_burst_q;
  assign aw_issue_qos = aw_issue_qos_q;
  assign aw_issue_id = aw_issue_id_q;

  // Load the write data issue stage. The payload follows the slice head
  // every cycle and only the valid bit is qualified.
  logic              w_issue_valid_q;
  logic [DATA_W-1:0] w_issue_data_q;
  logic [STRB_W-1:0] w_issue_strb_q;
  logic              w_issue_last_q;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      w_issue_valid_q <= 1'b0;
    end else begin
      w_issue_valid_q <= w_pop;
    end
    w_issue_data_q <= w_head_data;
    w_issue_strb_q <= w_head_strb;
    w_issue_last_q <= w_head_last;
  end

  assign w_issue_valid = w_issue_valid_q;
  assign w_issue_data = w_issue_data_q;
  assign w_issue_strb = w_issue_strb_q;
  assign w_issue_last = w_issue_last_q;

  // Report read allocations
  assign alloc_valid = ar_issue_valid_q;
  assign alloc_master = ar_issue_master_q;
  assign alloc_line = ar_issue_line_q;
  assign alloc_id = ar_issue_id_q[3:0];
  assign alloc_len = ar_issue_len_q[0];

  // Report admissions to the regulators
  logic                admit_valid_q;
  logic [MASTER_W-1:0] admit_master_q;
  logic                admit_len_q;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      admit_valid_q <= 1'b0;
    end else begin
      admit_valid_q <= admit_ar | admit_aw;
    end
    admit_master_q <= admit_aw ? aw_head_master : ar_head_master;
    admit_len_q <= admit_aw ? aw_head_len[0] : ar_head_len[0];
  end

  assign admit_valid = admit_valid_q;
  assign admit_master = admit_master_q;
  assign admit_len = admit_len_q;

endmodule
