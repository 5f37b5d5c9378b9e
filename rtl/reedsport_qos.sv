// Reedsport-QOS top level

module reedsport_qos
  import rq_pkg::*;
#(
  parameter int N_MASTERS = N_MASTERS_DEFAULT
) (
  // Clocks and resets
  input  logic                  clk_core,
  input  logic                  clk_reg,
  input  logic                  rst_core_n,
  input  logic                  rst_reg_n,

  // NoC read address
  input  logic                  noc_arvalid,
  output logic                  noc_arready,
  input  logic [ID_W-1:0]       noc_arid,
  input  logic [ADDR_W-1:0]     noc_araddr,
  input  logic [LEN_W-1:0]      noc_arlen,
  input  logic [SIZE_W-1:0]     noc_arsize,
  input  logic [BURST_W-1:0]    noc_arburst,
  input  logic [MASTER_W-1:0]   noc_aruser,

  // NoC write address
  input  logic                  noc_awvalid,
  output logic                  noc_awready,
  input  logic [ID_W-1:0]       noc_awid,
  input  logic [ADDR_W-1:0]     noc_awaddr,
  input  logic [LEN_W-1:0]      noc_awlen,
  input  logic [SIZE_W-1:0]     noc_awsize,
  input  logic [BURST_W-1:0]    noc_awburst,
  input  logic [MASTER_W-1:0]   noc_awuser,

  // NoC write data
  input  logic                  noc_wvalid,
  output logic                  noc_wready,
  input  logic [DATA_W-1:0]     noc_wdata,
  input  logic [STRB_W-1:0]     noc_wstrb,
  input  logic                  noc_wlast,

  // NoC read data
  output logic                  noc_rvalid,
  input  logic                  noc_rready,
  output logic [ID_W-1:0]       noc_rid,
  output logic [DATA_W-1:0]     noc_rdata,
  output logic [RESP_W-1:0]     noc_rresp,
  output logic                  noc_rlast,

  // NoC write response
  output logic                  noc_bvalid,
  input  logic                  noc_bready,
  output logic [ID_W-1:0]       noc_bid,
  output logic [RESP_W-1:0]     noc_bresp,

  // Scheduler read address
  output logic                  sch_arvalid,
  input  logic                  sch_arready,
  output logic [ID_W-1:0]       sch_arid,
  output logic [ADDR_W-1:0]     sch_araddr,
  output logic [LEN_W-1:0]      sch_arlen,
  output logic [SIZE_W-1:0]     sch_arsize,
  output logic [BURST_W-1:0]    sch_arburst,
  output logic [QOS_W-1:0]      sch_arqos,

  // Scheduler write address
  output logic                  sch_awvalid,
  input  logic                  sch_awready,
  output logic [ID_W-1:0]       sch_awid,
  output logic [ADDR_W-1:0]     sch_awaddr,
  output logic [LEN_W-1:0]      sch_awlen,
  output logic [SIZE_W-1:0]     sch_awsize,
  output logic [BURST_W-1:0]    sch_awburst,
  output logic [QOS_W-1:0]      sch_awqos,

  // Scheduler write data
  output logic                  sch_wvalid,
  input  logic                  sch_wready,
  output logic [DATA_W-1:0]     sch_wdata,
  output logic [STRB_W-1:0]     sch_wstrb,
  output logic                  sch_wlast,

  // Scheduler read data
  input  logic                  sch_rvalid,
  output logic                  sch_rready,
  input  logic [ID_W-1:0]       sch_rid,
  input  logic [DATA_W-1:0]     sch_rdata,
  input  logic [RESP_W-1:0]     sch_rresp,
  input  logic                  sch_rlast,

  // Scheduler write response
  input  logic                  sch_bvalid,
  output logic                  sch_bready,
  input  logic [ID_W-1:0]       sch_bid,
  input  logic [RESP_W-1:0]     sch_bresp,

  // Reserved for the queue pressure input
  // verilator lint_off UNUSEDSIGNAL
  input  logic                  sch_pressure,
  // verilator lint_on UNUSEDSIGNAL

  // Frame starts
  input  logic [3:0]            frame_start,

  // Register port
  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [REG_DATA_W-1:0] reg_wdata,
  output logic                  reg_ack,
  output logic [REG_DATA_W-1:0] reg_rdata,

  // Scan, stitched in layout
  input  logic                  scan_en,
  input  logic                  scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Synchronize the resets
  logic core_reset;
  logic reg_reset;

  rq_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .reset_n_in (rst_core_n),
    .scan_mode  (scan_mode),
    .reset      (core_reset)
  );

  rq_reset_sync u_reg_reset_sync (
    .clk        (clk_reg),
    .reset_n_in (rst_reg_n),
    .scan_mode  (scan_mode),
    .reset      (reg_reset)
  );

  // Request heads between the NoC port and admission
  logic                  ar_head_valid;
  logic [MASTER_W-1:0]   ar_head_master;
  logic                  ar_head_ptr;
  logic [2*N_MASTERS-1:0] ar_entry_onehot;
  logic [URGENCY_W-1:0]  ar_head_urgency;
  logic [ID_W-1:0]       ar_head_id;
  logic [ADDR_W-1:0]     ar_head_addr;
  logic [LEN_W-1:0]      ar_head_len;
  logic [SIZE_W-1:0]     ar_head_size;
  logic [BURST_W-1:0]    ar_head_burst;
  logic                  ar_pop;
  logic                  aw_head_valid;
  logic [MASTER_W-1:0]   aw_head_master;
  logic                  aw_head_ptr;
  logic [2*N_MASTERS-1:0] aw_entry_onehot;
  logic [URGENCY_W-1:0]  aw_head_urgency;
  logic [ID_W-1:0]       aw_head_id;
  logic [ADDR_W-1:0]     aw_head_addr;
  logic [LEN_W-1:0]      aw_head_len;
  logic [SIZE_W-1:0]     aw_head_size;
  logic [BURST_W-1:0]    aw_head_burst;
  logic                  aw_pop;
  logic                  w_head_valid;
  logic [DATA_W-1:0]     w_head_data;
  logic [STRB_W-1:0]     w_head_strb;
  logic                  w_head_last;
  logic                  w_pop;
  logic                  w_data_open;
  logic                  w_beat_accepted;

  // Issue stages between admission and the scheduler port
  logic                  ar_issue_valid;
  logic [ADDR_W-1:0]     ar_issue_addr;
  logic [LEN_W-1:0]      ar_issue_len;
  logic [SIZE_W-1:0]     ar_issue_size;
  logic [BURST_W-1:0]    ar_issue_burst;
  logic [QOS_W-1:0]      ar_issue_qos;
  logic [TAG_W-1:0]      ar_issue_tag;
  logic [ID_W-1:0]       ar_issue_id;
  logic [MASTER_W-1:0]   ar_issue_master;
  logic [LINE_W-1:0]     ar_issue_line;
  logic                  aw_issue_valid;
  logic [ADDR_W-1:0]     aw_issue_addr;
  logic [LEN_W-1:0]      aw_issue_len;
  logic [SIZE_W-1:0]     aw_issue_size;
  logic [BURST_W-1:0]    aw_issue_burst;
  logic [QOS_W-1:0]      aw_issue_qos;
  logic [ID_W-1:0]       aw_issue_id;
  logic                  w_issue_valid;
  logic [DATA_W-1:0]     w_issue_data;
  logic [STRB_W-1:0]     w_issue_strb;
  logic                  w_issue_last;
  logic                  ar_credit_return;
  logic                  aw_credit_return;
  logic                  w_credit_return;

  // Write responses and completions
  logic                  b_south_valid;
  logic [ID_W-1:0]       b_south_id;
  logic [RESP_W-1:0]     b_south_resp;
  logic                  b_credit_return;
  logic                  write_done_valid;
  logic [MASTER_W-1:0]   write_done_master;

  // Return path signals
  logic                  alloc_valid;
  logic [MASTER_W-1:0]   alloc_master;
  logic [LINE_W-1:0]     alloc_line;
  logic [3:0]            alloc_id;
  logic                  alloc_len;
  logic                  tag_write_valid;
  logic [TAG_W-1:0]      tag_write_tag;
  logic [MASTER_W-1:0]   tag_write_master;
  logic [LINE_W-1:0]     tag_write_line;
  logic                  tag_write_len;
  logic [ID_W-1:0]       tag_write_id;
  logic                  rbeat_valid;
  logic [TAG_W-1:0]      rbeat_tag;
  logic [DATA_W-1:0]     rbeat_data;
  logic [RESP_W-1:0]     rbeat_resp;
  logic                  rbeat_last;
  logic                  tag_free_valid;
  logic [TAG_W-1:0]      tag_free_tag;
  logic                  retire_valid;
  logic [MASTER_W-1:0]   retire_master;
  logic                  rready_drop;

  // Regulation signals
  logic                  admit_valid;
  logic [MASTER_W-1:0]   admit_master;
  logic                  admit_len;
  logic                  latency_valid;
  logic [MASTER_W-1:0]   latency_master;
  logic [LATENCY_W-1:0]  latency_cycles;
  logic [URGENCY_W*N_MASTERS-1:0] urgency_flat;
  logic [LIMIT_W*N_MASTERS-1:0]   limit_flat;

  // NoC slave port
  rq_noc_slave #(
    .N_MASTERS(N_MASTERS)
  ) u_noc_slave (
    .clk_core          (clk_core),
    .core_reset        (core_reset),
    .noc_arvalid       (noc_arvalid),
    .noc_arready       (noc_arready),
    .noc_arid          (noc_arid),
    .noc_araddr        (noc_araddr),
    .noc_arlen         (noc_arlen),
    .noc_arsize        (noc_arsize),
    .noc_arburst       (noc_arburst),
    .noc_aruser        (noc_aruser),
    .noc_awvalid       (noc_awvalid),
    .noc_awready       (noc_awready),
    .noc_awid          (noc_awid),
    .noc_awaddr        (noc_awaddr),
    .noc_awlen         (noc_awlen),
    .noc_awsize        (noc_awsize),
    .noc_awburst       (noc_awburst),
    .noc_awuser        (noc_awuser),
    .noc_wvalid        (noc_wvalid),
    .noc_wready        (noc_wready),
    .noc_wdata         (noc_wdata),
    .noc_wstrb         (noc_wstrb),
    .noc_wlast         (noc_wlast),
    .noc_bvalid        (noc_bvalid),
    .noc_bready        (noc_bready),
    .noc_bid           (noc_bid),
    .noc_bresp         (noc_bresp),
    .urgency_flat      (urgency_flat),
    .ar_head_valid     (ar_head_valid),
    .ar_head_master    (ar_head_master),
    .ar_head_ptr       (ar_head_ptr),
    .ar_entry_onehot   (ar_entry_onehot),
    .ar_head_urgency   (ar_head_urgency),
    .ar_head_id        (ar_head_id),
    .ar_head_addr      (ar_head_addr),
    .ar_head_len       (ar_head_len),
    .ar_head_size      (ar_head_size),
    .ar_head_burst     (ar_head_burst),
    .ar_pop            (ar_pop),
    .aw_head_valid     (aw_head_valid),
    .aw_head_master    (aw_head_master),
    .aw_head_ptr       (aw_head_ptr),
    .aw_entry_onehot   (aw_entry_onehot),
    .aw_head_urgency   (aw_head_urgency),
    .aw_head_id        (aw_head_id),
    .aw_head_addr      (aw_head_addr),
    .aw_head_len       (aw_head_len),
    .aw_head_size      (aw_head_size),
    .aw_head_burst     (aw_head_burst),
    .aw_pop            (aw_pop),
    .w_head_valid      (w_head_valid),
    .w_head_data       (w_head_data),
    .w_head_strb       (w_head_strb),
    .w_head_last       (w_head_last),
    .w_pop             (w_pop),
    .w_data_open       (w_data_open),
    .w_beat_accepted   (w_beat_accepted),
    .b_south_valid     (b_south_valid),
    .b_south_id        (b_south_id),
    .b_south_resp      (b_south_resp),
    .b_credit_return   (b_credit_return),
    .write_done_valid  (write_done_valid),
    .write_done_master (write_done_master)
  );

  // Admission
  rq_admit #(
    .N_MASTERS(N_MASTERS)
  ) u_admit (
    .clk_core          (clk_core),
    .core_reset        (core_reset),
    .limit_flat        (limit_flat),
    .ar_head_valid     (ar_head_valid),
    .ar_head_master    (ar_head_master),
    .ar_head_ptr       (ar_head_ptr),
    .ar_entry_onehot   (ar_entry_onehot),
    .ar_head_urgency   (ar_head_urgency),
    .ar_head_id        (ar_head_id),
    .ar_head_addr      (ar_head_addr),
    .ar_head_len       (ar_head_len),
    .ar_head_size      (ar_head_size),
    .ar_head_burst     (ar_head_burst),
    .ar_pop            (ar_pop),
    .aw_head_valid     (aw_head_valid),
    .aw_head_master    (aw_head_master),
    .aw_head_ptr       (aw_head_ptr),
    .aw_entry_onehot   (aw_entry_onehot),
    .aw_head_urgency   (aw_head_urgency),
    .aw_head_id        (aw_head_id),
    .aw_head_addr      (aw_head_addr),
    .aw_head_len       (aw_head_len),
    .aw_head_size      (aw_head_size),
    .aw_head_burst     (aw_head_burst),
    .aw_pop            (aw_pop),
    .w_head_valid      (w_head_valid),
    .w_head_data       (w_head_data),
    .w_head_strb       (w_head_strb),
    .w_head_last       (w_head_last),
    .w_pop             (w_pop),
    .w_ready           (noc_wready),
    .w_beat_accepted   (w_beat_accepted),
    .w_data_open       (w_data_open),
    .ar_credit_return  (ar_credit_return),
    .aw_credit_return  (aw_credit_return),
    .w_credit_return   (w_credit_return),
    .tag_free_valid    (tag_free_valid),
    .tag_free_tag      (tag_free_tag),
    .retire_valid      (retire_valid),
    .retire_master     (retire_master),
    .write_done_valid  (write_done_valid),
    .write_done_master (write_done_master),
    .ar_issue_valid    (ar_issue_valid),
    .ar_issue_addr     (ar_issue_addr),
    .ar_issue_len      (ar_issue_len),
    .ar_issue_size     (ar_issue_size),
    .ar_issue_burst    (ar_issue_burst),
    .ar_issue_qos      (ar_issue_qos),
    .ar_issue_tag      (ar_issue_tag),
    .ar_issue_id       (ar_issue_id),
    .ar_issue_master   (ar_issue_master),
    .ar_issue_line     (ar_issue_line),
    .aw_issue_valid    (aw_issue_valid),
    .aw_issue_addr     (aw_issue_addr),
    .aw_issue_len      (aw_issue_len),
    .aw_issue_size     (aw_issue_size),
    .aw_issue_burst    (aw_issue_burst),
    .aw_issue_qos      (aw_issue_qos),
    .aw_issue_id       (aw_issue_id),
    .w_issue_valid     (w_issue_valid),
    .w_issue_data      (w_issue_data),
    .w_issue_strb      (w_issue_strb),
    .w_issue_last      (w_issue_last),
    .alloc_valid       (alloc_valid),
    .alloc_master      (alloc_master),
    .alloc_line        (alloc_line),
    .alloc_id          (alloc_id),
    .alloc_len         (alloc_len),
    .admit_valid       (admit_valid),
    .admit_master      (admit_master),
    .admit_len         (admit_len)
  );

  // Scheduler master port
  rq_sched_master u_sched_master (
    .clk_core          (clk_core),
    .core_reset        (core_reset),
    .ar_issue_valid    (ar_issue_valid),
    .ar_issue_addr     (ar_issue_addr),
    .ar_issue_len      (ar_issue_len),
    .ar_issue_size     (ar_issue_size),
    .ar_issue_burst    (ar_issue_burst),
    .ar_issue_qos      (ar_issue_qos),
    .ar_issue_tag      (ar_issue_tag),
    .ar_issue_id       (ar_issue_id),
    .ar_issue_master   (ar_issue_master),
    .ar_issue_line     (ar_issue_line),
    .aw_issue_valid    (aw_issue_valid),
    .aw_issue_addr     (aw_issue_addr),
    .aw_issue_len      (aw_issue_len),
    .aw_issue_size     (aw_issue_size),
    .aw_issue_burst    (aw_issue_burst),
    .aw_issue_qos      (aw_issue_qos),
    .aw_issue_id       (aw_issue_id),
    .w_issue_valid     (w_issue_valid),
    .w_issue_data      (w_issue_data),
    .w_issue_strb      (w_issue_strb),
    .w_issue_last      (w_issue_last),
    .ar_credit_return  (ar_credit_return),
    .aw_credit_return  (aw_credit_return),
    .w_credit_return   (w_credit_return),
    .sch_arvalid       (sch_arvalid),
    .sch_arready       (sch_arready),
    .sch_arid          (sch_arid),
    .sch_araddr        (sch_araddr),
    .sch_arlen         (sch_arlen),
    .sch_arsize        (sch_arsize),
    .sch_arburst       (sch_arburst),
    .sch_arqos         (sch_arqos),
    .sch_awvalid       (sch_awvalid),
    .sch_awready       (sch_awready),
    .sch_awid          (sch_awid),
    .sch_awaddr        (sch_awaddr),
    .sch_awlen         (sch_awlen),
    .sch_awsize        (sch_awsize),
    .sch_awburst       (sch_awburst),
    .sch_awqos         (sch_awqos),
    .sch_wvalid        (sch_wvalid),
    .sch_wready        (sch_wready),
    .sch_wdata         (sch_wdata),
    .sch_wstrb         (sch_wstrb),
    .sch_wlast         (sch_wlast),
    .sch_rvalid        (sch_rvalid),
    .sch_rready        (sch_rready),
    .sch_rid           (sch_rid),
    .sch_rdata         (sch_rdata),
    .sch_rresp         (sch_rresp),
    .sch_rlast         (sch_rlast),
    .sch_bvalid        (sch_bvalid),
    .sch_bready        (sch_bready),
    .sch_bid           (sch_bid),
    .sch_bresp         (sch_bresp),
    .tag_write_valid   (tag_write_valid),
    .tag_write_tag     (tag_write_tag),
    .tag_write_master  (tag_write_master),
    .tag_write_line    (tag_write_line),
    .tag_write_len     (tag_write_len),
    .tag_write_id      (tag_write_id),
    .rbeat_valid       (rbeat_valid),
    .rbeat_tag         (rbeat_tag),
    .rbeat_data        (rbeat_data),
    .rbeat_resp        (rbeat_resp),
    .rbeat_last        (rbeat_last),
    .rready_drop       (rready_drop),
    .b_south_valid     (b_south_valid),
    .b_south_id        (b_south_id),
    .b_south_resp      (b_south_resp),
    .b_credit_return   (b_credit_return)
  );

  // Read reorder stage
  rq_reorder #(
    .N_MASTERS(N_MASTERS)
  ) u_reorder (
    .clk_core          (clk_core),
    .core_reset        (core_reset),
    .alloc_valid       (alloc_valid),
    .alloc_master      (alloc_master),
    .alloc_line        (alloc_line),
    .alloc_id          (alloc_id),
    .alloc_len         (alloc_len),
    .tag_write_valid   (tag_write_valid),
    .tag_write_tag     (tag_write_tag),
    .tag_write_master  (tag_write_master),
    .tag_write_line    (tag_write_line),
    .tag_write_len     (tag_write_len),
    .tag_write_id      (tag_write_id),
    .rbeat_valid       (rbeat_valid),
    .rbeat_tag         (rbeat_tag),
    .rbeat_data        (rbeat_data),
    .rbeat_resp        (rbeat_resp),
    .rbeat_last        (rbeat_last),
    .tag_free_valid    (tag_free_valid),
    .tag_free_tag      (tag_free_tag),
    .retire_valid      (retire_valid),
    .retire_master     (retire_master),
    .rready_drop       (rready_drop),
    .latency_valid     (latency_valid),
    .latency_master    (latency_master),
    .latency_cycles    (latency_cycles),
    .noc_rvalid        (noc_rvalid),
    .noc_rready        (noc_rready),
    .noc_rid           (noc_rid),
    .noc_rdata         (noc_rdata),
    .noc_rresp         (noc_rresp),
    .noc_rlast         (noc_rlast)
  );

  // Regulators, loop filter and registers
  rq_regulation #(
    .N_MASTERS(N_MASTERS)
  ) u_regulation (
    .clk_core          (clk_core),
    .core_reset        (core_reset),
    .clk_reg           (clk_reg),
    .reg_reset         (reg_reset),
    .scan_en           (scan_en),
    .admit_valid       (admit_valid),
    .admit_master      (admit_master),
    .admit_len         (admit_len),
    .latency_valid     (latency_valid),
    .latency_master    (latency_master),
    .latency_cycles    (latency_cycles),
    .frame_start       (frame_start),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .urgency_flat      (urgency_flat),
    .limit_flat        (limit_flat)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
