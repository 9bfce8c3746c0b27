// Slot map of one link: the 128x64 SRAM with its two pages, the page swap and
// the lookup of each payload word's entries. Row 0 of the frame's page is read
// at frame start and each further row at the last word of the row before, so a
// word finds its row either on the SRAM output (the cycle after the read) or in
// the row register. Ring writes take the SRAM in any cycle without a lookup.
// The frame's page and width are held from frame start, because the ring reset
// clears the active page while a frame's last words are still looked up.
module iqr_slot_map (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        config_reset_n,
  input  logic        scan_en,
  input  logic        frame_start,
  input  logic        frame_width,
  input  logic        payload_valid,
  input  logic        swap_request,
  input  logic        map_write_valid,
  input  logic [6:0]  map_write_row,
  input  logic [63:0] map_write_data,
  output logic        active_page,
  output logic        swap_pending,
  output logic        map_write_done,
  output logic [1:0]  word_phase,
  output logic        word_width,
  output logic [2:0]  entry_valid,
  output logic [8:0]  entry_carrier
);

  logic        frame_page;
  logic        lookup_page;
  logic [5:0]  next_row;
  logic        row_end;
  logic        next_read;
  logic        lookup_read;
  logic [6:0]  lookup_row;
  logic        write_issue;
  logic        write_taken;
  logic        row_fresh;
  logic [63:0] sram_rdata;
  logic [31:0] read_entries;
  logic [31:0] unused_entry_bits;
  logic [31:0] row_entries;
  logic [31:0] entries;
  logic        row_clk;
  logic [2:0]  index0;
  logic [2:0]  index1;
  logic [2:0]  index2;
  logic [3:0]  entry0;
  logic [3:0]  entry1;
  logic [3:0]  entry2;
  logic        lane2_used;

  // page swap
  assign frame_page = active_page ^ swap_pending;

  always_ff @(posedge clk) begin
    if (!config_reset_n) begin
      active_page <= 1'b0;
      swap_pending <= 1'b0;
    end else begin
      if (frame_start) begin
        active_page <= frame_page;
      end
      swap_pending <= (swap_pending & ~frame_start) | swap_request;
    end
  end

  // word position in the frame
  // No reset is needed here because frame_start always comes before the
  // first payload word and sets every field.
  assign row_end = word_width ? (word_phase == 2'd2) : (word_phase == 2'd3);

  always_ff @(posedge clk) begin
    if (frame_start) begin
      word_phase <= 2'd0;
      word_width <= frame_width;
      lookup_page <= frame_page;
      next_row <= 6'd1;
    end else if (payload_valid) begin
      if (row_end) begin
        word_phase <= 2'd0;
        next_row <= next_row + 6'd1;
      end else begin
        word_phase <= word_phase + 2'd1;
      end
    end
  end

  // lookup reads and ring writes
  // A frame has 64 rows, so next_row wraps to 0 after the read of row 63 and
  // the last word of the frame reads nothing.
  assign next_read = payload_valid & row_end & (next_row != 6'd0);
  assign lookup_read = frame_start | next_read;
  assign lookup_row = frame_start ? {frame_page, 6'd0} : {lookup_page, next_row};
  assign write_issue = map_write_valid & ~write_taken & ~lookup_read;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_taken <= 1'b0;
      map_write_done <= 1'b0;
      row_fresh <= 1'b0;
    end else begin
      write_taken <= map_write_valid & (write_taken | write_issue);
      map_write_done <= write_issue;
      row_fresh <= lookup_read;
    end
  end

  iqr_sram_128x64 u_sram (
    .clk   (clk),
    .ce    (lookup_read | write_issue),
    .we    (write_issue),
    .addr  (write_issue ? map_write_row : lookup_row),
    .wdata (map_write_data),
    .rdata (sram_rdata)
  );

  // row register, valid bit and carrier of each byte
  for (genvar e = 0; e < 8; e++) begin : g_entry
    assign read_entries[4*e +: 4] = {sram_rdata[8*e + 7], sram_rdata[8*e +: 3]};
    assign unused_entry_bits[4*e +: 4] = sram_rdata[8*e + 3 +: 4];
  end

  iqr_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (row_fresh),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_entries <= read_entries;
  end

  assign entries = row_fresh ? read_entries : row_entries;

  // entries of the word's complete slots
  // At 12 bits the word holds slots 0-1, 2-4 or 5-7 of its row, and slots 2
  // and 5 finish in the word, having started in the word before.
  always_comb begin
    if (!word_width) begin
      index0 = {word_phase, 1'b0};
      index1 = {word_phase, 1'b1};
    end else if (word_phase == 2'd0) begin
      index0 = 3'd0;
      index1 = 3'd1;
    end else if (word_phase == 2'd1) begin
      index0 = 3'd2;
      index1 = 3'd3;
    end else begin
      index0 = 3'd5;
      index1 = 3'd6;
    end
  end

  assign index2 = (word_phase == 2'd1) ? 3'd4 : 3'd7;
  assign lane2_used = word_width & (word_phase != 2'd0);
  assign entry0 = entries[4*index0 +: 4];
  assign entry1 = entries[4*index1 +: 4];
  assign entry2 = entries[4*index2 +: 4];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= 3'b000;
    end else begin
      entry_valid[0] <= payload_valid & entry0[3];
      entry_valid[1] <= payload_valid & entry1[3];
      entry_valid[2] <= payload_valid & lane2_used & entry2[3];
    end
  end

  always_ff @(posedge clk) begin
    entry_carrier <= {entry2[2:0], entry1[2:0], entry0[2:0]};
  end

endmodule
