// Regulation group

module rq_regulation
  import rq_pkg::*;
#(
  parameter int N_MASTERS = N_MASTERS_DEFAULT
) (
  input  logic                    clk_core,
  input  logic                    core_reset,
  input  logic                    clk_reg,
  input  logic                    reg_reset,
  input  logic                    scan_en,

  // Traffic events
  input  logic                    admit_valid,
  input  logic [3:0]              admit_master,
  input  logic                    admit_len,
  input  logic                    latency_valid,
  input  logic [3:0]              latency_master,
  input  logic [11:0]             latency_cycles,

  // Frame start pins
  input  logic [3:0]              frame_start,

  // Register port pins
  input  logic                    reg_req,
  input  logic                    reg_we,
  input  logic [9:0]              reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,

  // Urgency and limit in use
  output logic [4*N_MASTERS-1:0]  urgency_flat,
  output logic [6*N_MASTERS-1:0]  limit_flat
);


  // Decode the events into registers of each master after their crossing,
  // so that no event register fans out to every regulator
  logic [N_MASTERS-1:0] admit_hit;
  logic [N_MASTERS-1:0] latency_hit;
  logic [N_MASTERS-1:0] admit_len_q;
  logic [11:0]          latency_cycles_q [N_MASTERS];

  for (genvar m = 0; m < N_MASTERS; m++) begin : g_event
    always_ff @(posedge clk_core) begin
      if (core_reset) begin
        admit_hit[m] <= 1'b0;
        latency_hit[m] <= 1'b0;
      end else begin
        admit_hit[m] <= admit_valid && (admit_master == 4'(m));
        latency_hit[m] <= latency_valid && (latency_master == 4'(m));
      end
    end

    always_ff @(posedge clk_core) begin
      admit_len_q[m] <= admit_len;
      latency_cycles_q[m] <= latency_cycles;
    end
  end

  // Register port and registers
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_wdata;
  logic [31:0] read_data;

  rq_reg_port u_reg_port (
    .clk_reg        (clk_reg),
    .reg_reset      (reg_reset),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .read_data      (read_data)
  );

  logic [7:0]               phase;
  logic [15:0]              subwindow_count;
  logic                     restart_arm;
  logic                     enable;
  logic [N_MASTERS-1:0]     frame_mode;
  logic [2*N_MASTERS-1:0]   frame_select_flat;
  logic [N_MASTERS-1:0]     override;
  logic [N_MASTERS-1:0]     latency_enable;
  logic [13*N_MASTERS-1:0]  target_flat;
  logic [10*N_MASTERS-1:0]  latency_target_flat;
  logic [4*N_MASTERS-1:0]   latency_shift_flat;
  logic [4*N_MASTERS-1:0]   gain_mult_flat;
  logic [4*N_MASTERS-1:0]   gain_shift_flat;
  logic [4*N_MASTERS-1:0]   urgency_base_flat;
  logic [4*N_MASTERS-1:0]   urgency_shift_flat;
  logic [6*N_MASTERS-1:0]   limit_base_flat;
  logic [4*N_MASTERS-1:0]   limit_shift_flat;
  logic [4*N_MASTERS-1:0]   static_urgency_flat;
  logic [6*N_MASTERS-1:0]   static_limit_flat;
  logic [4*N_MASTERS-1:0]   filter_urgency_flat;
  logic [6*N_MASTERS-1:0]   filter_limit_flat;
  logic [16*N_MASTERS-1:0]  integrator_flat;
  logic [N_MASTERS-1:0]     saturated;
  logic [N_MASTERS-1:0]     hold;

  // Frame tracker settings and counts
  logic [FRAME_TRACKERS-1:0]     frame_enable;
  logic [4*FRAME_TRACKERS-1:0]   frame_master_flat;
  logic [20*FRAME_TRACKERS-1:0]  frame_target_flat;
  logic [25*FRAME_TRACKERS-1:0]  frame_period_flat;
  logic [20*FRAME_TRACKERS-1:0]  frame_expected_flat;
  logic [20*FRAME_TRACKERS-1:0]  frame_served_flat;

  // Regulator state
  logic [10*N_MASTERS-1:0]  sub_beats_flat;
  logic [9*N_MASTERS-1:0]   sub_requests_flat;
  logic [9*N_MASTERS-1:0]   sub_completions_flat;
  logic [20*N_MASTERS-1:0]  sub_latency_flat;
  logic [13*N_MASTERS-1:0]  sum_beats_flat;
  logic [12*N_MASTERS-1:0]  sum_requests_flat;
  logic [12*N_MASTERS-1:0]  sum_completions_flat;
  logic [23*N_MASTERS-1:0]  sum_latency_flat;
  logic [4*N_MASTERS-1:0]   fill_flat;
  logic [8*N_MASTERS-1:0]   restart_phase_flat;
  logic [3*N_MASTERS-1:0]   pointer_flat;
  logic [N_MASTERS-1:0]     armed;
  logic [N_MASTERS-1:0]     close;
  logic [N_MASTERS-1:0]     update;
  logic [12:0]              update_beats;
  logic [11:0]              update_requests;
  logic [11:0]              update_completions;
  logic [22:0]              update_latency;
  logic [3:0]               update_fill;

  rq_regs #(
    .N_MASTERS (N_MASTERS)
  ) u_regs (
    .clk                  (clk_core),
    .reset                (core_reset),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_wdata         (access_wdata),
    .read_data            (read_data),
    .phase                (phase),
    .subwindow_count      (subwindow_count),
    .restart_arm          (restart_arm),
    .enable               (enable),
    .frame_mode           (frame_mode),
    .frame_select_flat    (frame_select_flat),
    .override             (override),
    .latency_enable       (latency_enable),
    .target_flat          (target_flat),
    .latency_target_flat  (latency_target_flat),
    .latency_shift_flat   (latency_shift_flat),
    .gain_mult_flat       (gain_mult_flat),
    .gain_shift_flat      (gain_shift_flat),
    .urgency_base_flat    (urgency_base_flat),
    .urgency_shift_flat   (urgency_shift_flat),
    .limit_base_flat      (limit_base_flat),
    .limit_shift_flat     (limit_shift_flat),
    .static_urgency_flat  (static_urgency_flat),
    .static_limit_flat    (static_limit_flat),
    .frame_enable         (frame_enable),
    .frame_master_flat    (frame_master_flat),
    .frame_target_flat    (frame_target_flat),
    .frame_period_flat    (frame_period_flat),
    .urgency_flat         (urgency_flat),
    .limit_flat           (limit_flat),
    .filter_urgency_flat  (filter_urgency_flat),
    .filter_limit_flat    (filter_limit_flat),
    .integrator_flat      (integrator_flat),
    .saturated            (saturated),
    .hold                 (hold),
    .sum_beats_flat       (sum_beats_flat),
    .sum_requests_flat    (sum_requests_flat),
    .sum_completions_flat (sum_completions_flat),
    .sum_latency_flat     (sum_latency_flat),
    .fill_flat            (fill_flat),
    .frame_expected_flat  (frame_expected_flat),
    .frame_served_flat    (frame_served_flat)
  );

  // Register each master's selected frame start straight from the pins
  logic [N_MASTERS-1:0] frame_pulse;

  for (genvar m = 0; m < N_MASTERS; m++) begin : g_frame
    always_ff @(posedge clk_core) begin
      if (core_reset) begin
        frame_pulse[m] <= 1'b0;
      end else begin
        frame_pulse[m] <= frame_mode[m] && frame_start[frame_select_flat[2*m +: 2]];
      end
    end
  end

  // One frame tracker per frame start pin. Each registers its own copy of the pin, because
  // the registered pulses above are selected per master and gate the regulators' clocks.
  for (genvar k = 0; k < FRAME_TRACKERS; k++) begin : g_tracker
    rq_frame_tracker #(
      .N_MASTERS (N_MASTERS)
    ) u_frame_tracker (
      .clk          (clk_core),
      .reset        (core_reset),
      .admit_hit    (admit_hit),
      .admit_len    (admit_len_q),
      .frame_start  (frame_start[k]),
      .enable       (frame_enable[k]),
      .master       (frame_master_flat[4*k +: 4]),
      .frame_target (frame_target_flat[20*k +: 20]),
      .frame_period (frame_period_flat[25*k +: 25]),
      .expected     (frame_expected_flat[20*k +: 20]),
      .served       (frame_served_flat[20*k +: 20])
    );
  end

  // One regulator per master, each behind its own clock gate
  for (genvar m = 0; m < N_MASTERS; m++) begin : g_regulator
    rq_regulator u_regulator (
      .clk                (clk_core),
      .reset              (core_reset),
      .scan_en            (scan_en),
      .admit_hit          (admit_hit[m]),
      .admit_len          (admit_len_q[m]),
      .latency_hit        (latency_hit[m]),
      .latency_cycles     (latency_cycles_q[m]),
      .frame_pulse        (frame_pulse[m]),
      .phase              (phase),
      .restart_arm        (restart_arm),
      .close              (close[m]),
      .update             (update[m]),
      .update_beats       (update_beats),
      .update_requests    (update_requests),
      .update_completions (update_completions),
      .update_latency     (update_latency),
      .update_fill        (update_fill),
      .sub_beats          (sub_beats_flat[10*m +: 10]),
      .sub_requests       (sub_requests_flat[9*m +: 9]),
      .sub_completions    (sub_completions_flat[9*m +: 9]),
      .sub_latency        (sub_latency_flat[20*m +: 20]),
      .sum_beats          (sum_beats_flat[13*m +: 13]),
      .sum_requests       (sum_requests_flat[12*m +: 12]),
      .sum_completions    (sum_completions_flat[12*m +: 12]),
      .sum_latency        (sum_latency_flat[23*m +: 23]),
      .fill               (fill_flat[4*m +: 4]),
      .restart_phase      (restart_phase_flat[8*m +: 8]),
      .pointer            (pointer_flat[3*m +: 3]),
      .armed              (armed[m])
    );
  end

  // Shared loop filter with the history memory
  rq_loop_filter #(
    .N_MASTERS (N_MASTERS)
  ) u_loop_filter (
    .clk                  (clk_core),
    .reset                (core_reset),
    .sub_beats_flat       (sub_beats_flat),
    .sub_requests_flat    (sub_requests_flat),
    .sub_completions_flat (sub_completions_flat),
    .sub_latency_flat     (sub_latency_flat),
    .sum_beats_flat       (sum_beats_flat),
    .sum_requests_flat    (sum_requests_flat),
    .sum_completions_flat (sum_completions_flat),
    .sum_latency_flat     (sum_latency_flat),
    .fill_flat            (fill_flat),
    .restart_phase_flat   (restart_phase_flat),
    .pointer_flat         (pointer_flat),
    .armed                (armed),
    .phase                (phase),
    .subwindow_count      (subwindow_count),
    .close                (close),
    .update               (update),
    .update_beats         (update_beats),
    .update_requests      (update_requests),
    .update_completions   (update_completions),
    .update_latency       (update_latency),
    .update_fill          (update_fill),
    .enable               (enable),
    .override             (override),
    .latency_enable       (latency_enable),
    .target_flat          (target_flat),
    .latency_target_flat  (latency_target_flat),
    .latency_shift_flat   (latency_shift_flat),
    .gain_mult_flat       (gain_mult_flat),
    .gain_shift_flat      (gain_shift_flat),
    .urgency_base_flat    (urgency_base_flat),
    .urgency_shift_flat   (urgency_shift_flat),
    .limit_base_flat      (limit_base_flat),
    .limit_shift_flat     (limit_shift_flat),
    .static_urgency_flat  (static_urgency_flat),
    .static_limit_flat    (static_limit_flat),
    .frame_enable         (frame_enable),
    .frame_master_flat    (frame_master_flat),
    .frame_expected_flat  (frame_expected_flat),
    .frame_served_flat    (frame_served_flat),
    .urgency_flat         (urgency_flat),
    .limit_flat           (limit_flat),
    .filter_urgency_flat  (filter_urgency_flat),
    .filter_limit_flat    (filter_limit_flat),
    .integrator_flat      (integrator_flat),
    .saturated            (saturated),
    .hold                 (hold)
  );

endmodule
