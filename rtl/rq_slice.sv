// Two-entry input slice

module rq_slice #(
  parameter int WIDTH = 8,
  parameter int KEY_W = 1
) (
  input  logic               clk_core,
  input  logic               core_reset,

  input  logic               in_valid,
  output logic               in_ready,
  input  logic [WIDTH-1:0]   in_data,
  input  logic               in_enable,

  output logic               head_valid,
  output logic [WIDTH-1:0]   head_data,
  input  logic               head_pop,

  output logic               head_ptr,
  output logic [1:0]         entry_load,
  output logic [2*KEY_W-1:0] entry_key
);

  logic [WIDTH-1:0] entry_data_q [2];
  logic [1:0]       entry_valid_q;
  logic [1:0]       entry_valid_d;
  logic             head_ptr_q;
  logic             data_ptr_q;
  logic             tail_ptr_q;
  logic             in_ready_q;
  logic             accept;

  // Decode transfers
  assign accept = in_valid & in_ready_q;

  always_comb begin
    entry_valid_d = entry_valid_q;
    if (accept) begin
      entry_valid_d[tail_ptr_q] = 1'b1;
    end
    if (head_pop) begin
      entry_valid_d[head_ptr_q] = 1'b0;
    end
  end

  // Hold state
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      entry_valid_q <= '0;
      head_ptr_q <= 1'b0;
      data_ptr_q <= 1'b0;
      tail_ptr_q <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      entry_valid_q <= entry_valid_d;
      head_ptr_q <= head_ptr_q ^ head_pop;
      data_ptr_q <= data_ptr_q ^ head_pop;
      tail_ptr_q <= tail_ptr_q ^ accept;
      in_ready_q <= ~(&entry_valid_d) & in_enable;
    end
  end

  // Load the tail entry while the port is ready, valid or not, so that the
  // valid input drives only the valid flops and no entry moves on a pop
  assign entry_load[0] = in_ready_q & ~tail_ptr_q;
  assign entry_load[1] = in_ready_q & tail_ptr_q;

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < 2; i++) begin
      if (entry_load[i]) begin
        entry_data_q[i] <= in_data;
      end
    end
  end

  // Present the head. The payload is selected by its own copy of the head
  // pointer, so that the copy used by admission drives only a few gates.
  assign in_ready = in_ready_q;
  assign head_valid = entry_valid_q[head_ptr_q];
  assign head_data = entry_data_q[data_ptr_q];
  assign head_ptr = head_ptr_q;
  assign entry_key = {entry_data_q[1][WIDTH-1 -: KEY_W], entry_data_q[0][WIDTH-1 -: KEY_W]};

endmodule
