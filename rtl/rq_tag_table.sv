// Read tag table

module rq_tag_table
  import rq_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  core_reset,

  // Tag write at the south queue push
  input  logic                  tag_write_valid,
  input  logic [TAG_W-1:0]      tag_write_tag,
  input  logic [MASTER_W-1:0]   tag_write_master,
  input  logic [LINE_W-1:0]     tag_write_line,
  input  logic                  tag_write_len,
  // The upper ID bits repeat the master, so only the lower four are kept
  // verilator lint_off UNUSEDSIGNAL
  input  logic [ID_W-1:0]       tag_write_id,
  // verilator lint_on UNUSEDSIGNAL

  // Registered beat from the scheduler port
  input  logic                  rbeat_valid,
  input  logic [TAG_W-1:0]      rbeat_tag,
  input  logic [DATA_W-1:0]     rbeat_data,
  input  logic [RESP_W-1:0]     rbeat_resp,
  input  logic                  rbeat_last,

  // Tag release to admission
  output logic                  tag_free_valid,
  output logic [TAG_W-1:0]      tag_free_tag,

  // Read latency to the regulators
  output logic                  latency_valid,
  output logic [MASTER_W-1:0]   latency_master,
  output logic [LATENCY_W-1:0]  latency_cycles,

  // Looked-up beat, crossing to the north
  output logic                  lookup_valid,
  output logic [MASTER_W-1:0]   lookup_master,
  output logic [LINE_W-1:0]     lookup_line,
  output logic                  lookup_beat,
  output logic                  lookup_last,
  output logic [3:0]            lookup_id,
  output logic [RESP_W-1:0]     lookup_resp,
  output logic [DATA_W-1:0]     lookup_data
);

  localparam int TIME_W = 16;
  localparam logic [TIME_W-1:0] LATENCY_MAX = TIME_W'((1 << LATENCY_W) - 1);

  // Count issue time
  logic [TIME_W-1:0] time_q;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      time_q <= '0;
    end else begin
      time_q <= time_q + 1'b1;
    end
  end

  // Pack the tag word
  logic [63:0] write_word;
  logic [63:0] read_word;

  assign write_word = {
    {(64 - TIME_W - 4 - 1 - LINE_W - MASTER_W){1'b0}},
    time_q,
    tag_write_id[3:0],
    tag_write_len,
    tag_write_line,
    tag_write_master
  };

  rq_mem_tag u_mem_tag (
    .clk_core   (clk_core),
    .write_en   (tag_write_valid),
    .write_addr (tag_write_tag),
    .write_data (write_word),
    .read_en    (rbeat_valid),
    .read_addr  (rbeat_tag),
    .read_data  (read_word)
  );

  // Align the beat with the table read
  logic              beat_valid_q;
  logic              beat_last_q;
  logic [RESP_W-1:0] beat_resp_q;
  logic [DATA_W-1:0] beat_data_q;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= rbeat_valid;
    end
    beat_last_q <= rbeat_last;
    beat_resp_q <= rbeat_resp;
    beat_data_q <= rbeat_data;
  end

  // Release the tag with its last beat
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      tag_free_valid <= 1'b0;
    end else begin
      tag_free_valid <= rbeat_valid & rbeat_last;
    end
    tag_free_tag <= rbeat_tag;
  end

  // Unpack the entry
  logic              entry_len;
  logic [TIME_W-1:0] entry_time;

  assign lookup_master = read_word[MASTER_W-1:0];
  assign lookup_line = read_word[MASTER_W +: LINE_W];
  assign entry_len = read_word[MASTER_W + LINE_W];
  assign lookup_id = read_word[MASTER_W + LINE_W + 1 +: 4];
  assign entry_time = read_word[MASTER_W + LINE_W + 5 +: TIME_W];

  // Number the beat from the scheduler's last flag
  assign lookup_valid = beat_valid_q;
  assign lookup_beat = entry_len & beat_last_q;
  assign lookup_last = ~entry_len | beat_last_q;
  assign lookup_resp = beat_resp_q;
  assign lookup_data = beat_data_q;

  // Measure latency, saturating
  logic [TIME_W-1:0] elapsed;

  assign elapsed = time_q - entry_time;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      latency_valid <= 1'b0;
    end else begin
      latency_valid <= beat_valid_q & beat_last_q;
    end
    latency_master <= lookup_master;
    latency_cycles <= (elapsed > LATENCY_MAX) ? LATENCY_W'(LATENCY_MAX) : elapsed[LATENCY_W-1:0];
  end

endmodule
