// Round-robin pick of one request out of eight, starting after the last grant
module iqr_sched_arbiter (
  input  logic [7:0] request,
  input  logic [7:0] after,
  output logic [7:0] grant
);

  logic [7:0] upper;
  logic [7:0] upper_first;
  logic [7:0] lower_first;

  // carriers after the last grant come first, then the wrap from carrier 0
  assign upper = request & after;
  assign upper_first[0] = upper[0];
  assign lower_first[0] = request[0];

  for (genvar c = 1; c < 8; c++) begin : g_first
    assign upper_first[c] = upper[c] & ~|upper[c-1:0];
    assign lower_first[c] = request[c] & ~|request[c-1:0];
  end

  assign grant = (upper != 8'd0) ? upper_first : lower_first;

endmodule
