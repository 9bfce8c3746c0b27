// Crossbar from the eight link read ports to the eight carrier buffers.
// Each read port (row r = 2l + p) is registered at the top's edge of the link
// row, with its carrier already decoded to a one-hot select, and each carrier's
// switch register then takes the AND-OR of the eight rows. The scheduler grants a
// carrier at most once per cycle, so at most one row selects a carrier. A word
// marked for discard selects no carrier.
module iqr_xbar (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [7:0]   rd_valid,
  input  logic [7:0]   rd_discard,
  input  logic [23:0]  rd_carrier,
  input  logic [511:0] rd_data,
  output logic [7:0]   xbar_valid,
  output logic [511:0] xbar_data
);

  logic [7:0]  row_select [8];
  logic [63:0] row_data   [8];
  logic [7:0]  row_clk;
  logic [7:0]  switch_clk;

  // row registers, placed next to the links
  for (genvar r = 0; r < 8; r++) begin : g_row
    logic [63:0] word;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        row_select[r] <= '0;
      end else begin
        row_select[r] <= (rd_valid[r] && !rd_discard[r]) ? (8'd1 << rd_carrier[3*r +: 3]) : 8'd0;
      end
    end

    iqr_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (rd_valid[r]),
      .scan_en   (scan_en),
      .gated_clk (row_clk[r])
    );

    always_ff @(posedge row_clk[r]) begin
      word <= rd_data[64*r +: 64];
    end

    assign row_data[r] = word;
  end

  // switch registers, placed in the band above the links
  for (genvar c = 0; c < 8; c++) begin : g_switch
    logic [7:0]  column;
    logic        hit;
    logic [63:0] selected;
    logic [63:0] word;

    for (genvar r = 0; r < 8; r++) begin : g_column
      assign column[r] = row_select[r][c];
    end

    assign hit = |column;

    always_comb begin
      selected = '0;
      for (int r = 0; r < 8; r++) begin
        selected = selected | ({64{column[r]}} & row_data[r]);
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        xbar_valid[c] <= 1'b0;
      end else begin
        xbar_valid[c] <= hit;
      end
    end

    iqr_clock_gate u_switch_gate (
      .clk       (clk),
      .enable    (hit),
      .scan_en   (scan_en),
      .gated_clk (switch_clk[c])
    );

    always_ff @(posedge switch_clk[c]) begin
      word <= selected;
    end

    assign xbar_data[64*c +: 64] = word;
  end

  // assertions
  // The flag waits for an edge with reset_n low, as a gate-level run can start
  // with every register random. Synthesis removes it with the check.
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_applied <= 1'b1;
    end
  end

  // a discard mark meets the word that its grant read
  always_ff @(posedge clk) begin
    if (reset_n && reset_applied) begin
      assert ((rd_discard & ~rd_valid) == 8'd0);
    end
  end

endmodule
