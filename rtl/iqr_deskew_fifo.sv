// Deskew FIFO of one lane, DEPTH words in all. The oldest word is kept in a head
// register and the others in a circular store behind it, so the aligner can test
// the head for the marker straight from a flop. A word written into an empty FIFO
// is at the head after the write edge, and the caller reads only while not empty.
module iqr_deskew_fifo #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        flush,
  input  logic        write,
  input  logic [15:0] write_data,
  input  logic        read,
  output logic [15:0] head,
  output logic        empty,
  output logic        full
);

  localparam int STORE_DEPTH = DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(STORE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_SLOT = POINTER_WIDTH'(STORE_DEPTH - 1);
  localparam logic [POINTER_WIDTH-1:0] POINTER_ONE = POINTER_WIDTH'(1);
  localparam logic [COUNT_WIDTH-1:0] COUNT_ONE = COUNT_WIDTH'(1);
  localparam logic [COUNT_WIDTH-1:0] COUNT_FULL = COUNT_WIDTH'(DEPTH);

  logic [15:0] store [STORE_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0] count;
  logic single;
  logic head_from_input;
  logic head_from_store;
  logic store_write;

  // occupancy
  assign empty = count == '0;
  assign single = count == COUNT_ONE;
  assign full = count == COUNT_FULL;

  // head refill
  assign head_from_input = write && (empty || (read && single));
  assign head_from_store = read && !single;
  assign store_write = write && !head_from_input;

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (write && !read) begin
        count <= count + COUNT_ONE;
      end else if (read && !write) begin
        count <= count - COUNT_ONE;
      end
      if (store_write) begin
        write_pointer <= (write_pointer == LAST_SLOT) ? '0 : write_pointer + POINTER_ONE;
      end
      if (head_from_store) begin
        read_pointer <= (read_pointer == LAST_SLOT) ? '0 : read_pointer + POINTER_ONE;
      end
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (head_from_input) begin
      head <= write_data;
    end else if (head_from_store) begin
      head <= store[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (store_write) begin
      store[write_pointer] <= write_data;
    end
  end

endmodule
