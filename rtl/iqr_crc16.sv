// CRC-16/CCITT-FALSE check of one lane's scrambled payload, one word per cycle.
module iqr_crc16 (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        start,
  input  logic        update,
  input  logic        check,
  input  logic [15:0] word,
  output logic        error
);

  logic [15:0] crc;

  // sixteen shifts, word MSB first
  function automatic logic [15:0] advance(input logic [15:0] state, input logic [15:0] data);
    logic [15:0] value;
    value = state;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      value = {value[14:0], 1'b0} ^ ({16{value[15] ^ data[bit_index]}} & 16'h1021);
    end
    return value;
  endfunction

  always_ff @(posedge clk) begin
    if (start) begin
      crc <= 16'hFFFF;
    end else if (update) begin
      crc <= advance(crc, word);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error <= 1'b0;
    end else begin
      error <= check && (crc != word);
    end
  end

endmodule
