// Scheduler master port

module rq_sched_master
  import rq_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 core_reset,

  // Read issue stage from admission
  input  logic                 ar_issue_valid,
  input  logic [ADDR_W-1:0]    ar_issue_addr,
  input  logic [LEN_W-1:0]     ar_issue_len,
  input  logic [SIZE_W-1:0]    ar_issue_size,
  input  logic [BURST_W-1:0]   ar_issue_burst,
  input  logic [QOS_W-1:0]     ar_issue_qos,
  input  logic [TAG_W-1:0]     ar_issue_tag,
  input  logic [ID_W-1:0]      ar_issue_id,
  input  logic [MASTER_W-1:0]  ar_issue_master,
  input  logic [LINE_W-1:0]    ar_issue_line,

  // Write issue stage from admission
  input  logic                 aw_issue_valid,
  input  logic [ADDR_W-1:0]    aw_issue_addr,
  input  logic [LEN_W-1:0]     aw_issue_len,
  input  logic [SIZE_W-1:0]    aw_issue_size,
  input  logic [BURST_W-1:0]   aw_issue_burst,
  input  logic [QOS_W-1:0]     aw_issue_qos,
  input  logic [ID_W-1:0]      aw_issue_id,

  // Write data issue stage
  input  logic                 w_issue_valid,
  input  logic [DATA_W-1:0]    w_issue_data,
  input  logic [STRB_W-1:0]    w_issue_strb,
  input  logic                 w_issue_last,

  // Credits back to admission
  output logic                 ar_credit_return,
  output logic                 aw_credit_return,
  output logic                 w_credit_return,

  // Scheduler read address
  output logic                 sch_arvalid,
  input  logic                 sch_arready,
  output logic [ID_W-1:0]      sch_arid,
  output logic [ADDR_W-1:0]    sch_araddr,
  output logic [LEN_W-1:0]     sch_arlen,
  output logic [SIZE_W-1:0]    sch_arsize,
  output logic [BURST_W-1:0]   sch_arburst,
  output logic [QOS_W-1:0]     sch_arqos,

  // Scheduler write address
  output logic                 sch_awvalid,
  input  logic                 sch_awready,
  output logic [ID_W-1:0]      sch_awid,
  output logic [ADDR_W-1:0]    sch_awaddr,
  output logic [LEN_W-1:0]     sch_awlen,
  output logic [SIZE_W-1:0]    sch_awsize,
  output logic [BURST_W-1:0]   sch_awburst,
  output logic [QOS_W-1:0]     sch_awqos,

  // Scheduler write data
  output logic                 sch_wvalid,
  input  logic                 sch_wready,
  output logic [DATA_W-1:0]    sch_wdata,
  output logic [STRB_W-1:0]    sch_wstrb,
  output logic                 sch_wlast,

  // Scheduler read data
  input  logic                 sch_rvalid,
  output logic                 sch_rready,
  // Tags are 0 to 127, so bit 7 of the read ID carries nothing
  // verilator lint_off UNUSEDSIGNAL
  input  logic [ID_W-1:0]      sch_rid,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [DATA_W-1:0]    sch_rdata,
  input  logic [RESP_W-1:0]    sch_rresp,
  input  logic                 sch_rlast,

  // Scheduler write response
  input  logic                 sch_bvalid,
  output logic                 sch_bready,
  input  logic [ID_W-1:0]      sch_bid,
  input  logic [RESP_W-1:0]    sch_bresp,

  // Tag table write
  output logic                 tag_write_valid,
  output logic [TAG_W-1:0]     tag_write_tag,
  output logic [MASTER_W-1:0]  tag_write_master,
  output logic [LINE_W-1:0]    tag_write_line,
  output logic                 tag_write_len,
  output logic [ID_W-1:0]      tag_write_id,

  // Read beat to the return path
  output logic                 rbeat_valid,
  output logic [TAG_W-1:0]     rbeat_tag,
  output logic [DATA_W-1:0]    rbeat_data,
  output logic [RESP_W-1:0]    rbeat_resp,
  output logic                 rbeat_last,
  input  logic                 rready_drop,

  // Write responses north
  output logic                 b_south_valid,
  output logic [ID_W-1:0]      b_south_id,
  output logic [RESP_W-1:0]    b_south_resp,
  input  logic                 b_credit_return
);

  localparam int AR_W = ID_W + ADDR_W + LEN_W + SIZE_W + BURST_W + QOS_W;
  localparam int AW_W = ID_W + ADDR_W + LEN_W + SIZE_W + BURST_W + QOS_W;
  localparam int W_W = DATA_W + STRB_W + 1;
  localparam logic [CREDIT_W-1:0] B_CREDITS = CREDIT_W'(B_DEPTH);

  // Cross the die, read requests
  logic                ar_cross_valid_q;
  logic [ADDR_W-1:0]   ar_cross_addr_q;
  logic [LEN_W-1:0]    ar_cross_len_q;
  logic [SIZE_W-1:0]   ar_cross_size_q;
  logic [BURST_W-1:0]  ar_cross_burst_q;
  logic [QOS_W-1:0]    ar_cross_qos_q;
  logic [TAG_W-1:0]    ar_cross_tag_q;
  logic [ID_W-1:0]     ar_cross_id_q;
  logic [MASTER_W-1:0] ar_cross_master_q;
  logic [LINE_W-1:0]   ar_cross_line_q;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      ar_cross_valid_q <= 1'b0;
    end else begin
      ar_cross_valid_q <= ar_issue_valid;
    end
    ar_cross_addr_q <= ar_issue_addr;
    ar_cross_len_q <= ar_issue_len;
    ar_cross_size_q <= ar_issue_size;
    ar_cross_burst_q <= ar_issue_burst;
    ar_cross_qos_q <= ar_issue_qos;
    ar_cross_tag_q <= ar_issue_tag;
    ar_cross_id_q <= ar_issue_id;
    ar_cross_master_q <= ar_issue_master;
    ar_cross_line_q <= ar_issue_line;
  end

  // Write the tag table as the read enters its queue. The table entry is
  // written at the push edge, a cycle before the port can hand it over.
  assign tag_write_valid = ar_cross_valid_q;
  assign tag_write_tag = ar_cross_tag_q;
  assign tag_write_master = ar_cross_master_q;
  assign tag_write_line = ar_cross_line_q;
  assign tag_write_len = ar_cross_len_q[0];
  assign tag_write_id = ar_cross_id_q;

  // Read request queue
  logic [AR_W-1:0] ar_out;

  rq_queue #(
    .WIDTH(AR_W),
    .DEPTH(SOUTH_DEPTH)
  ) u_ar_queue (
    .clk_core   (clk_core),
    .core_reset (core_reset),
    .push_valid (ar_cross_valid_q),
    .push_data  ({1'b0, ar_cross_tag_q, ar_cross_addr_q, ar_cross_len_q, ar_cross_size_q, ar_cross_burst_q, ar_cross_qos_q}),
    .out_valid  (sch_arvalid),
    .out_data   (ar_out),
    .out_ready  (sch_arready)
  );

  assign {sch_arid, sch_araddr, sch_arlen, sch_arsize, sch_arburst, sch_arqos} = ar_out;

  // Cross the die, write requests
  logic               aw_cross_valid_q;
  logic [ADDR_W-1:0]  aw_cross_addr_q;
  logic [LEN_W-1:0]   aw_cross_len_q;
  logic [SIZE_W-1:0]  aw_cross_size_q;
  logic [BURST_W-1:0] aw_cross_burst_q;
  logic [QOS_W-1:0]   aw_cross_qos_q;
  logic [ID_W-1:0]    aw_cross_id_q;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      aw_cross_valid_q <= 1'b0;
    end else begin
      aw_cross_valid_q <= aw_issue_valid;
    end
    aw_cross_addr_q <= aw_issue_addr;
    aw_cross_len_q <= aw_issue_len;
    aw_cross_size_q <= aw_issue_size;
    aw_cross_burst_q <= aw_issue_burst;
    aw_cross_qos_q <= aw_issue_qos;
    aw_cross_id_q <= aw_issue_id;
  end

  // Write request queue
  logic [AW_W-1:0] aw_out;

  rq_queue #(
    .WIDTH(AW_W),
    .DEPTH(SOUTH_DEPTH)
  ) u_aw_queue (
    .clk_core   (clk_core),
    .core_reset (core_reset),
    .push_valid (aw_cross_valid_q),
    .push_data  ({aw_cross_id_q, aw_cross_addr_q, aw_cross_len_q, aw_cross_size_q, aw_cross_burst_q, aw_cross_qos_q}),
    .out_valid  (sch_awvalid),
    .out_data   (aw_out),
    .out_ready  (sch_awready)
  );

  assign {sch_awid, sch_awaddr, sch_awlen, sch_awsize, sch_awburst, sch_awqos} = aw_out;

  // Cross the die, write data
  logic              w_cross_valid_q;
  logic [DATA_W-1:0] w_cross_data_q;
  logic [STRB_W-1:0] w_cross_strb_q;
  logic              w_cross_last_q;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      w_cross_valid_q <= 1'b0;
    end else begin
      w_cross_valid_q <= w_issue_valid;
    end
    w_cross_data_q <= w_issue_data;
    w_cross_strb_q <= w_issue_strb;
    w_cross_last_q <= w_issue_last;
  end

  // Write data queue
  logic [W_W-1:0] w_out;

  rq_queue #(
    .WIDTH(W_W),
    .DEPTH(SOUTH_DEPTH)
  ) u_w_queue (
    .clk_core   (clk_core),
    .core_reset (core_reset),
    .push_valid (w_cross_valid_q),
    .push_data  ({w_cross_data_q, w_cross_strb_q, w_cross_last_q}),
    .out_valid  (sch_wvalid),
    .out_data   (w_out),
    .out_ready  (sch_wready)
  );

  assign {sch_wdata, sch_wstrb, sch_wlast} = w_out;

  // Return a credit per transfer handed to the scheduler
  logic ar_credit_return_q;
  logic aw_credit_return_q;
  logic w_credit_return_q;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      ar_credit_return_q <= 1'b0;
      aw_credit_return_q <= 1'b0;
      w_credit_return_q <= 1'b0;
    end else begin
      ar_credit_return_q <= sch_arvalid & sch_arready;
      aw_credit_return_q <= sch_awvalid & sch_awready;
      w_credit_return_q <= sch_wvalid & sch_wready;
    end
  end

  assign ar_credit_return = ar_credit_return_q;
  assign aw_credit_return = aw_credit_return_q;
  assign w_credit_return = w_credit_return_q;

  // Drive the read ready, low for one cycle on request
  logic rready_drop_cross_q;
  logic sch_rready_q;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      rready_drop_cross_q <= 1'b0;
      sch_rready_q <= 1'b0;
    end else begin
      rready_drop_cross_q <= rready_drop;
      sch_rready_q <= ~rready_drop_cross_q;
    end
  end

  assign sch_rready = sch_rready_q;

  // Register read beats
  logic              rbeat_valid_q;
  logic [TAG_W-1:0]  rbeat_tag_q;
  logic [DATA_W-1:0] rbeat_data_q;
  logic [RESP_W-1:0] rbeat_resp_q;
  logic              rbeat_last_q;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      rbeat_valid_q <= 1'b0;
    end else begin
      rbeat_valid_q <= sch_rvalid & sch_rready_q;
    end
    rbeat_tag_q <= sch_rid[TAG_W-1:0];
    rbeat_data_q <= sch_rdata;
    rbeat_resp_q <= sch_rresp;
    rbeat_last_q <= sch_rlast;
  end

  assign rbeat_valid = rbeat_valid_q;
  assign rbeat_tag = rbeat_tag_q;
  assign rbeat_data = rbeat_data_q;
  assign rbeat_resp = rbeat_resp_q;
  assign rbeat_last = rbeat_last_q;

  // Register write responses at the port
  logic              sch_bready_q;
  logic              b_south_valid_q;
  logic [ID_W-1:0]   b_south_id_q;
  logic [RESP_W-1:0] b_south_resp_q;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      b_south_valid_q <= 1'b0;
    end else begin
      b_south_valid_q <= sch_bvalid & sch_bready_q;
    end
    b_south_id_q <= sch_bid;
    b_south_resp_q <= sch_bresp;
  end

  // Count north queue credits from the registered handshake. sch_bready
  // stays high only while a credit would be left if the current cycle
  // took one, because that handshake is not yet known.
  logic                b_credit_cross_q;
  logic [CREDIT_W-1:0] b_credit_q;
  logic [CREDIT_W-1:0] b_credit_next;

  assign b_credit_next = b_credit_q + CREDIT_W'(b_credit_cross_q) - CREDIT_W'(b_south_valid_q);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      b_credit_cross_q <= 1'b0;
      b_credit_q <= B_CREDITS;
      sch_bready_q <= 1'b0;
    end else begin
      b_credit_cross_q <= b_credit_return;
      b_credit_q <= b_credit_next;
      sch_bready_q <= b_credit_next > CREDIT_W'(sch_bready_q);
    end
  end

  assign sch_bready = sch_bready_q;
  assign b_south_valid = b_south_valid_q;
  assign b_south_id = b_south_id_q;
  assign b_south_resp = b_south_resp_q;

endmodule
