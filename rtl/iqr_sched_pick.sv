// Stage 2 of one link: port 0 takes the first request in round-robin order and
// port 1 the first one whose oldest word lies in another bank. The four
// candidates for port 1 are picked in parallel, one per bank that port 0 may
// take, so that the bank of port 0 only steers a final select.
module iqr_sched_pick (
  input  logic [7:0]  request,
  input  logic [31:0] other_bank,
  input  logic [6:0]  last,
  output logic [7:0]  first,
  output logic        first_valid,
  output logic [7:0]  second,
  output logic        second_valid
);

  logic [7:0]       after;
  logic [3:0][7:0]  second_by_bank;
  logic [3:0]       first_bank;
  logic [3:0]       other_waiting;

  // carriers after the last one granted
  assign after[0] = 1'b0;

  for (genvar c = 1; c < 8; c++) begin : g_after
    assign after[c] = |last[c-1:0];
  end

  // port 0
  iqr_sched_arbiter u_first (
    .request (request),
    .after   (after),
    .grant   (first)
  );

  assign first_valid = (request != 8'd0);

  // port 1 candidates, bits 8b+7:8b of other_bank hold the requests outside bank b
  for (genvar b = 0; b < 4; b++) begin : g_bank
    iqr_sched_arbiter u_second (
      .request (other_bank[8*b +: 8]),
      .after   (after),
      .grant   (second_by_bank[b])
    );

    assign first_bank[b] = |(first & ~other_bank[8*b +: 8]);
    assign other_waiting[b] = (other_bank[8*b +: 8] != 8'd0);
  end

  // port 1
  always_comb begin
    second = 8'd0;
    for (int b = 0; b < 4; b++) begin
      second = second | ({8{first_bank[b]}} & second_by_bank[b]);
    end
  end

  assign second_valid = |(first_bank & other_waiting);

endmodule
