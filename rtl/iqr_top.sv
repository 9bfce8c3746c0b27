// IQR top level: four link partitions, the scheduler, the crossbar, the eight
// carrier buffers and ring node 0. Link l takes lanes 4l to 4l+3 and owns top
// scan chains 4l to 4l+3. The ring runs from ring_in through node 0 and the
// links west to east, and leaves through one ring_clk register.
module iqr_top (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic [255:0] lane_data,
  input  logic [15:0]  lane_valid,
  output logic [511:0] car_data,
  output logic [7:0]   car_valid,
  input  logic [7:0]   car_ready,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  logic         reset_n;
  logic         config_reset_n;
  logic         ring_reset_n;
  logic         core_reset_ring_n;

  logic         cfg_req;
  logic [1:0]   cfg_op;
  logic [7:0]   cfg_addr;
  logic [63:0]  cfg_wdata;
  logic         cfg_ack;
  logic         cfg_refused;
  logic [63:0]  cfg_rdata;
  logic [7:0]   ring_data [5];
  logic [4:0]   ring_valid;

  logic [511:0] rd_data;
  logic [7:0]   rd_valid;
  logic [23:0]  rd_carrier;
  logic [31:0]  sched_push;
  logic [15:0]  sched_bank_busy;
  logic [7:0]   sched_grant_valid;
  logic [23:0]  sched_grant_carrier;
  logic [7:0]   sched_grant_discard;
  logic [4:0][7:0] discard_pipe;
  logic [7:0]   rd_discard;

  logic [7:0]   xbar_valid;
  logic [511:0] xbar_data;
  logic [7:0]   pop;
  logic [7:0]   overflow;
  logic [71:0]  credit_limit;
  logic [71:0]  occupancy;

  // reset synchronizers
  iqr_reset_sync u_reset_sync_core (
    .clk           (clk),
    .async_reset_n (rst_n),
    .reset_n       (reset_n)
  );

  iqr_reset_sync u_reset_sync_config (
    .clk           (clk),
    .async_reset_n (ring_rst_n),
    .reset_n       (config_reset_n)
  );

  iqr_reset_sync u_reset_sync_ring (
    .clk           (ring_clk),
    .async_reset_n (ring_rst_n),
    .reset_n       (ring_reset_n)
  );

  iqr_reset_sync u_reset_sync_core_ring (
    .clk           (ring_clk),
    .async_reset_n (rst_n),
    .reset_n       (core_reset_ring_n)
  );

  // ring node 0 and its registers
  iqr_ring_node u_node (
    .ring_clk          (ring_clk),
    .ring_reset_n      (ring_reset_n),
    .core_reset_ring_n (core_reset_ring_n),
    .ring_in_data      (ring_in_data),
    .ring_in_valid     (ring_in_valid),
    .ring_out_data     (ring_data[0]),
    .ring_out_valid    (ring_valid[0]),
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

  iqr_top_regs u_regs (
    .clk            (clk),
    .reset_n        (reset_n),
    .config_reset_n (config_reset_n),
    .cfg_req        (cfg_req),
    .cfg_op         (cfg_op),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_refused    (cfg_refused),
    .cfg_rdata      (cfg_rdata),
    .occupancy      (occupancy),
    .overflow       (overflow),
    .discarded      (rd_discard),
    .credit_limit   (credit_limit)
  );

  // link partitions
  iqr_link u_link0 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3:0]),
    .scan_out            (scan_out[3:0]),
    .lane_data           (lane_data[63:0]),
    .lane_valid          (lane_valid[3:0]),
    .rd_data             (rd_data[127:0]),
    .rd_valid            (rd_valid[1:0]),
    .rd_carrier          (rd_carrier[5:0]),
    .sched_push          (sched_push[7:0]),
    .sched_bank_busy     (sched_bank_busy[3:0]),
    .sched_grant_valid   (sched_grant_valid[1:0]),
    .sched_grant_carrier (sched_grant_carrier[5:0]),
    .ring_in_data        (ring_data[0]),
    .ring_in_valid       (ring_valid[0]),
    .ring_out_data       (ring_data[1]),
    .ring_out_valid      (ring_valid[1])
  );

  iqr_link u_link1 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:4]),
    .scan_out            (scan_out[7:4]),
    .lane_data           (lane_data[127:64]),
    .lane_valid          (lane_valid[7:4]),
    .rd_data             (rd_data[255:128]),
    .rd_valid            (rd_valid[3:2]),
    .rd_carrier          (rd_carrier[11:6]),
    .sched_push          (sched_push[15:8]),
    .sched_bank_busy     (sched_bank_busy[7:4]),
    .sched_grant_valid   (sched_grant_valid[3:2]),
    .sched_grant_carrier (sched_grant_carrier[11:6]),
    .ring_in_data        (ring_data[1]),
    .ring_in_valid       (ring_valid[1]),
    .ring_out_data       (ring_data[2]),
    .ring_out_valid      (ring_valid[2])
  );

  iqr_link u_link2 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[11:8]),
    .scan_out            (scan_out[11:8]),
    .lane_data           (lane_data[191:128]),
    .lane_valid          (lane_valid[11:8]),
    .rd_data             (rd_data[383:256]),
    .rd_valid            (rd_valid[5:4]),
    .rd_carrier          (rd_carrier[17:12]),
    .sched_push          (sched_push[23:16]),
    .sched_bank_busy     (sched_bank_busy[11:8]),
    .sched_grant_valid   (sched_grant_valid[5:4]),
    .sched_grant_carrier (sched_grant_carrier[17:12]),
    .ring_in_data        (ring_data[2]),
    .ring_in_valid       (ring_valid[2]),
    .ring_out_data       (ring_data[3]),
    .ring_out_valid      (ring_valid[3])
  );

  iqr_link u_link3 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:12]),
    .scan_out            (scan_out[15:12]),
    .lane_data           (lane_data[255:192]),
    .lane_valid          (lane_valid[15:12]),
    .rd_data             (rd_data[511:384]),
    .rd_valid            (rd_valid[7:6]),
    .rd_carrier          (rd_carrier[23:18]),
    .sched_push          (sched_push[31:24]),
    .sched_bank_busy     (sched_bank_busy[15:12]),
    .sched_grant_valid   (sched_grant_valid[7:6]),
    .sched_grant_carrier (sched_grant_carrier[23:18]),
    .ring_in_data        (ring_data[3]),
    .ring_in_valid       (ring_valid[3]),
    .ring_out_data       (ring_data[4]),
    .ring_out_valid      (ring_valid[4])
  );

  // top scan chains are stitched by the flow
  assign scan_out[19:16] = '0;

  // ring output register
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_data <= '0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_data <= ring_data[4];
      ring_out_valid <= ring_valid[4];
    end
  end

  // scheduler, crossbar and carrier buffers
  iqr_sched u_sched (
    .clk                 (clk),
    .reset_n             (reset_n),
    .sched_push          (sched_push),
    .sched_bank_busy     (sched_bank_busy),
    .pop                 (pop),
    .credit_limit        (credit_limit),
    .sched_grant_valid   (sched_grant_valid),
    .sched_grant_carrier (sched_grant_carrier),
    .sched_grant_discard (sched_grant_discard),
    .occupancy           (occupancy)
  );

  // A discard mark follows its grant through the link's read, so that it
  // meets the word's rd_valid five edges after the grant register.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      discard_pipe <= '0;
    end else begin
      discard_pipe <= {discard_pipe[3:0], sched_grant_discard};
    end
  end

  assign rd_discard = discard_pipe[4];

  iqr_xbar u_xbar (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .rd_valid   (rd_valid),
    .rd_discard (rd_discard),
    .rd_carrier (rd_carrier),
    .rd_data    (rd_data),
    .xbar_valid (xbar_valid),
    .xbar_data  (xbar_data)
  );

  for (genvar c = 0; c < 8; c++) begin : g_carbuf
    iqr_carbuf u_carbuf (
      .clk       (clk),
      .reset_n   (reset_n),
      .scan_en   (scan_en),
      .in_valid  (xbar_valid[c]),
      .in_data   (xbar_data[64*c +: 64]),
      .car_ready (car_ready[c]),
      .car_valid (car_valid[c]),
      .car_data  (car_data[64*c +: 64]),
      .pop       (pop[c]),
      .overflow  (overflow[c])
    );
  end

endmodule
