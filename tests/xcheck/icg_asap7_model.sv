// Simulation model of the function of the kit's ICGx1_ASAP7_75t_R clock gate
// The kit's Liberty gives this cell as a state table, which read_liberty leaves out.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
