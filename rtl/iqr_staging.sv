// Staging of one link's carrier words. Each carrier has a 128-word queue spread
// over four SRAM banks, with its word k in bank k mod 4 at row 32c + (k/4) mod 32.
// A word that finds its bank idle is written at once, others wait in the bank's
// write queue, and reads granted by the scheduler always take the bank first.
module iqr_staging (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [2:0]   word_valid,
  input  logic [8:0]   word_carrier,
  input  logic [191:0] word_data,
  input  logic [1:0]   sched_grant_valid,
  input  logic [5:0]   sched_grant_carrier,
  output logic [127:0] rd_data,
  output logic [1:0]   rd_valid,
  output logic [5:0]   rd_carrier,
  output logic [7:0]   sched_push,
  output logic [3:0]   sched_bank_busy,
  output logic [1:0]   drop_count,
  output logic [4:0]   queue_peak
);

  // carrier queues
  logic [6:0]  write_index [8];
  logic [3:0]  write_bank [8];
  logic [4:0]  row_next [8];
  logic [7:0]  occupancy [8];
  logic [1:0]  just_accepted [8];
  logic [7:0]  occupancy_next [8];
  logic [6:0]  write_index_next [8];
  logic [2:0]  space [8];
  logic [7:0]  read_index [8];
  logic [7:0]  commit_index [8];
  logic [7:0]  readable;
  logic [1:0]  accepted [8];
  logic [7:0]  read_take;

  // lanes
  logic [2:0]  carrier [3];
  logic [7:0]  carrier_select [3];
  logic [3:0]  base_bank [3];
  logic [4:0]  base_row [3];
  logic [4:0]  base_row_next [3];
  logic [2:0]  base_space [3];
  logic        match01;
  logic        match02;
  logic        match12;
  logic [1:0]  offset [3];
  logic [3:0]  hit [3];
  logic [7:0]  lane_row [3];
  logic [2:0]  lane_space;
  logic [2:0]  room;
  logic [2:0]  accept;
  logic [8:0]  arrival_carrier;
  logic [191:0] arrival_data;

  // banks
  logic [4:0]  queue_count [4];
  logic [3:0]  free [3];
  logic [3:0]  queue_busy;
  logic [3:0]  read_active;
  logic [3:0]  head_write;
  logic [3:0]  direct_ready;
  logic [2:0]  direct_select [4];
  logic [2:0]  head_carrier [4];
  logic [19:0] bank_row [8];
  logic [63:0] head_data [4];
  logic [63:0] bank_rdata [4];

  // read ports
  logic [1:0]  grant_valid;
  logic [5:0]  grant_carrier;
  logic [2:0]  port_carrier [2];
  logic [7:0]  port_index [2];
  logic [1:0]  port_take;
  logic [3:0]  address_select [2];
  logic [7:0]  address_row [2];
  logic [2:0]  address_carrier [2];
  logic [3:0]  sram_select [2];
  logic [2:0]  sram_carrier [2];
  logic [63:0] read_word [2];
  logic [1:0]  data_valid;
  logic [2:0]  data_carrier [2];
  logic [63:0] data_word [2];

  // queue peak
  logic [4:0]  pair_peak [2];
  logic [4:0]  bank_peak;

  function automatic logic [3:0] rotate(input logic [3:0] value, input logic [1:0] amount);
    rotate = (value << amount) | (value >> (3'd4 - 3'(amount)));
  endfunction

  // per-carrier lookups, ready before the lanes arrive
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic [5:0] below;

      write_bank[c] = 4'd1 << write_index[c][1:0];
      row_next[c] = write_index[c][6:2] + 5'd1;
      for (int extra = 0; extra < 6; extra++) begin
        below[extra] = occupancy[c] <= 8'(127 - extra);
      end
      for (int ahead = 0; ahead < 3; ahead++) begin
        space[c][ahead] = below[32'(just_accepted[c]) + ahead];
      end
      readable[c] = commit_index[c] != read_index[c];
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      free[0][bank] = queue_count[bank] <= 5'd15;
      free[1][bank] = queue_count[bank] <= 5'd14;
      free[2][bank] = queue_count[bank] <= 5'd13;
      queue_busy[bank] = queue_count[bank] != 5'd0;
      read_active[bank] = address_select[0][bank] | address_select[1][bank];
      head_write[bank] = queue_busy[bank] & ~read_active[bank];
      direct_ready[bank] = ~queue_busy[bank] & ~read_active[bank];
    end
  end

  // lane lookups
  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    assign carrier[lane] = word_carrier[3*lane +: 3];
    assign carrier_select[lane] = 8'd1 << carrier[lane];
  end

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      base_bank[lane] = '0;
      base_row[lane] = '0;
      base_row_next[lane] = '0;
      base_space[lane] = '0;
      for (int c = 0; c < 8; c++) begin
        base_bank[lane] = base_bank[lane] | ({4{carrier_select[lane][c]}} & write_bank[c]);
        base_row[lane] = base_row[lane] | ({5{carrier_select[lane][c]}} & write_index[c][6:2]);
        base_row_next[lane] = base_row_next[lane] | ({5{carrier_select[lane][c]}} & row_next[c]);
        base_space[lane] = base_space[lane] | ({3{carrier_select[lane][c]}} & space[c]);
      end
    end
  end

  // Lanes of one carrier take consecutive words. Once one of them is dropped
  // every later one is dropped too, so a lane's bank and row can assume that all
  // earlier lanes of its carrier were accepted.
  assign match01 = word_valid[0] & word_valid[1] & (carrier[0] == carrier[1]);
  assign match02 = word_valid[0] & word_valid[2] & (carrier[0] == carrier[2]);
  assign match12 = word_valid[1] & word_valid[2] & (carrier[1] == carrier[2]);

  assign offset[0] = 2'd0;
  assign offset[1] = {1'b0, match01};
  assign offset[2] = {1'b0, match02} + {1'b0, match12};

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      logic carry;

      carry = (offset[lane] == 2'd1 & base_bank[lane][3])
            | (offset[lane] == 2'd2 & (base_bank[lane][2] | base_bank[lane][3]));
      hit[lane] = {4{word_valid[lane]}} & rotate(base_bank[lane], offset[lane]);
      lane_row[lane] = {carrier[lane], carry ? base_row_next[lane] : base_row[lane]};
      lane_space[lane] = base_space[lane][offset[lane]];
    end
  end

  // Room in a write queue counts every earlier valid word of the cycle bound for
  // the same bank, accepted or not, which keeps the lanes' decisions parallel.
  assign room[0] = |(hit[0] & free[0]);
  assign room[1] = |(hit[1] & ((~hit[0] & free[0]) | (hit[0] & free[1])));
  assign room[2] = |(hit[2] & ((~hit[0] & ~hit[1] & free[0])
                              | ((hit[0] ^ hit[1]) & free[1])
                              | (hit[0] & hit[1] & free[2])));

  assign accept[0] = lane_space[0] & room[0];
  assign accept[1] = lane_space[1] & room[1] & (~match01 | room[0]);
  assign accept[2] = lane_space[2] & room[2] & (~match02 | room[0]) & (~match12 | room[1]);

  // arrival registers, read by the write queues in the next cycle
  for (genvar lane = 0; lane < 3; lane++) begin : g_arrival
    logic        arrival_clk;
    logic [2:0]  carrier_hold;
    logic [63:0] data_hold;

    iqr_clock_gate u_gate (
      .clk       (clk),
      .enable    (word_valid[lane]),
      .scan_en   (scan_en),
      .gated_clk (arrival_clk)
    );

    always_ff @(posedge arrival_clk) begin
      carrier_hold <= carrier[lane];
      data_hold <= word_data[64*lane +: 64];
    end

    assign arrival_carrier[3*lane +: 3] = carrier_hold;
    assign arrival_data[64*lane +: 64] = data_hold;
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      accepted[c] = 2'({1'b0, accept[0] & carrier_select[0][c]})
                  + 2'({1'b0, accept[1] & carrier_select[1][c]})
                  + 2'({1'b0, accept[2] & carrier_select[2][c]});
    end
  end

  // banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [2:0]  take;
    logic [2:0]  enqueue;
    logic [7:0]  head_row;
    logic [7:0]  read_row;
    logic [7:0]  other_row;
    logic [7:0]  addr;
    logic [63:0] wdata;

    for (genvar lane = 0; lane < 3; lane++) begin : g_take
      assign take[lane] = accept[lane] & hit[lane][bank];
    end

    // the first word goes straight to an idle bank, the rest are queued
    assign direct_select[bank][0] = direct_ready[bank] & take[0];
    assign direct_select[bank][1] = direct_ready[bank] & take[1] & ~take[0];
    assign direct_select[bank][2] = direct_ready[bank] & take[2] & ~take[0] & ~take[1];
    assign enqueue = take & ~direct_select[bank];

    iqr_write_queue u_queue (
      .clk             (clk),
      .reset_n         (reset_n),
      .scan_en         (scan_en),
      .enqueue         (enqueue),
      .arrival_carrier (arrival_carrier),
      .arrival_data    (arrival_data),
      .dequeue         (head_write[bank]),
      .count           (queue_count[bank]),
      .head_carrier    (head_carrier[bank]),
      .head_data       (head_data[bank])
    );

    // The head word is its carrier's oldest unwritten word in this bank, so its
    // row comes from that carrier's commit unit and the queue keeps no row.
    assign head_row = {head_carrier[bank], bank_row[head_carrier[bank]][5*bank +: 5]};

    // SRAM port, with the late lane selects in the last gate
    assign read_row = address_select[0][bank] ? address_row[0] : address_row[1];
    assign other_row = read_active[bank] ? read_row : head_row;

    always_comb begin
      addr = {8{~direct_ready[bank]}} & other_row;
      wdata = {64{queue_busy[bank]}} & head_data[bank];
      for (int lane = 0; lane < 3; lane++) begin
        addr = addr | ({8{direct_select[bank][lane]}} & lane_row[lane]);
        wdata = wdata | ({64{direct_select[bank][lane]}} & word_data[64*lane +: 64]);
      end
    end

    iqr_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (read_active[bank] | queue_busy[bank] | (|take)),
      .we    (~read_active[bank]),
      .addr  (addr),
      .wdata (wdata),
      .rdata (bank_rdata[bank])
    );
  end

  // commit and push
  for (genvar c = 0; c < 8; c++) begin : g_carrier
    logic [3:0] carrier_head_write;
    logic [3:0] carrier_direct_write;

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank_write
      assign carrier_head_write[bank] = head_write[bank] & (head_carrier[bank] == 3'(c));
      assign carrier_direct_write[bank] = |(direct_select[bank]
                                            & {carrier_select[2][c], carrier_select[1][c], carrier_select[0][c]});
    end

    iqr_commit u_commit (
      .clk          (clk),
      .reset_n      (reset_n),
      .head_write   (carrier_head_write),
      .direct_write (carrier_direct_write),
      .push         (sched_push[c]),
      .commit_index (commit_index[c]),
      .bank_row     (bank_row[c])
    );
  end

  // Carrier counts. The words accepted in a cycle reach the occupancy one cycle
  // later, through the just-accepted count, so that no late lane decision feeds an
  // adder. The write index takes the late count through an AND-OR of sums.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic [3:0] count_select;
      logic [7:0] total;

      count_select = 4'd1 << accepted[c];
      write_index_next[c] = ({7{count_select[0]}} & write_index[c])
                          | ({7{count_select[1]}} & (write_index[c] + 7'd1))
                          | ({7{count_select[2]}} & (write_index[c] + 7'd2))
                          | ({7{count_select[3]}} & (write_index[c] + 7'd3));
      total = occupancy[c] + 8'(just_accepted[c]);
      occupancy_next[c] = read_take[c] ? total - 8'd1 : total;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int c = 0; c < 8; c++) begin
        write_index[c] <= 7'd0;
        occupancy[c] <= 8'd0;
        just_accepted[c] <= 2'd0;
        read_index[c] <= 8'd0;
      end
    end else begin
      for (int c = 0; c < 8; c++) begin
        write_index[c] <= write_index_next[c];
        occupancy[c] <= occupancy_next[c];
        just_accepted[c] <= accepted[c];
        read_index[c] <= read_index[c] + 8'(read_take[c]);
      end
    end
  end

  // drops, bank busy and queue peak
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drop_count <= 2'd0;
      sched_bank_busy <= 4'd0;
      pair_peak[0] <= 5'd0;
      pair_peak[1] <= 5'd0;
      bank_peak <= 5'd0;
      queue_peak <= 5'd0;
    end else begin
      drop_count <= 2'({1'b0, word_valid[0] & ~accept[0]})
                  + 2'({1'b0, word_valid[1] & ~accept[1]})
                  + 2'({1'b0, word_valid[2] & ~accept[2]});
      sched_bank_busy <= queue_busy;
      pair_peak[0] <= (queue_count[0] > queue_count[1]) ? queue_count[0] : queue_count[1];
      pair_peak[1] <= (queue_count[2] > queue_count[3]) ? queue_count[2] : queue_count[3];
      bank_peak <= (pair_peak[0] > pair_peak[1]) ? pair_peak[0] : pair_peak[1];
      if (bank_peak > queue_peak) begin
        queue_peak <= bank_peak;
      end
    end
  end

  // grant register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_valid <= 2'd0;
    end else begin
      grant_valid <= sched_grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    grant_carrier <= sched_grant_carrier;
  end

  // Port 1 yields to port 0 on a shared carrier or bank, and a grant without a
  // committed word reads nothing.
  for (genvar port = 0; port < 2; port++) begin : g_grant
    assign port_carrier[port] = grant_carrier[3*port +: 3];
    assign port_index[port] = read_index[port_carrier[port]];
  end

  assign port_take[0] = grant_valid[0] & readable[port_carrier[0]];
  assign port_take[1] = grant_valid[1] & readable[port_carrier[1]]
                      & ~(grant_valid[0] & ((port_carrier[0] == port_carrier[1])
                                            | (port_index[0][1:0] == port_index[1][1:0])));

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      read_take[c] = (port_take[0] & (port_carrier[0] == 3'(c)))
                   | (port_take[1] & (port_carrier[1] == 3'(c)));
    end
  end

  // address, SRAM, data and port registers
  for (genvar port = 0; port < 2; port++) begin : g_port
    logic        data_clk;
    logic        port_clk;
    logic [63:0] data_hold;
    logic [63:0] port_data;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        address_select[port] <= 4'd0;
        address_carrier[port] <= 3'd0;
        sram_select[port] <= 4'd0;
        sram_carrier[port] <= 3'd0;
        data_valid[port] <= 1'b0;
        data_carrier[port] <= 3'd0;
        rd_valid[port] <= 1'b0;
        rd_carrier[3*port +: 3] <= 3'd0;
      end else begin
        address_select[port] <= port_take[port] ? (4'd1 << port_index[port][1:0]) : 4'd0;
        if (port_take[port]) begin
          address_carrier[port] <= port_carrier[port];
        end
        sram_select[port] <= address_select[port];
        sram_carrier[port] <= address_carrier[port];
        data_valid[port] <= |sram_select[port];
        data_carrier[port] <= sram_carrier[port];
        rd_valid[port] <= data_valid[port];
        rd_carrier[3*port +: 3] <= data_carrier[port];
      end
    end

    always_ff @(posedge clk) begin
      address_row[port] <= {port_carrier[port], port_index[port][6:2]};
    end

    always_comb begin
      read_word[port] = '0;
      for (int bank = 0; bank < 4; bank++) begin
        read_word[port] = read_word[port] | ({64{sram_select[port][bank]}} & bank_rdata[bank]);
      end
    end

    iqr_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (|sram_select[port]),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_hold <= read_word[port];
    end

    assign data_word[port] = data_hold;

    iqr_clock_gate u_port_gate (
      .clk       (clk),
      .enable    (data_valid[port]),
      .scan_en   (scan_en),
      .gated_clk (port_clk)
    );

    always_ff @(posedge port_clk) begin
      port_data <= data_word[port];
    end

    assign rd_data[64*port +: 64] = port_data;
  end

endmodule
