// Read reorder stage

module rq_reorder
  import rq_pkg::*;
#(
  parameter int N_MASTERS = N_MASTERS_DEFAULT
) (
  input  logic                  clk_core,
  input  logic                  core_reset,

  // Line allocation at read admission, north
  input  logic                  alloc_valid,
  input  logic [MASTER_W-1:0]   alloc_master,
  input  logic [LINE_W-1:0]     alloc_line,
  input  logic [3:0]            alloc_id,
  input  logic                  alloc_len,

  // Tag write at the south queue push
  input  logic                  tag_write_valid,
  input  logic [TAG_W-1:0]      tag_write_tag,
  input  logic [MASTER_W-1:0]   tag_write_master,
  input  logic [LINE_W-1:0]     tag_write_line,
  input  logic                  tag_write_len,
  input  logic [ID_W-1:0]       tag_write_id,

  // Registered beat from the scheduler port
  input  logic                  rbeat_valid,
  input  logic [TAG_W-1:0]      rbeat_tag,
  input  logic [DATA_W-1:0]     rbeat_data,
  input  logic [RESP_W-1:0]     rbeat_resp,
  input  logic                  rbeat_last,

  // Events to admission, the scheduler port and the regulators
  output logic                  tag_free_valid,
  output logic [TAG_W-1:0]      tag_free_tag,
  output logic                  retire_valid,
  output logic [MASTER_W-1:0]   retire_master,
  output logic                  rready_drop,
  output logic                  latency_valid,
  output logic [MASTER_W-1:0]   latency_master,
  output logic [LATENCY_W-1:0]  latency_cycles,

  // NoC read data
  output logic                  noc_rvalid,
  input  logic                  noc_rready,
  output logic [ID_W-1:0]       noc_rid,
  output logic [DATA_W-1:0]     noc_rdata,
  output logic [RESP_W-1:0]     noc_rresp,
  output logic                  noc_rlast
);

  // Split the banks over three corridors, at most four in the west pair
  localparam int WEST_BANKS = (N_MASTERS / 3 < 4) ? N_MASTERS / 3 : 4;
  localparam int MIDDLE_BANKS = (N_MASTERS - WEST_BANKS + 1) / 2;
  localparam int EAST_BANKS = N_MASTERS - WEST_BANKS - MIDDLE_BANKS;
  localparam int TOP_WEST = WEST_BANKS - 1;
  localparam int TOP_MIDDLE = WEST_BANKS + MIDDLE_BANKS - 1;
  localparam int TOP_EAST = N_MASTERS - 1;

  // Look up tags in the south band
  logic                lookup_valid;
  logic [MASTER_W-1:0] lookup_master;
  logic [LINE_W-1:0]   lookup_line;
  logic                lookup_beat;
  logic                lookup_last;
  logic [3:0]          lookup_id;
  logic [RESP_W-1:0]   lookup_resp;
  logic [DATA_W-1:0]   lookup_data;

  rq_tag_table u_tag_table (
    .clk_core         (clk_core),
    .core_reset       (core_reset),
    .tag_write_valid  (tag_write_valid),
    .tag_write_tag    (tag_write_tag),
    .tag_write_master (tag_write_master),
    .tag_write_line   (tag_write_line),
    .tag_write_len    (tag_write_len),
    .tag_write_id     (tag_write_id),
    .rbeat_valid      (rbeat_valid),
    .rbeat_tag        (rbeat_tag),
    .rbeat_data       (rbeat_data),
    .rbeat_resp       (rbeat_resp),
    .rbeat_last       (rbeat_last),
    .tag_free_valid   (tag_free_valid),
    .tag_free_tag     (tag_free_tag),
    .latency_valid    (latency_valid),
    .latency_master   (latency_master),
    .latency_cycles   (latency_cycles),
    .lookup_valid     (lookup_valid),
    .lookup_master    (lookup_master),
    .lookup_line      (lookup_line),
    .lookup_beat      (lookup_beat),
    .lookup_last      (lookup_last),
    .lookup_id        (lookup_id),
    .lookup_resp      (lookup_resp),
    .lookup_data      (lookup_data)
  );

  // Decide and retire in the north band
  logic [N_MASTERS-1:0]           rob_read;
  logic [N_MASTERS-1:0][LINE_W:0] rob_read_addr;
  logic [N_MASTERS-1:0]           rob_corridor_read;
  logic [N_MASTERS-1:0]           rob_write;
  logic [LINE_W:0]                rob_write_addr;
  logic [DATA_W-1:0]              rob_write_data;
  logic [2:0][DATA_W-1:0]         corridor_data;
  logic [DATA_W-1:0]              merge [N_MASTERS];

  rq_return #(
    .N_MASTERS    (N_MASTERS),
    .WEST_BANKS   (WEST_BANKS),
    .MIDDLE_BANKS (MIDDLE_BANKS)
  ) u_return (
    .clk_core          (clk_core),
    .core_reset        (core_reset),
    .alloc_valid       (alloc_valid),
    .alloc_master      (alloc_master),
    .alloc_line        (alloc_line),
    .alloc_id          (alloc_id),
    .alloc_len         (alloc_len),
    .lookup_valid      (lookup_valid),
    .lookup_master     (lookup_master),
    .lookup_line       (lookup_line),
    .lookup_beat       (lookup_beat),
    .lookup_last       (lookup_last),
    .lookup_id         (lookup_id),
    .lookup_resp       (lookup_resp),
    .lookup_data       (lookup_data),
    .rob_read          (rob_read),
    .rob_read_addr     (rob_read_addr),
    .rob_corridor_read (rob_corridor_read),
    .rob_write         (rob_write),
    .rob_write_addr    (rob_write_addr),
    .rob_write_data    (rob_write_data),
    .corridor_data     (corridor_data),
    .noc_rvalid        (noc_rvalid),
    .noc_rready        (noc_rready),
    .noc_rid           (noc_rid),
    .noc_rdata         (noc_rdata),
    .noc_rresp         (noc_rresp),
    .noc_rlast         (noc_rlast),
    .retire_valid      (retire_valid),
    .retire_master     (retire_master),
    .rready_drop       (rready_drop)
  );

  // Chain the banks of each corridor from south to north
  for (genvar m = 0; m < N_MASTERS; m++) begin : g_bank
    logic [DATA_W-1:0] merge_in;

    if (m == 0 || m == WEST_BANKS || m == WEST_BANKS + MIDDLE_BANKS) begin : g_first
      assign merge_in = '0;
    end else begin : g_next
      assign merge_in = merge[m - 1];
    end

    rq_rob_bank u_rob_bank (
      .clk_core      (clk_core),
      .core_reset    (core_reset),
      .read_en       (rob_read[m]),
      .read_addr     (rob_read_addr[m]),
      .corridor_read (rob_corridor_read[m]),
      .write_en      (rob_write[m]),
      .write_addr    (rob_write_addr),
      .write_data    (rob_write_data),
      .merge_in      (merge_in),
      .merge_out     (merge[m])
    );
  end

  // Take each corridor's top; an empty corridor reads zero
  assign corridor_data[0] = (WEST_BANKS > 0) ? merge[TOP_WEST] : '0;
  assign corridor_data[1] = merge[TOP_MIDDLE];
  assign corridor_data[2] = (EAST_BANKS > 0) ? merge[TOP_EAST] : '0;

endmodule
