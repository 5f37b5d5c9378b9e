// Credit-fed queue with output register

module rq_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk_core,
  input  logic             core_reset,

  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int FILL_W = PTR_W + 1;

  logic [WIDTH-1:0]  slot_q [DEPTH];
  logic [PTR_W-1:0]  write_ptr_q;
  logic [PTR_W-1:0]  read_ptr_q;
  logic [FILL_W-1:0] fill_q;
  logic              taken_q;
  logic              out_valid_q;
  logic [WIDTH-1:0]  out_data_q;

  // Write every push into a slot
  always_ff @(posedge clk_core) begin
    if (push_valid) begin
      slot_q[write_ptr_q] <= push_data;
    end
  end

  // Retire the slot that the output register took at the last edge. The
  // ready input never reaches the pointers: the output register loads the
  // slot after the one it took, and the pointers catch up one edge later.
  logic [PTR_W-1:0]  read_ptr;
  logic [FILL_W-1:0] fill;
  logic              next_valid;
  logic [WIDTH-1:0]  next_data;

  assign read_ptr = read_ptr_q + PTR_W'(taken_q);
  assign fill = fill_q - FILL_W'(taken_q);
  assign next_valid = (fill != '0) | push_valid;
  assign next_data = (fill == '0) ? push_data : slot_q[read_ptr];

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      fill_q <= '0;
    end else begin
      write_ptr_q <= write_ptr_q + PTR_W'(push_valid);
      read_ptr_q <= read_ptr;
      fill_q <= fill + FILL_W'(push_valid);
    end
  end

  // Load the output register when it is empty or handed over. The ready
  // input only opens this register and records that it did. An idle
  // register loads zero, which keeps the open term out of the data select.
  logic             out_load;
  logic [WIDTH-1:0] load_data;

  assign out_load = ~out_valid_q | out_ready | core_reset;
  assign load_data = (next_valid & ~core_reset) ? next_data : '0;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      out_valid_q <= 1'b0;
      taken_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q <= next_valid;
      taken_q <= next_valid;
    end else begin
      taken_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (out_load) begin
      out_data_q <= load_data;
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

endmodule
