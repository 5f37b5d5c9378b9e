// Shared loop filter

module rq_loop_filter
  import rq_pkg::*;
#(
  parameter int N_MASTERS = N_MASTERS_DEFAULT
) (
  input  logic                     clk,
  input  logic                     reset,

  // Regulator state
  input  logic [10*N_MASTERS-1:0]  sub_beats_flat,
  input  logic [9*N_MASTERS-1:0]   sub_requests_flat,
  input  logic [9*N_MASTERS-1:0]   sub_completions_flat,
  input  logic [20*N_MASTERS-1:0]  sub_latency_flat,
  input  logic [13*N_MASTERS-1:0]  sum_beats_flat,
  input  logic [12*N_MASTERS-1:0]  sum_requests_flat,
  input  logic [12*N_MASTERS-1:0]  sum_completions_flat,
  input  logic [23*N_MASTERS-1:0]  sum_latency_flat,
  input  logic [4*N_MASTERS-1:0]   fill_flat,
  input  logic [8*N_MASTERS-1:0]   restart_phase_flat,
  input  logic [3*N_MASTERS-1:0]   pointer_flat,
  input  logic [N_MASTERS-1:0]     armed,

  // Slot schedule and window update
  output logic [7:0]               phase,
  output logic [15:0]              subwindow_count,
  output logic [N_MASTERS-1:0]     close,
  output logic [N_MASTERS-1:0]     update,
  output logic [12:0]              update_beats,
  output logic [11:0]              update_requests,
  output logic [11:0]              update_completions,
  output logic [22:0]              update_latency,
  output logic [3:0]               update_fill,

  // Settings
  input  logic                     enable,
  input  logic [N_MASTERS-1:0]     override,
  input  logic [N_MASTERS-1:0]     latency_enable,
  input  logic [13*N_MASTERS-1:0]  target_flat,
  input  logic [10*N_MASTERS-1:0]  latency_target_flat,
  input  logic [4*N_MASTERS-1:0]   latency_shift_flat,
  input  logic [4*N_MASTERS-1:0]   gain_mult_flat,
  input  logic [4*N_MASTERS-1:0]   gain_shift_flat,
  input  logic [4*N_MASTERS-1:0]   urgency_base_flat,
  input  logic [4*N_MASTERS-1:0]   urgency_shift_flat,
  input  logic [6*N_MASTERS-1:0]   limit_base_flat,
  input  logic [4*N_MASTERS-1:0]   limit_shift_flat,
  input  logic [4*N_MASTERS-1:0]   static_urgency_flat,
  input  logic [6*N_MASTERS-1:0]   static_limit_flat,

  // Frame trackers
  input  logic [FRAME_TRACKERS-1:0]     frame_enable,
  input  logic [4*FRAME_TRACKERS-1:0]   frame_master_flat,
  input  logic [20*FRAME_TRACKERS-1:0]  frame_expected_flat,
  input  logic [20*FRAME_TRACKERS-1:0]  frame_served_flat,

  // Outputs in use and filter state
  output logic [4*N_MASTERS-1:0]   urgency_flat,
  output logic [6*N_MASTERS-1:0]   limit_flat,
  output logic [4*N_MASTERS-1:0]   filter_urgency_flat,
  output logic [6*N_MASTERS-1:0]   filter_limit_flat,
  output logic [16*N_MASTERS-1:0]  integrator_flat,
  output logic [N_MASTERS-1:0]     saturated,
  output logic [N_MASTERS-1:0]     hold
);

  localparam int SLOT = 256 / N_MASTERS;

  // Unpacked views of the regulators and settings
  logic [9:0]  sub_beats       [N_MASTERS];
  logic [8:0]  sub_requests    [N_MASTERS];
  logic [8:0]  sub_completions [N_MASTERS];
  logic [19:0] sub_latency     [N_MASTERS];
  logic [12:0] sum_beats       [N_MASTERS];
  logic [11:0] sum_requests    [N_MASTERS];
  logic [11:0] sum_completions [N_MASTERS];
  logic [22:0] sum_latency     [N_MASTERS];
  logic [3:0]  fill            [N_MASTERS];
  logic [7:0]  restart_phase   [N_MASTERS];
  logic [2:0]  pointer         [N_MASTERS];
  logic [12:0] target          [N_MASTERS];
  logic [9:0]  latency_target  [N_MASTERS];
  logic [3:0]  latency_shift   [N_MASTERS];
  logic [3:0]  gain_mult       [N_MASTERS];
  logic [3:0]  gain_shift      [N_MASTERS];
  logic [3:0]  urgency_base    [N_MASTERS];
  logic [3:0]  urgency_shift   [N_MASTERS];
  logic [5:0]  limit_base      [N_MASTERS];
  logic [3:0]  limit_shift     [N_MASTERS];

  // Per-master filter state
  logic signed [15:0] integrator     [N_MASTERS];
  logic        [3:0]  filter_urgency [N_MASTERS];
  logic        [5:0]  filter_limit   [N_MASTERS];

  for (genvar m = 0; m < N_MASTERS; m++) begin : g_unpack
    assign sub_beats[m] = sub_beats_flat[10*m +: 10];
    assign sub_requests[m] = sub_requests_flat[9*m +: 9];
    assign sub_completions[m] = sub_completions_flat[9*m +: 9];
    assign sub_latency[m] = sub_latency_flat[20*m +: 20];
    assign sum_beats[m] = sum_beats_flat[13*m +: 13];
    assign sum_requests[m] = sum_requests_flat[12*m +: 12];
    assign sum_completions[m] = sum_completions_flat[12*m +: 12];
    assign sum_latency[m] = sum_latency_flat[23*m +: 23];
    assign fill[m] = fill_flat[4*m +: 4];
    assign restart_phase[m] = restart_phase_flat[8*m +: 8];
    assign pointer[m] = pointer_flat[3*m +: 3];
    assign target[m] = target_flat[13*m +: 13];
    assign latency_target[m] = latency_target_flat[10*m +: 10];
    assign latency_shift[m] = latency_shift_flat[4*m +: 4];
    assign gain_mult[m] = gain_mult_flat[4*m +: 4];
    assign gain_shift[m] = gain_shift_flat[4*m +: 4];
    assign urgency_base[m] = urgency_base_flat[4*m +: 4];
    assign urgency_shift[m] = urgency_shift_flat[4*m +: 4];
    assign limit_base[m] = limit_base_flat[6*m +: 6];
    assign limit_shift[m] = limit_shift_flat[4*m +: 4];
    assign filter_urgency_flat[4*m +: 4] = filter_urgency[m];
    assign filter_limit_flat[6*m +: 6] = filter_limit[m];
    assign integrator_flat[16*m +: 16] = integrator[m];
  end

  // Clip to 16 bits signed, from the bits above the sign
  function automatic logic signed [15:0] clip16(input logic signed [24:0] value);
    logic overflow;
    overflow = (value[24:15] != {10{value[15]}});
    clip16 = overflow ? {value[24], {15{!value[24]}}} : value[15:0];
  endfunction

  // Count the phase and the sub-windows
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= '0;
      subwindow_count <= '0;
    end else begin
      phase <= phase + 8'd1;
      if (phase == 8'hff) begin
        subwindow_count <= subwindow_count + 16'd1;
      end
    end
  end

  // Decode the slot of each master one cycle ahead
  logic [N_MASTERS-1:0] close_next;
  logic [3:0]           close_master_next;

  always_comb begin
    close_master_next = '0;
    for (int m = 0; m < N_MASTERS; m++) begin
      close_next[m] = (8'(phase + 8'd1) == 8'(m * SLOT));
      if (close_next[m]) begin
        close_master_next = 4'(m);
      end
    end
  end

  logic       close_valid;
  logic [3:0] close_master;

  always_ff @(posedge clk) begin
    if (reset) begin
      close <= '0;
      close_valid <= 1'b0;
    end else begin
      close <= close_next;
      close_valid <= |close_next;
    end
  end

  always_ff @(posedge clk) begin
    close_master <= close_master_next;
  end

  // Step through the update of one master. A slot is longer than the chain,
  // so only one master is ever in flight.
  logic [14:1] step;

  always_ff @(posedge clk) begin
    if (reset) begin
      step <= '0;
    end else begin
      step <= {step[13:1], close_valid};
    end
  end

  // Find the tracker that serves the closing master, the lowest enabled one first
  logic        frame_tracked;
  logic [19:0] frame_expected;
  logic [19:0] frame_served;

  always_comb begin
    frame_tracked = 1'b0;
    frame_expected = '0;
    frame_served = '0;
    for (int k = FRAME_TRACKERS - 1; k >= 0; k--) begin
      if (frame_enable[k] && (frame_master_flat[4*k +: 4] == close_master)) begin
        frame_tracked = 1'b1;
        frame_expected = frame_expected_flat[20*k +: 20];
        frame_served = frame_served_flat[20*k +: 20];
      end
    end
  end

  // Take the closing master's state and settings
  logic [3:0]  work_master;
  logic        work_armed;
  logic [7:0]  work_phase;
  logic [2:0]  work_pointer;
  logic [3:0]  work_fill;
  logic [7:0]  work_restart_phase;
  logic [9:0]  new_beats;
  logic [8:0]  new_requests;
  logic [8:0]  new_completions;
  logic [19:0] new_latency;
  logic signed [15:0] work_integrator;
  logic [12:0] work_target;
  logic [9:0]  work_latency_target;
  logic [3:0]  work_latency_shift;
  logic        work_latency_enable;
  logic [3:0]  work_gain_mult;
  logic [3:0]  work_gain_shift;
  logic [3:0]  work_urgency_base;
  logic [3:0]  work_urgency_shift;
  logic [5:0]  work_limit_base;
  logic [3:0]  work_limit_shift;
  logic [12:0] old_sum_beats;
  logic [11:0] old_sum_requests;
  logic [11:0] old_sum_completions;
  logic [22:0] old_sum_latency;
  logic        work_tracked;
  logic [19:0] work_expected;
  logic [19:0] work_served;

  // Select by comparison, so that a master index past N_MASTERS reads nothing
  always_ff @(posedge clk) begin
    if (close_valid) begin
      work_master <= close_master;
      work_phase <= phase;
      work_tracked <= frame_tracked;
      work_expected <= frame_expected;
      work_served <= frame_served;
      for (int m = 0; m < N_MASTERS; m++) begin
        if (close_master == 4'(m)) begin
          work_armed <= armed[m];
          work_pointer <= pointer[m];
          work_fill <= fill[m];
          work_restart_phase <= restart_phase[m];
          new_beats <= sub_beats[m];
          new_requests <= sub_requests[m];
          new_completions <= sub_completions[m];
          new_latency <= sub_latency[m];
          old_sum_beats <= sum_beats[m];
          old_sum_requests <= sum_requests[m];
          old_sum_completions <= sum_completions[m];
          old_sum_latency <= sum_latency[m];
          work_integrator <= integrator[m];
          work_target <= target[m];
          work_latency_target <= latency_target[m];
          work_latency_shift <= latency_shift[m];
          work_latency_enable <= latency_enable[m];
          work_gain_mult <= gain_mult[m];
          work_gain_shift <= gain_shift[m];
          work_urgency_base <= urgency_base[m];
          work_urgency_shift <= urgency_shift[m];
          work_limit_base <= limit_base[m];
          work_limit_shift <= limit_shift[m];
        end
      end
    end
  end

  // Read the oldest entry, and write the new one at the end
  logic        history_enable;
  logic        history_write;
  logic [6:0]  history_address;
  logic [63:0] history_write_data;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] history_read_data;
  // verilator lint_on UNUSEDSIGNAL

  logic [2:0]  close_pointer;

  assign history_enable = close_valid || (step[14] && !work_armed);
  assign history_write = !close_valid;

  always_comb begin
    close_pointer = '0;
    for (int m = 0; m < N_MASTERS; m++) begin
      if (close_master == 4'(m)) begin
        close_pointer = pointer[m];
      end
    end
  end

  assign history_address = close_valid ? {close_master, close_pointer} : {work_master, work_pointer};
  assign history_write_data = {16'd0, new_latency, new_completions, new_requests, new_beats};

  rq_mem_hist u_mem_hist (
    .clk        (clk),
    .enable     (history_enable),
    .write      (history_write),
    .address    (history_address),
    .write_data (history_write_data),
    .read_data  (history_read_data)
  );

  // Mask an unwritten oldest entry and find the window span (step 1)
  logic        window_full;
  logic [7:0]  first_offset;
  logic [8:0]  first_length;
  logic [9:0]  oldest_beats;
  logic [8:0]  oldest_requests;
  logic [8:0]  oldest_completions;
  logic [19:0] oldest_latency;
  logic [11:0] span;

  assign window_full = work_fill[3];
  assign first_offset = work_phase - work_restart_phase;
  assign first_length = (first_offset == 8'd0) ? 9'd256 : {1'b0, first_offset};

  always_ff @(posedge clk) begin
    if (step[1]) begin
      oldest_beats <= window_full ? history_read_data[9:0] : '0;
      oldest_requests <= window_full ? history_read_data[18:10] : '0;
      oldest_completions <= window_full ? history_read_data[27:19] : '0;
      oldest_latency <= window_full ? history_read_data[47:28] : '0;
      span <= window_full ? 12'd2048 : 12'(first_length) + {1'b0, work_fill[2:0], 8'd0};
    end
  end

  // Slide the window and form the target's partial products (step 2)
  logic [12:0] next_beats;
  logic [11:0] next_requests;
  logic [11:0] next_completions;
  logic [22:0] next_latency;
  logic [3:0]  next_fill;
  logic [15:0] target_part [4];

  always_ff @(posedge clk) begin
    if (step[2]) begin
      next_beats <= work_armed ? '0 : old_sum_beats + 13'(new_beats) - 13'(oldest_beats);
      next_requests <= work_armed ? '0 : old_sum_requests + 12'(new_requests) - 12'(oldest_requests);
      next_completions <= work_armed ? '0 : old_sum_completions + 12'(new_completions) - 12'(oldest_completions);
      next_latency <= work_armed ? '0 : old_sum_latency + 23'(new_latency) - 23'(oldest_latency);
      next_fill <= work_armed ? '0 : (window_full ? 4'd8 : work_fill + 4'd1);
      for (int k = 0; k < 4; k++) begin
        target_part[k] <= (span[3*k] ? 16'(work_target) : 16'd0)
                          + (span[3*k+1] ? {2'd0, work_target, 1'b0} : 16'd0)
                          + (span[3*k+2] ? {1'b0, work_target, 2'd0} : 16'd0);
      end
    end
  end

  // Add the target's partial products and form the allowance's (step 3)
  // verilator lint_off UNUSEDSIGNAL
  logic [24:0] target_product;
  // verilator lint_on UNUSEDSIGNAL
  logic [12:0] allowance_part [4];

  always_ff @(posedge clk) begin
    if (step[3]) begin
      target_product <= 25'(target_part[0]) + {6'd0, target_part[1], 3'd0}
                        + {3'd0, target_part[2], 6'd0} + {target_part[3], 9'd0};
      for (int k = 0; k < 4; k++) begin
        allowance_part[k] <= (next_completions[3*k] ? 13'(work_latency_target) : 13'd0)
                             + (next_completions[3*k+1] ? {2'd0, work_latency_target, 1'b0} : 13'd0)
                             + (next_completions[3*k+2] ? {1'b0, work_latency_target, 2'd0} : 13'd0);
      end
    end
  end

  // Clip the frame tracker's shortfall to 15 bits
  logic signed [20:0] frame_difference;
  logic               frame_overflow;
  logic signed [14:0] frame_error;

  assign frame_difference = $signed({1'b0, work_expected}) - $signed({1'b0, work_served});
  assign frame_overflow = (frame_difference[20:14] != {7{frame_difference[14]}});
  assign frame_error = frame_overflow ? {frame_difference[20], {14{!frame_difference[20]}}} : frame_difference[14:0];

  // Take the bandwidth error and add up the latency allowance (step 4)
  logic signed [14:0] bandwidth_error;
  logic        [21:0] allowance;

  always_ff @(posedge clk) begin
    if (step[4]) begin
      if (work_tracked) begin
        bandwidth_error <= frame_error;
      end else begin
        bandwidth_error <= $signed({2'b00, target_product[23:11]}) - $signed({2'b00, next_beats});
      end
      allowance <= 22'(allowance_part[0]) + {6'd0, allowance_part[1], 3'd0}
                   + {3'd0, allowance_part[2], 6'd0} + {allowance_part[3], 9'd0};
    end
  end

  // Take the latency excess (step 5)
  logic signed [23:0] latency_excess;

  always_ff @(posedge clk) begin
    if (step[5]) begin
      latency_excess <= $signed({1'b0, next_latency}) - $signed({2'b00, allowance});
    end
  end

  // Shift the latency term and clip it to 18 bits (step 6). Past that range
  // the 16-bit error clips whatever the bandwidth error is.
  logic signed [23:0] latency_shifted;
  logic               latency_overflow;
  logic signed [17:0] latency_term;

  assign latency_shifted = latency_excess >>> work_latency_shift;
  assign latency_overflow = (latency_shifted[23:17] != {7{latency_shifted[17]}});

  always_ff @(posedge clk) begin
    if (step[6]) begin
      if (!work_latency_enable) begin
        latency_term <= '0;
      end else begin
        latency_term <= latency_overflow ? {latency_shifted[23], {17{!latency_shifted[23]}}} : latency_shifted[17:0];
      end
    end
  end

  // Add and clip the error to 16 bits (step 7)
  logic signed [18:0] error_sum;
  logic signed [15:0] error;

  assign error_sum = 19'(bandwidth_error) + 19'(latency_term);

  always_ff @(posedge clk) begin
    if (step[7]) begin
      error <= clip16(25'(error_sum));
    end
  end

  // Form the gain's partial products (step 8)
  logic signed [18:0] gain_low;
  logic signed [18:0] gain_high;

  always_ff @(posedge clk) begin
    if (step[8]) begin
      gain_low <= (work_gain_mult[0] ? 19'(error) : 19'sd0) + (work_gain_mult[1] ? 19'(error) <<< 1 : 19'sd0);
      gain_high <= (work_gain_mult[2] ? 19'(error) : 19'sd0) + (work_gain_mult[3] ? 19'(error) <<< 1 : 19'sd0);
    end
  end

  // Add the gain product (step 9)
  logic signed [20:0] gained;

  always_ff @(posedge clk) begin
    if (step[9]) begin
      gained <= 21'(gain_low) + (21'(gain_high) <<< 2);
    end
  end

  // Shift by the gain and clip the increment to 18 bits (step 10). Past that
  // range the integrator clips whatever its value, so the result is the same.
  logic signed [20:0] gain_shifted;
  logic               increment_overflow;
  logic signed [17:0] increment;

  assign gain_shifted = gained >>> work_gain_shift;
  assign increment_overflow = (gain_shifted[20:17] != {4{gain_shifted[17]}});

  always_ff @(posedge clk) begin
    if (step[10]) begin
      increment <= increment_overflow ? {gain_shifted[20], {17{!gain_shifted[20]}}} : gain_shifted[17:0];
    end
  end

  // Integrate with saturation (step 11)
  logic signed [18:0] integrator_sum;
  logic signed [15:0] next_integrator;
  logic               integrator_saturated_q;

  assign integrator_sum = 19'(work_integrator) + 19'(increment);

  always_ff @(posedge clk) begin
    if (step[11]) begin
      next_integrator <= work_armed ? 16'sd0 : clip16(25'(integrator_sum));
    end
  end

  // Flag a clipped update for one cycle, in step 14. The flag is kept by name.
  always_ff @(posedge clk) begin
    if (reset) begin
      integrator_saturated_q <= 1'b0;
    end else begin
      integrator_saturated_q <= step[13] && !work_armed && (integrator_sum != 19'(next_integrator));
    end
  end

  // Scale to the quantizer steps (step 12)
  logic signed [15:0] urgency_offset;
  logic signed [15:0] limit_offset;

  always_ff @(posedge clk) begin
    if (step[12]) begin
      urgency_offset <= next_integrator >>> work_urgency_shift;
      limit_offset <= next_integrator >>> work_limit_shift;
    end
  end

  // Add the bases and clamp to urgency and limit (step 13)
  logic signed [16:0] urgency_raw;
  logic signed [16:0] limit_raw;
  logic        [3:0]  next_urgency;
  logic        [5:0]  next_limit;

  assign urgency_raw = $signed({13'd0, work_urgency_base}) + 17'(urgency_offset);
  assign limit_raw = $signed({11'd0, work_limit_base}) + 17'(limit_offset);

  always_ff @(posedge clk) begin
    if (step[13]) begin
      if (urgency_raw < 17'sd0) begin
        next_urgency <= 4'd0;
      end else if (urgency_raw > 17'sd15) begin
        next_urgency <= 4'd15;
      end else begin
        next_urgency <= 4'(urgency_raw);
      end
      if (limit_raw < 17'sd1) begin
        next_limit <= 6'd1;
      end else if (limit_raw > 17'sd32) begin
        next_limit <= 6'd32;
      end else begin
        next_limit <= 6'(limit_raw);
      end
    end
  end

  // Write back the window, the integrator and the held outputs (step 14)
  assign update_beats = next_beats;
  assign update_requests = next_requests;
  assign update_completions = next_completions;
  assign update_latency = next_latency;
  assign update_fill = next_fill;

  for (genvar m = 0; m < N_MASTERS; m++) begin : g_state
    logic writeback;
    logic raise;

    assign writeback = step[14] && (work_master == 4'(m));
    assign update[m] = writeback;
    assign raise = (next_urgency > filter_urgency[m]) || (next_limit > filter_limit[m]);

    always_ff @(posedge clk) begin
      if (reset) begin
        integrator[m] <= '0;
        saturated[m] <= 1'b0;
      end else if (writeback) begin
        integrator[m] <= next_integrator;
        saturated[m] <= integrator_saturated_q;
      end
    end

    // Hold the outputs for one close after a raise
    always_ff @(posedge clk) begin
      if (reset) begin
        filter_urgency[m] <= '0;
        filter_limit[m] <= 6'd32;
        hold[m] <= 1'b0;
      end else if (writeback) begin
        if (work_armed || !hold[m]) begin
          filter_urgency[m] <= next_urgency;
          filter_limit[m] <= next_limit;
        end
        hold[m] <= !work_armed && !hold[m] && raise;
      end
    end

    // Register the urgency and limit in use
    logic       use_static;
    logic [5:0] static_limit;

    assign use_static = !enable || override[m];
    assign static_limit = static_limit_flat[6*m +: 6];

    always_ff @(posedge clk) begin
      if (reset) begin
        urgency_flat[4*m +: 4] <= '0;
        limit_flat[6*m +: 6] <= 6'd32;
      end else if (use_static) begin
        urgency_flat[4*m +: 4] <= static_urgency_flat[4*m +: 4];
        if (static_limit == 6'd0) begin
          limit_flat[6*m +: 6] <= 6'd1;
        end else if (static_limit > 6'd32) begin
          limit_flat[6*m +: 6] <= 6'd32;
        end else begin
          limit_flat[6*m +: 6] <= static_limit;
        end
      end else begin
        urgency_flat[4*m +: 4] <= filter_urgency[m];
        limit_flat[6*m +: 6] <= filter_limit[m];
      end
    end
  end

endmodule
