// Carrier buffer: a 256-word SRAM, a four-word FIFO and the output register
// that drives one carrier stream, 261 words in all. A word from the crossbar goes
// straight into the FIFO while the SRAM is empty, no SRAM read is in flight and
// the FIFO has room. Otherwise it is written to the SRAM, which is read into the
// FIFO in order whenever the write leaves the port free and the FIFO has room
// for every read in flight.
module iqr_carbuf (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        car_ready,
  output logic        car_valid,
  output logic [63:0] car_data,
  output logic        pop,
  output logic        overflow
);

  logic [8:0]  sram_count;
  logic [7:0]  sram_write_addr;
  logic [7:0]  sram_read_addr;
  logic        read_pending;
  logic [63:0] sram_rdata;
  logic        sram_empty;
  logic        sram_full;
  logic        bypass;
  logic        sram_write;
  logic        sram_read;

  logic [2:0]  fifo_count;
  logic [1:0]  fifo_write_ptr;
  logic [1:0]  fifo_read_ptr;
  logic [63:0] fifo_data [4];
  logic [3:0]  fifo_clk;
  logic [63:0] fifo_in;
  logic        fifo_push;
  logic        fifo_pop;
  logic        fifo_has_room;
  logic        fifo_room_for_read;
  logic [2:0]  fifo_count_kept;
  logic [2:0]  fifo_count_popped;

  // write, bypass and read decisions
  // A word is counted by the credit at least one cycle before it arrives, so it
  // finds the SRAM full only when all 261 places are taken.
  assign sram_empty = (sram_count == 9'd0);
  assign sram_full = sram_count[8];
  assign fifo_has_room = !fifo_count[2];
  assign fifo_room_for_read = (fifo_count < 3'd3) || ((fifo_count == 3'd3) && !read_pending);
  assign bypass = in_valid && sram_empty && !read_pending && fifo_has_room;
  assign sram_write = in_valid && !bypass && !sram_full;
  assign overflow = in_valid && !bypass && sram_full;
  assign sram_read = !sram_empty && !sram_write && fifo_room_for_read;

  // SRAM
  iqr_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (sram_write || sram_read),
    .we    (sram_write),
    .addr  (sram_write ? sram_write_addr : sram_read_addr),
    .wdata (in_data),
    .rdata (sram_rdata)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sram_count <= '0;
      sram_write_addr <= '0;
      sram_read_addr <= '0;
      read_pending <= 1'b0;
    end else begin
      sram_count <= sram_count + {8'd0, sram_write} - {8'd0, sram_read};
      sram_write_addr <= sram_write_addr + {7'd0, sram_write};
      sram_read_addr <= sram_read_addr + {7'd0, sram_read};
      read_pending <= sram_read;
    end
  end

  // FIFO
  assign fifo_push = bypass || read_pending;
  assign fifo_in = read_pending ? sram_rdata : in_data;
  assign fifo_pop = (fifo_count != 3'd0) && (!car_valid || car_ready);

  // car_ready arrives late, so the pop only selects between sums formed ahead of it
  assign fifo_count_kept = fifo_count + {2'd0, fifo_push};
  assign fifo_count_popped = fifo_count_kept - 3'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fifo_count <= '0;
      fifo_write_ptr <= '0;
      fifo_read_ptr <= '0;
    end else begin
      fifo_count <= fifo_pop ? fifo_count_popped : fifo_count_kept;
      fifo_write_ptr <= fifo_write_ptr + {1'b0, fifo_push};
      fifo_read_ptr <= fifo_pop ? fifo_read_ptr + 2'd1 : fifo_read_ptr;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_fifo_entry
    logic [63:0] word;

    iqr_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (fifo_push && (fifo_write_ptr == 2'(k))),
      .scan_en   (scan_en),
      .gated_clk (fifo_clk[k])
    );

    always_ff @(posedge fifo_clk[k]) begin
      word <= fifo_in;
    end

    assign fifo_data[k] = word;
  end

  // output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      car_valid <= 1'b0;
    end else begin
      car_valid <= (fifo_count != 3'd0) || (car_valid && !car_ready);
    end
  end

  // The head word is selected by registers alone, a cycle ahead of car_ready, and kept as
  // a net of its own, so that synthesis leaves only the pop's select beside each output
  // register. Merged into the head word's multiplexer, the pop reached the register through
  // a gate beside the FIFO entries, 30 um away (top-16 sign-off, SS: car_ready[1] into
  // g_carbuf[1].u_carbuf/car_data[17], OA211x2 72.0 ps, -0.0135 slack (VIOLATED)).
  (* keep *) logic [63:0] fifo_head;
  assign fifo_head = fifo_data[fifo_read_ptr];

  // A plain enable rather than a clock gate: a gate's enable is due a setup time
  // ahead of its early clock, which car_ready, arriving late, cannot meet.
  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      car_data <= fifo_head;
    end
  end

  // Registered here because car_ready arrives late and the scheduler sits at the centre
  // of the die. The extra cycle only delays returned credit.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pop <= 1'b0;
    end else begin
      pop <= car_valid && car_ready;
    end
  end

endmodule
