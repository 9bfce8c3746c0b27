// Self-synchronous descrambler of one lane (1 + x^39 + x^58), one word per cycle.
module iqr_descrambler (
  input  logic        clk,
  input  logic        clear,
  input  logic        shift,
  input  logic [15:0] scrambled,
  output logic [15:0] data
);

  // Bit k is the scrambled bit 58 - k places before bit 0 of the current word,
  // so taps x^58 and x^39 of word bit i are history bits i and i + 19.
  logic [57:0] history;

  always_ff @(posedge clk) begin
    if (clear) begin
      history <= '0;
    end else if (shift) begin
      history <= {scrambled, history[57:16]};
    end
  end

  always_ff @(posedge clk) begin
    data <= scrambled ^ history[34:19] ^ history[15:0];
  end

endmodule
