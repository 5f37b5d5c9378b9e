// Reset synchronizer

module rq_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset
);

  logic meta_n_q;
  logic sync_n_q;
  logic timed_n;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      meta_n_q <= 1'b0;
      sync_n_q <= 1'b0;
    end else begin
      meta_n_q <= 1'b1;
      sync_n_q <= meta_n_q;
    end
  end

  // Retime the assertion through two plain flops. The cleared output falls between edges,
  // and on a skewed net some synchronous-reset flops would take it one edge before others.
  rq_sync u_assert_sync (
    .clk      (clk),
    .data_in  (sync_n_q),
    .data_out (timed_n)
  );

  // Let the pin drive reset in scan mode so that the chains control it
  assign reset = scan_mode ? !reset_n_in : !timed_n;

endmodule
