// Receive front end of a link. Each lane drops words until it sees the frame
// marker and then writes everything into its deskew FIFO, and a link word is read
// from the four FIFO heads in every cycle in which none is empty. A position
// counter checks the marker at every position 0 and tells payload from CRC, and
// the payload is descrambled and CRC-checked per lane in the next cycle.
module iqr_link_rx #(
  parameter int LANE_DESKEW_DEPTH = 8
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [63:0] lane_data,
  input  logic [3:0]  lane_valid,
  input  logic        enable,
  input  logic        width,
  output logic        frame_start,
  output logic        frame_width,
  output logic        payload_valid,
  output logic [7:0]  payload_index,
  output logic [63:0] payload_data,
  output logic        locked,
  output logic [3:0]  crc_error,
  output logic        marker_error,
  output logic        deskew_error
);

  localparam logic [15:0] MARKER = 16'hA5F0;

  logic [63:0] lane_word;
  logic [3:0] lane_word_valid;
  logic [3:0] lane_marker;
  logic [3:0] lane_synced;
  logic [3:0] fifo_write;
  logic [3:0] fifo_empty;
  logic [3:0] fifo_full;
  logic [63:0] fifo_head;
  logic [3:0] head_marker;
  logic read;
  logic flush;
  logic start_now;
  logic marker_error_now;
  logic deskew_error_now;
  logic payload_now;
  logic crc_now;
  logic marker_next;
  logic crc_next;
  logic [7:0] index;
  logic [7:0] second_last_index;
  logic lock;
  logic [63:0] link_word;
  logic link_payload;
  logic link_crc;

  // lane input registers
  always_ff @(posedge clk) begin
    lane_word <= lane_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_word_valid <= '0;
    end else begin
      lane_word_valid <= lane_valid;
    end
  end

  // hunt and deskew per lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign lane_marker[lane] = lane_word[16*lane +: 16] == MARKER;
    assign fifo_write[lane] = lane_word_valid[lane] && (lane_synced[lane] || lane_marker[lane]);
    assign head_marker[lane] = fifo_head[16*lane +: 16] == MARKER;

    iqr_deskew_fifo #(
      .DEPTH(LANE_DESKEW_DEPTH)
    ) u_fifo (
      .clk(clk),
      .reset_n(reset_n),
      .flush(flush),
      .write(fifo_write[lane]),
      .write_data(lane_word[16*lane +: 16]),
      .read(read),
      .head(fifo_head[16*lane +: 16]),
      .empty(fifo_empty[lane]),
      .full(fifo_full[lane])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      lane_synced <= '0;
    end else begin
      lane_synced <= lane_synced | fifo_write;
    end
  end

  // aligned read and error checks
  assign read = enable && !(|fifo_empty);
  assign start_now = read && marker_next && (&head_marker);
  assign marker_error_now = read && marker_next && !(&head_marker);
  assign deskew_error_now = enable && !read && (|(fifo_write & fifo_full));
  assign flush = !enable || marker_error_now || deskew_error_now;
  assign payload_now = read && !marker_next && !crc_next;
  assign crc_now = read && crc_next;

  // frame position
  assign second_last_index = frame_width ? 8'd190 : 8'd254;

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      marker_next <= 1'b1;
      crc_next <= 1'b0;
    end else if (read) begin
      marker_next <= crc_next;
      crc_next <= payload_now && (index == second_last_index);
    end
  end

  // Index of the last payload word read. It is set to all ones at the marker so
  // that the first payload word wraps it to 0.
  always_ff @(posedge clk) begin
    if (start_now) begin
      index <= 8'hFF;
    end else if (payload_now) begin
      index <= index + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_width <= 1'b0;
    end else if (start_now) begin
      frame_width <= width;
    end
  end

  // Lock. The locked output falls one cycle after the error that ends the lock,
  // so the last payload word read before it is still delivered while locked.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lock <= 1'b0;
      locked <= 1'b0;
    end else begin
      lock <= (lock || start_now) && !flush;
      locked <= lock || start_now;
    end
  end

  // link word stage
  always_ff @(posedge clk) begin
    link_word <= fifo_head;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_start <= 1'b0;
      link_payload <= 1'b0;
      link_crc <= 1'b0;
      marker_error <= 1'b0;
      deskew_error <= 1'b0;
    end else begin
      frame_start <= start_now;
      link_payload <= payload_now;
      link_crc <= crc_now;
      marker_error <= marker_error_now;
      deskew_error <= deskew_error_now;
    end
  end

  // descramble and CRC check
  for (genvar lane = 0; lane < 4; lane++) begin : g_check
    iqr_descrambler u_descrambler (
      .clk(clk),
      .clear(frame_start),
      .shift(link_payload),
      .scrambled(link_word[16*lane +: 16]),
      .data(payload_data[16*lane +: 16])
    );

    iqr_crc16 u_crc (
      .clk(clk),
      .reset_n(reset_n),
      .start(frame_start),
      .update(link_payload),
      .check(link_crc),
      .word(link_word[16*lane +: 16]),
      .error(crc_error[lane])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      payload_valid <= 1'b0;
    end else begin
      payload_valid <= link_payload;
    end
  end

  always_ff @(posedge clk) begin
    payload_index <= index;
  end

endmodule
