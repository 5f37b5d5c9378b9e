// Memory models for gate-level runs

// Delay each read port by the flops' clock-to-output time, so that no flop on a later clock branch
// takes the new word in the edge that launched it
module fakeram7_64x256_delayed (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] read_word;

  fakeram7_64x256 u_model (.clk, .ce_in, .we_in, .addr_in, .wd_in, .rd_out (read_word));

  assign #0.05 rd_out = read_word;

endmodule

module fakeram7_128x64_delayed (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] read_word;

  fakeram7_128x64 u_model (.clk, .ce_in, .we_in, .addr_in, .wd_in, .rd_out (read_word));

  assign #0.05 rd_out = read_word;

endmodule

module fakeregfile_128x64_delayed (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] read_word;

  fakeregfile_128x64 u_model (.wclk, .wen_in, .waddr_in, .wdata_in, .wmask_in, .rclk, .ren_in, .raddr_in,
                              .rdata_out (read_word));

  assign #0.05 rdata_out = read_word;

endmodule
