// Write queue of one staging bank, 16 words of carrier and data in word order.
// Words queued in a cycle wait one cycle in the staging unit's arrival registers
// and are stored in the next, so the late queue decision only reaches flops. The
// head is the oldest stored word or, with none stored, the oldest arrival.
module iqr_write_queue (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [2:0]   enqueue,
  input  logic [8:0]   arrival_carrier,
  input  logic [191:0] arrival_data,
  input  logic         dequeue,
  output logic [4:0]   count,
  output logic [2:0]   head_carrier,
  output logic [63:0]  head_data
);

  logic [2:0]  arriving;
  logic [1:0]  position [3];
  logic [1:0]  arriving_count;
  logic [1:0]  enqueue_count;
  logic [15:0] tail;
  logic [15:0] head;
  logic [3:0]  tail_group;
  logic [3:0]  group_load [3];
  logic [15:0] load [3];
  logic [66:0] arrival_entry [3];
  logic [66:0] group_entry [4];
  logic [66:0] entry [16];
  logic [66:0] stored_head;
  logic [66:0] arrival_head;
  logic        stored_empty;
  logic [4:0]  remaining;
  logic [3:0]  count_select;
  logic [4:0]  count_next;

  // lanes queued at the last edge, now in the arrival registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arriving <= 3'd0;
    end else begin
      arriving <= enqueue;
    end
  end

  // arrival positions behind the tail
  assign position[0] = 2'd0;
  assign position[1] = {1'b0, arriving[0]};
  assign position[2] = {1'b0, arriving[0]} + {1'b0, arriving[1]};
  assign arriving_count = position[2] + {1'b0, arriving[2]};
  assign enqueue_count = 2'({1'b0, enqueue[0]}) + 2'({1'b0, enqueue[1]}) + 2'({1'b0, enqueue[2]});

  assign tail_group = tail[3:0] | tail[7:4] | tail[11:8] | tail[15:12];

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    logic [15:0] slot;
    logic [3:0]  group;

    assign slot = (tail << position[lane]) | (tail >> (5'd16 - 5'(position[lane])));
    assign group = (tail_group << position[lane]) | (tail_group >> (3'd4 - 3'(position[lane])));
    assign load[lane] = arriving[lane] ? slot : 16'd0;
    assign group_load[lane] = arriving[lane] ? group : 4'd0;
    assign arrival_entry[lane] = {arrival_carrier[3*lane +: 3], arrival_data[64*lane +: 64]};
  end

  // Three consecutive entries lie in different groups of entry index mod 4, so
  // one lane multiplexer per group serves its four entries.
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_entry[group] = ({67{group_load[0][group]}} & arrival_entry[0])
                         | ({67{group_load[1][group]}} & arrival_entry[1])
                         | ({67{group_load[2][group]}} & arrival_entry[2]);
    end
  end

  // entries
  for (genvar index = 0; index < 16; index++) begin : g_entry
    logic        entry_clk;
    logic [66:0] stored;

    iqr_clock_gate u_gate (
      .clk       (clk),
      .enable    (load[0][index] | load[1][index] | load[2][index]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= group_entry[index % 4];
    end

    assign entry[index] = stored;
  end

  // head word
  always_comb begin
    stored_head = '0;
    for (int index = 0; index < 16; index++) begin
      stored_head = stored_head | ({67{head[index]}} & entry[index]);
    end
  end

  always_comb begin
    if (arriving[0]) begin
      arrival_head = arrival_entry[0];
    end else if (arriving[1]) begin
      arrival_head = arrival_entry[1];
    end else begin
      arrival_head = arrival_entry[2];
    end
  end

  // Head and tail meet with nothing stored or with all 16 entries stored, and
  // a full store leaves no room for arrivals.
  assign stored_empty = (|(head & tail)) & (count != 5'd16);

  assign head_carrier = stored_empty ? arrival_head[66:64] : stored_head[66:64];
  assign head_data = stored_empty ? arrival_head[63:0] : stored_head[63:0];

  // pointers, with the late word count selecting among sums of the registers
  assign remaining = count - 5'(dequeue);
  assign count_select = 4'd1 << enqueue_count;
  assign count_next = ({5{count_select[0]}} & remaining)
                    | ({5{count_select[1]}} & (remaining + 5'd1))
                    | ({5{count_select[2]}} & (remaining + 5'd2))
                    | ({5{count_select[3]}} & (remaining + 5'd3));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail <= 16'd1;
      head <= 16'd1;
      count <= 5'd0;
    end else begin
      tail <= (tail << arriving_count) | (tail >> (5'd16 - 5'(arriving_count)));
      if (dequeue) begin
        head <= {head[14:0], head[15]};
      end
      count <= count_next;
    end
  end

  // Checks wait for an edge with reset_n low, as in the scheduler. The initial
  // value is for simulation only.
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_applied <= 1'b1;
    end
  end

  // The staging unit checks room before it queues a word.
  assert property (@(posedge clk) disable iff (!reset_n || !reset_applied) 6'(count) + 6'(enqueue_count) <= 6'd16);
  assert property (@(posedge clk) disable iff (!reset_n || !reset_applied) !dequeue || count != 5'd0);

endmodule
