// Register port handshake

module rq_reg_port (
  // Register clock side
  input  logic        clk_reg,
  input  logic        reg_reset,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core side
  input  logic        clk_core,
  input  logic        core_reset,
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic [31:0] read_data
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    DONE,
    RELEASE
  } port_state_t;

  port_state_t state;
  logic        request_q;
  logic        write_q;
  logic [9:0]  address_q;
  logic [31:0] wdata_q;
  logic        port_request;
  logic        ack_seen;
  logic        core_reset_seen;
  logic        core_ack;
  logic [31:0] core_rdata;

  // Register the pins, and hold the command while an access is open
  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      request_q <= 1'b0;
    end else begin
      request_q <= reg_req;
    end
  end

  // Take the command at the edge that first sees reg_req, and hold it from then on. A host that
  // is reset with the port drops reg_req and may change the other pins before the reset acts
  // here, and those pins must never go out with the request level.
  always_ff @(posedge clk_reg) begin
    if ((state == IDLE) && !request_q) begin
      write_q <= reg_we;
      address_q <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  // Bring the acknowledge and the core reset over
  rq_sync u_ack_sync (
    .clk      (clk_reg),
    .data_in  (core_ack),
    .data_out (ack_seen)
  );

  rq_sync u_core_reset_sync (
    .clk      (clk_reg),
    .data_in  (core_reset),
    .data_out (core_reset_seen)
  );

  // Run the four-phase handshake on the register clock
  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      state <= IDLE;
      port_request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_q && !ack_seen) begin
            port_request <= 1'b1;
            state <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (ack_seen && !core_reset_seen) begin
            reg_ack <= 1'b1;
            state <= DONE;
          end
        end
        DONE: begin
          if (!request_q) begin
            port_request <= 1'b0;
            state <= RELEASE;
          end
        end
        default: begin
          if (!ack_seen) begin
            reg_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Take the read data once the core has answered
  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      reg_rdata <= '0;
    end else if ((state == WAIT_ACK) && ack_seen && !core_reset_seen) begin
      reg_rdata <= core_rdata;
    end
  end

  // Bring the request over to the core
  logic request_seen;
  logic read_pending;

  rq_sync u_request_sync (
    .clk      (clk_core),
    .data_in  (port_request),
    .data_out (request_seen)
  );

  assign access_write = write_q;
  assign access_address = address_q;
  assign access_wdata = wdata_q;

  // Start one access per request level, never in core reset
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      access_valid <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      access_valid <= request_seen && !core_ack && !access_valid && !read_pending;
      read_pending <= access_valid;
    end
  end

  // Keep core_ack out of the core reset. It follows the request level, so a
  // completed access is neither lost nor repeated when the core resets.
  always_ff @(posedge clk_core) begin
    if (!request_seen) begin
      core_ack <= 1'b0;
    end else if (read_pending && !core_reset) begin
      core_ack <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_pending && !core_reset) begin
      core_rdata <= read_data;
    end
  end

endmodule
