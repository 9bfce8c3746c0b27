// Four-state check: control outputs stay 0 or 1 from reset release on
`timescale 1ps / 1ps

module iqr_xcheck_tb;

`ifdef XCHECK_LINK
  localparam int LINKS = 1;
  localparam int FIRST_LINK_HOP = 0;
`else
  localparam int LINKS = 4;
  localparam int FIRST_LINK_HOP = 1;
`endif
  localparam int LANES = 4 * LINKS;
  localparam int CLK_PERIOD = 1000;
  localparam int RING_PERIOD = 10000;
  localparam int RESET_LENGTH = 50000;
  localparam int PAYLOAD_WORDS = 256;
  localparam int FRAME_WORDS = PAYLOAD_WORDS + 2;
  localparam int TRAFFIC_CYCLES = 3 * FRAME_WORDS;
  localparam int DRAIN_CYCLES = 400;
  localparam int SETTLE_CYCLES = 3;
  localparam int REPORT_LIMIT = 20;
  localparam logic [15:0] MARKER = 16'hA5F0;

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_MAP = 2'd2;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
  localparam logic [7:0] ADDRESS_PAGE = 8'h01;
  localparam logic [63:0] CREDIT_LIMIT = 64'd261;
  // Slot 8r+e of every row goes to carrier e, so all eight carriers get 64 slots a frame.
  localparam logic [63:0] MAP_ROW = 64'h8786_8584_8382_8180;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_drive = 1'b0;
  wire ring_rst_n;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(RING_PERIOD / 4);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

`ifdef XCHECK_BAD_RING_RESET
  // Bad input: ring_rst_n is left unconnected.
  assign ring_rst_n = 1'bz;
`else
  assign ring_rst_n = ring_rst_drive;
`endif

  // Stimulus
  logic [64*LINKS-1:0] lane_data = '0;
  logic [4*LINKS-1:0] lane_valid = '0;
  logic [7:0] ring_in_data = 8'h00;
  logic ring_in_valid = 1'b0;
  logic scan_en = 1'b0;

  wire [7:0] ring_out_data;
  wire ring_out_valid;

`ifdef XCHECK_LINK
  logic [1:0] sched_grant_valid = '0;
  logic [5:0] sched_grant_carrier = '0;
  wire [127:0] rd_data;
  wire [1:0] rd_valid;
  wire [5:0] rd_carrier;
  wire [7:0] sched_push;
  wire [3:0] sched_bank_busy;
  wire [3:0] scan_out;

  iqr_link dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .scan_en             (scan_en),
    .scan_in             (4'b0000),
    .scan_out            (scan_out),
    .lane_data           (lane_data),
    .lane_valid          (lane_valid),
    .rd_data             (rd_data),
    .rd_valid            (rd_valid),
    .rd_carrier          (rd_carrier),
    .sched_push          (sched_push),
    .sched_bank_busy     (sched_bank_busy),
    .sched_grant_valid   (sched_grant_valid),
    .sched_grant_carrier (sched_grant_carrier),
    .ring_in_data        (ring_in_data),
    .ring_in_valid       (ring_in_valid),
    .ring_out_data       (ring_out_data),
    .ring_out_valid      (ring_out_valid)
  );
`else
  logic [7:0] car_ready = '0;
  wire [511:0] car_data;
  wire [7:0] car_valid;
  wire [19:0] scan_out;

  iqr_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .lane_data      (lane_data),
    .lane_valid     (lane_valid),
    .car_data       (car_data),
    .car_valid      (car_valid),
    .car_ready      (car_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );
`endif

  // Unknown checks
  int unknown_count = 0;
  int clk_checked = 0;
  int ring_checked = 0;
  int clk_since_release = 0;
  int ring_since_release = 0;

  // One entry per checked output, in the order of the calls below
  localparam int OUTPUTS = 18;
  string output_name [OUTPUTS];
  int output_unknown [OUTPUTS];
  longint output_first [OUTPUTS];

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      output_name[index] = "";
      output_unknown[index] = 0;
      output_first[index] = 0;
    end
  end

  task automatic expect_known(input int index, input string name, input logic [7:0] value);
    output_name[index] = name;
    if ((^value) === 1'bx) begin
      unknown_count++;
      if (output_unknown[index] == 0) begin
        output_first[index] = $time;
      end
      output_unknown[index]++;
      if (unknown_count <= REPORT_LIMIT) begin
        $display("xcheck: %0t ps  %s = %b", $time, name, value);
      end
    end
  endtask

  // The internal reset follows the port on the second edge, and outputs one register later.
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      clk_since_release++;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_drive === 1'b1) begin
      ring_since_release++;
    end
  end

  always @(negedge clk) begin
    if (clk_since_release >= SETTLE_CYCLES && ring_since_release >= SETTLE_CYCLES) begin
      clk_checked++;
`ifdef XCHECK_LINK
      expect_known(0, "rd_valid", rd_valid);
      expect_known(1, "sched_push", sched_push);
      expect_known(2, "sched_bank_busy", sched_bank_busy);
`else
      expect_known(0, "car_valid", car_valid);
      expect_known(1, "u_link0.rd_valid", dut.u_link0.rd_valid);
      expect_known(2, "u_link0.sched_push", dut.u_link0.sched_push);
      expect_known(3, "u_link0.sched_bank_busy", dut.u_link0.sched_bank_busy);
      expect_known(4, "u_link1.rd_valid", dut.u_link1.rd_valid);
      expect_known(5, "u_link1.sched_push", dut.u_link1.sched_push);
      expect_known(6, "u_link1.sched_bank_busy", dut.u_link1.sched_bank_busy);
      expect_known(7, "u_link2.rd_valid", dut.u_link2.rd_valid);
      expect_known(8, "u_link2.sched_push", dut.u_link2.sched_push);
      expect_known(9, "u_link2.sched_bank_busy", dut.u_link2.sched_bank_busy);
      expect_known(10, "u_link3.rd_valid", dut.u_link3.rd_valid);
      expect_known(11, "u_link3.sched_push", dut.u_link3.sched_push);
      expect_known(12, "u_link3.sched_bank_busy", dut.u_link3.sched_bank_busy);
`endif
    end
  end

  always @(negedge ring_clk) begin
    if (clk_since_release >= SETTLE_CYCLES && ring_since_release >= SETTLE_CYCLES) begin
      ring_checked++;
      expect_known(13, "ring_out_valid", ring_out_valid);
`ifndef XCHECK_LINK
      expect_known(14, "u_link0.ring_out_valid", dut.u_link0.ring_out_valid);
      expect_known(15, "u_link1.ring_out_valid", dut.u_link1.ring_out_valid);
      expect_known(16, "u_link2.ring_out_valid", dut.u_link2.ring_out_valid);
      expect_known(17, "u_link3.ring_out_valid", dut.u_link3.ring_out_valid);
`endif
    end
  end

  // Lanes
  // Every lane sends back-to-back frames from the start: a marker, random scrambled
  // payload and the CRC of that payload.
  function automatic logic [15:0] crc16_word(input logic [15:0] crc, input logic [15:0] word);
    logic feedback;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      feedback = crc[15] ^ word[bit_index];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  logic [15:0] lane_crc [LANES];
  logic [15:0] lane_word;
  int frame_position = 0;

  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (frame_position == 0) begin
        lane_word = MARKER;
        lane_crc[lane] = 16'hFFFF;
      end else if (frame_position <= PAYLOAD_WORDS) begin
        lane_word = $urandom;
        lane_crc[lane] = crc16_word(lane_crc[lane], lane_word);
      end else begin
        lane_word = lane_crc[lane];
      end
      lane_data[16*lane +: 16] = lane_word;
    end
    lane_valid = '1;
    frame_position = (frame_position + 1) % FRAME_WORDS;
  end

  // Ring
  int sent = 0;
  int done = 0;
  int refused = 0;
  int unclaimed = 0;

  task automatic ring_send(input logic [2:0] hop, input logic [1:0] op, input logic [7:0] address,
                           input logic [63:0] data);
    logic [7:0] bytes [11];
    bytes[0] = {hop, 3'b000, op};
    bytes[1] = address;
    for (int index = 0; index < 8; index++) begin
      bytes[2 + index] = data[8*index +: 8];
    end
    bytes[10] = 8'h00;
    for (int index = 0; index < 11; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[index];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    repeat (4) @(negedge ring_clk);
    sent++;
  endtask

  int ring_position = 0;
  logic ring_previous_valid = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      ring_position = ring_previous_valid ? ring_position + 1 : 0;
      if (ring_position == 10) begin
        case (ring_out_data)
          8'h01: done++;
          8'h02: refused++;
          default: unclaimed++;
        endcase
      end
    end
    ring_previous_valid = (ring_out_valid === 1'b1);
  end

  // Consumers
  int delivered = 0;

`ifdef XCHECK_LINK
  // Grants in place of the scheduler: one a cycle, ports in turn, carriers round robin
  // among those with reported words, never the same carrier twice in a row.
  int reported [8];
  int last_carrier = 7;
  int grant_port = 0;

  initial begin
    for (int carrier = 0; carrier < 8; carrier++) begin
      reported[carrier] = 0;
    end
  end

  always @(posedge clk) begin
    for (int carrier = 0; carrier < 8; carrier++) begin
      if (sched_push[carrier] === 1'b1) begin
        reported[carrier]++;
      end
    end
    for (int port = 0; port < 2; port++) begin
      if (rd_valid[port] === 1'b1) begin
        delivered++;
      end
    end
  end

  always @(negedge clk) begin
    int choice;
    choice = -1;
    for (int step = 1; step < 8; step++) begin
      if (choice < 0 && reported[(last_carrier + step) % 8] > 0) begin
        choice = (last_carrier + step) % 8;
      end
    end
    sched_grant_valid = '0;
    if (choice >= 0) begin
      sched_grant_valid[grant_port] = 1'b1;
      sched_grant_carrier[3*grant_port +: 3] = choice[2:0];
      reported[choice]--;
      last_carrier = choice;
      grant_port = 1 - grant_port;
    end else begin
      last_carrier = (last_carrier + 1) % 8;
    end
  end
`else
  always @(posedge clk) begin
    for (int carrier = 0; carrier < 8; carrier++) begin
      if (car_valid[carrier] === 1'b1 && car_ready[carrier] === 1'b1) begin
        delivered++;
      end
    end
  end

  always @(negedge clk) begin
    for (int carrier = 0; carrier < 8; carrier++) begin
      car_ready[carrier] = ($urandom % 4) != 0;
    end
  end
`endif

  // Sequence
  int bring_up = 0;

`ifdef XCHECK_BAD_X
  `include "bad_x.svh"

  // Bad input: an unknown is written into one register 100 cycles after bring-up.
  initial begin
    wait (bring_up != 0);
    repeat (100) @(negedge clk);
    force `XCHECK_BAD_X_TARGET = 'x;
    @(negedge clk);
    release `XCHECK_BAD_X_TARGET;
  end
`endif

  initial begin
`ifdef XCHECK_BAD_SHORT_RESET
    // Bad input: rst_n is low for one clk cycle only.
    @(negedge clk);
    @(negedge clk);
    rst_n = 1'b1;
`elsif XCHECK_BAD_NO_CORE_RESET
    // Bad input: rst_n is never asserted.
    rst_n = 1'b1;
`endif
    #(RESET_LENGTH);
    @(negedge ring_clk);
    ring_rst_drive = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2 * SETTLE_CYCLES) @(negedge ring_clk);

    // Bring-up: credit limits in the top, then page 1 of each link's slot map, a page
    // swap and the enable
`ifndef XCHECK_LINK
    for (int carrier = 0; carrier < 8; carrier++) begin
      ring_send(3'd0, OP_WRITE, carrier[7:0], CREDIT_LIMIT);
    end
`endif
    for (int link = 0; link < LINKS; link++) begin
      for (int row = 0; row < 64; row++) begin
        ring_send(FIRST_LINK_HOP + link, OP_MAP, 8'h40 | row[7:0], MAP_ROW);
      end
      ring_send(FIRST_LINK_HOP + link, OP_WRITE, ADDRESS_PAGE, 64'd1);
      ring_send(FIRST_LINK_HOP + link, OP_WRITE, ADDRESS_CONTROL, 64'd1);
    end
    bring_up = $time;

    repeat (TRAFFIC_CYCLES) @(negedge clk);
    repeat (DRAIN_CYCLES) @(negedge clk);

    $display("xcheck: %0d clk and %0d ring_clk cycles checked, %0d unknown", clk_checked,
             ring_checked, unknown_count);
    $display("xcheck: ring transactions %0d sent, %0d done, %0d refused, %0d unclaimed", sent,
             done, refused, unclaimed);
    $display("xcheck: bring-up ended at %0d ns, %0d words delivered", bring_up / 1000, delivered);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (output_unknown[index] > 0) begin
        $display("xcheck: %s unknown in %0d cycles from %0d ns", output_name[index],
                 output_unknown[index], output_first[index] / 1000);
      end
    end
    if (unknown_count == 0 && clk_checked > 0 && ring_checked > 0 && done == sent && delivered > 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    if (done != sent) begin
      $display("xcheck: bring-up incomplete, the traffic run does not count");
    end
    if (delivered == 0) begin
      $display("xcheck: no word was delivered");
    end
    $display("XCHECK FAIL");
    $fatal(1);
  end

endmodule
