// Per-master regulator

module rq_regulator (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        admit_hit,
  input  logic        admit_len,
  input  logic        latency_hit,
  input  logic [11:0] latency_cycles,

  input  logic        frame_pulse,
  input  logic [7:0]  phase,
  input  logic        restart_arm,

  input  logic        close,
  input  logic        update,
  input  logic [12:0] update_beats,
  input  logic [11:0] update_requests,
  input  logic [11:0] update_completions,
  input  logic [22:0] update_latency,
  input  logic [3:0]  update_fill,

  output logic [9:0]  sub_beats,
  output logic [8:0]  sub_requests,
  output logic [8:0]  sub_completions,
  output logic [19:0] sub_latency,
  output logic [12:0] sum_beats,
  output logic [11:0] sum_requests,
  output logic [11:0] sum_completions,
  output logic [22:0] sum_latency,
  output logic [3:0]  fill,
  output logic [7:0]  restart_phase,
  output logic [2:0]  pointer,
  output logic        armed
);

  logic fresh;
  logic clock_enable;
  logic gated_clk;
  logic update_pending;
  logic update_discard;

  assign fresh = close || frame_pulse;

  // Run the clock for every event, the filter slot and reset
  assign clock_enable = reset || restart_arm || admit_hit || latency_hit || frame_pulse || close || update;

  rq_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Accumulate the sub-window
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      sub_beats <= '0;
      sub_requests <= '0;
      sub_completions <= '0;
      sub_latency <= '0;
    end else begin
      sub_beats <= (fresh ? 10'd0 : sub_beats) + (admit_hit ? 10'(admit_len) + 10'd1 : 10'd0);
      sub_requests <= (fresh ? 9'd0 : sub_requests) + 9'(admit_hit);
      sub_completions <= (fresh ? 9'd0 : sub_completions) + 9'(latency_hit);
      sub_latency <= (fresh ? 20'd0 : sub_latency) + (latency_hit ? 20'(latency_cycles) : 20'd0);
    end
  end

  // Restart on reset or an armed restart
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      armed <= 1'b1;
    end else if (restart_arm) begin
      armed <= 1'b1;
    end else if (close) begin
      armed <= 1'b0;
    end
  end

  // Advance the history pointer at each close
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      pointer <= '0;
    end else if (close && !armed) begin
      pointer <= pointer + 3'd1;
    end
  end

  // Track the filter update in flight
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      update_pending <= 1'b0;
      update_discard <= 1'b0;
    end else if (close) begin
      update_pending <= 1'b1;
      update_discard <= frame_pulse;
    end else if (update) begin
      update_pending <= 1'b0;
      update_discard <= 1'b0;
    end else if (frame_pulse && update_pending) begin
      update_discard <= 1'b1;
    end
  end

  // Restart the window at a frame start, else take the filter update
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      sum_beats <= '0;
      sum_requests <= '0;
      sum_completions <= '0;
      sum_latency <= '0;
      fill <= '0;
    end else if (frame_pulse) begin
      sum_beats <= '0;
      sum_requests <= '0;
      sum_completions <= '0;
      sum_latency <= '0;
      fill <= '0;
    end else if (update && !update_discard) begin
      sum_beats <= update_beats;
      sum_requests <= update_requests;
      sum_completions <= update_completions;
      sum_latency <= update_latency;
      fill <= update_fill;
    end
  end

  // Note where the window began
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      restart_phase <= '0;
    end else if (frame_pulse || (close && armed)) begin
      restart_phase <= phase;
    end
  end

endmodule
