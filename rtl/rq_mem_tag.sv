// Tag table memory wrapper

module rq_mem_tag (
  input  logic        clk_core,
  input  logic        write_en,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_en,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data
);

  // Write whole words, so the bit mask is tied high
  fakeregfile_128x64 u_macro (
    .wclk      (clk_core),
    .wen_in    (write_en),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk_core),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (read_data)
  );

endmodule
