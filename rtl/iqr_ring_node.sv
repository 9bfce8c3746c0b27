// Register ring node. Bytes pass through six registers, so the ring is delayed by
// exactly six ring_clk cycles, and the node edits them on the way into the output
// register: the hop count of every header, and the read data and status of the
// transactions it takes. Taken transactions cross to the clk side through
// iqr_ring_crossing, reads as soon as the address is in and writes with byte 9.
module iqr_ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        core_reset_ring_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic        clk,
  input  logic        reset_n,
  input  logic        config_reset_n,
  output logic        cfg_req,
  output logic [1:0]  cfg_op,
  output logic [7:0]  cfg_addr,
  output logic [63:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic        cfg_refused,
  input  logic [63:0] cfg_rdata
);

  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [3:0] POSITION_AFTER = 4'd11;

  logic [7:0] in_data;
  logic in_valid;
  logic previous_valid;
  logic in_accept;
  logic [3:0] in_position;

  logic [7:0] stage_data [1:4];
  logic stage_valid [1:4];
  logic [3:0] stage1_position;
  logic [3:0] stage4_position;
  logic [3:0] out_position;

  logic taken;
  logic [1:0] op;
  logic write_type;
  logic intact;
  logic launched;
  logic read_done;
  logic result_done;

  logic header_in;
  logic address_in;
  logic data_in;
  logic launch_read;
  logic launch_write;
  logic launch;

  logic crossing_ready;
  logic response_valid;
  logic response_refused;
  logic [63:0] response_rdata;

  logic [2:0] rdata_index;
  logic [7:0] rdata_byte;
  logic [2:0] hop;
  logic [2:0] hop_next;
  logic replace;
  logic [7:0] out_next;

  // Input register
  // The input register has no reset, so a byte already running when the reset
  // ends is seen as such. previous_valid leaves reset high, which keeps a run
  // from being taken until ring_in_valid has been low for a cycle.
  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
    in_valid <= ring_in_valid;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      previous_valid <= 1'b1;
    end else begin
      previous_valid <= in_valid;
    end
  end

  // Byte position in the run
  assign in_accept = in_valid & (~previous_valid | stage_valid[1]);

  always_comb begin
    if (!previous_valid) begin
      in_position = 4'd0;
    end else if (stage1_position == POSITION_AFTER) begin
      in_position = POSITION_AFTER;
    end else begin
      in_position = stage1_position + 4'd1;
    end
  end

  // Delay line
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      stage_valid[1] <= 1'b0;
      stage_valid[2] <= 1'b0;
      stage_valid[3] <= 1'b0;
      stage_valid[4] <= 1'b0;
      ring_out_valid <= 1'b0;
      stage1_position <= 4'd0;
      out_position <= 4'd0;
    end else begin
      stage_valid[1] <= in_accept;
      stage_valid[2] <= stage_valid[1];
      stage_valid[3] <= stage_valid[2];
      stage_valid[4] <= stage_valid[3];
      ring_out_valid <= stage_valid[4];
      stage1_position <= in_position;
      out_position <= stage4_position;
    end
  end

  always_ff @(posedge ring_clk) begin
    stage_data[1] <= in_data;
    stage_data[2] <= stage_data[1];
    stage_data[3] <= stage_data[2];
    stage_data[4] <= stage_data[3];
    ring_out_data <= out_next;
  end

  // Transaction decode
  assign header_in = in_accept & (in_position == 4'd0);
  assign address_in = in_accept & (in_position == 4'd1) & taken;
  assign data_in = in_accept & (in_position >= 4'd2) & (in_position <= 4'd9) & taken & write_type;
  assign write_type = ~op[0];

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      taken <= 1'b0;
      op <= 2'd0;
      intact <= 1'b0;
      launched <= 1'b0;
    end else if (header_in) begin
      taken <= (in_data[7:5] == 3'd0);
      op <= in_data[1:0];
      intact <= 1'b1;
      launched <= 1'b0;
    end else begin
      intact <= intact & crossing_ready;
      launched <= launched | launch;
    end
  end

  // Launch
  // A write launches with byte 9, and only when ring_in_valid shows byte 10
  // arriving, so a run cut short at byte 9 has no effect. Every held byte must
  // have been loaded while the crossing was idle.
  assign launch_read = address_in & (op == OP_READ);
  assign launch_write = data_in & (in_position == 4'd9) & ring_in_valid & intact;
  assign launch = (launch_read | launch_write) & crossing_ready;

  iqr_ring_crossing u_crossing (
    .ring_clk              (ring_clk),
    .ring_reset_n          (ring_reset_n),
    .core_reset_ring_n     (core_reset_ring_n),
    .ring_load_addr        (address_in & crossing_ready),
    .ring_shift_data       (data_in & crossing_ready),
    .ring_byte             (in_data),
    .ring_start            (launch),
    .ring_op               (op),
    .ring_ready            (crossing_ready),
    .ring_response_valid   (response_valid),
    .ring_response_refused (response_refused),
    .ring_response_rdata   (response_rdata),
    .clk                   (clk),
    .reset_n               (reset_n),
    .config_reset_n        (config_reset_n),
    .cfg_req               (cfg_req),
    .cfg_op                (cfg_op),
    .cfg_addr              (cfg_addr),
    .cfg_wdata             (cfg_wdata),
    .cfg_ack               (cfg_ack),
    .cfg_refused           (cfg_refused),
    .cfg_rdata             (cfg_rdata)
  );

  // The answer is latched four ring cycles after the launch at the latest (an
  // acknowledge within six clk cycles lands before the second ring edge, and then
  // takes two sync flops), so it is ready when byte 2 of a read or byte 10 of a
  // write enters the output register five cycles after the launch.
  assign result_done = launched & response_valid & ~response_refused;

  // Output edit
  always_comb begin
    if (!ring_out_valid) begin
      stage4_position = 4'd0;
    end else if (out_position == POSITION_AFTER) begin
      stage4_position = POSITION_AFTER;
    end else begin
      stage4_position = out_position + 4'd1;
    end
  end

  // Read result is decided once, as byte 2 enters the output register
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      read_done <= 1'b0;
    end else if (stage_valid[4] && stage4_position == 4'd2) begin
      read_done <= result_done;
    end
  end

  assign hop = stage_data[4][7:5];
  assign hop_next = (hop == 3'd0) ? 3'd7 : (hop == 3'd7) ? 3'd7 : hop - 3'd1;
  assign rdata_index = stage4_position[2:0] - 3'd2;
  assign rdata_byte = response_rdata[8*rdata_index +: 8];
  assign replace = (stage4_position == 4'd2) ? result_done : read_done;

  always_comb begin
    out_next = stage_data[4];
    if (stage4_position == 4'd0) begin
      out_next = {hop_next, stage_data[4][4:0]};
    end else if (taken && stage4_position == 4'd10) begin
      if (op == OP_READ) begin
        out_next = read_done ? 8'h01 : 8'h02;
      end else begin
        out_next = result_done ? 8'h01 : 8'h02;
      end
    end else if (taken && op == OP_READ && stage4_position >= 4'd2 && stage4_position <= 4'd9 && replace) begin
      out_next = rdata_byte;
    end
  end

endmodule
