// Scan shift testbench

`timescale 1ns/1ps

module rq_scan_shift_tb;

  `include "rq_gate_ports.svh"
  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;
  localparam int WALK = 64;

  reedsport_qos u_dut (.*);

  // Run both clocks at the shift period
  initial begin
    clk_core = 0;
    forever #(PERIOD / 2) clk_core = ~clk_core;
  end

  assign clk_reg = clk_core;

  // Give each chain its own phase of 0011, then a one at its own place in a field of zeros
  function automatic logic stream_bit(int chain, int index);
    if (index < CHAIN_LENGTH[chain])
      return 1'((index + chain) >> 1);
    if (index < CHAIN_LENGTH[chain] + WALK)
      return index - CHAIN_LENGTH[chain] == chain + 7;
    return 1'b0;
  endfunction

  int longest;
  int checked [CHAINS];
  int errors [CHAINS];
  int failed_chains;

  initial begin
    idle_inputs();
    rst_core_n = 1;
    rst_reg_n = 1;
    scan_mode = 1;
    scan_en = 1;
    scan_in = '0;
    longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      checked[chain] = 0;
      errors[chain] = 0;
    end
    $display("scan: shifting %0d chains for %0d cycles at %0.1f ns", CHAINS, 2 * longest + WALK, PERIOD);

    // Shift, and compare each output with the bit that entered its chain a chain length earlier
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = stream_bit(chain, 0);
    for (int cycle = 1; cycle <= 2 * longest + WALK; cycle++) begin
      @(posedge clk_core);
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        index = cycle - CHAIN_LENGTH[chain];
        if (index >= 0 && index < CHAIN_LENGTH[chain] + WALK) begin
          expected = stream_bit(chain, index) ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3)
              $display("scan: chain %0d, cycle %0d: scan_out %b, expected %b (bit %0d)", chain, cycle,
                       scan_out[chain], expected, index);
          end
        end
        scan_in[chain] = stream_bit(chain, cycle);
      end
      if (cycle % 500 == 0)
        $display("scan: %0d cycles shifted", cycle);
    end

    // Report each chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops, %0d bits checked, %0d wrong: %s", chain, CHAIN_LENGTH[chain],
               checked[chain], errors[chain], errors[chain] == 0 && checked[chain] > 0 ? "pass" : "FAIL");
      if (errors[chain] != 0 || checked[chain] == 0)
        failed_chains++;
    end
    if (failed_chains != 0)
      $error("scan shift: FAIL, %0d of %0d chains", failed_chains, CHAINS);
    else
      $display("scan shift: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
