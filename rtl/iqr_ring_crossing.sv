// Four-phase handshake between a ring node and its clk-side register block.
// The ring half holds op, address and write data and raises a request. The clock
// half turns the synchronized request into a one-cycle cfg_req, holds the answer
// and raises an acknowledge that stays up until the request falls.
module iqr_ring_crossing (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        core_reset_ring_n,
  input  logic        ring_load_addr,
  input  logic        ring_shift_data,
  input  logic [7:0]  ring_byte,
  input  logic        ring_start,
  input  logic [1:0]  ring_op,
  output logic        ring_ready,
  output logic        ring_response_valid,
  output logic        ring_response_refused,
  output logic [63:0] ring_response_rdata,

  input  logic        clk,
  input  logic        reset_n,
  input  logic        config_reset_n,
  output logic        cfg_req,
  output logic [1:0]  cfg_op,
  output logic [7:0]  cfg_addr,
  output logic [63:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic        cfg_refused,
  input  logic [63:0] cfg_rdata
);

  logic ring_half_reset_n;
  logic request;
  logic ack_sync;
  logic [1:0] held_op;
  logic [7:0] held_addr;
  logic [63:0] held_wdata;

  logic clock_half_reset_n;
  logic request_sync;
  logic request_seen;
  logic waiting;
  logic ack_accept;
  logic ack_hold;
  logic refused_hold;
  logic [63:0] rdata_hold;

  // Ring half
  assign ring_half_reset_n = ring_reset_n & core_reset_ring_n;
  assign ring_ready = ring_half_reset_n & ~request & ~ack_sync;

  iqr_sync #(.WIDTH(1)) u_ack_sync (
    .clk (ring_clk),
    .d   (ack_hold),
    .q   (ack_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_half_reset_n) begin
      request <= 1'b0;
      ring_response_valid <= 1'b0;
    end else if (ring_start) begin
      request <= 1'b1;
      ring_response_valid <= 1'b0;
    end else if (request && ack_sync) begin
      request <= 1'b0;
      ring_response_valid <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (request && ack_sync) begin
      ring_response_refused <= refused_hold;
    end
  end

  // Held request data
  always_ff @(posedge ring_clk) begin
    if (ring_start) begin
      held_op <= ring_op;
    end
    if (ring_load_addr) begin
      held_addr <= ring_byte;
    end
    if (ring_shift_data) begin
      held_wdata <= {ring_byte, held_wdata[63:8]};
    end
  end

  assign cfg_op = held_op;
  assign cfg_addr = held_addr;
  assign cfg_wdata = held_wdata;
  assign ring_response_rdata = rdata_hold;

  // Clock half
  assign clock_half_reset_n = reset_n & config_reset_n;

  iqr_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // request_seen leaves reset set, so a request still standing from before the
  // reset is never served. Its ring half is reset as well and drops it.
  always_ff @(posedge clk) begin
    if (!clock_half_reset_n) begin
      request_seen <= 1'b1;
      cfg_req <= 1'b0;
      waiting <= 1'b0;
      ack_hold <= 1'b0;
    end else begin
      request_seen <= request_sync;
      cfg_req <= request_sync & ~request_seen;
      waiting <= (waiting | cfg_req) & ~cfg_ack;
      ack_hold <= request_sync & (ack_hold | ack_accept);
    end
  end

  assign ack_accept = cfg_ack & (waiting | cfg_req);

  always_ff @(posedge clk) begin
    if (ack_accept) begin
      refused_hold <= cfg_refused;
      rdata_hold <= cfg_rdata;
    end
  end

endmodule
