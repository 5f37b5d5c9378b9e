// NoC slave port

module rq_noc_slave
  import rq_pkg::*;
#(
  parameter int N_MASTERS = N_MASTERS_DEFAULT
) (
  input  logic                      clk_core,
  input  logic                      core_reset,

  // NoC read address
  input  logic                      noc_arvalid,
  output logic                      noc_arready,
  input  logic [ID_W-1:0]           noc_arid,
  input  logic [ADDR_W-1:0]         noc_araddr,
  input  logic [LEN_W-1:0]          noc_arlen,
  input  logic [SIZE_W-1:0]         noc_arsize,
  input  logic [BURST_W-1:0]        noc_arburst,
  input  logic [MASTER_W-1:0]       noc_aruser,

  // NoC write address
  input  logic                      noc_awvalid,
  output logic                      noc_awready,
  input  logic [ID_W-1:0]           noc_awid,
  input  logic [ADDR_W-1:0]         noc_awaddr,
  input  logic [LEN_W-1:0]          noc_awlen,
  input  logic [SIZE_W-1:0]         noc_awsize,
  input  logic [BURST_W-1:0]        noc_awburst,
  input  logic [MASTER_W-1:0]       noc_awuser,

  // NoC write data
  input  logic                      noc_wvalid,
  output logic                      noc_wready,
  input  logic [DATA_W-1:0]         noc_wdata,
  input  logic [STRB_W-1:0]         noc_wstrb,
  input  logic                      noc_wlast,

  // NoC write response
  output logic                      noc_bvalid,
  input  logic                      noc_bready,
  output logic [ID_W-1:0]           noc_bid,
  output logic [RESP_W-1:0]         noc_bresp,

  // Urgency from the loop filter
  input  logic [4*N_MASTERS-1:0]    urgency_flat,

  // Read request head
  output logic                      ar_head_valid,
  output logic [MASTER_W-1:0]       ar_head_master,
  output logic                      ar_head_ptr,
  output logic [2*N_MASTERS-1:0]    ar_entry_onehot,
  output logic [URGENCY_W-1:0]      ar_head_urgency,
  output logic [ID_W-1:0]           ar_head_id,
  output logic [ADDR_W-1:0]         ar_head_addr,
  output logic [LEN_W-1:0]          ar_head_len,
  output logic [SIZE_W-1:0]         ar_head_size,
  output logic [BURST_W-1:0]        ar_head_burst,
  input  logic                      ar_pop,

  // Write request head
  output logic                      aw_head_valid,
  output logic [MASTER_W-1:0]       aw_head_master,
  output logic                      aw_head_ptr,
  output logic [2*N_MASTERS-1:0]    aw_entry_onehot,
  output logic [URGENCY_W-1:0]      aw_head_urgency,
  output logic [ID_W-1:0]           aw_head_id,
  output logic [ADDR_W-1:0]         aw_head_addr,
  output logic [LEN_W-1:0]          aw_head_len,
  output logic [SIZE_W-1:0]         aw_head_size,
  output logic [BURST_W-1:0]        aw_head_burst,
  input  logic                      aw_pop,

  // Write data head
  output logic                      w_head_valid,
  output logic [DATA_W-1:0]         w_head_data,
  output logic [STRB_W-1:0]         w_head_strb,
  output logic                      w_head_last,
  input  logic                      w_pop,
  input  logic                      w_data_open,
  output logic                      w_beat_accepted,

  // Write responses from the south port
  input  logic                      b_south_valid,
  input  logic [ID_W-1:0]           b_south_id,
  input  logic [RESP_W-1:0]         b_south_resp,
  output logic                      b_credit_return,

  // Write completions to admission
  output logic                      write_done_valid,
  output logic [MASTER_W-1:0]       write_done_master
);

  localparam int REQUEST_W = MASTER_W + ID_W + ADDR_W + LEN_W + SIZE_W + BURST_W;
  localparam int BEAT_W = DATA_W + STRB_W + 1;
  localparam int RESPONSE_W = ID_W + RESP_W;

  logic [URGENCY_W-1:0] urgency [MAX_MASTERS];

  // Unpack urgency, zero above the master count
  always_comb begin
    for (int m = 0; m < MAX_MASTERS; m++) begin
      urgency[m] = '0;
    end
    for (int m = 0; m < N_MASTERS; m++) begin
      urgency[m] = urgency_flat[URGENCY_W*m +: URGENCY_W];
    end
  end

  // Read request slice
  logic [REQUEST_W-1:0]  ar_head_data;
  logic [1:0]            ar_entry_load;
  logic [2*MASTER_W-1:0] ar_entry_master;
  logic [URGENCY_W-1:0]  ar_entry_urgency_q [2];
  logic [N_MASTERS-1:0]  ar_entry_onehot_q [2];

  rq_slice #(
    .WIDTH(REQUEST_W),
    .KEY_W(MASTER_W)
  ) u_ar_slice (
    .clk_core    (clk_core),
    .core_reset  (core_reset),
    .in_valid    (noc_arvalid),
    .in_ready    (noc_arready),
    .in_data     ({noc_aruser, noc_arid, noc_araddr, noc_arlen, noc_arsize, noc_arburst}),
    .in_enable   (1'b1),
    .head_valid  (ar_head_valid),
    .head_data   (ar_head_data),
    .head_pop    (ar_pop),
    .head_ptr    (ar_head_ptr),
    .entry_load  (ar_entry_load),
    .entry_key   (ar_entry_master)
  );

  assign {ar_head_master, ar_head_id, ar_head_addr, ar_head_len, ar_head_size, ar_head_burst} = ar_head_data;

  // Reload the urgency of each entry's master every cycle. The entries do
  // not move on a pop, so admission reaches only the head pointer and the
  // urgency flops stay out of the admission loop.
  always_ff @(posedge clk_core) begin
    for (int i = 0; i < 2; i++) begin
      if (ar_entry_load[i]) begin
        ar_entry_urgency_q[i] <= urgency[noc_aruser];
      end else begin
        ar_entry_urgency_q[i] <= urgency[ar_entry_master[MASTER_W*i +: MASTER_W]];
      end
    end
  end

  assign ar_head_urgency = ar_entry_urgency_q[ar_head_ptr];

  // Decode each entry's master as it is loaded, for admission
  always_ff @(posedge clk_core) begin
    for (int i = 0; i < 2; i++) begin
      if (ar_entry_load[i]) begin
        for (int m = 0; m < N_MASTERS; m++) begin
          ar_entry_onehot_q[i][m] <= noc_aruser == MASTER_W'(m);
        end
      end
    end
  end

  assign ar_entry_onehot = {ar_entry_onehot_q[1], ar_entry_onehot_q[0]};

  // Write request slice
  logic [REQUEST_W-1:0]  aw_head_data;
  logic [1:0]            aw_entry_load;
  logic [2*MASTER_W-1:0] aw_entry_master;
  logic [URGENCY_W-1:0]  aw_entry_urgency_q [2];
  logic [N_MASTERS-1:0]  aw_entry_onehot_q [2];

  rq_slice #(
    .WIDTH(REQUEST_W),
    .KEY_W(MASTER_W)
  ) u_aw_slice (
    .clk_core    (clk_core),
    .core_reset  (core_reset),
    .in_valid    (noc_awvalid),
    .in_ready    (noc_awready),
    .in_data     ({noc_awuser, noc_awid, noc_awaddr, noc_awlen, noc_awsize, noc_awburst}),
    .in_enable   (1'b1),
    .head_valid  (aw_head_valid),
    .head_data   (aw_head_data),
    .head_pop    (aw_pop),
    .head_ptr    (aw_head_ptr),
    .entry_load  (aw_entry_load),
    .entry_key   (aw_entry_master)
  );

  assign {aw_head_master, aw_head_id, aw_head_addr, aw_head_len, aw_head_size, aw_head_burst} = aw_head_data;

  // Reload the write entry urgencies every cycle
  always_ff @(posedge clk_core) begin
    for (int i = 0; i < 2; i++) begin
      if (aw_entry_load[i]) begin
        aw_entry_urgency_q[i] <= urgency[noc_awuser];
      end else begin
        aw_entry_urgency_q[i] <= urgency[aw_entry_master[MASTER_W*i +: MASTER_W]];
      end
    end
  end

  assign aw_head_urgency = aw_entry_urgency_q[aw_head_ptr];

  // Decode the write entry masters
  always_ff @(posedge clk_core) begin
    for (int i = 0; i < 2; i++) begin
      if (aw_entry_load[i]) begin
        for (int m = 0; m < N_MASTERS; m++) begin
          aw_entry_onehot_q[i][m] <= noc_awuser == MASTER_W'(m);
        end
      end
    end
  end

  assign aw_entry_onehot = {aw_entry_onehot_q[1], aw_entry_onehot_q[0]};

  // Write data slice, open only for admitted writes
  logic [BEAT_W-1:0] w_head_beat;

  // The write data slice needs no urgency reload
  // verilator lint_off UNUSEDSIGNAL
  logic       w_head_ptr;
  logic [1:0] w_entry_load;
  logic [1:0] w_entry_last;
  // verilator lint_on UNUSEDSIGNAL

  rq_slice #(
    .WIDTH(BEAT_W)
  ) u_w_slice (
    .clk_core    (clk_core),
    .core_reset  (core_reset),
    .in_valid    (noc_wvalid),
    .in_ready    (noc_wready),
    .in_data     ({noc_wdata, noc_wstrb, noc_wlast}),
    .in_enable   (w_data_open),
    .head_valid  (w_head_valid),
    .head_data   (w_head_beat),
    .head_pop    (w_pop),
    .head_ptr    (w_head_ptr),
    .entry_load  (w_entry_load),
    .entry_key   (w_entry_last)
  );

  assign {w_head_data, w_head_strb, w_head_last} = w_head_beat;

  // Register each accepted beat for the count in admission
  logic w_beat_accepted_q;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      w_beat_accepted_q <= 1'b0;
    end else begin
      w_beat_accepted_q <= noc_wvalid & noc_wready;
    end
  end

  assign w_beat_accepted = w_beat_accepted_q;

  // Bring write responses north
  logic              b_cross_valid_q;
  logic [ID_W-1:0]   b_cross_id_q;
  logic [RESP_W-1:0] b_cross_resp_q;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      b_cross_valid_q <= 1'b0;
    end else begin
      b_cross_valid_q <= b_south_valid;
    end
    b_cross_id_q <= b_south_id;
    b_cross_resp_q <= b_south_resp;
  end

  assign write_done_valid = b_cross_valid_q;
  assign write_done_master = b_cross_id_q[ID_W-1 -: MASTER_W];

  // Write response queue
  logic [RESPONSE_W-1:0] b_out_data;
  logic                  b_credit_return_q;

  rq_queue #(
    .WIDTH(RESPONSE_W),
    .DEPTH(B_DEPTH)
  ) u_b_queue (
    .clk_core   (clk_core),
    .core_reset (core_reset),
    .push_valid (b_cross_valid_q),
    .push_data  ({b_cross_id_q, b_cross_resp_q}),
    .out_valid  (noc_bvalid),
    .out_data   (b_out_data),
    .out_ready  (noc_bready)
  );

  assign {noc_bid, noc_bresp} = b_out_data;

  // Return a credit per delivered response
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      b_credit_return_q <= 1'b0;
    end else begin
      b_credit_return_q <= noc_bvalid & noc_bready;
    end
  end

  assign b_credit_return = b_credit_return_q;

endmodule
