// Held ring data check, bound into every iqr_ring_crossing of the RTL
`timescale 1ns/1ps

// The clk half reads op, address and write data straight from the ring half's
// registers, so they must not move while the request is up. The sign-off bench
// may not reach inside the design, so this file is compiled with it only by
// the project's own check.
module iqr_ring_hold_check (
  input logic        ring_clk,
  input logic        request,
  input logic [73:0] held
);

  // The own check counts these lines, since a bind that matches no module is silent
  initial $display("ring hold check in %m");

  assert property (@(posedge ring_clk) request |=> $stable(held))
    else $error("ring crossing: held op, address or data changed to %h while the request was up", held);

endmodule

bind iqr_ring_crossing iqr_ring_hold_check u_hold_check (
  .ring_clk (ring_clk),
  .request  (request),
  .held     ({held_op, held_addr, held_wdata})
);
