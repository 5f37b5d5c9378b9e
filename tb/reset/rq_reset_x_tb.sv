// Four-state reset testbench

`timescale 1ns/1ps

module rq_reset_x_tb;

  `include "rq_gate_ports.svh"

  localparam real CORE_PERIOD = 1.06667;
  localparam real REG_PERIOD = 10.0;
  localparam int RESET_CYCLES = 64;
  localparam int RUN_CYCLES = 600;
  localparam int READS = 6;
  localparam int WRITES = 3;
  localparam int RETURN_DELAY = 12;

  reedsport_qos u_dut (.*);

  // Run the core and register clocks
  initial begin
    clk_core = 0;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    clk_reg = 0;
    forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
  end

  // Watch the control outputs from the end of reset on
  bit checking = 0;
  int unknown_count = 0;
  int checked_cycles = 0;
  int unknown_cycles [string];
  realtime first_unknown [string];
  realtime last_unknown [string];

  task automatic check_known(string name, logic [3:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (!unknown_cycles.exists(name)) begin
        unknown_cycles[name] = 0;
        first_unknown[name] = $realtime;
        $display("reset: %s is unknown at %t, after reset", name, $realtime);
      end
      unknown_cycles[name]++;
      last_unknown[name] = $realtime;
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      checked_cycles++;
      check_known("noc_arready", noc_arready);
      check_known("noc_awready", noc_awready);
      check_known("noc_wready", noc_wready);
      check_known("noc_rvalid", noc_rvalid);
      check_known("noc_rlast", noc_rlast);
      check_known("noc_bvalid", noc_bvalid);
      check_known("sch_arvalid", sch_arvalid);
      check_known("sch_arqos", sch_arqos);
      check_known("sch_awvalid", sch_awvalid);
      check_known("sch_awqos", sch_awqos);
      check_known("sch_wvalid", sch_wvalid);
      check_known("sch_wlast", sch_wlast);
      check_known("sch_rready", sch_rready);
      check_known("sch_bready", sch_bready);
      check_known("reg_ack", reg_ack);
    end
  end

  // Count what the NoC side receives
  int read_beats = 0;
  int read_lasts = 0;
  int write_responses = 0;

  always @(posedge clk_core) begin
    if (checking && noc_rvalid === 1 && noc_rready === 1) begin
      read_beats++;
      if (noc_rlast === 1)
        read_lasts++;
    end
    if (checking && noc_bvalid === 1 && noc_bready === 1)
      write_responses++;
  end

  // Scheduler model: take every address, return reads and write responses a fixed delay later
  int read_tag [$];
  int read_length [$];
  longint read_due [$];
  int write_id [$];
  longint write_due [$];
  longint cycle = 0;
  int beat = 0;
  bit read_accepted = 0;
  bit response_accepted = 0;

  always @(posedge clk_core) begin
    cycle++;
    read_accepted = sch_rvalid === 1 && sch_rready === 1;
    response_accepted = sch_bvalid === 1 && sch_bready === 1;
    if (sch_arvalid === 1 && sch_arready === 1) begin
      read_tag.push_back(sch_arid);
      read_length.push_back(sch_arlen + 1);
      read_due.push_back(cycle + RETURN_DELAY);
    end
    if (sch_awvalid === 1 && sch_awready === 1) begin
      write_id.push_back(sch_awid);
      write_due.push_back(cycle + RETURN_DELAY);
    end
  end

  always @(negedge clk_core) begin
    if (read_accepted) begin
      beat++;
      if (beat == read_length[0]) begin
        void'(read_tag.pop_front());
        void'(read_length.pop_front());
        void'(read_due.pop_front());
        beat = 0;
      end
    end
    if (response_accepted) begin
      void'(write_id.pop_front());
      void'(write_due.pop_front());
    end
    sch_rvalid = 0;
    if (read_tag.size() != 0 && read_due[0] <= cycle) begin
      sch_rvalid = 1;
      sch_rid = 8'(read_tag[0]);
      sch_rdata = {8{32'(read_tag[0] * 16 + beat)}};
      sch_rresp = '0;
      sch_rlast = beat == read_length[0] - 1;
    end
    sch_bvalid = 0;
    if (write_id.size() != 0 && write_due[0] <= cycle) begin
      sch_bvalid = 1;
      sch_bid = 8'(write_id[0]);
      sch_bresp = '0;
    end
  end

  // Request one read
  task automatic noc_read(int master, int id, int length, longint address);
    @(negedge clk_core);
    noc_arvalid = 1;
    noc_aruser = 4'(master);
    noc_arid = {4'(master), 4'(id)};
    noc_arlen = 8'(length - 1);
    noc_araddr = 36'(address);
    do @(posedge clk_core); while (noc_arready !== 1);
    @(negedge clk_core);
    noc_arvalid = 0;
  endtask

  // Request one write and send its data
  task automatic noc_write(int master, int id, int length, longint address);
    @(negedge clk_core);
    noc_awvalid = 1;
    noc_awuser = 4'(master);
    noc_awid = {4'(master), 4'(id)};
    noc_awlen = 8'(length - 1);
    noc_awaddr = 36'(address);
    do @(posedge clk_core); while (noc_awready !== 1);
    @(negedge clk_core);
    noc_awvalid = 0;
    for (int index = 0; index < length; index++) begin
      noc_wvalid = 1;
      noc_wdata = {8{32'(address + index)}};
      noc_wstrb = '1;
      noc_wlast = index == length - 1;
      do @(posedge clk_core); while (noc_wready !== 1);
      @(negedge clk_core);
    end
    noc_wvalid = 0;
    noc_wlast = 0;
  endtask

  // Access one register through the four-phase handshake
  task automatic register_access(bit write, int address, int data, output logic [31:0] read_data);
    @(negedge clk_reg);
    reg_req = 1;
    reg_we = write;
    reg_addr = 10'(address);
    reg_wdata = data;
    do @(posedge clk_reg); while (reg_ack !== 1);
    read_data = reg_rdata;
    @(negedge clk_reg);
    reg_req = 0;
    do @(posedge clk_reg); while (reg_ack !== 0);
  endtask

  logic [31:0] identity;
  logic [31:0] unused_data;

  initial begin
    // Leave every input unknown for a few cycles
    $timeformat(-9, 1, " ns", 0);
    {noc_arvalid, noc_awvalid, noc_wvalid, noc_rready, noc_bready} = 'x;
    {sch_arready, sch_awready, sch_wready, sch_rvalid, sch_bvalid} = 'x;
    {reg_req, rst_core_n, rst_reg_n, scan_en, scan_mode, scan_in} = 'x;
    repeat (8) @(posedge clk_core);

    // Apply both resets with idle inputs
    idle_inputs();
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    rst_core_n = 0;
    rst_reg_n = 0;
    $display("reset: both resets asserted at %t", $realtime);
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1;
    rst_reg_n = 1;
    checking = 1;
    $display("reset: both resets released at %t", $realtime);

    // Stay idle, then send a few requests and register accesses
    repeat (100) @(posedge clk_core);
    fork
      begin
        noc_read(0, 1, 1, 'h1000);
        noc_read(1, 2, 2, 'h2040);
        noc_read(2, 3, 2, 'h3080);
        noc_read(0, 4, 2, 'h10c0);
        noc_read(3, 5, 1, 'h4100);
        noc_read(1, 6, 1, 'h2140);
      end
      begin
        noc_write(0, 7, 2, 'h5000);
        noc_write(2, 8, 1, 'h6040);
        noc_write(3, 9, 2, 'h7080);
      end
      begin
        register_access(0, 'h000, 0, identity);
        register_access(1, 'h001, 0, unused_data);
      end
    join
    $display("reset: requests sent by %t, register ID 0x%h", $realtime, identity);
    while (cycle < RESET_CYCLES + 8 + RUN_CYCLES)
      @(posedge clk_core);

    // Report
    foreach (unknown_cycles[name])
      $display("reset: %s unknown in %0d cycles, from %t to %t", name, unknown_cycles[name], first_unknown[name],
               last_unknown[name]);
    $display("reset: %0d cycles checked, %0d unknown samples of control outputs, %0d of %0d reads in %0d beats, %0d of %0d writes",
             checked_cycles, unknown_count, read_lasts, READS, read_beats, write_responses, WRITES);
    if (unknown_count != 0)
      $error("reset x: FAIL, %0d unknown samples of control outputs after reset", unknown_count);
    else if (read_lasts != READS || write_responses != WRITES || $isunknown(identity))
      $error("reset x: FAIL, the traffic after reset did not complete");
    else
      $display("reset x: PASS, no control output unknown in %0d cycles", checked_cycles);
    $finish;
  end

endmodule
