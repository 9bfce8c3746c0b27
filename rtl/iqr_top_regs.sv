// Registers of ring node 0: credit limits, occupancy and the drop counters.
// A request from the node is captured, decoded in the next cycle and answered
// with a one-cycle cfg_ack two cycles after cfg_req, when a write also takes
// effect. The credit limits are configuration flops and keep their value
// through rst_n.
module iqr_top_regs (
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
  input  logic [71:0] occupancy,
  input  logic [7:0]  overflow,
  input  logic [7:0]  discarded,
  output logic [71:0] credit_limit
);

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [8:0] CAPACITY = 9'd261;

  logic        request_valid;
  logic [1:0]  request_op;
  logic [7:0]  request_addr;
  logic [2:0]  request_index;
  logic [8:0]  request_value;
  logic        request_value_high;
  logic        is_limit;
  logic        is_occupancy;
  logic        is_drops;
  logic        is_order_drops;
  logic        write_ok;
  logic        read_ok;
  logic        limit_write;
  logic [15:0] read_value;
  logic [7:0]  overflow_q;
  logic [3:0]  overflow_total;
  logic [3:0]  drop_add;
  logic [15:0] buffer_drops;
  logic [16:0] drops_sum;
  logic [7:0]  discarded_q;
  logic [3:0]  discarded_total;
  logic [3:0]  order_add;
  logic [15:0] order_drops;
  logic [16:0] order_sum;

  // request capture
  always_ff @(posedge clk) begin
    if (!reset_n || !config_reset_n) begin
      request_valid <= 1'b0;
      request_op <= '0;
      request_addr <= '0;
      request_value <= '0;
      request_value_high <= 1'b0;
    end else begin
      request_valid <= cfg_req;
      if (cfg_req) begin
        request_op <= cfg_op;
        request_addr <= cfg_addr;
        request_value <= cfg_wdata[8:0];
        request_value_high <= |cfg_wdata[63:9];
      end
    end
  end

  // address decode
  assign request_index = request_addr[2:0];
  assign is_limit = (request_addr[7:3] == 5'b00000);
  assign is_occupancy = (request_addr[7:3] == 5'b00010);
  assign is_drops = (request_addr == 8'h18);
  assign is_order_drops = (request_addr == 8'h19);
  assign write_ok = is_limit && !request_value_high && (request_value <= CAPACITY);
  assign read_ok = is_limit || is_occupancy || is_drops || is_order_drops;
  assign limit_write = request_valid && (request_op == OP_WRITE) && write_ok;

  always_comb begin
    read_value = '0;
    if (is_limit) begin
      read_value = {7'd0, credit_limit[9*request_index +: 9]};
    end else if (is_occupancy) begin
      read_value = {7'd0, occupancy[9*request_index +: 9]};
    end else if (is_drops) begin
      read_value = buffer_drops;
    end else if (is_order_drops) begin
      read_value = order_drops;
    end
  end

  // answer
  always_ff @(posedge clk) begin
    if (!reset_n || !config_reset_n) begin
      cfg_ack <= 1'b0;
      cfg_refused <= 1'b0;
      cfg_rdata[15:0] <= '0;
    end else begin
      cfg_ack <= request_valid;
      if (request_valid) begin
        case (request_op)
          OP_WRITE: cfg_refused <= !write_ok;
          OP_READ:  cfg_refused <= !read_ok;
          default:  cfg_refused <= 1'b1;
        endcase
        cfg_rdata[15:0] <= read_value;
      end
    end
  end

  assign cfg_rdata[63:16] = '0;

  // credit limits
  for (genvar c = 0; c < 8; c++) begin : g_limit
    always_ff @(posedge clk) begin
      if (!config_reset_n) begin
        credit_limit[9*c +: 9] <= '0;
      end else if (limit_write && (request_index == 3'(c))) begin
        credit_limit[9*c +: 9] <= request_value;
      end
    end
  end

  // buffer drop counter, saturating
  always_comb begin
    overflow_total = '0;
    for (int c = 0; c < 8; c++) begin
      overflow_total = overflow_total + {3'd0, overflow_q[c]};
    end
  end

  assign drops_sum = {1'b0, buffer_drops} + {13'd0, drop_add};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      overflow_q <= '0;
      drop_add <= '0;
      buffer_drops <= '0;
    end else begin
      overflow_q <= overflow;
      drop_add <= overflow_total;
      buffer_drops <= drops_sum[16] ? 16'hFFFF : drops_sum[15:0];
    end
  end

  // purge discard counter, saturating
  always_comb begin
    discarded_total = '0;
    for (int r = 0; r < 8; r++) begin
      discarded_total = discarded_total + {3'd0, discarded_q[r]};
    end
  end

  assign order_sum = {1'b0, order_drops} + {13'd0, order_add};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      discarded_q <= '0;
      order_add <= '0;
      order_drops <= '0;
    end else begin
      discarded_q <= discarded;
      order_add <= discarded_total;
      order_drops <= order_sum[16] ? 16'hFFFF : order_sum[15:0];
    end
  end

endmodule
