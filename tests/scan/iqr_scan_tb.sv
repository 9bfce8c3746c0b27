// Scan shift of every chain of a netlist, chain lengths and polarities from the trace
`timescale 1ps / 1ps

module iqr_scan_tb;

  `include "chains.svh"

  localparam int CLK_PERIOD = 10000;
  // ring_clk runs at another period, so that a chain that strays onto the other clock fails.
  localparam int RING_PERIOD = 13000;
  localparam int PATTERN_BITS = 512;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // Shift mode: scan_en high, resets released, every other input low
`ifdef SCAN_LINK
  iqr_link dut (
    .clk                 (clk),
    .rst_n               (1'b1),
    .ring_clk            (ring_clk),
    .ring_rst_n          (1'b1),
    .scan_en             (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .lane_data           (64'd0),
    .lane_valid          (4'd0),
    .rd_data             (),
    .rd_valid            (),
    .rd_carrier          (),
    .sched_push          (),
    .sched_bank_busy     (),
    .sched_grant_valid   (2'd0),
    .sched_grant_carrier (6'd0),
    .ring_in_data        (8'd0),
    .ring_in_valid       (1'b0),
    .ring_out_data       (),
    .ring_out_valid      ()
  );
`else
  iqr_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (1'b1),
    .ring_rst_n     (1'b1),
    .lane_data      (256'd0),
    .lane_valid     (16'd0),
    .car_data       (),
    .car_valid      (),
    .car_ready      (8'd0),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (),
    .ring_out_valid (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  // Per chain: drive bit n before shift edge n, and from edge L on expect bit n - L back,
  // inverted where the chain inverts. The first L bits out are the flops' own start values.
  int shifted [CHAINS];
  int mismatches [CHAINS];
  bit [PATTERN_BITS-1:0] pattern [CHAINS];
  bit [CHAINS-1:0] finished = '0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      shifted[chain] = 0;
      mismatches[chain] = 0;
      for (int index = 0; index < PATTERN_BITS; index++) begin
        pattern[chain][index] = 1'($urandom);
      end
    end
  end

  task automatic shift_step(input int chain);
    int length;
    int index;
    bit expected;
    length = CHAIN_LENGTH[chain];
    index = shifted[chain] - length;
    if (index >= 0 && index < PATTERN_BITS) begin
      expected = pattern[chain][index] ^ CHAIN_INVERTS[chain];
      if (scan_out[chain] !== expected) begin
        mismatches[chain]++;
        if (mismatches[chain] <= 4) begin
          $display("scan: chain %0d bit %0d came out %b, expected %b", chain, index, scan_out[chain],
                   expected);
        end
      end
    end
    if (index + 1 >= PATTERN_BITS) begin
      finished[chain] = 1'b1;
    end
    scan_in[chain] = shifted[chain] < PATTERN_BITS ? pattern[chain][shifted[chain]] : 1'b0;
    shifted[chain]++;
  endtask

  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!CHAIN_ON_RING_CLK[chain] && !finished[chain]) begin
        shift_step(chain);
      end
    end
  end

  always @(negedge ring_clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_ON_RING_CLK[chain] && !finished[chain]) begin
        shift_step(chain);
      end
    end
  end

  initial begin
    int failed;
    string clock;
    string polarity;
    wait (&finished);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      clock = CHAIN_ON_RING_CLK[chain] ? "ring_clk" : "clk";
      polarity = CHAIN_INVERTS[chain] ? "inverting" : "true";
      $display("scan: chain %0d, %0d flops on %s, %s, %0d bits shifted through, %0d wrong", chain,
               CHAIN_LENGTH[chain], clock, polarity, PATTERN_BITS, mismatches[chain]);
      if (mismatches[chain] != 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
