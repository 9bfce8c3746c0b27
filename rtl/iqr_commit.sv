// In-order commit of one carrier's staging words and its push report. The
// carrier's word k lies in bank k mod 4, so we keep for each bank the row of its
// next unwritten word of this carrier and, from the commit index, look at the
// next four words. Commits go into an unreported count that drains one push a
// cycle.
module iqr_commit (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [3:0]  head_write,
  input  logic [3:0]  direct_write,
  output logic        push,
  output logic [7:0]  commit_index,
  output logic [19:0] bank_row
);

  logic [4:0] written_row [4];
  logic [4:0] row_next [4];
  logic [3:0] bank_write;
  logic [3:0] written;
  logic [1:0] extra;
  logic [7:0] next_index;
  logic [7:0] unreported;
  logic [7:0] unreported_next;
  logic [7:0] unreported_reset;
  logic       ahead;
  logic [1:0] open_bank;
  logic       direct_first;
  logic       pending;

  // Next four words, in bank order from the commit index. The oldest unwritten
  // word holds its bank's queue, so no bank runs more than 17 rows ahead, and a
  // bank row other than the word's own means the word is written.
  always_comb begin
    for (int step = 0; step < 4; step++) begin
      logic [6:0] word_index;
      logic [1:0] bank;

      word_index = commit_index[6:0] + 7'(step);
      bank = word_index[1:0];
      written[step] = (written_row[bank] != word_index[6:2]) | head_write[bank];
    end
  end

  always_comb begin
    if (!written[1]) begin
      extra = 2'd0;
    end else if (!written[2]) begin
      extra = 2'd1;
    end else if (!written[3]) begin
      extra = 2'd2;
    end else begin
      extra = 2'd3;
    end
  end

  assign next_index = commit_index + 8'd1 + 8'(extra);

  // Words written straight from the lanes commit in the next cycle, through
  // their bank rows, which keeps the late lane decision out of the counts. Only
  // the push of a direct word right behind this cycle's commits goes out at
  // once, and the ahead flag takes it off the commit that follows.
  assign open_bank = commit_index[1:0] + (written[0] ? 2'd1 + extra : 2'd0);
  assign direct_first = direct_write[open_bank];
  assign pending = (unreported != 8'd0) | (written[0] & ~(ahead & (extra == 2'd0)));

  always_comb begin
    if (written[0] & ahead) begin
      unreported_next = (extra == 2'd0) ? 8'd0 : 8'(extra) - 8'd1;
    end else if (written[0]) begin
      unreported_next = unreported + 8'(extra);
    end else if (unreported != 8'd0) begin
      unreported_next = unreported - 8'd1;
    end else begin
      unreported_next = 8'd0;
    end
  end

  // bank rows, with the late write selecting between sums of the registers
  assign bank_write = head_write | direct_write;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      row_next[bank] = ({5{bank_write[bank]}} & (written_row[bank] + 5'd1))
                     | ({5{~bank_write[bank]}} & written_row[bank]);
    end
  end

  assign bank_row = {written_row[3], written_row[2], written_row[1], written_row[0]};

  // The count's reset is a kit cell in front of its flops. Folded into the count
  // logic, it left D = QN & ~QN on some bits, which a four-state simulation never
  // clears.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_unreported_reset
    AND2x2_ASAP7_75t_R u_reset_gate (
      .A (unreported_next[bit_index]),
      .B (reset_n),
      .Y (unreported_reset[bit_index])
    );
  end

  always_ff @(posedge clk) begin
    unreported <= unreported_reset;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_index <= 8'd0;
      ahead <= 1'b0;
      push <= 1'b0;
      for (int bank = 0; bank < 4; bank++) begin
        written_row[bank] <= 5'd0;
      end
    end else begin
      if (written[0]) begin
        commit_index <= next_index;
      end
      ahead <= direct_first & ~pending;
      push <= pending | direct_first;
      for (int bank = 0; bank < 4; bank++) begin
        written_row[bank] <= row_next[bank];
      end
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

  // a push sent ahead is for the word at the commit index, now written
  assert property (@(posedge clk) disable iff (!reset_n || !reset_applied) !ahead || written[0]);

endmodule
