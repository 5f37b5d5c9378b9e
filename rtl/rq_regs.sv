// Core-domain registers

module rq_regs
  import rq_pkg::*;
#(
  parameter int N_MASTERS = N_MASTERS_DEFAULT
) (
  input  logic                     clk,
  input  logic                     reset,

  // Access from the register port
  input  logic                     access_valid,
  input  logic                     access_write,
  input  logic [9:0]               access_address,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]              access_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]              read_data,

  // Schedule
  input  logic [7:0]               phase,
  input  logic [15:0]              subwindow_count,
  output logic                     restart_arm,

  // Settings
  output logic                     enable,
  output logic [N_MASTERS-1:0]     frame_mode,
  output logic [2*N_MASTERS-1:0]   frame_select_flat,
  output logic [N_MASTERS-1:0]     override,
  output logic [N_MASTERS-1:0]     latency_enable,
  output logic [13*N_MASTERS-1:0]  target_flat,
  output logic [10*N_MASTERS-1:0]  latency_target_flat,
  output logic [4*N_MASTERS-1:0]   latency_shift_flat,
  output logic [4*N_MASTERS-1:0]   gain_mult_flat,
  output logic [4*N_MASTERS-1:0]   gain_shift_flat,
  output logic [4*N_MASTERS-1:0]   urgency_base_flat,
  output logic [4*N_MASTERS-1:0]   urgency_shift_flat,
  output logic [6*N_MASTERS-1:0]   limit_base_flat,
  output logic [4*N_MASTERS-1:0]   limit_shift_flat,
  output logic [4*N_MASTERS-1:0]   static_urgency_flat,
  output logic [6*N_MASTERS-1:0]   static_limit_flat,
  output logic [FRAME_TRACKERS-1:0]     frame_enable,
  output logic [4*FRAME_TRACKERS-1:0]   frame_master_flat,
  output logic [20*FRAME_TRACKERS-1:0]  frame_target_flat,
  output logic [25*FRAME_TRACKERS-1:0]  frame_period_flat,

  // State for reads
  input  logic [4*N_MASTERS-1:0]   urgency_flat,
  input  logic [6*N_MASTERS-1:0]   limit_flat,
  input  logic [4*N_MASTERS-1:0]   filter_urgency_flat,
  input  logic [6*N_MASTERS-1:0]   filter_limit_flat,
  input  logic [16*N_MASTERS-1:0]  integrator_flat,
  input  logic [N_MASTERS-1:0]     saturated,
  input  logic [N_MASTERS-1:0]     hold,
  input  logic [13*N_MASTERS-1:0]  sum_beats_flat,
  input  logic [12*N_MASTERS-1:0]  sum_requests_flat,
  input  logic [12*N_MASTERS-1:0]  sum_completions_flat,
  input  logic [23*N_MASTERS-1:0]  sum_latency_flat,
  input  logic [4*N_MASTERS-1:0]   fill_flat,
  input  logic [20*FRAME_TRACKERS-1:0]  frame_expected_flat,
  input  logic [20*FRAME_TRACKERS-1:0]  frame_served_flat
);

  localparam logic [31:0] ID_VALUE = 32'h52510A00;
  localparam int SLOT = 256 / N_MASTERS;

  // Decode the access
  logic       global_space;
  logic       tracker_space;
  logic       master_space;
  logic [3:0] word;
  logic [1:0] tracker;
  logic [3:0] selected;
  logic       write_access;

  assign global_space = (access_address[9:4] == 6'd0);
  assign tracker_space = (access_address[9:5] == 5'd1);
  assign master_space = (access_address[9:8] == 2'b01) && (32'(access_address[7:4]) < N_MASTERS);
  assign word = access_address[3:0];
  assign tracker = access_address[4:3];
  assign selected = access_address[7:4];
  assign write_access = access_valid && access_write;

  // Hold the enable and the restart request
  logic restart_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
    end else if (write_access && global_space && (word == 4'd1)) begin
      enable <= access_wdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      restart_pending <= 1'b0;
    end else if (write_access && global_space && (word == 4'd1) && access_wdata[1]) begin
      restart_pending <= 1'b1;
    end else if (phase == 8'hfe) begin
      restart_pending <= 1'b0;
    end
  end

  // Arm every master in the last cycle of the round
  always_ff @(posedge clk) begin
    if (reset) begin
      restart_arm <= 1'b0;
    end else begin
      restart_arm <= restart_pending && (phase == 8'hfe);
    end
  end

  // Pulse the read strobe of STATUS. Nothing reads it in A0, and synthesis
  // keeps it by name for the sticky saturation bit of B0.
  // verilator lint_off UNUSEDSIGNAL
  logic status_read_q;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge clk) begin
    if (reset) begin
      status_read_q <= 1'b0;
    end else begin
      status_read_q <= access_valid && !access_write && global_space && (word == 4'd2);
    end
  end

  // Per-master settings
  logic [12:0] target         [N_MASTERS];
  logic [9:0]  latency_target [N_MASTERS];
  logic [3:0]  latency_shift  [N_MASTERS];
  logic [3:0]  gain_mult      [N_MASTERS];
  logic [3:0]  gain_shift     [N_MASTERS];
  logic [3:0]  urgency_base   [N_MASTERS];
  logic [3:0]  urgency_shift  [N_MASTERS];
  logic [5:0]  limit_base     [N_MASTERS];
  logic [3:0]  limit_shift    [N_MASTERS];
  logic [3:0]  static_urgency [N_MASTERS];
  logic [5:0]  static_limit   [N_MASTERS];
  logic [1:0]  frame_select   [N_MASTERS];

  for (genvar m = 0; m < N_MASTERS; m++) begin : g_master
    logic hit;

    assign hit = write_access && master_space && (selected == 4'(m));

    always_ff @(posedge clk) begin
      if (reset) begin
        frame_mode[m] <= 1'b0;
        frame_select[m] <= '0;
        override[m] <= 1'b0;
        latency_enable[m] <= 1'b0;
      end else if (hit && (word == 4'd0)) begin
        frame_mode[m] <= access_wdata[0];
        frame_select[m] <= access_wdata[2:1];
        override[m] <= access_wdata[3];
        latency_enable[m] <= access_wdata[4];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        target[m] <= '0;
      end else if (hit && (word == 4'd1)) begin
        target[m] <= access_wdata[12:0];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        latency_target[m] <= '0;
        latency_shift[m] <= '0;
      end else if (hit && (word == 4'd2)) begin
        latency_target[m] <= access_wdata[9:0];
        latency_shift[m] <= access_wdata[19:16];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        gain_mult[m] <= '0;
        gain_shift[m] <= '0;
      end else if (hit && (word == 4'd3)) begin
        gain_mult[m] <= access_wdata[3:0];
        gain_shift[m] <= access_wdata[11:8];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        urgency_base[m] <= '0;
        urgency_shift[m] <= 4'd8;
        limit_base[m] <= 6'd32;
        limit_shift[m] <= 4'd8;
      end else if (hit && (word == 4'd4)) begin
        urgency_base[m] <= access_wdata[3:0];
        urgency_shift[m] <= access_wdata[11:8];
        limit_base[m] <= access_wdata[21:16];
        limit_shift[m] <= access_wdata[27:24];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        static_urgency[m] <= '0;
        static_limit[m] <= 6'd32;
      end else if (hit && (word == 4'd5)) begin
        static_urgency[m] <= access_wdata[3:0];
        static_limit[m] <= access_wdata[13:8];
      end
    end

    assign frame_select_flat[2*m +: 2] = frame_select[m];
    assign target_flat[13*m +: 13] = target[m];
    assign latency_target_flat[10*m +: 10] = latency_target[m];
    assign latency_shift_flat[4*m +: 4] = latency_shift[m];
    assign gain_mult_flat[4*m +: 4] = gain_mult[m];
    assign gain_shift_flat[4*m +: 4] = gain_shift[m];
    assign urgency_base_flat[4*m +: 4] = urgency_base[m];
    assign urgency_shift_flat[4*m +: 4] = urgency_shift[m];
    assign limit_base_flat[6*m +: 6] = limit_base[m];
    assign limit_shift_flat[4*m +: 4] = limit_shift[m];
    assign static_urgency_flat[4*m +: 4] = static_urgency[m];
    assign static_limit_flat[6*m +: 6] = static_limit[m];
  end

  // Frame tracker settings
  logic [3:0]  frame_master [FRAME_TRACKERS];
  logic [19:0] frame_target [FRAME_TRACKERS];
  logic [24:0] frame_period [FRAME_TRACKERS];

  for (genvar k = 0; k < FRAME_TRACKERS; k++) begin : g_tracker
    logic hit;

    assign hit = write_access && tracker_space && (tracker == 2'(k));

    always_ff @(posedge clk) begin
      if (reset) begin
        frame_enable[k] <= 1'b0;
        frame_master[k] <= '0;
      end else if (hit && (word[2:0] == 3'd0)) begin
        frame_enable[k] <= access_wdata[0];
        frame_master[k] <= access_wdata[7:4];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        frame_target[k] <= '0;
      end else if (hit && (word[2:0] == 3'd1)) begin
        frame_target[k] <= access_wdata[19:0];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        frame_period[k] <= '0;
      end else if (hit && (word[2:0] == 3'd2)) begin
        frame_period[k] <= access_wdata[24:0];
      end
    end

    assign frame_master_flat[4*k +: 4] = frame_master[k];
    assign frame_target_flat[20*k +: 20] = frame_target[k];
    assign frame_period_flat[25*k +: 25] = frame_period[k];
  end

  // Select the addressed tracker's words
  logic [31:0] tracker_word [8];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      tracker_word[j] = '0;
    end
    for (int k = 0; k < FRAME_TRACKERS; k++) begin
      if (tracker == 2'(k)) begin
        tracker_word[0] = {24'd0, frame_master[k], 3'd0, frame_enable[k]};
        tracker_word[1] = {12'd0, frame_target[k]};
        tracker_word[2] = {7'd0, frame_period[k]};
        tracker_word[3] = {12'd0, frame_expected_flat[20*k +: 20]};
        tracker_word[4] = {12'd0, frame_served_flat[20*k +: 20]};
      end
    end
  end

  // Select the addressed master's words
  logic [31:0] master_word [16];

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      master_word[k] = '0;
    end
    for (int m = 0; m < N_MASTERS; m++) begin
      if (selected == 4'(m)) begin
        master_word[0] = {27'd0, latency_enable[m], override[m], frame_select[m], frame_mode[m]};
        master_word[1] = {19'd0, target[m]};
        master_word[2] = {12'd0, latency_shift[m], 6'd0, latency_target[m]};
        master_word[3] = {20'd0, gain_shift[m], 4'd0, gain_mult[m]};
        master_word[4] = {4'd0, limit_shift[m], 2'd0, limit_base[m], 4'd0, urgency_shift[m], 4'd0, urgency_base[m]};
        master_word[5] = {18'd0, static_limit[m], 4'd0, static_urgency[m]};
        master_word[8] = {saturated[m], hold[m], filter_limit_flat[6*m +: 6], 4'd0, filter_urgency_flat[4*m +: 4],
                          2'd0, limit_flat[6*m +: 6], 4'd0, urgency_flat[4*m +: 4]};
        master_word[9] = 32'($signed(integrator_flat[16*m +: 16]));
        master_word[10] = {12'd0, fill_flat[4*m +: 4], 3'd0, sum_beats_flat[13*m +: 13]};
        master_word[11] = {4'd0, sum_completions_flat[12*m +: 12], 4'd0, sum_requests_flat[12*m +: 12]};
        master_word[12] = {9'd0, sum_latency_flat[23*m +: 23]};
      end
    end
  end

  // Register the read data in the access cycle only, when the command bus
  // from the register clock has long been stable
  always_ff @(posedge clk) begin
    if (reset) begin
      read_data <= '0;
    end else if (access_valid) begin
      if (global_space) begin
        case (word)
          4'd0: read_data <= ID_VALUE;
          4'd1: read_data <= {30'd0, restart_pending, enable};
          4'd2: read_data <= 32'(saturated);
          4'd3: read_data <= {8'd0, subwindow_count, phase};
          4'd4: read_data <= {19'd0, 5'(SLOT), 3'd0, 5'(N_MASTERS)};
          default: read_data <= '0;
        endcase
      end else if (tracker_space) begin
        read_data <= tracker_word[word[2:0]];
      end else if (master_space) begin
        read_data <= master_word[word];
      end else begin
        read_data <= '0;
      end
    end
  end

endmodule
