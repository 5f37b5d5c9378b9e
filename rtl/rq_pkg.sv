// Reedsport-QOS shared parameters

package rq_pkg;

  // Size the design
  localparam int N_MASTERS_DEFAULT = 12;
  localparam int MAX_MASTERS = 16;
  localparam int MASTER_W = 4;
  localparam int FRAME_TRACKERS = 4;

  // AXI fields
  localparam int ADDR_W = 36;
  localparam int DATA_W = 256;
  localparam int STRB_W = 32;
  localparam int ID_W = 8;
  localparam int LEN_W = 8;
  localparam int SIZE_W = 3;
  localparam int BURST_W = 2;
  localparam int RESP_W = 2;
  localparam int QOS_W = 4;

  // Tags and reorder lines
  localparam int TAGS = 128;
  localparam int TAG_W = 7;
  localparam int LINE_W = 5;

  // Urgency, limit and outstanding count
  localparam int URGENCY_W = 4;
  localparam int LIMIT_W = 6;
  localparam int COUNT_W = 6;
  localparam int LATENCY_W = 12;

  // South queues and their credits
  localparam int SOUTH_DEPTH = 8;
  localparam int CREDIT_W = 4;

  // B output queue
  localparam int B_DEPTH = 8;

  // Register port
  localparam int REG_ADDR_W = 10;
  localparam int REG_DATA_W = 32;

  // Scan chains
  localparam int SCAN_CHAINS = 17;

endpackage
