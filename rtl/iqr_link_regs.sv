// Registers of a link node. A cfg_req is decoded in one cycle and answered with
// cfg_ack in the next, except a slot map write, which holds map_write_valid until
// the slot map has taken the row and is acknowledged after map_write_done.
// Configuration flops are cleared by config_reset_n, the counters by reset_n.
module iqr_link_regs (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        config_reset_n,

  input  logic        cfg_req,
  input  logic [1:0]  cfg_op,
  input  logic [7:0]  cfg_addr,
  input  logic [63:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_refused,
  output logic [63:0] cfg_rdata,

  input  logic        locked,
  input  logic [3:0]  crc_error,
  input  logic        marker_error,
  input  logic        deskew_error,
  input  logic [1:0]  drop_count,
  input  logic [3:0]  half_drop_count,
  input  logic [4:0]  queue_peak,
  input  logic        active_page,
  input  logic        swap_pending,
  input  logic        map_write_done,

  output logic        enable,
  output logic        width,
  output logic        swap_request,
  output logic        map_write_valid,
  output logic [6:0]  map_write_row,
  output logic [63:0] map_write_data
);

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_MAP = 2'd2;

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_PAGE = 8'h01;

  logic transaction_reset_n;
  logic write_control;
  logic write_page;
  logic write_refused;
  logic map_refused;
  logic read_known;
  logic [15:0] read_value;
  logic [15:0] read_data;

  logic [15:0] crc_errors [4];
  logic [15:0] marker_errors;
  logic [15:0] deskew_errors;
  logic [15:0] drops;
  logic [16:0] drops_sum;

  // Decode
  assign write_control = (cfg_addr == ADDR_CONTROL);
  assign write_page = (cfg_addr == ADDR_PAGE);
  assign write_refused = ~(write_control | write_page) | (write_page & cfg_wdata[0] & swap_pending);
  assign map_refused = cfg_addr[7] | (cfg_addr[6] == active_page) | swap_pending;

  always_comb begin
    read_known = 1'b1;
    read_value = 16'h0000;
    case (cfg_addr)
      8'h00: read_value = {14'd0, width, enable};
      8'h01: read_value = {14'd0, swap_pending, active_page};
      8'h02: read_value = {15'd0, locked};
      8'h04: read_value = crc_errors[0];
      8'h05: read_value = crc_errors[1];
      8'h06: read_value = crc_errors[2];
      8'h07: read_value = crc_errors[3];
      8'h08: read_value = marker_errors;
      8'h09: read_value = deskew_errors;
      8'h0A: read_value = drops;
      8'h0B: read_value = {11'd0, queue_peak};
      default: read_known = 1'b0;
    endcase
  end

  // Answer
  assign transaction_reset_n = reset_n & config_reset_n;

  always_ff @(posedge clk) begin
    if (!transaction_reset_n) begin
      cfg_ack <= 1'b0;
      cfg_refused <= 1'b0;
      swap_request <= 1'b0;
      map_write_valid <= 1'b0;
    end else begin
      cfg_ack <= 1'b0;
      swap_request <= 1'b0;
      if (cfg_req) begin
        case (cfg_op)
          OP_WRITE: begin
            cfg_ack <= 1'b1;
            cfg_refused <= write_refused;
            swap_request <= write_page & cfg_wdata[0] & ~swap_pending;
          end
          OP_READ: begin
            cfg_ack <= 1'b1;
            cfg_refused <= ~read_known;
          end
          OP_MAP: begin
            cfg_ack <= map_refused;
            cfg_refused <= map_refused;
            map_write_valid <= ~map_refused;
          end
          default: begin
            cfg_ack <= 1'b1;
            cfg_refused <= 1'b1;
          end
        endcase
      end else if (map_write_valid && map_write_done) begin
        cfg_ack <= 1'b1;
        map_write_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_req && cfg_op == OP_READ) begin
      read_data <= read_value;
    end
  end

  assign cfg_rdata = {48'd0, read_data};
  assign map_write_row = cfg_addr[6:0];
  assign map_write_data = cfg_wdata;

  // Configuration
  always_ff @(posedge clk) begin
    if (!config_reset_n) begin
      enable <= 1'b0;
      width <= 1'b0;
    end else if (cfg_req && cfg_op == OP_WRITE && write_control) begin
      enable <= cfg_wdata[0];
      width <= cfg_wdata[1];
    end
  end

  // Counters
  for (genvar lane = 0; lane < 4; lane++) begin : g_crc
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        crc_errors[lane] <= 16'd0;
      end else if (crc_error[lane] && crc_errors[lane] != 16'hFFFF) begin
        crc_errors[lane] <= crc_errors[lane] + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      marker_errors <= 16'd0;
    end else if (marker_error && marker_errors != 16'hFFFF) begin
      marker_errors <= marker_errors + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      deskew_errors <= 16'd0;
    end else if (deskew_error && deskew_errors != 16'hFFFF) begin
      deskew_errors <= deskew_errors + 16'd1;
    end
  end

  assign drops_sum = {1'b0, drops} + {15'd0, drop_count} + {13'd0, half_drop_count};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drops <= 16'd0;
    end else if (drops_sum[16]) begin
      drops <= 16'hFFFF;
    end else begin
      drops <= drops_sum[15:0];
    end
  end

endmodule
