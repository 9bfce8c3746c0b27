// Slot path of one link: slot map lookup, unpack and gather
module iqr_slot_path (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         config_reset_n,
  input  logic         scan_en,
  input  logic         frame_start,
  input  logic         frame_width,
  input  logic         payload_valid,
  input  logic [7:0]   payload_index,
  input  logic [63:0]  payload_data,
  input  logic         locked,
  input  logic         swap_request,
  input  logic         map_write_valid,
  input  logic [6:0]   map_write_row,
  input  logic [63:0]  map_write_data,
  output logic         active_page,
  output logic         swap_pending,
  output logic         map_write_done,
  output logic [2:0]   word_valid,
  output logic [8:0]   word_carrier,
  output logic [191:0] word_data,
  output logic [3:0]   half_drop_count
);

  logic [1:0]  word_phase;
  logic        word_width;
  logic [2:0]  entry_valid;
  logic [8:0]  entry_carrier;
  logic [23:0] sample_select;
  logic [8:0]  sample_carrier;
  logic [95:0] sample_data;

  // The slot position is counted from frame_start, so the index is not needed.
  logic        unused_index;
  assign unused_index = ^payload_index;

  iqr_slot_map u_slot_map (
    .clk             (clk),
    .reset_n         (reset_n),
    .config_reset_n  (config_reset_n),
    .scan_en         (scan_en),
    .frame_start     (frame_start),
    .frame_width     (frame_width),
    .payload_valid   (payload_valid),
    .swap_request    (swap_request),
    .map_write_valid (map_write_valid),
    .map_write_row   (map_write_row),
    .map_write_data  (map_write_data),
    .active_page     (active_page),
    .swap_pending    (swap_pending),
    .map_write_done  (map_write_done),
    .word_phase      (word_phase),
    .word_width      (word_width),
    .entry_valid     (entry_valid),
    .entry_carrier   (entry_carrier)
  );

  iqr_unpack u_unpack (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .payload_valid  (payload_valid),
    .payload_data   (payload_data),
    .word_phase     (word_phase),
    .word_width     (word_width),
    .entry_valid    (entry_valid),
    .entry_carrier  (entry_carrier),
    .sample_select  (sample_select),
    .sample_carrier (sample_carrier),
    .sample_data    (sample_data)
  );

  iqr_gather u_gather (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .frame_start    (frame_start),
    .locked         (locked),
    .sample_select  (sample_select),
    .sample_carrier (sample_carrier),
    .sample_data    (sample_data),
    .word_valid     (word_valid),
    .word_carrier   (word_carrier),
    .word_data      (word_data),
    .half_drop_count (half_drop_count)
  );

endmodule
