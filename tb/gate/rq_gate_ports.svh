// Design ports as testbench signals

logic         clk_core;
logic         clk_reg;
logic         rst_core_n;
logic         rst_reg_n;

logic         noc_arvalid;
logic         noc_arready;
logic [7:0]   noc_arid;
logic [35:0]  noc_araddr;
logic [7:0]   noc_arlen;
logic [2:0]   noc_arsize;
logic [1:0]   noc_arburst;
logic [3:0]   noc_aruser;

logic         noc_awvalid;
logic         noc_awready;
logic [7:0]   noc_awid;
logic [35:0]  noc_awaddr;
logic [7:0]   noc_awlen;
logic [2:0]   noc_awsize;
logic [1:0]   noc_awburst;
logic [3:0]   noc_awuser;

logic         noc_wvalid;
logic         noc_wready;
logic [255:0] noc_wdata;
logic [31:0]  noc_wstrb;
logic         noc_wlast;

logic         noc_rvalid;
logic         noc_rready;
logic [7:0]   noc_rid;
logic [255:0] noc_rdata;
logic [1:0]   noc_rresp;
logic         noc_rlast;

logic         noc_bvalid;
logic         noc_bready;
logic [7:0]   noc_bid;
logic [1:0]   noc_bresp;

logic         sch_arvalid;
logic         sch_arready;
logic [7:0]   sch_arid;
logic [35:0]  sch_araddr;
logic [7:0]   sch_arlen;
logic [2:0]   sch_arsize;
logic [1:0]   sch_arburst;
logic [3:0]   sch_arqos;

logic         sch_awvalid;
logic         sch_awready;
logic [7:0]   sch_awid;
logic [35:0]  sch_awaddr;
logic [7:0]   sch_awlen;
logic [2:0]   sch_awsize;
logic [1:0]   sch_awburst;
logic [3:0]   sch_awqos;

logic         sch_wvalid;
logic         sch_wready;
logic [255:0] sch_wdata;
logic [31:0]  sch_wstrb;
logic         sch_wlast;

logic         sch_rvalid;
logic         sch_rready;
logic [7:0]   sch_rid;
logic [255:0] sch_rdata;
logic [1:0]   sch_rresp;
logic         sch_rlast;

logic         sch_bvalid;
logic         sch_bready;
logic [7:0]   sch_bid;
logic [1:0]   sch_bresp;

logic         sch_pressure;
logic [3:0]   frame_start;

logic         reg_req;
logic         reg_we;
logic [9:0]   reg_addr;
logic [31:0]  reg_wdata;
logic         reg_ack;
logic [31:0]  reg_rdata;

logic         scan_en;
logic         scan_mode;
logic [16:0]  scan_in;
logic [16:0]  scan_out;

// Hold every data input of the design low
task automatic idle_inputs();
  noc_arvalid = 0;
  noc_arid = '0;
  noc_araddr = '0;
  noc_arlen = '0;
  noc_arsize = 3'd5;
  noc_arburst = 2'd1;
  noc_aruser = '0;
  noc_awvalid = 0;
  noc_awid = '0;
  noc_awaddr = '0;
  noc_awlen = '0;
  noc_awsize = 3'd5;
  noc_awburst = 2'd1;
  noc_awuser = '0;
  noc_wvalid = 0;
  noc_wdata = '0;
  noc_wstrb = '0;
  noc_wlast = 0;
  noc_rready = 1;
  noc_bready = 1;
  sch_arready = 1;
  sch_awready = 1;
  sch_wready = 1;
  sch_rvalid = 0;
  sch_rid = '0;
  sch_rdata = '0;
  sch_rresp = '0;
  sch_rlast = 0;
  sch_bvalid = 0;
  sch_bid = '0;
  sch_bresp = '0;
  sch_pressure = 0;
  frame_start = '0;
  reg_req = 0;
  reg_we = 0;
  reg_addr = '0;
  reg_wdata = '0;
endtask
