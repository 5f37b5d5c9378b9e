// Frame tracker

module rq_frame_tracker
  import rq_pkg::*;
#(
  parameter int N_MASTERS = N_MASTERS_DEFAULT
) (
  input  logic                 clk,
  input  logic                 reset,

  // Registered admission events of every master, and the frame start pin
  input  logic [N_MASTERS-1:0] admit_hit,
  input  logic [N_MASTERS-1:0] admit_len,
  input  logic                 frame_start,

  // Settings
  input  logic                 enable,
  input  logic [3:0]           master,
  input  logic [19:0]          frame_target,
  input  logic [24:0]          frame_period,

  // Counts since the frame start
  output logic [19:0]          expected,
  output logic [19:0]          served
);

  // Register the frame start
  logic frame_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_seen <= 1'b0;
    end else begin
      frame_seen <= frame_start;
    end
  end

  // Select the served master's event by comparison, so that a master past N_MASTERS has none
  logic master_hit;
  logic master_two;

  always_comb begin
    master_hit = 1'b0;
    master_two = 1'b0;
    for (int m = 0; m < N_MASTERS; m++) begin
      if (master == 4'(m)) begin
        master_hit = admit_hit[m];
        master_two = admit_len[m];
      end
    end
  end

  // Hold everything at 0 while disabled, and restart at the frame start
  logic restart;

  assign restart = !enable || frame_seen;

  // Add the served beats, saturating
  logic [20:0] served_sum;

  assign served_sum = {1'b0, served} + {19'd0, master_two, !master_two};

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      served <= '0;
    end else if (master_hit) begin
      served <= served_sum[20] ? '1 : served_sum[19:0];
    end
  end

  // Grow the remainder by the target and take one beat each time it reaches the period
  logic [24:0] remainder;
  logic [25:0] remainder_sum;
  // verilator lint_off UNUSEDSIGNAL
  logic [26:0] remainder_left;
  // verilator lint_on UNUSEDSIGNAL
  logic        beat_due;

  assign remainder_sum = {1'b0, remainder} + {6'd0, frame_target};
  assign remainder_left = {1'b0, remainder_sum} - {2'd0, frame_period};
  assign beat_due = !remainder_left[26];

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      remainder <= '0;
    end else begin
      remainder <= beat_due ? remainder_left[24:0] : remainder_sum[24:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      expected <= '0;
    end else if (beat_due && (expected < frame_target)) begin
      expected <= expected + 20'd1;
    end
  end

endmodule
