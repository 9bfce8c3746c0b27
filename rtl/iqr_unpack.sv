// Unpack of each payload word into up to three samples in slot order, with the
// carrier of each sample as a one-hot select. The word is held for a cycle while
// the slot map applies its entries, together with the top 16 bits of the word
// before, which hold the start of a 12-bit slot that straddles the two words.
module iqr_unpack (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        payload_valid,
  input  logic [63:0] payload_data,
  input  logic [1:0]  word_phase,
  input  logic        word_width,
  input  logic [2:0]  entry_valid,
  input  logic [8:0]  entry_carrier,
  output logic [23:0] sample_select,
  output logic [8:0]  sample_carrier,
  output logic [95:0] sample_data
);

  logic        word_clk;
  logic        sample_clk;
  logic [63:0] word;
  logic [15:0] tail;
  logic [1:0]  phase;
  logic        width;
  logic [23:0] slot0;
  logic [23:0] slot1;
  logic [23:0] slot2;
  logic [31:0] sample0;
  logic [31:0] sample1;
  logic [31:0] held0;
  logic [31:0] held1;
  logic [23:0] held2;

  // payload word
  iqr_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (payload_valid),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= payload_data;
    tail <= word[63:48];
    phase <= word_phase;
    width <= word_width;
  end

  // 12-bit slots
  assign slot0 = (phase == 2'd0) ? word[23:0]
               : (phase == 2'd1) ? {word[7:0], tail}
               : {word[15:0], tail[15:8]};
  assign slot1 = (phase == 2'd0) ? word[47:24]
               : (phase == 2'd1) ? word[31:8]
               : word[39:16];
  assign slot2 = (phase == 2'd1) ? word[55:32] : word[63:40];

  // samples as delivered, {Q, I}
  assign sample0 = width ? {slot0[23:12], 4'd0, slot0[11:0], 4'd0} : word[31:0];
  assign sample1 = width ? {slot1[23:12], 4'd0, slot1[11:0], 4'd0} : word[63:32];

  iqr_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (|entry_valid),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    held0 <= sample0;
    held1 <= sample1;
    held2 <= slot2;
    sample_carrier <= entry_carrier;
  end

  assign sample_data[31:0] = held0;
  assign sample_data[63:32] = held1;
  assign sample_data[95:64] = {held2[23:12], 4'd0, held2[11:0], 4'd0};

  // carrier selects, all zero for a dropped slot
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_select <= '0;
    end else begin
      for (int j = 0; j < 3; j++) begin
        sample_select[8*j +: 8] <= entry_valid[j] ? (8'd1 << entry_carrier[3*j +: 3]) : 8'd0;
      end
    end
  end

endmodule
