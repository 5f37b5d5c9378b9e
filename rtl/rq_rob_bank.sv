// Reorder buffer bank

module rq_rob_bank (
  input  logic         clk_core,
  input  logic         core_reset,

  // Read and write commands from the north
  input  logic         read_en,
  input  logic [5:0]   read_addr,
  input  logic         corridor_read,
  input  logic         write_en,
  input  logic [5:0]   write_addr,
  input  logic [255:0] write_data,

  // Read merge along the corridor
  input  logic [255:0] merge_in,
  output logic [255:0] merge_out
);

  logic         select_q;
  logic [255:0] read_data;
  logic [5:0]   addr;

  // Pick the address, a write wins
  assign addr = write_en ? write_addr : read_addr;

  rq_mem_rob u_mem (
    .clk_core   (clk_core),
    .enable     (read_en | write_en),
    .write_en   (write_en),
    .addr       (addr),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // Keep driving the merge until another bank of the corridor is read.
  // The macro output holds through writes, so a stalled read stays valid.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      select_q <= 1'b0;
    end else if (read_en) begin
      select_q <= 1'b1;
    end else if (corridor_read) begin
      select_q <= 1'b0;
    end
  end

  // Merge toward the corridor top
  assign merge_out = merge_in | (read_data & {256{select_q}});

endmodule
