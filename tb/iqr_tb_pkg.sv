// Types and functions of the IQR testbench
`timescale 1ns/1ps

package iqr_tb_pkg;

  localparam logic [15:0] MARKER = 16'hA5F0;
  localparam int RING_LATENCY = 31;
  localparam int NODE_DELAY = 6;

  // Scoreboard segment kinds. A fixed segment must arrive whole. A prefix
  // segment may stop early and then send nothing more. Of a pair of choice
  // segments exactly one arrives, whole. A lossy segment may miss single words.
  // A suffix segment may miss its first words and then arrives whole.
  localparam int SEG_FIXED  = 0;
  localparam int SEG_PREFIX = 1;
  localparam int SEG_CHOICE = 2;
  localparam int SEG_LOSSY  = 3;
  localparam int SEG_SUFFIX = 4;

  // What the link does with a frame
  localparam int FATE_AUTO    = 0;
  localparam int FATE_DELIVER = 1;
  localparam int FATE_DROP    = 2;

  // One frame as the link reads it, positions 0 to P + 1 of each lane
  class Frame;
    int        id;
    int        link;
    bit        narrow;
    int        payload_words;
    bit [15:0] word [4][258];
    int        fate;
    int        positions;
    bit        crc_read;
    bit        lock_loss_after;
    int        kind;
    bit [7:0]  lossy_mask;
    int        markers_seen;
    longint    marker_edge;
    longint    plan_edge;
    bit        started;

    function new();
      id = 0;
      link = 0;
      narrow = 0;
      payload_words = 256;
      fate = FATE_AUTO;
      positions = -1;
      crc_read = 1;
      lock_loss_after = 0;
      kind = SEG_FIXED;
      lossy_mask = 0;
      markers_seen = 0;
      marker_edge = 0;
      plan_edge = 0;
      started = 0;
    endfunction
  endclass

  // One ring transaction or raw run of bytes
  class Txn;
    bit [7:0] bytes [$];
    int       gap;
    longint   start_edge;
    longint   first_edge;
    bit       sent;
    bit       done;
    bit       allow_cut;
    bit       expect_none;
    int       map_link;
    bit [7:0] resp [$];

    function new();
      gap = 4;
      start_edge = 0;
      first_edge = 0;
      sent = 0;
      done = 0;
      allow_cut = 0;
      expect_none = 0;
      map_link = -1;
    endfunction

    function bit [7:0] status();
      return (resp.size() > 10) ? resp[10] : 8'hEE;
    endfunction

    function bit [63:0] wdata();
      bit [63:0] value;
      value = 0;
      for (int i = 0; i < 8; i++)
        if (bytes.size() > i + 2)
          value[8*i +: 8] = bytes[i + 2];
      return value;
    endfunction

    function bit [63:0] rdata();
      bit [63:0] value;
      value = 0;
      for (int i = 0; i < 8; i++)
        if (resp.size() > i + 2)
          value[8*i +: 8] = resp[i + 2];
      return value;
    endfunction
  endclass

  // CRC-16/CCITT-FALSE step over one word, most significant bit first
  function automatic logic [15:0] crc16_word(logic [15:0] crc, logic [15:0] data);
    logic feedback;
    for (int i = 15; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

endpackage
