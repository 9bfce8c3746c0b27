// Gather of samples into 64-bit carrier words. Each carrier has a half-word
// register for a sample waiting for its partner, and a cycle's samples pair with
// it and with each other in slot order, so one cycle can finish up to three
// words, two of them on one carrier. Finished words leave on the lowest lanes.
// The half words are dropped while the link is out of lock, and a carrier's
// half word is dropped and counted at the end of a frame without its slots.
module iqr_gather (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         frame_start,
  input  logic         locked,
  input  logic [23:0]  sample_select,
  input  logic [8:0]   sample_carrier,
  input  logic [95:0]  sample_data,
  output logic [2:0]   word_valid,
  output logic [8:0]   word_carrier,
  output logic [191:0] word_data,
  output logic [3:0]   half_drop_count
);

  logic [7:0]  select [3];
  logic [31:0] sample [3];
  logic [2:0]  carrier [3];
  logic [1:0]  locked_delay;
  logic [7:0]  half_valid;
  logic [7:0]  held;
  logic [1:0]  frame_delay;
  logic        frame_end;
  logic [7:0]  seen;
  logic [7:0]  stale;
  logic [3:0]  stale_count;
  logic [31:0] half_data [8];
  logic [7:0]  half_clk;
  logic [2:0]  hit;
  logic [31:0] partner_half [3];
  logic        same01;
  logic        same02;
  logic        same12;
  logic [2:0]  done;
  logic [63:0] word [3];
  logic [63:0] lane0_word;
  logic [63:0] lane1_word;
  logic [2:0]  lane0_carrier;
  logic [2:0]  lane1_carrier;
  logic        any_sample;
  logic        word_clk;

  for (genvar j = 0; j < 3; j++) begin : g_lane
    assign select[j] = sample_select[8*j +: 8];
    assign sample[j] = sample_data[32*j +: 32];
    assign carrier[j] = sample_carrier[3*j +: 3];
  end

  // lock, delayed to line up with the samples of the words read under it
  // Out of lock every half word is dropped in every cycle, so a sample that
  // reaches us after lock fell never waits across the loss either.
  always_ff @(posedge clk) begin
    locked_delay <= {locked_delay[0], locked};
  end

  assign held = locked_delay[1] ? half_valid : 8'd0;

  // frame boundary
  // frame_start, two cycles late, falls between the last samples of one frame
  // and the first of the next, which reach us four cycles after frame_start at
  // the earliest. A half word whose carrier had no sample in the frame now
  // ended has lost its partner, for example after a swap that moved the carrier.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_delay <= 2'b00;
      seen <= 8'd0;
    end else begin
      frame_delay <= {frame_delay[0], frame_start};
      seen <= frame_end ? 8'd0 : (seen | select[0] | select[1] | select[2]);
    end
  end

  assign frame_end = frame_delay[1];
  assign stale = frame_end ? (held & ~seen) : 8'd0;

  always_comb begin
    stale_count = 4'd0;
    for (int c = 0; c < 8; c++) begin
      stale_count = stale_count + {3'd0, stale[c]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      half_drop_count <= 4'd0;
    end else begin
      half_drop_count <= stale_count;
    end
  end

  // partner lookup
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      hit[j] = |(select[j] & held);
      partner_half[j] = '0;
      for (int c = 0; c < 8; c++) begin
        partner_half[j] = partner_half[j] | ({32{select[j][c]}} & half_data[c]);
      end
    end
  end

  assign same01 = |(select[0] & select[1]);
  assign same02 = |(select[0] & select[2]);
  assign same12 = |(select[1] & select[2]);

  // a sample finishes a word when an odd number of samples of its carrier
  // wait before it
  assign done[0] = hit[0];
  assign done[1] = hit[1] ^ same01;
  assign done[2] = hit[2] ^ same02 ^ same12;

  assign word[0] = {sample[0], partner_half[0]};
  assign word[1] = {sample[1], same01 ? sample[0] : partner_half[1]};
  assign word[2] = {sample[2], same12 ? sample[1] : (same02 ? sample[0] : partner_half[2])};

  // half words
  for (genvar c = 0; c < 8; c++) begin : g_half
    logic        load;
    logic [31:0] data;

    assign load = select[0][c] | select[1][c] | select[2][c];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        half_valid[c] <= 1'b0;
      end else begin
        half_valid[c] <= locked_delay[1] & ~stale[c] & (half_valid[c] ^ select[0][c] ^ select[1][c] ^ select[2][c]);
      end
    end

    iqr_clock_gate u_half_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (half_clk[c])
    );

    always_ff @(posedge half_clk[c]) begin
      if (select[2][c]) begin
        data <= sample[2];
      end else if (select[1][c]) begin
        data <= sample[1];
      end else begin
        data <= sample[0];
      end
    end

    assign half_data[c] = data;
  end

  // packing onto the lowest lanes
  assign lane0_word = done[0] ? word[0] : (done[1] ? word[1] : word[2]);
  assign lane0_carrier = done[0] ? carrier[0] : (done[1] ? carrier[1] : carrier[2]);
  assign lane1_word = (done[0] & done[1]) ? word[1] : word[2];
  assign lane1_carrier = (done[0] & done[1]) ? carrier[1] : carrier[2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_valid <= 3'b000;
    end else begin
      word_valid[0] <= |done;
      word_valid[1] <= (done[0] & done[1]) | (done[2] & (done[0] | done[1]));
      word_valid[2] <= &done;
    end
  end

  assign any_sample = |sample_select;

  iqr_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (any_sample),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data[63:0] <= lane0_word;
    word_data[127:64] <= lane1_word;
    word_data[191:128] <= word[2];
    word_carrier[2:0] <= lane0_carrier;
    word_carrier[5:3] <= lane1_carrier;
    word_carrier[8:6] <= carrier[2];
  end

endmodule
