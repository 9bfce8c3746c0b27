// Link partition: lane front end, slot path, staging and the link's ring node
module iqr_link #(
  parameter int LANE_DESKEW_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic [63:0]  lane_data,
  input  logic [3:0]   lane_valid,

  output logic [127:0] rd_data,
  output logic [1:0]   rd_valid,
  output logic [5:0]   rd_carrier,
  output logic [7:0]   sched_push,
  output logic [3:0]   sched_bank_busy,
  input  logic [1:0]   sched_grant_valid,
  input  logic [5:0]   sched_grant_carrier,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid
);

  logic reset_n;
  logic config_reset_n;
  logic ring_reset_n;
  logic core_reset_ring_n;

  logic enable;
  logic width;
  logic frame_start;
  logic frame_width;
  logic payload_valid;
  logic [7:0] payload_index;
  logic [63:0] payload_data;
  logic locked;
  logic [3:0] crc_error;
  logic marker_error;
  logic deskew_error;

  logic swap_request;
  logic map_write_valid;
  logic [6:0] map_write_row;
  logic [63:0] map_write_data;
  logic active_page;
  logic swap_pending;
  logic map_write_done;
  logic [2:0] word_valid;
  logic [8:0] word_carrier;
  logic [191:0] word_data;

  logic [1:0] drop_count;
  logic [3:0] half_drop_count;
  logic [4:0] queue_peak;

  logic cfg_req;
  logic [1:0] cfg_op;
  logic [7:0] cfg_addr;
  logic [63:0] cfg_wdata;
  logic cfg_ack;
  logic cfg_refused;
  logic [63:0] cfg_rdata;

  // Chains are stitched by the flow
  logic unused_scan;
  assign unused_scan = ^scan_in;
  assign scan_out = 4'b0000;

  // Reset synchronizers
  iqr_reset_sync u_reset_sync (
    .clk           (clk),
    .async_reset_n (rst_n),
    .reset_n       (reset_n)
  );

  iqr_reset_sync u_config_reset_sync (
    .clk           (clk),
    .async_reset_n (ring_rst_n),
    .reset_n       (config_reset_n)
  );

  iqr_reset_sync u_ring_reset_sync (
    .clk           (ring_clk),
    .async_reset_n (ring_rst_n),
    .reset_n       (ring_reset_n)
  );

  iqr_reset_sync u_core_reset_ring_sync (
    .clk           (ring_clk),
    .async_reset_n (rst_n),
    .reset_n       (core_reset_ring_n)
  );

  // Lane front end
  iqr_link_rx #(
    .LANE_DESKEW_DEPTH (LANE_DESKEW_DEPTH)
  ) u_rx (
    .clk           (clk),
    .reset_n       (reset_n),
    .lane_data     (lane_data),
    .lane_valid    (lane_valid),
    .enable        (enable),
    .width         (width),
    .frame_start   (frame_start),
    .frame_width   (frame_width),
    .payload_valid (payload_valid),
    .payload_index (payload_index),
    .payload_data  (payload_data),
    .locked        (locked),
    .crc_error     (crc_error),
    .marker_error  (marker_error),
    .deskew_error  (deskew_error)
  );

  // Slot map, unpack and gather
  iqr_slot_path u_slot_path (
    .clk             (clk),
    .reset_n         (reset_n),
    .config_reset_n  (config_reset_n),
    .scan_en         (scan_en),
    .frame_start     (frame_start),
    .frame_width     (frame_width),
    .payload_valid   (payload_valid),
    .payload_index   (payload_index),
    .payload_data    (payload_data),
    .locked          (locked),
    .swap_request    (swap_request),
    .map_write_valid (map_write_valid),
    .map_write_row   (map_write_row),
    .map_write_data  (map_write_data),
    .active_page     (active_page),
    .swap_pending    (swap_pending),
    .map_write_done  (map_write_done),
    .word_valid      (word_valid),
    .word_carrier    (word_carrier),
    .word_data       (word_data),
    .half_drop_count (half_drop_count)
  );

  // Staging banks and read ports
  iqr_staging u_staging (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .word_valid          (word_valid),
    .word_carrier        (word_carrier),
    .word_data           (word_data),
    .sched_grant_valid   (sched_grant_valid),
    .sched_grant_carrier (sched_grant_carrier),
    .rd_data             (rd_data),
    .rd_valid            (rd_valid),
    .rd_carrier          (rd_carrier),
    .sched_push          (sched_push),
    .sched_bank_busy     (sched_bank_busy),
    .drop_count          (drop_count),
    .queue_peak          (queue_peak)
  );

  // Ring node and registers
  iqr_ring_node u_node (
    .ring_clk          (ring_clk),
    .ring_reset_n      (ring_reset_n),
    .core_reset_ring_n (core_reset_ring_n),
    .ring_in_data      (ring_in_data),
    .ring_in_valid     (ring_in_valid),
    .ring_out_data     (ring_out_data),
    .ring_out_valid    (ring_out_valid),
    .clk               (clk),
    .reset_n           (reset_n),
    .config_reset_n    (config_reset_n),
    .cfg_req           (cfg_req),
    .cfg_op            (cfg_op),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_refused       (cfg_refused),
    .cfg_rdata         (cfg_rdata)
  );

  iqr_link_regs u_regs (
    .clk             (clk),
    .reset_n         (reset_n),
    .config_reset_n  (config_reset_n),
    .cfg_req         (cfg_req),
    .cfg_op          (cfg_op),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_refused     (cfg_refused),
    .cfg_rdata       (cfg_rdata),
    .locked          (locked),
    .crc_error       (crc_error),
    .marker_error    (marker_error),
    .deskew_error    (deskew_error),
    .drop_count      (drop_count),
    .half_drop_count (half_drop_count),
    .queue_peak      (queue_peak),
    .active_page     (active_page),
    .swap_pending    (swap_pending),
    .map_write_done  (map_write_done),
    .enable          (enable),
    .width           (width),
    .swap_request    (swap_request),
    .map_write_valid (map_write_valid),
    .map_write_row   (map_write_row),
    .map_write_data  (map_write_data)
  );

endmodule
