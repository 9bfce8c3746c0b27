// Self-checking top-level testbench of the IQR block
`timescale 1ns/1ps

module iqr_tb;

  import iqr_tb_pkg::*;

  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_OFFSET_NS = 2.3;
  localparam real RESET_NS = 40.0;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // Ports of the design
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [255:0] lane_data = '0;
  logic [15:0]  lane_valid = '0;
  logic [511:0] car_data;
  logic [7:0]   car_valid;
  logic [7:0]   car_ready = '0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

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
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------

  real    period_ns = 1.0;
  longint cyc = 0;
  longint ring_cyc = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The ring clock is offset so that its edges never meet clk edges
  initial begin
    #(RING_OFFSET_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
    end
  end

  always @(posedge clk)
    cyc <= cyc + 1;

  always @(posedge ring_clk)
    ring_cyc <= ring_cyc + 1;

  // clk edges up to the rising ring_clk edge number e
  function automatic longint ring_edge_clk(longint e);
    real t;
    t = RING_OFFSET_NS + RING_PERIOD_NS / 2.0 + RING_PERIOD_NS * real'(e - 1);
    return longint'($rtoi(t / period_ns + 0.5));
  endfunction

  // The bench lives in a class, so that Verilator compiles its tasks as
  // methods instead of inlining them into one process. Each test of a run
  // gets a bench of its own.
  class Bench;
    // Port values, driven by the module
    logic [255:0] lane_data_drive = '0;
    logic [15:0]  lane_valid_drive = '0;
    logic [7:0]   car_ready_drive = '0;
    logic [7:0]   ring_in_data_drive = '0;
    logic         ring_in_valid_drive = 1'b0;
    logic         rst_n_drive = 1'b0;
    logic         ring_rst_n_drive = 1'b0;
    bit           resets_together = 1;

    // ring_clk starts low, so at time 0 its first falling edge comes after a
    // rising one. A later test of a run skips the falling edge before that.
    longint       ring_side_from = 1;

    // ---------------------------------------------------------------------
    // Verdict
    // ---------------------------------------------------------------------

    string test_name = "workload";
    int    fail_count = 0;
    int    fail_limit = 60;
    int    print_limit = 40;

    function void fail(string message);
      fail_count++;
      if (fail_count <= print_limit)
        $display("BENCH FAIL at %0.1f ns (%s): %s", $realtime, test_name, message);
      if (fail_count == print_limit)
        $display("BENCH FAIL: later failures are not printed");
    endfunction

    function void note(string message);
      $display("[%0.1f ns] %s", $realtime, message);
    endfunction

    function void finish_test();
      if (fail_count == 0)
        note($sformatf("test %s passed", test_name));
      else
        $display("BENCH FAIL: %0d failures in test %s", fail_count, test_name);
    endfunction

    // ---------------------------------------------------------------------
    // Random numbers (own generator, so runs repeat on every simulator)
    // ---------------------------------------------------------------------

    bit [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

    function int unsigned rnd32();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
      return rng_state[47:16];
    endfunction

    function int rnd(int n);
      return int'(rnd32() % n);
    endfunction

    function bit [63:0] rnd64();
      return {rnd32(), rnd32()};
    endfunction

    // ---------------------------------------------------------------------
    // Scoreboard of carrier words
    // ---------------------------------------------------------------------

    bit [63:0] exp_data [8][$];
    int        exp_seg [8][$];
    int        seg_kind [$];
    int        seg_link [$];
    int        seg_total [$];
    int        seg_got [$];
    int        seg_skipped [$];
    int        seg_partner [$];
    bit        seg_flushed [$];
    longint    recv_count [8];
    bit [63:0] recent [8][$];
    longint    last_recv_edge = 0;
    bit        sb_ignore = 0;

    // Lossy words skipped in mid-stream, and the stream index of the first
    longint    lossy_lost [8];
    longint    first_loss [8];

    // Send order of each expected word, for tests that check it across links
    bit        order_on = 0;
    longint    order_sent [8];
    longint    order_last [8];
    longint    order_of [bit [66:0]];

    // Words delivered while the order is checked, and words a purge must discard
    bit        delivered_once [bit [66:0]];
    bit        purged [bit [66:0]];

    // Words of one carrier read by one link while watched, and how many arrived
    bit        watch_on = 0;
    int        watch_carrier = -1;
    int        watch_link = -1;
    bit        watched [bit [66:0]];
    int        watched_got = 0;

    function int new_seg(int kind, int link);
      seg_kind.push_back(kind);
      seg_link.push_back(link);
      seg_total.push_back(0);
      seg_got.push_back(0);
      seg_skipped.push_back(0);
      seg_partner.push_back(-1);
      seg_flushed.push_back(0);
      return seg_kind.size() - 1;
    endfunction

    function void exp_push(int c, bit [63:0] word, int seg);
      if (order_on)
        order_of[{3'(c), word}] = order_sent[c]++;
      if (watch_on && c == watch_carrier && seg_link[seg] == watch_link)
        watched[{3'(c), word}] = 1;
      exp_data[c].push_back(word);
      exp_seg[c].push_back(seg);
      seg_total[seg]++;
    endfunction

    function void exp_pop(int c);
      void'(exp_data[c].pop_front());
      void'(exp_seg[c].pop_front());
    endfunction

    function void sb_receive(int c, bit [63:0] word);
      int s;
      recv_count[c]++;
      last_recv_edge = cyc;
      recent[c].push_back(word);
      if (recent[c].size() > 32)
        void'(recent[c].pop_front());
      if (sb_ignore)
        return;
      if (order_on) begin
        if (delivered_once.exists({3'(c), word}))
          fail($sformatf("carrier %0d word %0d: %h delivered a second time", c, recv_count[c], word));
        delivered_once[{3'(c), word}] = 1;
      end
      if (purged.exists({3'(c), word})) begin
        fail($sformatf("carrier %0d word %0d: %h of a run past the four kept ones reached the DSP",
                       c, recv_count[c], word));
        return;
      end
      if (watched.exists({3'(c), word}))
        watched_got++;
      if (order_on && order_of.exists({3'(c), word})) begin
        if (order_of[{3'(c), word}] < order_last[c])
          fail($sformatf("carrier %0d word %0d: %h was sent %0d words before the word delivered ahead of it",
                         c, recv_count[c], word, order_last[c] - order_of[{3'(c), word}]));
        else
          order_last[c] = order_of[{3'(c), word}];
      end
      forever begin
        if (exp_data[c].size() == 0) begin
          fail($sformatf("carrier %0d: unexpected word %h (word %0d)", c, word, recv_count[c]));
          return;
        end
        s = exp_seg[c][0];
        if (exp_data[c][0] == word) begin
          seg_got[s]++;
          exp_pop(c);
          return;
        end
        case (seg_kind[s])
          SEG_FIXED, SEG_SUFFIX: begin
            // report once, then fall back in step: skip to a matching owed
            // word, or leave the owed words alone for an extra word
            int ahead;
            int back;
            if (seg_kind[s] == SEG_SUFFIX && seg_got[s] == 0) begin
              seg_skipped[s]++;
              exp_pop(c);
              continue;
            end
            ahead = -1;
            back = -1;
            foreach (exp_data[c][i])
              if (ahead < 0 && exp_data[c][i] == word)
                ahead = i;
            foreach (recent[c][i])
              if (i < recent[c].size() - 1 && recent[c][i] == word)
                back = recent[c].size() - 1 - i;
            if (ahead > 0) begin
              fail($sformatf("carrier %0d word %0d: expected %h, got %h, %0d words later; %0d words were lost",
                             c, recv_count[c], exp_data[c][0], word, ahead, ahead));
              for (int i = 0; i <= ahead; i++) begin
                seg_skipped[exp_seg[c][0]]++;
                exp_pop(c);
              end
              seg_skipped[s]--;
              seg_got[s]++;
            end else
              fail($sformatf("carrier %0d word %0d: expected %h, got %h (%s)", c, recv_count[c], exp_data[c][0], word,
                             (back > 0) ? $sformatf("a repeat of the word %0d back", back) : "not an owed word"));
            return;
          end
          SEG_LOSSY: begin
            if (first_loss[c] < 0)
              first_loss[c] = recv_count[c] - 1 + lossy_lost[c];
            lossy_lost[c]++;
            seg_skipped[s]++;
            exp_pop(c);
          end
          default: begin
            while (exp_data[c].size() > 0 && exp_seg[c][0] == s) begin
              seg_skipped[s]++;
              exp_pop(c);
            end
          end
        endcase
      end
    endfunction

    // Words still owed whole
    function int sb_fixed_pending();
      int count;
      count = 0;
      for (int c = 0; c < 8; c++)
        foreach (exp_seg[c][i])
          if (seg_kind[exp_seg[c][i]] == SEG_FIXED)
            count++;
      return count;
    endfunction

    function int sb_pending();
      int count;
      count = 0;
      for (int c = 0; c < 8; c++)
        count += exp_data[c].size();
      return count;
    endfunction

    // rst_n loses every word not yet delivered
    function void sb_flush();
      for (int c = 0; c < 8; c++)
        while (exp_data[c].size() > 0) begin
          seg_flushed[exp_seg[c][0]] = 1;
          exp_pop(c);
        end
      for (int l = 0; l < 4; l++)
        pb_clear(l);
    endfunction

    task sb_drain(int quiet_cycles = 400, int limit_cycles = 40000);
      longint start;
      start = cyc;
      forever begin
        @(negedge clk);
        if (sb_pending() == 0 && cyc - last_recv_edge > 20)
          break;
        if (sb_fixed_pending() == 0 && cyc - last_recv_edge > quiet_cycles)
          break;
        // owed words that have not come in 3000 cycles will not come
        if (cyc - start > 3000 && cyc - last_recv_edge > 3000)
          break;
        if (cyc - start > limit_cycles) begin
          fail($sformatf("carrier words did not drain in %0d cycles (%0d fixed words owed)", limit_cycles, sb_fixed_pending()));
          break;
        end
      end
    endtask

    // Close the books: owed words, choice pairs, drops per link. DROPS counts
    // from the last rst_n, so only segments made since then add to it.
    longint lossy_skipped [4];
    int     seg_reset_base = 0;

    function void sb_final();
      int missing;
      for (int l = 0; l < 4; l++)
        lossy_skipped[l] = 0;
      for (int c = 0; c < 8; c++) begin
        missing = 0;
        while (exp_data[c].size() > 0) begin
          if (seg_kind[exp_seg[c][0]] == SEG_FIXED) begin
            if (missing == 0)
              fail($sformatf("carrier %0d: word %h never arrived (after %0d words)", c, exp_data[c][0], recv_count[c]));
            missing++;
          end
          seg_skipped[exp_seg[c][0]]++;
          exp_pop(c);
        end
        if (missing > 0)
          fail($sformatf("carrier %0d: %0d words missing", c, missing));
      end
      foreach (seg_kind[s]) begin
        if (seg_kind[s] == SEG_LOSSY && s >= seg_reset_base)
          lossy_skipped[seg_link[s]] += seg_skipped[s];
        if (seg_kind[s] == SEG_CHOICE && seg_partner[s] > s && !seg_flushed[s] && !seg_flushed[seg_partner[s]]) begin
          int p;
          bit a_whole, b_whole;
          p = seg_partner[s];
          a_whole = (seg_got[s] == seg_total[s]) && (seg_got[p] == 0);
          b_whole = (seg_got[p] == seg_total[p]) && (seg_got[s] == 0);
          if (!a_whole && !b_whole)
            fail($sformatf("link %0d frame used neither map whole: old map %0d of %0d words, new map %0d of %0d",
                           seg_link[s], seg_got[s], seg_total[s], seg_got[p], seg_total[p]));
        end
      end
    endfunction

    // ---------------------------------------------------------------------
    // Link model: slot maps, pages, pairing of samples, counters
    // ---------------------------------------------------------------------

    bit [63:0] map_mem [4][128];
    bit        map_known [4][128];
    bit [7:0]  map_next [4][512];
    int        page_model [4];
    Txn        swap_req [4];
    bit        model_on [4];
    longint    accept_from [4];
    longint    prefix_until [4];
    Frame      last_frame [4];
    int        last_seg [4];
    bit        pb_have [4][8];
    bit [31:0] pb_value [4][8];
    bit        pb_stale [4][8];
    int        exp_half_drops [4];
    longint    exp_order_drops = 0;
    int        exp_crc [4][4];
    int        exp_marker [4];
    int        exp_deskew_low [4];
    int        exp_deskew_high [4];
    bit [31:0] samples [2][8][$];
    int        frames_delivered [4];

    function void pb_clear(int l);
      for (int c = 0; c < 8; c++) begin
        pb_have[l][c] = 0;
        pb_stale[l][c] = 0;
      end
    endfunction

    function void pb_push(int l, int c, bit [31:0] sample, int seg);
      if (!pb_have[l][c]) begin
        pb_value[l][c] = sample;
        pb_have[l][c] = 1;
      end else begin
        exp_push(c, {sample, pb_value[l][c]}, seg);
        pb_have[l][c] = 0;
      end
    endfunction

    function void counters_clear();
      for (int l = 0; l < 4; l++) begin
        for (int n = 0; n < 4; n++)
          exp_crc[l][n] = 0;
        exp_marker[l] = 0;
        exp_deskew_low[l] = 0;
        exp_deskew_high[l] = 0;
        exp_half_drops[l] = 0;
      end
      exp_order_drops = 0;
    endfunction

    // Samples of a frame read with the map of one page, in slot order per carrier
    function void frame_samples(Frame f, int page, int positions, int alt);
      bit [16383:0] bits;
      bit [63:0]    history;
      bit [15:0]    scrambled;
      int           width;
      int           l;
      bit [7:0]     entry;
      bit [31:0]    sample;
      int           row;
      l = f.link;
      bits = '0;
      for (int c = 0; c < 8; c++)
        samples[alt][c].delete();
      for (int n = 0; n < 4; n++) begin
        history = 0;
        for (int w = 1; w <= positions; w++) begin
          scrambled = f.word[n][w];
          for (int i = 0; i < 16; i++) begin
            bits[64 * (w - 1) + 16 * n + i] = scrambled[i] ^ history[38] ^ history[57];
            history = {history[62:0], scrambled[i]};
          end
        end
      end
      width = f.narrow ? 24 : 32;
      for (int k = 0; k < 512; k++) begin
        if ((k + 1) * width > 64 * positions)
          break;
        row = 64 * page + k / 8;
        if (!map_known[l][row]) begin
          fail($sformatf("bench: link %0d map row %0d used before it was written", l, row));
          map_known[l][row] = 1;
        end
        entry = map_mem[l][row][8 * (k % 8) +: 8];
        if (entry[7]) begin
          if (f.narrow)
            sample = {bits[k * width + 12 +: 12], 4'b0, bits[k * width +: 12], 4'b0};
          else
            sample = bits[k * width +: 32];
          samples[alt][entry[2:0]].push_back(sample);
        end
      end
    endfunction

    function bit frame_crc_ok(Frame f, int n);
      logic [15:0] crc;
      crc = 16'hFFFF;
      for (int w = 1; w <= f.payload_words; w++)
        crc = crc16_word(crc, f.word[n][w]);
      return crc == f.word[n][f.payload_words + 1];
    endfunction

    // The link reads this frame from position 0: which page, which words
    function void deliver_frame(Frame f, int kind);
      int     l;
      int     positions;
      longint read_edge;
      bit     choice;
      int     page_a;
      int     page_b;
      int     seg_main;
      int     seg_lossy;
      int     seg_a;
      int     seg_b;
      bit     same;
      l = f.link;
      positions = (f.positions < 0) ? f.payload_words : f.positions;
      read_edge = f.marker_edge + 2;
      choice = 0;
      page_a = page_model[l];
      page_b = page_a;

      // pending swap: before, inside or after its window of effect
      if (swap_req[l] != null && swap_req[l].sent) begin
        longint t0;
        longint t1;
        t0 = ring_edge_clk(swap_req[l].first_edge + 9 + NODE_DELAY * (l + 1));
        t1 = ring_edge_clk(swap_req[l].first_edge + 10 + NODE_DELAY * (l + 2)) + 3;
        if (trace_frames)
          $display("trace link %0d swap request sent at ring edge %0d: window %0d to %0d", l, swap_req[l].first_edge, t0, t1);
        if (read_edge > t1) begin
          page_model[l] ^= 1;
          page_a = page_model[l];
          page_b = page_a;
          swap_req[l] = null;
        end else if (read_edge >= t0) begin
          choice = 1;
          page_b = page_a ^ 1;
        end
      end

      if (trace_frames)
        $display("trace frame %0d link %0d: read at edge %0d with page %0d%s", f.id, l, read_edge, page_a,
                 choice ? " or the other" : "");

      // a half word left by a frame without its carrier is dropped at this position 0
      for (int c = 0; c < 8; c++)
        if (pb_stale[l][c]) begin
          exp_half_drops[l]++;
          pb_stale[l][c] = 0;
        end

      frame_samples(f, page_a, positions, 0);
      if (choice)
        frame_samples(f, page_b, positions, 1);
      seg_main = new_seg(kind, l);
      seg_lossy = (f.lossy_mask != 0) ? new_seg(SEG_LOSSY, l) : seg_main;
      seg_a = -1;
      seg_b = -1;
      if (choice) begin
        seg_a = new_seg(SEG_CHOICE, l);
        seg_b = new_seg(SEG_CHOICE, l);
        seg_partner[seg_a] = seg_b;
        seg_partner[seg_b] = seg_a;
      end
      for (int c = 0; c < 8; c++) begin
        same = 1;
        if (choice) begin
          if (samples[0][c].size() != samples[1][c].size())
            same = 0;
          else
            foreach (samples[0][c][i])
              if (samples[0][c][i] != samples[1][c][i])
                same = 0;
        end
        if (same) begin
          foreach (samples[0][c][i])
            pb_push(l, c, samples[0][c][i], f.lossy_mask[c] ? seg_lossy : seg_main);
        end else begin
          if (trace_frames)
            $display("trace frame %0d carrier %0d: %0d samples with page %0d, %0d with page %0d", f.id, c,
                     samples[0][c].size(), page_a, samples[1][c].size(), page_b);
          if (pb_have[l][c] || samples[0][c].size() % 2 != 0 || samples[1][c].size() % 2 != 0)
            fail($sformatf("bench: carrier %0d needs an even sample count in a frame of uncertain page", c));
          for (int i = 0; i + 1 < samples[0][c].size(); i += 2)
            exp_push(c, {samples[0][c][i + 1], samples[0][c][i]}, seg_a);
          for (int i = 0; i + 1 < samples[1][c].size(); i += 2)
            exp_push(c, {samples[1][c][i + 1], samples[1][c][i]}, seg_b);
        end
      end

      for (int c = 0; c < 8; c++)
        if (pb_have[l][c] && samples[0][c].size() == 0 && !(choice && samples[1][c].size() != 0)) begin
          pb_have[l][c] = 0;
          pb_stale[l][c] = 1;
        end

      if (f.crc_read && positions == f.payload_words)
        for (int n = 0; n < 4; n++)
          if (!frame_crc_ok(f, n))
            exp_crc[l][n]++;
      if (f.lock_loss_after)
        pb_clear(l);
      last_frame[l] = f;
      last_seg[l] = seg_main;
      frames_delivered[l]++;
      if (log_frames)
        delivered_log[l].push_back(f);
    endfunction

    // Called at the edge that samples the last lane's marker of a frame
    function void frame_started(Frame f, longint e);
      int l;
      int kind;
      bit deliver;
      l = f.link;
      f.started = 1;
      f.marker_edge = e;
      kind = f.kind;
      if (f.fate == FATE_DROP) begin
        if (trace_frames)
          $display("trace frame %0d link %0d: last marker at edge %0d, dropped by the test", f.id, l, e);
        pb_clear(l);
        return;
      end
      if (f.fate == FATE_DELIVER)
        deliver = 1;
      else if (model_on[l] && e >= accept_from[l])
        deliver = 1;
      else if (!model_on[l] && e < prefix_until[l]) begin
        deliver = 1;
        kind = SEG_PREFIX;
        f.lock_loss_after = 1;
      end else
        deliver = 0;
      if (trace_frames)
        $display("trace frame %0d link %0d: last marker at edge %0d, %s", f.id, l, e,
                 deliver ? $sformatf("read (kind %0d), carrier 0 owed %0d words", kind, exp_data[0].size()) : "not read");
      if (!deliver) begin
        pb_clear(l);
        return;
      end
      deliver_frame(f, kind);
    endfunction

    // ---------------------------------------------------------------------
    // Lane side: frame builder and driver
    // ---------------------------------------------------------------------

    bit [15:0] lane_q [16][$];
    Frame      tag_q [16][$];
    Frame      custom_q [4][$];
    Frame      pushed_q [4][$];
    bit        gen_on [4];
    bit        gen_narrow [4];
    bit [7:0]  gen_lossy [4];
    int        gen_left [4];
    longint    hold_until [4];
    longint    pause_at [4][$];
    int        pause_len [4][$];
    int        gap_pct [4];
    int        deskew_depth = 8;
    int        lead_limit = 4;
    int        gap_left [16];
    longint    lane_sent [16];
    longint    lane_hold_until [16];
    longint    lane_pause_at [16];
    int        lane_pause_len [16];
    longint    lane_drop_at [16];
    int        lane_drop_len [16];
    bit        lane_random [4];
    int        next_frame_id = 0;
    longint    win_start = NEVER;
    longint    win_end = NEVER;
    longint    win_bits = 0;
    longint    win_cycles = 0;

    // Scrambled frame of random payload, never showing a marker outside position 0
    function Frame build_frame(int l, bit narrow);
      Frame      f;
      bit        clean;
      bit [63:0] history;
      bit [15:0] data;
      bit [15:0] scrambled;
      logic [15:0] crc;
      f = new();
      f.id = next_frame_id++;
      f.link = l;
      f.narrow = narrow;
      f.payload_words = narrow ? 192 : 256;
      do begin
        clean = 1;
        for (int n = 0; n < 4; n++) begin
          history = 0;
          crc = 16'hFFFF;
          f.word[n][0] = MARKER;
          for (int w = 1; w <= f.payload_words; w++) begin
            data = rnd32();
            for (int i = 0; i < 16; i++) begin
              scrambled[i] = data[i] ^ history[38] ^ history[57];
              history = {history[62:0], scrambled[i]};
            end
            f.word[n][w] = scrambled;
            crc = crc16_word(crc, scrambled);
            if (scrambled == MARKER)
              clean = 0;
          end
          f.word[n][f.payload_words + 1] = crc;
          if (crc == MARKER)
            clean = 0;
        end
      end while (!clean);
      return f;
    endfunction

    function bit [15:0] filler_word();
      bit [15:0] w;
      do
        w = rnd32();
      while (w == MARKER);
      return w;
    endfunction

    function void push_frame(Frame f);
      int base;
      base = 4 * f.link;
      f.plan_edge = cyc + 1 + lane_q[base].size() + gap_left[base];
      foreach (pause_at[f.link][i])
        if (f.plan_edge >= pause_at[f.link][i])
          f.plan_edge += pause_len[f.link][i];
      for (int n = 0; n < 4; n++)
        for (int w = 0; w <= f.payload_words + 1; w++) begin
          lane_q[base + n].push_back(f.word[n][w]);
          tag_q[base + n].push_back((w == 0) ? f : null);
        end
      while (pushed_q[f.link].size() > 0 && pushed_q[f.link][0].started)
        void'(pushed_q[f.link].pop_front());
      pushed_q[f.link].push_back(f);
    endfunction

    function void push_raw(int lane, bit [15:0] word);
      lane_q[lane].push_back(word);
      tag_q[lane].push_back(null);
    endfunction

    function int link_queue_min(int l);
      int size;
      size = lane_q[4 * l].size();
      for (int n = 1; n < 4; n++)
        if (lane_q[4 * l + n].size() < size)
          size = lane_q[4 * l + n].size();
      return size;
    endfunction

    function int link_queue_max(int l);
      int size;
      size = lane_q[4 * l].size();
      for (int n = 1; n < 4; n++)
        if (lane_q[4 * l + n].size() > size)
          size = lane_q[4 * l + n].size();
      return size;
    endfunction

    function void fill_link(int l);
      Frame f;
      while (gen_on[l] && link_queue_min(l) < 300) begin
        if (gen_left[l] == 0) begin
          gen_on[l] = 0;
          break;
        end
        if (custom_q[l].size() > 0)
          f = custom_q[l].pop_front();
        else begin
          f = build_frame(l, gen_narrow[l]);
          f.lossy_mask = gen_lossy[l];
        end
        push_frame(f);
        if (gen_left[l] > 0)
          gen_left[l]--;
      end
    endfunction

    // Lane words for the edge after edge e
    function logic [271:0] drive_lanes(longint e);
      longint       next_edge;
      logic [255:0] data;
      logic [15:0]  valid;
      bit           v;
      bit [15:0]    w;
      Frame         f;
      longint       least;
      next_edge = e + 1;
      if (raw_mode) begin
        if (raw_lanes.size() > 0) begin
          bit [271:0] line;
          line = raw_lanes.pop_front();
          lane_valid_drive = line[271:256];
          lane_data_drive = line[255:0];
        end else begin
          lane_valid_drive = '0;
          lane_data_drive = {8{rnd32()}};
        end
        return {lane_valid_drive, lane_data_drive};
      end
      for (int l = 0; l < 4; l++) begin
        fill_link(l);
        if (pause_at[l].size() > 0 && pause_at[l][0] == next_edge) begin
          for (int n = 0; n < 4; n++)
            gap_left[4 * l + n] += pause_len[l][0];
          void'(pause_at[l].pop_front());
          void'(pause_len[l].pop_front());
        end
        least = lane_sent[4 * l];
        for (int n = 1; n < 4; n++)
          if (lane_sent[4 * l + n] < least)
            least = lane_sent[4 * l + n];
        for (int n = 0; n < 4; n++) begin
          int i;
          i = 4 * l + n;
          v = 0;
          if (lane_pause_at[i] == next_edge) begin
            gap_left[i] += lane_pause_len[i];
            lane_pause_at[i] = NEVER;
          end
          if (lane_drop_at[i] == next_edge) begin
            for (int k = 0; k < lane_drop_len[i] && lane_q[i].size() > 0; k++) begin
              if (tag_q[i][0] != null)
                fail("bench: a dropped lane word is a marker");
              void'(lane_q[i].pop_front());
              void'(tag_q[i].pop_front());
            end
            gap_left[i] += lane_drop_len[i];
            lane_drop_at[i] = NEVER;
          end
          if (gap_left[i] > 0)
            gap_left[i]--;
          else if (lane_random[l])
            v = rnd(4) != 0;
          else if (next_edge >= hold_until[l] && next_edge >= lane_hold_until[i] && lane_q[i].size() > 0) begin
            v = 1;
            if (gap_pct[l] > 0) begin
              if (lane_sent[i] - least >= lead_limit)
                v = 0;
              else if (rnd(100) < gap_pct[l])
                v = 0;
            end
          end
          if (v && lane_random[l]) begin
            w = rnd32();
            if (rnd(6) == 0)
              w = MARKER;
          end else if (v) begin
            w = lane_q[i].pop_front();
            f = tag_q[i].pop_front();
            lane_sent[i]++;
            if (f != null) begin
              f.markers_seen++;
              if (f.markers_seen == 4)
                frame_started(f, next_edge);
            end
          end else begin
            w = rnd32();
            if (rnd(8) == 0)
              w = MARKER;
          end
          data[16 * i +: 16] = w;
          valid[i] = v;
        end
      end
      lane_data_drive = data;
      lane_valid_drive = valid;
      if (next_edge >= win_start && next_edge < win_end) begin
        win_bits += 16 * $countones(valid);
        win_cycles++;
      end
      return {lane_valid_drive, lane_data_drive};
    endfunction

    // Lane words not yet sent are thrown away
    function void lanes_stop(int l);
      gen_on[l] = 0;
      for (int n = 0; n < 4; n++) begin
        lane_q[4 * l + n].delete();
        tag_q[4 * l + n].delete();
        gap_left[4 * l + n] = 0;
      end
      pushed_q[l].delete();
    endfunction

    task wait_lanes_idle(int l);
      while (gen_on[l] || link_queue_max(l) > 0)
        @(negedge clk);
      repeat (4) @(negedge clk);
    endtask

    task run_frames(bit [3:0] links, int count);
      for (int l = 0; l < 4; l++)
        if (links[l]) begin
          gen_left[l] = count;
          gen_on[l] = 1;
        end
      for (int l = 0; l < 4; l++)
        if (links[l])
          wait_lanes_idle(l);
    endtask

    // ---------------------------------------------------------------------
    // Carrier streams: ready, transfers, output checks
    // ---------------------------------------------------------------------

    int        ready_mode [8];      // 0 always, 1 never, 2 random, 3 a quota of words
    int        ready_pct [8];
    int        ready_quota [8];
    int        trace_carrier = -1;
    bit        trace_frames = 0;
    longint    trace_from = 0;
    bit        record_rises = 0;
    bit        checks_on = 0;
    bit        rst_at_edge = 0;
    bit [7:0]  prev_valid = 0;
    bit [7:0]  prev_ready = 0;
    bit [511:0] prev_data = 0;
    bit        prev_checked = 0;
    bit [7:0]  valid_seen = 0;
    longint    rise_edge [8][$];
    bit [63:0] rise_word [8][$];

    function logic [7:0] car_side(longint e);
      bit [7:0] ready_next;
      // outputs after edge e
      if (checks_on) begin
        if ($isunknown(car_valid))
          fail($sformatf("car_valid is unknown: %b", car_valid));
        if (!rst_at_edge && car_valid != 0)
          fail($sformatf("car_valid %b during rst_n", car_valid));
        if (rst_at_edge && prev_checked)
          for (int c = 0; c < 8; c++)
            if (prev_valid[c] && !prev_ready[c]) begin
              if (!car_valid[c])
                fail($sformatf("carrier %0d: car_valid fell without a transfer", c));
              else if (car_data[64 * c +: 64] != prev_data[64 * c +: 64])
                fail($sformatf("carrier %0d: car_data changed from %h to %h while stalled", c,
                               prev_data[64 * c +: 64], car_data[64 * c +: 64]));
            end
        if (record_rises)
          for (int c = 0; c < 8; c++)
            if (car_valid[c] && !(prev_valid[c] && !prev_ready[c])) begin
              rise_edge[c].push_back(e);
              rise_word[c].push_back(car_data[64 * c +: 64]);
            end
        valid_seen |= car_valid;
      end

      // ready for edge e + 1, and the transfers it makes
      for (int c = 0; c < 8; c++)
        case (ready_mode[c])
          0: ready_next[c] = 1'b1;
          1: ready_next[c] = 1'b0;
          3: ready_next[c] = (ready_quota[c] > 0);
          default: ready_next[c] = (rnd(100) < ready_pct[c]);
        endcase
      if (checks_on && rst_n)
        for (int c = 0; c < 8; c++)
          if (car_valid[c] && ready_next[c]) begin
            sb_receive(c, car_data[64 * c +: 64]);
            if (ready_mode[c] == 3)
              ready_quota[c]--;
          end
      if (trace_carrier >= 0 && (car_valid[trace_carrier] || ready_next[trace_carrier]) && e >= trace_from && e < trace_from + 400)
        $display("trace edge %0d carrier %0d: valid %b data %h, ready for the next edge %b",
                 e, trace_carrier, car_valid[trace_carrier], car_data[64 * trace_carrier +: 64], ready_next[trace_carrier]);
      prev_checked = checks_on && rst_at_edge && rst_n;
      prev_valid = car_valid;
      prev_ready = ready_next;
      prev_data = car_data;
      car_ready_drive = ready_next;
      rst_at_edge = rst_n;
      return ready_next;
    endfunction

    // ---------------------------------------------------------------------
    // Register ring master
    // ---------------------------------------------------------------------

    Txn     tx_q [$];
    Txn     tx_cur = null;
    int     tx_index = 0;
    int     tx_idle = 100;
    Txn     sent_q [$];
    bit     ring_checks_on = 0;
    bit     ring_rst_at_edge = 0;
    bit     ring_unexpected_ok = 0;
    bit     rx_active = 0;
    longint rx_start = 0;
    bit [7:0] rx_bytes [$];
    int     ring_unexpected = 0;

    function Txn make_txn(int hop, bit [1:0] op, bit [7:0] addr, bit [63:0] data);
      Txn t;
      t = new();
      t.bytes.push_back({3'(hop), 3'b000, op});
      t.bytes.push_back(addr);
      for (int i = 0; i < 8; i++)
        t.bytes.push_back(data[8 * i +: 8]);
      t.bytes.push_back(8'h00);
      return t;
    endfunction

    function void ring_packet(longint start, bit [7:0] bytes [$]);
      Txn found;
      found = null;
      foreach (sent_q[i])
        if (sent_q[i].first_edge + RING_LATENCY == start)
          found = sent_q[i];
      if (found == null) begin
        ring_unexpected++;
        if (!ring_unexpected_ok)
          fail($sformatf("ring_out: %0d bytes at ring edge %0d belong to no transaction (first %h)", bytes.size(), start, bytes[0]));
        return;
      end
      if (ring_unexpected_ok) begin
        found.resp = bytes;
        found.done = 1;
        return;
      end
      if (found.expect_none)
        fail($sformatf("ring_out: a transaction that no node may forward came out (%0d bytes, first %h)", bytes.size(), bytes[0]));
      if (bytes.size() != found.bytes.size() && !(found.allow_cut && bytes.size() < found.bytes.size()))
        fail($sformatf("ring_out: %0d bytes came out of a run of %0d", bytes.size(), found.bytes.size()));
      found.resp = bytes;
      found.done = 1;
      // a slot map write enters the model when its done answer comes back
      if (found.map_link >= 0 && bytes.size() == 11 && bytes[10] == 8'h01) begin
        map_mem[found.map_link][found.bytes[1][6:0]] = found.wdata();
        map_known[found.map_link][found.bytes[1][6:0]] = 1;
      end
    endfunction

    function void ring_side(longint e);
      // output after ring edge e
      if (ring_checks_on) begin
        if ($isunknown(ring_out_valid))
          fail("ring_out_valid is unknown");
        if (!ring_rst_at_edge && ring_out_valid)
          fail("ring_out_valid high during ring_rst_n");
      end
      if (ring_checks_on && ring_out_valid === 1'b1) begin
        if (!rx_active) begin
          rx_active = 1;
          rx_start = e + 1;
          rx_bytes.delete();
        end
        rx_bytes.push_back(ring_out_data);
      end else if (rx_active) begin
        rx_active = 0;
        ring_packet(rx_start, rx_bytes);
      end
      while (sent_q.size() > 0 && sent_q[0].first_edge + RING_LATENCY + 80 < e)
        void'(sent_q.pop_front());

      // input for ring edge e + 1
      if (tx_cur == null && tx_q.size() > 0 && tx_idle >= tx_q[0].gap && e + 1 >= tx_q[0].start_edge) begin
        tx_cur = tx_q.pop_front();
        tx_cur.first_edge = e + 1;
        tx_cur.sent = 1;
        sent_q.push_back(tx_cur);
        tx_index = 0;
      end
      if (tx_cur != null) begin
        ring_in_valid_drive = 1'b1;
        ring_in_data_drive = tx_cur.bytes[tx_index];
        tx_index++;
        if (tx_index == tx_cur.bytes.size()) begin
          tx_cur = null;
          tx_idle = 0;
        end
      end else begin
        ring_in_valid_drive = 1'b0;
        ring_in_data_drive = rnd32();
        tx_idle++;
      end
      ring_rst_at_edge = ring_rst_n;
    endfunction

    task ring_send(Txn t);
      tx_q.push_back(t);
    endtask

    task ring_wait(Txn t);
      while (!t.done) begin
        if (t.sent && ring_cyc > t.first_edge + RING_LATENCY + t.bytes.size() + 4)
          break;
        @(negedge ring_clk);
      end
    endtask

    function int exp_hop(int node);
      if (node <= 4 || node == 7)
        return 7;
      return node - 5;
    endfunction

    // Checks that hold for every answered transaction
    function void check_resp(Txn t, int node, bit [1:0] op, string what);
      if (!t.done) begin
        fail($sformatf("%s: no answer on ring_out", what));
        return;
      end
      if (t.resp.size() != 11) begin
        fail($sformatf("%s: answer of %0d bytes", what, t.resp.size()));
        return;
      end
      if (t.resp[0][7:5] != 3'(exp_hop(node)))
        fail($sformatf("%s: hop count %0d out, expected %0d", what, t.resp[0][7:5], exp_hop(node)));
      if (t.resp[0][4:0] != t.bytes[0][4:0] || t.resp[1] != t.bytes[1])
        fail($sformatf("%s: header changed to %h %h", what, t.resp[0], t.resp[1]));
      if (!(op == 2'd1 && t.resp[10] == 8'h01))
        for (int i = 2; i < 10; i++)
          if (t.resp[i] != t.bytes[i])
            fail($sformatf("%s: data byte %0d changed from %h to %h", what, i - 2, t.bytes[i], t.resp[i]));
      if (node >= 5 && t.resp[10] != 8'h00)
        fail($sformatf("%s: status %h from a transaction that addressed no node", what, t.resp[10]));
      if (node <= 4 && t.resp[10] != 8'h01 && t.resp[10] != 8'h02)
        fail($sformatf("%s: status %h", what, t.resp[10]));
    endfunction

    task ring_op(int node, bit [1:0] op, bit [7:0] addr, bit [63:0] data,
                           output bit [7:0] status, output bit [63:0] rdata);
      Txn t;
      t = make_txn(node, op, addr, data);
      ring_send(t);
      ring_wait(t);
      check_resp(t, node, op, $sformatf("node %0d op %0d address %h", node, op, addr));
      status = t.status();
      rdata = t.rdata();
    endtask

    task reg_write_status(int node, bit [7:0] addr, bit [63:0] data, bit [7:0] expected);
      bit [7:0]  status;
      bit [63:0] rdata;
      ring_op(node, 2'd0, addr, data, status, rdata);
      if (status != expected)
        fail($sformatf("write of %h to node %0d address %h: status %h, expected %h", data, node, addr, status, expected));
    endtask

    task reg_write(int node, bit [7:0] addr, bit [63:0] data);
      reg_write_status(node, addr, data, 8'h01);
    endtask

    task reg_read(int node, bit [7:0] addr, output bit [63:0] value);
      bit [7:0] status;
      ring_op(node, 2'd1, addr, 64'h0123_4567_89AB_CDEF, status, value);
      if (status != 8'h01)
        fail($sformatf("read of node %0d address %h: status %h", node, addr, status));
    endtask

    task reg_expect(int node, bit [7:0] addr, bit [63:0] expected, string name);
      bit [63:0] value;
      reg_read(node, addr, value);
      if (value != expected)
        fail($sformatf("%s (node %0d address %h) reads %h, expected %h", name, node, addr, value, expected));
    endtask

    // Checks gathered into one burst of transactions
    Txn        check_txn [$];
    int        check_node [$];
    bit [7:0]  check_status [$];
    bit        check_value_on [$];
    bit [63:0] check_value [$];
    string     check_name [$];

    function void queue_check(int node, bit [1:0] op, bit [7:0] addr, bit [63:0] data,
                              bit [7:0] status, bit value_on, bit [63:0] value, string name);
      check_txn.push_back(make_txn(node, op, addr, data));
      check_node.push_back(node);
      check_status.push_back(status);
      check_value_on.push_back(value_on);
      check_value.push_back(value);
      check_name.push_back(name);
    endfunction

    // A read that must answer done with this value
    function void queue_read(int node, bit [7:0] addr, bit [63:0] value, string name);
      queue_check(node, 2'd1, addr, 64'h0123_4567_89AB_CDEF, 8'h01, 1'b1, value, name);
    endfunction

    function void queue_refused(int node, bit [1:0] op, bit [7:0] addr, bit [63:0] data, string name);
      queue_check(node, op, addr, data, 8'h02, 1'b0, 64'h0, name);
    endfunction

    task run_checks();
      Txn list [$];
      list = check_txn;
      ring_batch(list);
      foreach (list[i]) begin
        check_resp(list[i], check_node[i], list[i].bytes[0][1:0], check_name[i]);
        if (list[i].status() != check_status[i])
          fail($sformatf("%s: status %h, expected %h", check_name[i], list[i].status(), check_status[i]));
        else if (check_value_on[i] && list[i].rdata() != check_value[i])
          fail($sformatf("%s reads %h, expected %h", check_name[i], list[i].rdata(), check_value[i]));
      end
      check_txn.delete();
      check_node.delete();
      check_status.delete();
      check_value_on.delete();
      check_value.delete();
      check_name.delete();
    endtask

    // Configuration of a link and the limits as the model has them
    function void queue_config(int l, bit enable, bit narrow, int page, bit pending);
      queue_read(l + 1, 8'h00, {62'b0, narrow, enable}, $sformatf("link %0d CONTROL", l));
      queue_read(l + 1, 8'h01, {62'b0, pending, 1'(page)}, $sformatf("link %0d PAGE", l));
    endfunction

    function void queue_limits();
      for (int c = 0; c < 8; c++)
        queue_read(0, 8'(c), 64'(limit_model[c]), $sformatf("CREDIT_LIMIT%0d", c));
    endfunction

    // Several transactions back to back, then all their answers
    task ring_batch(Txn list [$]);
      foreach (list[i])
        ring_send(list[i]);
      foreach (list[i])
        ring_wait(list[i]);
    endtask

    // ---------------------------------------------------------------------
    // Configuration
    // ---------------------------------------------------------------------

    int limit_model [8];

    function void map_clear(int l);
      for (int k = 0; k < 512; k++)
        map_next[l][k] = {1'b0, 7'(rnd32())};
    endfunction

    function void map_set(int l, int k, int c);
      map_next[l][k] = {1'b1, 4'(rnd32()), 3'(c)};
    endfunction

    // n free slots of link l, drawn at random, go to carrier c
    function void map_spread(int l, int c, int n);
      int k;
      for (int i = 0; i < n; i++) begin
        do
          k = rnd(512);
        while (map_next[l][k][7]);
        map_set(l, k, c);
      end
    endfunction

    function bit [63:0] map_row(int l, int r);
      bit [63:0] value;
      for (int e = 0; e < 8; e++)
        value[8 * e +: 8] = map_next[l][8 * r + e];
      return value;
    endfunction

    // Rows of map_next into one page of several links, repeating refused ones
    task load_maps(bit [3:0] links, int page, bit [63:0] rows = '1);
      Txn  list [$];
      int  list_link [$];
      int  list_row [$];
      bit  done_row [4][64];
      bit  more;
      for (int l = 0; l < 4; l++)
        for (int r = 0; r < 64; r++)
          done_row[l][r] = 0;
      for (int attempt = 0; attempt < 6; attempt++) begin
        list.delete();
        list_link.delete();
        list_row.delete();
        for (int r = 0; r < 64; r++)
          for (int l = 0; l < 4; l++)
            if (links[l] && rows[r] && !done_row[l][r]) begin
              list.push_back(make_txn(l + 1, 2'd2, {1'b0, 1'(page), 6'(r)}, map_row(l, r)));
              list_link.push_back(l);
              list_row.push_back(r);
            end
        if (list.size() == 0)
          break;
        ring_batch(list);
        foreach (list[i]) begin
          check_resp(list[i], list_link[i] + 1, 2'd2, $sformatf("slot map write link %0d row %0d", list_link[i], 64 * page + list_row[i]));
          if (list[i].status() == 8'h01) begin
            done_row[list_link[i]][list_row[i]] = 1;
            map_mem[list_link[i]][64 * page + list_row[i]] = map_row(list_link[i], list_row[i]);
            map_known[list_link[i]][64 * page + list_row[i]] = 1;
          end
        end
      end
      more = 0;
      for (int l = 0; l < 4; l++)
        for (int r = 0; r < 64; r++)
          if (links[l] && rows[r] && !done_row[l][r])
            more = 1;
      if (more) begin
        bit [63:0] value;
        fail($sformatf("slot map rows of page %0d still refused after six attempts (last status %h)", page, list[0].status()));
        for (int l = 0; l < 4; l++)
          if (links[l]) begin
            reg_read(l + 1, 8'h01, value);
            note($sformatf("link %0d PAGE reads %h", l, value));
          end
      end
    endtask

    task write_control(int l, bit enable, bit narrow);
      reg_write(l + 1, 8'h00, {62'b0, narrow, enable});
    endtask

    task write_limit(int c, int limit);
      reg_write(0, 8'(c), 64'(limit));
      limit_model[c] = limit;
    endtask

    task write_limits(int limit);
      Txn list [$];
      for (int c = 0; c < 8; c++) begin
        list.push_back(make_txn(0, 2'd0, 8'(c), 64'(limit)));
        limit_model[c] = limit;
      end
      ring_batch(list);
      foreach (list[i]) begin
        check_resp(list[i], 0, 2'd0, "credit limit write");
        if (list[i].status() != 8'h01)
          fail($sformatf("credit limit %0d write: status %h", i, list[i].status()));
      end
    endtask

    // Swap request; the model learns its window of effect from the launch edge
    task request_swap(int l, longint start_edge = 0);
      Txn t;
      t = make_txn(l + 1, 2'd0, 8'h01, 64'h1);
      t.start_edge = start_edge;
      swap_req[l] = t;
      ring_send(t);
      ring_wait(t);
      if (start_edge > 0 && t.first_edge != start_edge)
        fail($sformatf("bench: link %0d swap request started at ring edge %0d, planned for %0d", l, t.first_edge, start_edge));
      check_resp(t, l + 1, 2'd0, "swap request");
      if (t.status() != 8'h01) begin
        fail($sformatf("link %0d swap request: status %h", l, t.status()));
        if (swap_req[l] == t)
          swap_req[l] = null;
      end
    endtask

    // First ring edge from which a swap request leaves no frame of link l with
    // an uncertain page, for frames back to back from the last one read. The
    // window is widened by a few cycles on each side so that no marker lands on its edge.
    function longint swap_clear_edge(int l, longint from);
      longint length;
      longint t0;
      longint t1;
      longint read_edge;
      length = gen_narrow[l] ? 194 : 258;
      for (longint e = from; e < from + 100; e++) begin
        t0 = ring_edge_clk(e + 9 + NODE_DELAY * (l + 1)) - 4;
        t1 = ring_edge_clk(e + 10 + NODE_DELAY * (l + 2)) + 7;
        read_edge = last_frame[l].marker_edge + 2;
        while (read_edge < t0)
          read_edge += length;
        if (read_edge > t1)
          return e;
      end
      fail($sformatf("bench: no ring edge leaves the frames of link %0d a certain page", l));
      return from;
    endfunction

    task wait_swap_done(int l);
      bit [63:0] value;
      for (int i = 0; i < 40; i++) begin
        reg_read(l + 1, 8'h01, value);
        if (!value[1]) begin
          if (value != 64'(page_model[l]))
            fail($sformatf("link %0d PAGE reads %h after its swap, expected %0d", l, value, page_model[l]));
          return;
        end
      end
      fail($sformatf("link %0d swap still pending", l));
    endtask

    // Inactive page from map_next, swap requested, link on, every limit set. Lanes must be idle.
    task bring_up(bit [3:0] links, bit [3:0] narrow, int limit);
      int page;
      page = -1;
      for (int l = 0; l < 4; l++)
        if (links[l]) begin
          if (page >= 0 && page != (page_model[l] ^ 1))
            fail("bench: links to bring up have different active pages");
          page = page_model[l] ^ 1;
        end
      load_maps(links, page);
      for (int l = 0; l < 4; l++)
        if (links[l]) begin
          request_swap(l);
          write_control(l, 1'b1, narrow[l]);
          gen_narrow[l] = narrow[l];
          model_on[l] = 1;
          accept_from[l] = 0;
        end
      write_limits(limit);
    endtask

    // Every counter of a link against the model
    task check_link_counters(int l, bit check_drops = 1);
      Txn  list [$];
      bit [63:0] value;
      for (int a = 4; a <= 11; a++)
        list.push_back(make_txn(l + 1, 2'd1, 8'(a), 64'h0));
      ring_batch(list);
      foreach (list[i]) begin
        check_resp(list[i], l + 1, 2'd1, $sformatf("link %0d counter read", l));
        if (list[i].status() != 8'h01)
          fail($sformatf("link %0d counter %h: status %h", l, i + 4, list[i].status()));
      end
      for (int n = 0; n < 4; n++) begin
        value = list[n].rdata();
        if (value != 64'(exp_crc[l][n]))
          fail($sformatf("link %0d CRC_ERRORS%0d reads %0d, expected %0d", l, n, value, exp_crc[l][n]));
      end
      value = list[4].rdata();
      if (value != 64'(exp_marker[l]))
        fail($sformatf("link %0d MARKER_ERRORS reads %0d, expected %0d", l, value, exp_marker[l]));
      value = list[5].rdata();
      if (value < 64'(exp_deskew_low[l]) || value > 64'(exp_deskew_high[l]))
        fail($sformatf("link %0d DESKEW_ERRORS reads %0d, expected %0d to %0d", l, value, exp_deskew_low[l], exp_deskew_high[l]));
      value = list[6].rdata();
      if (check_drops && value != 64'(lossy_skipped[l] + exp_half_drops[l]))
        fail($sformatf("link %0d DROPS reads %0d, expected %0d", l, value, lossy_skipped[l] + exp_half_drops[l]));
      value = list[7].rdata();
      if (value > 64'd16)
        fail($sformatf("link %0d QUEUE_PEAK reads %0d, above the 16 entries of a write queue", l, value));
    endtask

    task check_top_counters(bit occupancy_zero = 1);
      Txn list [$];
      for (int c = 0; c < 8; c++)
        list.push_back(make_txn(0, 2'd1, 8'h10 + 8'(c), 64'h0));
      list.push_back(make_txn(0, 2'd1, 8'h18, 64'h0));
      list.push_back(make_txn(0, 2'd1, 8'h19, 64'h0));
      ring_batch(list);
      foreach (list[i]) begin
        check_resp(list[i], 0, 2'd1, "top counter read");
        if (list[i].status() != 8'h01)
          fail($sformatf("top register %h read: status %h", list[i].bytes[1], list[i].status()));
      end
      if (occupancy_zero)
        for (int c = 0; c < 8; c++)
          if (list[c].rdata() != 0)
            fail($sformatf("OCCUPANCY%0d reads %0d after every word was taken", c, list[c].rdata()));
      if (list[8].rdata() != 0)
        fail($sformatf("BUFFER_DROPS reads %0d", list[8].rdata()));
      if (list[9].status() == 8'h01 && list[9].rdata() != 64'(exp_order_drops))
        fail($sformatf("ORDER_DROPS reads %0d, expected %0d", list[9].rdata(), exp_order_drops));
    endtask

    task check_config(int l, bit enable, bit narrow);
      reg_expect(l + 1, 8'h00, {62'b0, narrow, enable}, $sformatf("link %0d CONTROL", l));
    endtask

    // Drain, close the books and read every counter
    task final_checks(bit [3:0] links);
      for (int c = 0; c < 8; c++)
        if (ready_mode[c] == 1)
          ready_mode[c] = 0;
      sb_drain();
      sb_final();
      for (int l = 0; l < 4; l++)
        if (links[l])
          check_link_counters(l);
      check_top_counters();
    endtask

    // ---------------------------------------------------------------------
    // Resets
    // ---------------------------------------------------------------------

    longint core_release_edge = 0;
    longint ring_release_edge = 0;

    function void on_core_reset();
      sb_flush();
      counters_clear();
      seg_reset_base = seg_kind.size();
      for (int l = 0; l < 4; l++) begin
        accept_from[l] = NEVER;
        last_frame[l] = null;
      end
    endfunction

    function void on_core_release(longint e);
      for (int l = 0; l < 4; l++)
        accept_from[l] = e + 3;
    endfunction

    // ring_rst_n stops every link where it stands and resets the configuration
    function void on_ring_reset();
      longint e;
      e = cyc;
      for (int l = 0; l < 4; l++) begin
        if (model_on[l]) begin
          model_on[l] = 0;
          prefix_until[l] = e + 8;
          if (last_frame[l] != null)
            if (last_frame[l].marker_edge + last_frame[l].payload_words + 8 >= e && seg_kind[last_seg[l]] == SEG_FIXED)
              seg_kind[last_seg[l]] = SEG_PREFIX;
          pb_clear(l);
        end
        swap_req[l] = null;
        page_model[l] = 0;
      end
      for (int c = 0; c < 8; c++)
        limit_model[c] = 0;
      foreach (sent_q[i])
        sent_q[i].allow_cut = 1;
      if (tx_cur != null)
        tx_cur.allow_cut = 1;
    endfunction

    // Resets are driven onto the ports by the module, a quarter period after
    // a clock edge. core_fall_edge and ring_fall_edge are the edges before the fall.
    longint core_fall_edge = 0;
    longint ring_fall_edge = 0;

    function int cycles_of(real length_ns, real clock_ns);
      return $rtoi((length_ns + clock_ns - 0.001) / clock_ns);
    endfunction

    task core_reset_assert();
      rst_n_drive = 1'b0;
      @(negedge rst_n);
      core_fall_edge = cyc;
      on_core_reset();
    endtask

    task core_reset_release_after(int cycles);
      while (cyc < core_fall_edge + cycles - 1)
        @(negedge clk);
      rst_n_drive = 1'b1;
      @(posedge rst_n);
      core_release_edge = cyc;
      on_core_release(cyc);
      if (trace_frames)
        $display("trace rst_n low after edge %0d, high after edge %0d", core_fall_edge, core_release_edge);
    endtask

    task core_reset_pulse(real length_ns = RESET_NS);
      core_reset_assert();
      core_reset_release_after(cycles_of(length_ns, period_ns));
    endtask

    task ring_reset_assert();
      ring_rst_n_drive = 1'b0;
      @(negedge ring_rst_n);
      ring_fall_edge = ring_cyc;
      on_ring_reset();
    endtask

    task ring_reset_release_after(int cycles);
      while (ring_cyc < ring_fall_edge + cycles - 1)
        @(negedge ring_clk);
      ring_rst_n_drive = 1'b1;
      @(posedge ring_rst_n);
      ring_release_edge = ring_cyc;
    endtask

    task ring_reset_pulse(real length_ns = RESET_NS);
      ring_reset_assert();
      ring_reset_release_after(cycles_of(length_ns, RING_PERIOD_NS));
    endtask

    // Both resets fall and rise together, on the clk side of the module
    task both_reset_pulse(real length_ns = RESET_NS);
      resets_together = 1;
      rst_n_drive = 1'b0;
      ring_rst_n_drive = 1'b0;
      @(negedge rst_n);
      core_fall_edge = cyc;
      ring_fall_edge = ring_cyc;
      on_core_reset();
      on_ring_reset();
      while (cyc < core_fall_edge + cycles_of(length_ns, period_ns) - 1)
        @(negedge clk);
      rst_n_drive = 1'b1;
      ring_rst_n_drive = 1'b1;
      @(posedge rst_n);
      core_release_edge = cyc;
      ring_release_edge = ring_cyc;
      on_core_release(cyc);
      resets_together = 0;
    endtask

    // ---------------------------------------------------------------------
    // Start-up
    // ---------------------------------------------------------------------

    task init_bench();
      int seed;
      if ($value$plusargs("seed=%d", seed))
        rng_state = rng_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
      for (int l = 0; l < 4; l++) begin
        gen_on[l] = 0;
        gen_narrow[l] = 0;
        gen_lossy[l] = 0;
        gen_left[l] = -1;
        hold_until[l] = 0;
        pause_at[l].delete();
        pause_len[l].delete();
        gap_pct[l] = 0;
        model_on[l] = 0;
        accept_from[l] = NEVER;
        prefix_until[l] = 0;
        page_model[l] = 0;
        swap_req[l] = null;
        last_frame[l] = null;
        last_seg[l] = 0;
        frames_delivered[l] = 0;
        lossy_skipped[l] = 0;
        for (int r = 0; r < 128; r++) begin
          map_known[l][r] = 0;
          map_mem[l][r] = 0;
        end
        pb_clear(l);
      end
      for (int i = 0; i < 16; i++) begin
        gap_left[i] = 0;
        lane_sent[i] = 0;
        lane_hold_until[i] = 0;
        lane_pause_at[i] = NEVER;
        lane_pause_len[i] = 0;
        lane_drop_at[i] = NEVER;
        lane_drop_len[i] = 0;
      end
      for (int l = 0; l < 4; l++)
        lane_random[l] = 0;
      for (int c = 0; c < 8; c++) begin
        ready_mode[c] = 0;
        ready_pct[c] = 100;
        ready_quota[c] = 0;
        recv_count[c] = 0;
        limit_model[c] = 0;
        lossy_lost[c] = 0;
        first_loss[c] = -1;
        order_sent[c] = 0;
        order_last[c] = -1;
      end
      counters_clear();

      // edges counted from this power-up
      last_recv_edge = cyc;
      ring_side_from = ring_cyc + 1;
    endtask

    // Both resets from power-up, then outputs are judged. The 60 ns are
    // counted in falling clk edges: a delay would end on one of them, and
    // which side of it depends on where the test starts.
    task power_up();
      resets_together = 1;
      rst_n_drive = 1'b0;
      ring_rst_n_drive = 1'b0;
      repeat (cycles_of(60.0, period_ns))
        @(negedge clk);
      rst_n_drive = 1'b1;
      ring_rst_n_drive = 1'b1;
      @(posedge rst_n);
      core_release_edge = cyc;
      ring_release_edge = ring_cyc;
      on_core_release(cyc);
      resets_together = 0;
      repeat (4) @(negedge clk);
      checks_on = 1;
      @(negedge ring_clk);
      @(negedge ring_clk);
      ring_checks_on = 1;
      repeat (6) @(negedge ring_clk);
    endtask

    // ---------------------------------------------------------------------
    // Shared steps of the tests
    // ---------------------------------------------------------------------

    Frame delivered_log [4][$];
    bit   log_frames = 0;
    bit   stalls_on = 0;
    bit [271:0] raw_lanes [$];
    bit   raw_mode = 0;

    task wait_cycles(int n);
      repeat (n) @(negedge clk);
    endtask

    task wait_ring_cycles(int n);
      repeat (n) @(negedge ring_clk);
    endtask

    function int reset_cycles();
      return $rtoi((RESET_NS + period_ns - 0.001) / period_ns);
    endfunction

    function real reset_ns();
      return real'(reset_cycles()) * period_ns;
    endfunction

    task start_traffic(bit [3:0] links);
      for (int l = 0; l < 4; l++)
        if (links[l]) begin
          gen_left[l] = -1;
          gen_on[l] = 1;
        end
    endtask

    task stop_traffic(bit [3:0] links);
      for (int l = 0; l < 4; l++)
        if (links[l])
          gen_on[l] = 0;
      for (int l = 0; l < 4; l++)
        if (links[l])
          wait_lanes_idle(l);
    endtask

    // The link leaves lock and hunts again; lanes must be idle
    task relink(int l);
      wait_lanes_idle(l);
      write_control(l, 1'b0, gen_narrow[l]);
      model_on[l] = 0;
      pb_clear(l);
      write_control(l, 1'b1, gen_narrow[l]);
      model_on[l] = 1;
      accept_from[l] = 0;
    endtask

    task link_off(int l);
      wait_lanes_idle(l);
      write_control(l, 1'b0, gen_narrow[l]);
      model_on[l] = 0;
      pb_clear(l);
    endtask

    task link_on(int l, bit narrow);
      write_control(l, 1'b1, narrow);
      gen_narrow[l] = narrow;
      model_on[l] = 1;
      accept_from[l] = 0;
    endtask

    // Frames pushed straight into the lanes, first one held to a known edge
    task push_held(int l, Frame f, int delay = 20);
      @(negedge clk);
      hold_until[l] = cyc + delay;
      push_frame(f);
      f.plan_edge = hold_until[l];
    endtask

    task stall_driver(int first, int last);
      int c;
      while (stalls_on) begin
        wait_cycles(300 + rnd(600));
        if (!stalls_on)
          break;
        c = first + rnd(last - first + 1);
        ready_mode[c] = 1;
        wait_cycles(50 + rnd(250));
        ready_mode[c] = 2;
      end
    endtask

    // The active map of a link back into map_next
    function void map_from_model(int l, int page);
      for (int r = 0; r < 64; r++)
        for (int e = 0; e < 8; e++)
          map_next[l][8 * r + e] = map_mem[l][64 * page + r][8 * e +: 8];
    endfunction

    function string rate_text(int l, int c);
      int slots;
      int frame;
      slots = 0;
      for (int k = 0; k < 512; k++)
        if (map_next[l][k][7] && map_next[l][k][2:0] == 3'(c))
          slots++;
      frame = gen_narrow[l] ? 194 : 258;
      return $sformatf("carrier %0d on link %0d: %0d slots a frame, %0.2f Msps", c, l, slots,
                       1000.0 * real'(slots) / (real'(frame) * period_ns));
    endfunction

    // ---------------------------------------------------------------------
    // workload: every lane valid in every cycle, eight carriers, both widths
    // ---------------------------------------------------------------------

    task test_workload();
      int     frames16;
      int     frames12;
      int     window;
      longint start;
      real    gbps;
      for (int l = 0; l < 4; l++)
        map_clear(l);
      map_spread(0, 0, 126);
      map_spread(0, 1, 64);
      map_spread(1, 2, 124);
      map_spread(1, 3, 8);
      map_spread(2, 4, 94);
      map_spread(2, 5, 48);
      map_spread(3, 6, 90);
      map_spread(3, 7, 24);
      bring_up(4'b1111, 4'b1100, 261);
      for (int c = 0; c < 8; c++) begin
        ready_mode[c] = 2;
        ready_pct[c] = 80;
      end
      for (int c = 0; c < 8; c++)
        note(rate_text(c / 2, c));

      frames16 = 10;
      window = frames16 * 258;
      frames12 = (window + 193) / 194;
      @(negedge clk);
      start = cyc + 20;
      win_start = start;
      win_end = start + window;
      for (int l = 0; l < 4; l++) begin
        hold_until[l] = start;
        gen_left[l] = (l < 2) ? frames16 : frames12;
        gen_on[l] = 1;
      end
      for (int l = 0; l < 4; l++)
        wait_lanes_idle(l);
      final_checks(4'b1111);
      for (int l = 0; l < 4; l++)
        reg_expect(l + 1, 8'h02, 64'h1, $sformatf("link %0d STATUS", l));
      if (win_cycles != window)
        fail($sformatf("bench: window of %0d cycles counted %0d", window, win_cycles));
      if (fail_count == 0) begin
        gbps = real'(win_bits) / (real'(window) * period_ns);
        note($sformatf("%0d lane bits in %0d cycles of %0.3f ns", win_bits, window, period_ns));
        if (gbps == real'($rtoi(gbps)))
          $display("FIGURE lane_gbps %0d", $rtoi(gbps));
        else
          $display("FIGURE lane_gbps %0.3f", gbps);
      end
    endtask

    // ---------------------------------------------------------------------
    // latency: marker to car_valid, uncontended
    // ---------------------------------------------------------------------

    task test_latency();
      int latency;
      int figure;
      for (int l = 0; l < 4; l++)
        map_clear(l);
      map_set(0, 0, 0);
      map_set(0, 1, 0);
      bring_up(4'b0001, 4'b0000, 261);
      record_rises = 1;
      log_frames = 1;
      run_frames(4'b0001, 5);

      note("lane 2 five words behind the others from here on");
      @(negedge clk);
      hold_until[0] = cyc + 20;
      lane_hold_until[2] = cyc + 25;
      run_frames(4'b0001, 4);
      wait_cycles(100);

      figure = -1;
      if (rise_edge[0].size() != delivered_log[0].size())
        fail($sformatf("%0d frames gave %0d words on carrier 0", delivered_log[0].size(), rise_edge[0].size()));
      for (int i = 0; i < delivered_log[0].size() && i < rise_edge[0].size(); i++) begin
        latency = int'(rise_edge[0][i] - delivered_log[0][i].marker_edge);
        note($sformatf("frame %0d: last marker at edge %0d, car_valid after edge %0d, latency %0d",
                       i, delivered_log[0][i].marker_edge, rise_edge[0][i], latency));
        if (i >= 1 && figure < 0)
          figure = latency;
        if (i >= 1 && latency != 20)
          fail($sformatf("frame %0d: marker-to-valid latency %0d, the design gives 20", i, latency));
      end
      final_checks(4'b0001);
      $display("FIGURE marker_latency_cycles %0d", figure);

      // Carriers 21 link words apart at 12 bits. Slots 56c and 56c + 1 make a
      // word alone, 20 edges after the marker plus 21c. Slot 56c + 25 then waits
      // for slots 56c + 26 to 56c + 28, which finish two words in one cycle ten
      // link words later, and the second of them is granted two cycles after the
      // first. Three words a frame move each carrier's banks round in four frames.
      note("each link at 12 bits: per carrier one word alone, then two words finished in one cycle");
      for (int l = 0; l < 4; l++) begin
        map_clear(l);
        for (int c = 0; c < 8; c++) begin
          map_set(l, 56 * c, c);
          map_set(l, 56 * c + 1, c);
          for (int k = 25; k <= 28; k++)
            map_set(l, 56 * c + k, c);
        end
      end
      link_off(0);
      load_maps(4'b0001, page_model[0] ^ 1);
      load_maps(4'b1110, 1);
      for (int l = 0; l < 4; l++) begin
        request_swap(l);
        for (int c = 0; c < 8; c++) begin
          rise_edge[c].delete();
          rise_word[c].delete();
        end
        delivered_log[l].delete();
        link_on(l, 1'b1);
        run_frames(4'(1 << l), 5);
        wait_cycles(100);
        check_carrier_timing(l);
        link_off(l);
      end
      final_checks(4'b1111);

      // Carriers 2 to 4 start a word in link word 6 and finish it in link word 8,
      // carriers 5 to 7 in link words 33 and 35, one word a frame each, so the
      // three words of a link word share a bank. The first goes straight into the
      // SRAM at edge E = marker + 7 + link word, the others wait in the bank's
      // write queue and are written at E + 1 and E + 2. The bank is then busy in
      // the scheduler's input register at E + 2 and E + 3, which holds both back
      // to E + 6, where the round robin takes the second first. Grants at E + 3,
      // E + 6 and E + 7 show on car_valid nine edges later.
      note("each link at 12 bits: three words finished in one cycle and one bank, two of them queued");
      for (int l = 0; l < 4; l++) begin
        map_clear(l);
        for (int j = 0; j < 3; j++) begin
          map_set(l, 13 + j, 2 + j);
          map_set(l, 18 + j, 2 + j);
          map_set(l, 85 + j, 5 + j);
          map_set(l, 90 + j, 5 + j);
        end
      end
      load_maps(4'b0001, page_model[0] ^ 1);
      load_maps(4'b1110, page_model[1] ^ 1);
      for (int l = 0; l < 4; l++) begin
        request_swap(l);
        for (int c = 0; c < 8; c++) begin
          rise_edge[c].delete();
          rise_word[c].delete();
        end
        delivered_log[l].delete();
        link_on(l, 1'b1);
        run_frames(4'(1 << l), 5);
        wait_cycles(100);
        check_queued_timing(l);
        link_off(l);
      end
      final_checks(4'b1111);
    endtask

    // Rises of every carrier against the frames of link l, the first frame,
    // which gains lock, aside
    function void check_carrier_timing(int l);
      int     n;
      longint expected;
      for (int c = 0; c < 8; c++) begin
        if (rise_edge[c].size() != 3 * delivered_log[l].size())
          fail($sformatf("link %0d: %0d frames gave %0d words on carrier %0d", l, delivered_log[l].size(),
                         rise_edge[c].size(), c));
        for (int i = 1; i < delivered_log[l].size(); i++)
          for (int w = 0; w < 3; w++) begin
            n = 3 * i + w;
            expected = delivered_log[l][i].marker_edge + 20 + 21 * c + ((w == 0) ? 0 : 8 + 2 * w);
            if (n < rise_edge[c].size() && rise_edge[c][n] != expected)
              fail($sformatf("link %0d frame %0d carrier %0d word %0d: car_valid after edge %0d, expected %0d",
                             l, i, c, w, rise_edge[c][n], expected));
          end
      end
    endfunction

    // Rises of carriers 2 to 7 against the frames of link l, again without the first
    function void check_queued_timing(int l);
      longint expected;
      int     offsets [3];
      offsets = '{12, 15, 16};
      for (int c = 2; c < 8; c++) begin
        if (rise_edge[c].size() != delivered_log[l].size())
          fail($sformatf("link %0d: %0d frames gave %0d words on carrier %0d", l, delivered_log[l].size(),
                         rise_edge[c].size(), c));
        for (int i = 1; i < delivered_log[l].size() && i < rise_edge[c].size(); i++) begin
          expected = delivered_log[l][i].marker_edge + 7 + ((c < 5) ? 8 : 35) + offsets[(c - 2) % 3];
          if (rise_edge[c][i] != expected)
            fail($sformatf("link %0d frame %0d carrier %0d: car_valid after edge %0d, expected %0d",
                           l, i, c, rise_edge[c][i], expected));
        end
      end
    endfunction

    // ---------------------------------------------------------------------
    // backpressure: credit limits, stalls, the carrier buffer's bypass
    // ---------------------------------------------------------------------

    task pop_words(int c, int count);
      ready_quota[c] = count;
      ready_mode[c] = 3;
      for (int i = 0; i < 5000 && ready_quota[c] > 0; i++)
        @(negedge clk);
      if (ready_quota[c] > 0)
        fail($sformatf("carrier %0d: %0d of %0d words never came", c, ready_quota[c], count));
      ready_mode[c] = 1;
      wait_cycles(40);
    endtask

    task test_backpressure();
      longint taken;
      bit [63:0] value;
      for (int l = 0; l < 4; l++)
        map_clear(l);
      map_spread(0, 0, 32);
      map_spread(0, 1, 32);
      map_spread(1, 2, 32);
      map_spread(1, 3, 126);
      bring_up(4'b0011, 4'b0000, 261);
      write_limit(0, 0);
      write_limit(1, 1);
      write_limit(2, 16);
      for (int c = 0; c < 4; c++)
        ready_mode[c] = 1;
      valid_seen = 0;

      note("Outstanding counts stop exactly at limits 0, 1, 16 and 261");
      run_frames(4'b0011, 5);
      wait_cycles(300);
      reg_expect(0, 8'h10, 64'd0, "OCCUPANCY0 with a limit of 0");
      reg_expect(0, 8'h11, 64'd1, "OCCUPANCY1 with a limit of 1");
      reg_expect(0, 8'h12, 64'd16, "OCCUPANCY2 with a limit of 16");
      reg_expect(0, 8'h13, 64'd261, "OCCUPANCY3 with a limit of 261");
      if (valid_seen[0])
        fail("carrier 0 showed a word with a credit limit of 0");
      if (car_valid[3:1] != 3'b111)
        fail($sformatf("stalled carriers 1 to 3 show car_valid %b", car_valid[3:1]));
      for (int c = 0; c < 4; c++)
        if (recv_count[c] != 0)
          fail($sformatf("carrier %0d moved %0d words with car_ready low", c, recv_count[c]));
      check_link_counters(0);
      check_link_counters(1);

      note("A limit lowered below the outstanding count stops grants until the count falls below it");
      pop_words(3, 61);
      reg_expect(0, 8'h13, 64'd254, "OCCUPANCY3 after 61 pops and 54 new grants");
      pop_words(3, 54);
      reg_expect(0, 8'h13, 64'd200, "OCCUPANCY3 after 115 pops");
      write_limit(3, 16);
      run_frames(4'b0010, 1);
      wait_cycles(200);
      reg_expect(0, 8'h13, 64'd200, "OCCUPANCY3 with limit 16 and new words staged");
      pop_words(3, 50);
      reg_expect(0, 8'h13, 64'd150, "OCCUPANCY3 with limit 16 after 50 more pops");
      pop_words(3, 50);
      reg_expect(0, 8'h13, 64'd100, "OCCUPANCY3 with limit 16 after 100 more pops");
      pop_words(3, 50);
      reg_expect(0, 8'h13, 64'd50, "OCCUPANCY3 with limit 16 after 150 more pops");
      pop_words(3, 34);
      reg_expect(0, 8'h13, 64'd16, "OCCUPANCY3 with limit 16 after 184 more pops");
      pop_words(3, 1);
      wait_cycles(60);
      reg_expect(0, 8'h13, 64'd16, "OCCUPANCY3 refilled to its limit of 16");
      pop_words(3, 20);
      wait_cycles(60);
      reg_expect(0, 8'h13, 64'd16, "OCCUPANCY3 refilled to its limit of 16 again");
      taken = recv_count[3];
      if (taken != 320)
        fail($sformatf("carrier 3 gave %0d words for 320 pops", taken));

      note("Drain, then ready near the carrier rates with stalls; stall sweep on carrier 3");
      write_limit(0, 261);
      write_limit(1, 261);
      write_limit(2, 40);
      write_limit(3, 261);
      for (int c = 0; c < 4; c++)
        ready_mode[c] = 0;
      wait_cycles(600);
      ready_pct[0] = 9;
      ready_pct[1] = 9;
      ready_pct[2] = 9;
      for (int c = 0; c < 3; c++)
        ready_mode[c] = 2;
      start_traffic(4'b0011);
      stalls_on = 1;
      fork
        stall_driver(0, 2);
      join_none
      for (int s = 1; s <= 60; s++) begin
        ready_mode[3] = 1;
        wait_cycles(s);
        ready_mode[3] = 0;
        wait_cycles(4 + rnd(30));
      end
      ready_pct[3] = 31;
      ready_mode[3] = 2;
      for (int i = 0; i < 3; i++) begin
        wait_cycles(500);
        for (int c = 0; c < 8; c++) begin
          reg_read(0, 8'h10 + 8'(c), value);
          if (value > 64'(limit_model[c]))
            fail($sformatf("OCCUPANCY%0d reads %0d above its limit %0d", c, value, limit_model[c]));
        end
      end
      stalls_on = 0;
      stop_traffic(4'b0011);
      wait_cycles(600);
      for (int c = 0; c < 8; c++)
        ready_mode[c] = 0;
      final_checks(4'b0011);
    endtask

    // ---------------------------------------------------------------------
    // ring: addressing, registers, refusals, runs, swaps at every offset
    // ---------------------------------------------------------------------

    task expect_refused(int node, bit [1:0] op, bit [7:0] addr, bit [63:0] data, string what);
      bit [7:0]  status;
      bit [63:0] value;
      ring_op(node, op, addr, data, status, value);
      if (status != 8'h02)
        fail($sformatf("%s: status %h, expected refused (02)", what, status));
    endtask

    // Rows of a swap map: all eight slots to carrier a, to carrier b, or none
    function void swap_map(int l, int a, int b);
      int pick;
      for (int r = 0; r < 64; r++) begin
        pick = rnd(3);
        for (int e = 0; e < 8; e++)
          if (pick == 0)
            map_set(l, 8 * r + e, a);
          else if (pick == 1)
            map_set(l, 8 * r + e, b);
          else
            map_next[l][8 * r + e] = {1'b0, 7'(rnd32())};
      end
    endfunction

    function bit [63:0] swap_row(int a, int b);
      bit [63:0] value;
      int pick;
      pick = rnd(3);
      for (int e = 0; e < 8; e++)
        if (pick == 0)
          value[8 * e +: 8] = {1'b1, 4'(rnd32()), 3'(a)};
        else if (pick == 1)
          value[8 * e +: 8] = {1'b1, 4'(rnd32()), 3'(b)};
        else
          value[8 * e +: 8] = {1'b0, 7'(rnd32())};
      return value;
    endfunction

    // Swap requests with the next marker at each offset after the request (R4).
    // Each request takes two frames: the target frame, whose page is uncertain,
    // and the next one, by which the swap has surely happened. Links 0 and 1
    // share the offsets and reserve the ring in turn.
    longint ring_free_edge = 0;
    Txn     sweep_page_writes [$];
    Txn     sweep_row_writes [$];
    Txn     sweep_live_writes [$];

    task swap_sweep_link(int l, int first_offset, int step);
      Txn     page_write;
      Txn     row_write;
      Frame   target;
      longint marker;
      longint ring_edge;
      longint resolve_marker;
      longint window_end;
      int     delay;
      int     old_page;
      bit     new_page_write;
      bit     row_write_on;
      int     count;
      resolve_marker = cyc - 1000;
      new_page_write = 0;
      count = 0;
      for (int offset = first_offset; offset >= 0; offset -= step) begin
        // a row write behind every second request, alternating between pages
        row_write_on = (count % 2 == 0);
        new_page_write = (count % 4 == 2);
        count++;
        target = null;
        while (target == null) begin
          @(negedge clk);
          foreach (pushed_q[l][i])
            if (target == null && !pushed_q[l][i].started)
              if (pushed_q[l][i].plan_edge >= cyc + offset + 40 && pushed_q[l][i].plan_edge - offset >= resolve_marker + 30)
                target = pushed_q[l][i];
        end
        marker = target.plan_edge;
        ring_edge = ring_cyc + 2;
        if (ring_edge < ring_free_edge)
          ring_edge = ring_free_edge;
        while (ring_edge_clk(ring_edge) < marker - offset)
          ring_edge++;
        ring_free_edge = ring_edge + (row_write_on ? 34 : 19);
        delay = offset - int'(marker - ring_edge_clk(ring_edge));
        if (delay > 0) begin
          pause_at[l].push_back(marker);
          pause_len[l].push_back(delay);
          foreach (pushed_q[l][i])
            if (!pushed_q[l][i].started && pushed_q[l][i].plan_edge >= marker)
              pushed_q[l][i].plan_edge += delay;
        end
        // the model settles the page with the first frame read after the window
        window_end = ring_edge_clk(ring_edge + 10 + NODE_DELAY * (l + 2)) + 3;
        resolve_marker = marker + delay;
        while (resolve_marker + 2 <= window_end)
          resolve_marker += 258;

        // the model learns a write to the old page from its answer, so the
        // next request, which makes that page active again, waits for it
        if (row_write_on && !new_page_write && resolve_marker < ring_edge_clk(ring_edge + 15 + RING_LATENCY + 11) - 140)
          resolve_marker = ring_edge_clk(ring_edge + 15 + RING_LATENCY + 11) - 140;

        if (trace_frames)
          $display("trace sweep link %0d offset %0d: marker %0d, launch at ring edge %0d (clk %0d), pause %0d, settled by %0d",
                   l, offset, marker, ring_edge, ring_edge_clk(ring_edge), delay, resolve_marker);

        // the request, and a write to the page about to go inactive right behind it
        while (ring_cyc < ring_edge - 2)
          @(negedge ring_clk);
        if (swap_req[l] != null)
          fail($sformatf("bench: the previous swap of link %0d is still open in the model", l));
        // Behind it goes a write to the page that goes inactive, refused until
        // the swap, or to the page that goes live, refused always.
        old_page = page_model[l];
        page_write = make_txn(l + 1, 2'd0, 8'h01, 64'h1);
        page_write.start_edge = ring_edge;
        swap_req[l] = page_write;
        ring_send(page_write);
        if (row_write_on && new_page_write) begin
          row_write = make_txn(l + 1, 2'd2, {1'b0, 1'(old_page ^ 1), 6'(rnd(64))},
                               swap_row(4 * l + (old_page ^ 1), 4 * l + (old_page ^ 1) + 2));
          sweep_live_writes.push_back(row_write);
          ring_send(row_write);
        end else if (row_write_on) begin
          row_write = make_txn(l + 1, 2'd2, {1'b0, 1'(old_page), 6'(rnd(64))},
                               swap_row(4 * l + old_page, 4 * l + old_page + 2));
          row_write.map_link = l;
          sweep_row_writes.push_back(row_write);
          ring_send(row_write);
        end
        sweep_page_writes.push_back(page_write);
      end
    endtask

    task swap_sweep(int step);
      int done_rows;
      fork
        swap_sweep_link(0, 257, 2 * step);
        swap_sweep_link(1, 257 - step, 2 * step);
      join
      done_rows = 0;
      foreach (sweep_page_writes[i]) begin
        ring_wait(sweep_page_writes[i]);
        check_resp(sweep_page_writes[i], sweep_page_writes[i].bytes[0][7:5], 2'd0, "swap request");
        if (sweep_page_writes[i].status() != 8'h01)
          fail($sformatf("swap request %0d: status %h", i, sweep_page_writes[i].status()));
        if (sweep_page_writes[i].first_edge != sweep_page_writes[i].start_edge)
          fail("bench: a swap request left later than planned");
      end
      foreach (sweep_row_writes[i]) begin
        ring_wait(sweep_row_writes[i]);
        check_resp(sweep_row_writes[i], sweep_row_writes[i].bytes[0][7:5], 2'd2, "slot map write behind a swap request");
        if (sweep_row_writes[i].status() == 8'h01)
          done_rows++;
      end
      foreach (sweep_live_writes[i]) begin
        ring_wait(sweep_live_writes[i]);
        check_resp(sweep_live_writes[i], sweep_live_writes[i].bytes[0][7:5], 2'd2, "slot map write to the page going live");
        if (sweep_live_writes[i].status() != 8'h02)
          fail($sformatf("slot map write to the page going live behind swap request %0d: status %h, expected refused",
                         i, sweep_live_writes[i].status()));
      end
      note($sformatf("%0d swaps at offsets 257 down to 0 in steps of %0d on links 0 and 1; of the writes to the old page %0d done, %0d refused",
                     sweep_page_writes.size(), step, done_rows, sweep_row_writes.size() - done_rows));
    endtask

    task test_ring();
      bit [63:0] control [4];
      Txn        t;
      Txn        list [$];
      int        limits [8];
      bit [7:0]  top_unknown [$];
      bit [7:0]  link_unknown [$];
      bit [7:0]  link_read_only [$];
      int        step;
      int        busy_nodes [2] = '{0, 2};

      note("Node identity: each link's CONTROL differs, limit 0 is 85");
      for (int l = 0; l < 4; l++) begin
        control[l] = 64'(l);
        queue_check(l + 1, 2'd0, 8'h00, control[l], 8'h01, 1'b0, 64'h0, $sformatf("link %0d CONTROL write", l));
      end
      limit_model[0] = 85;
      queue_check(0, 2'd0, 8'h00, 64'd85, 8'h01, 1'b0, 64'h0, "CREDIT_LIMIT0 write");
      run_checks();

      note("Hop counts 0 to 7, read of address 0; 5 to 7 address no node");
      for (int node = 0; node < 8; node++)
        queue_check(node, 2'd1, 8'h00, 64'hFEDC_BA98_7654_3210, (node < 5) ? 8'h01 : 8'h00, node < 5,
                    (node == 0) ? 64'd85 : (node < 5) ? control[node - 1] : 64'h0, $sformatf("read with hop count %0d", node));
      for (int node = 5; node < 8; node++) begin
        queue_check(node, 2'd0, 8'h00, 64'h3, 8'h00, 1'b0, 64'h0, $sformatf("write with hop count %0d", node));
        queue_check(node, 2'd2, 8'h45, 64'hFFFF_FFFF_FFFF_FFFF, 8'h00, 1'b0, 64'h0, $sformatf("slot map write with hop count %0d", node));
      end
      run_checks();
      queue_read(0, 8'h00, 64'd85, "CREDIT_LIMIT0 after unaddressed writes");
      for (int l = 0; l < 4; l++)
        queue_read(l + 1, 8'h00, control[l], $sformatf("link %0d CONTROL after unaddressed writes", l));
      run_checks();

      note("Credit limits over their range, written and read back in batches");
      limits = '{0, 1, 16, 100, 255, 256, 260, 261};
      for (int round = 0; round < 3; round++) begin
        for (int c = 0; c < 8; c++) begin
          limit_model[c] = limits[(c + 3 * round) % 8];
          queue_check(0, 2'd0, 8'(c), 64'(limit_model[c]), 8'h01, 1'b0, 64'h0, $sformatf("CREDIT_LIMIT%0d write", c));
        end
        queue_limits();
        run_checks();
      end

      // Refusals: limits above 261, unknown and read-only addresses, operation 3,
      // slot map writes to the top, to an active page or with row bit 7 set
      note("Refusals: limits above 261, unknown and read-only addresses, operation 3, slot map writes");
      queue_refused(0, 2'd0, 8'h03, 64'd262, "CREDIT_LIMIT3 write of 262");
      queue_refused(0, 2'd0, 8'h03, 64'd300, "CREDIT_LIMIT3 write of 300");
      queue_refused(0, 2'd0, 8'h05, 64'd511, "CREDIT_LIMIT5 write of 511");
      queue_refused(0, 2'd0, 8'h06, 64'd512, "CREDIT_LIMIT6 write of 512");
      queue_refused(0, 2'd0, 8'h07, 64'h0000_0001_0000_0005, "CREDIT_LIMIT7 write of 2^32 + 5");
      queue_refused(0, 2'd0, 8'h02, 64'h8000_0000_0000_0010, "CREDIT_LIMIT2 write of 2^63 + 16");
      top_unknown = '{8'h08, 8'h0F, 8'h1A, 8'h1F, 8'h20, 8'h7F, 8'h80, 8'hFF};
      foreach (top_unknown[i]) begin
        queue_refused(0, 2'd1, top_unknown[i], 64'h0, $sformatf("top read of unknown address %h", top_unknown[i]));
        queue_refused(0, 2'd0, top_unknown[i], 64'h1, $sformatf("top write of unknown address %h", top_unknown[i]));
      end
      for (int a = 8'h10; a <= 8'h19; a++)
        queue_refused(0, 2'd0, 8'(a), 64'h1, $sformatf("top write of read-only address %h", a));
      link_unknown = '{8'h03, 8'h0C, 8'h0F, 8'h10, 8'h40, 8'h80, 8'hFF};
      link_read_only = '{8'h02, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0A, 8'h0B};
      for (int l = 0; l < 4; l++) begin
        foreach (link_unknown[i]) begin
          queue_refused(l + 1, 2'd1, link_unknown[i], 64'h0, $sformatf("link %0d read of unknown address %h", l, link_unknown[i]));
          queue_refused(l + 1, 2'd0, link_unknown[i], 64'h1, $sformatf("link %0d write of unknown address %h", l, link_unknown[i]));
        end
        foreach (link_read_only[i])
          queue_refused(l + 1, 2'd0, link_read_only[i], 64'h1, $sformatf("link %0d write of read-only address %h", l, link_read_only[i]));
      end
      for (int node = 0; node < 5; node++) begin
        queue_refused(node, 2'd3, 8'h00, 64'h1, $sformatf("operation 3 write form at node %0d", node));
        queue_refused(node, 2'd3, 8'h01, 64'h1, $sformatf("operation 3 read form at node %0d", node));
      end
      queue_refused(0, 2'd2, 8'h41, 64'h0, "slot map write to the top node");
      for (int l = 0; l < 4; l++) begin
        queue_refused(l + 1, 2'd2, 8'h03, 64'h0, $sformatf("slot map write to active page 0 of link %0d", l));
        queue_refused(l + 1, 2'd2, 8'hC3, 64'h0, $sformatf("slot map write to row byte C3 of link %0d", l));
        queue_refused(l + 1, 2'd2, 8'h80, 64'h0, $sformatf("slot map write to row byte 80 of link %0d", l));
      end
      run_checks();

      note("Registers at rest; a PAGE write of 0 does nothing; nothing above changed anything");
      queue_check(2, 2'd0, 8'h01, 64'h0, 8'h01, 1'b0, 64'h0, "link 1 PAGE write of 0");
      queue_check(3, 2'd0, 8'h01, 64'h2, 8'h01, 1'b0, 64'h0, "link 2 PAGE write of 2, bit 0 clear");
      for (int l = 0; l < 4; l++) begin
        queue_config(l, control[l][0], control[l][1], 0, 1'b0);
        queue_read(l + 1, 8'h02, 64'h0, $sformatf("link %0d STATUS", l));
        for (int a = 4; a <= 11; a++)
          queue_read(l + 1, 8'(a), 64'h0, $sformatf("link %0d counter %h", l, a));
      end
      queue_limits();
      for (int c = 0; c < 10; c++)
        queue_read(0, 8'h10 + 8'(c), 64'h0, $sformatf("top counter %h", 8'h10 + 8'(c)));
      run_checks();

      note("Runs of 5 and 10 bytes act on nothing");
      for (int length = 5; length <= 10; length += 5) begin
        t = make_txn(2, 2'd0, 8'h00, 64'h2);
        while (t.bytes.size() > length)
          void'(t.bytes.pop_back());
        ring_send(t);
        ring_wait(t);
        if (!t.done || t.resp.size() != length)
          fail($sformatf("run of %0d bytes: %0d bytes came out", length, t.resp.size()));
        reg_expect(2, 8'h00, control[1], $sformatf("link 1 CONTROL after a run of %0d bytes", length));
      end

      note("Runs of 13 and 20 bytes: the first 11 act, the rest pass unchanged");
      for (int extra = 2; extra <= 9; extra += 7) begin
        t = make_txn(3, 2'd0, 8'h00, 64'h1);
        for (int i = 0; i < extra; i++)
          t.bytes.push_back(8'(rnd32()));
        ring_send(t);
        ring_wait(t);
        if (!t.done || t.resp.size() != t.bytes.size())
          fail($sformatf("run of %0d bytes: %0d bytes came out", t.bytes.size(), t.resp.size()));
        else begin
          if (t.resp[10] != 8'h01)
            fail($sformatf("long run: status %h", t.resp[10]));
          if (t.resp[0][7:5] != 3'd7)
            fail($sformatf("long run: hop count %0d out", t.resp[0][7:5]));
          for (int i = 11; i < t.bytes.size(); i++)
            if (t.resp[i] != t.bytes[i])
              fail($sformatf("long run: byte %0d changed from %h to %h", i, t.bytes[i], t.resp[i]));
        end
        control[2] = 64'h1;
        reg_expect(3, 8'h00, control[2], "link 2 CONTROL after a long run");
        reg_write(3, 8'h00, 64'h2);
        control[2] = 64'h2;
      end
      for (int l = 0; l < 4; l++)
        reg_write(l + 1, 8'h00, 64'h0);

      // A read launches as soon as its address is in, so a run cut after the
      // address leaves the crossing busy for about five ring cycles, and a run
      // that starts one idle cycle later meets it still busy.
      note("A transaction that meets a node still busy with a cut read is refused and has no effect");
      foreach (busy_nodes[i])
        for (int op = 0; op < 2; op++) begin
          Txn    cut;
          int    node;
          string what;
          node = busy_nodes[i];
          what = $sformatf("node %0d write behind a cut read", node);
          if (op == 1)
            what = $sformatf("node %0d read behind a cut read", node);
          cut = make_txn(node, 2'd1, 8'h01, 64'h0);
          while (cut.bytes.size() > 2)
            void'(cut.bytes.pop_back());
          t = make_txn(node, 2'(op), 8'h00, 64'h2);
          t.gap = 1;
          ring_send(cut);
          ring_send(t);
          ring_wait(cut);
          ring_wait(t);
          if (!cut.done || cut.resp.size() != 2)
            fail($sformatf("node %0d: cut read of 2 bytes gave %0d bytes", node, cut.resp.size()));
          check_resp(t, node, 2'(op), what);
          if (t.status() != 8'h02)
            fail($sformatf("%s: status %h, expected refused", what, t.status()));
        end
      reg_expect(0, 8'h00, 64'(limit_model[0]), "CREDIT_LIMIT0 after a refused write behind a cut read");
      reg_expect(2, 8'h00, 64'h0, "link 1 CONTROL after a refused write behind a cut read");

      note("Swap requests with the marker at every offset, links 0 and 1 locked (R4)");
      for (int l = 0; l < 4; l++)
        map_clear(l);
      swap_map(0, 1, 3);
      swap_map(1, 5, 7);
      load_maps(4'b0011, 1);
      request_swap(0);
      reg_expect(1, 8'h01, 64'h2, "link 0 PAGE with a swap pending while unlocked");
      expect_refused(1, 2'd0, 8'h01, 64'h1, "second swap request while one is pending");
      reg_write(1, 8'h01, 64'h0);
      reg_expect(1, 8'h01, 64'h2, "link 0 PAGE after a write of 0 while a swap is pending");
      expect_refused(1, 2'd2, 8'h45, 64'h0, "slot map write to page 1 while its swap is pending");
      expect_refused(1, 2'd2, 8'h05, 64'h0, "slot map write to page 0 while a swap is pending");
      request_swap(1);
      link_on(0, 1'b0);
      link_on(1, 1'b0);
      write_limits(261);
      for (int c = 0; c < 8; c++) begin
        ready_mode[c] = 2;
        ready_pct[c] = 85;
      end
      start_traffic(4'b0011);
      wait_swap_done(0);
      wait_swap_done(1);
      swap_map(0, 0, 2);
      swap_map(1, 4, 6);
      load_maps(4'b0011, 0);
      step = 1;
      void'($value$plusargs("swap_step=%d", step));
      swap_sweep(step);
      stop_traffic(4'b0010);

      note("Swaps requested while the link is disabled take effect with its first frame");
      wait_cycles(600);
      for (int i = 0; i < 3; i++) begin
        stop_traffic(4'b0001);
        wait_swap_done(0);
        link_off(0);
        request_swap(0);
        reg_expect(1, 8'h01, {62'b0, 1'b1, 1'(page_model[0])}, "PAGE with a swap pending on a disabled link");
        link_on(0, 1'b0);
        run_frames(4'b0001, 2);
        wait_swap_done(0);
      end

      note("CONTROL width change between frames");
      stop_traffic(4'b0001);
      write_control(0, 1'b1, 1'b1);
      gen_narrow[0] = 1;
      run_frames(4'b0001, 3);
      write_control(0, 1'b1, 1'b0);
      gen_narrow[0] = 0;
      run_frames(4'b0001, 2);
      check_config(0, 1'b1, 1'b0);
      final_checks(4'b0011);
    endtask

    // ---------------------------------------------------------------------
    // errors: CRC, markers, lane gaps, deskew, staging overflow
    // ---------------------------------------------------------------------

    // A frame whose marker is lost on one lane, then a false marker while the
    // link hunts, which it reads as a frame of K random words and the next frame
    task lost_then_false_marker(int l, int lane, int k);
      Frame      lost;
      Frame      next;
      Frame      fake;
      bit [15:0] stream [4][$];
      int        p;
      lost = build_frame(l, gen_narrow[l]);
      lost.word[lane][0] = filler_word();
      lost.fate = FATE_DROP;
      exp_marker[l]++;
      push_held(l, lost);

      next = build_frame(l, gen_narrow[l]);
      p = next.payload_words;
      fake = new();
      fake.id = next_frame_id++;
      fake.link = l;
      fake.narrow = gen_narrow[l];
      fake.payload_words = p;
      fake.fate = FATE_DELIVER;
      fake.lock_loss_after = 1;
      for (int n = 0; n < 4; n++) begin
        stream[n].delete();
        for (int i = 0; i < k; i++)
          stream[n].push_back(filler_word());
        for (int w = 0; w <= p + 1; w++)
          stream[n].push_back(next.word[n][w]);
        fake.word[n][0] = MARKER;
        for (int w = 1; w <= p + 1; w++)
          fake.word[n][w] = stream[n][w - 1];
      end
      exp_marker[l]++;
      push_frame(fake);
      for (int n = 0; n < 4; n++)
        for (int i = p + 1; i < stream[n].size(); i++)
          push_raw(4 * l + n, stream[n][i]);
      wait_lanes_idle(l);
    endtask

    task skew_frames(int l, int skew, int count, int fate);
      Frame f;
      @(negedge clk);
      hold_until[l] = cyc + 20;
      lane_hold_until[4 * l + 3] = cyc + 20 + skew;
      for (int i = 0; i < count; i++) begin
        f = build_frame(l, gen_narrow[l]);
        f.fate = fate;
        push_frame(f);
      end
      wait_lanes_idle(l);
      lane_hold_until[4 * l + 3] = 0;
    endtask

    task test_errors();
      Frame f;
      int   first_seg;
      int   stalled_words;
      for (int l = 0; l < 4; l++)
        map_clear(l);
      map_spread(0, 0, 126);
      map_spread(0, 1, 41);
      map_spread(2, 4, 45);
      map_spread(2, 5, 30);
      bring_up(4'b0101, 4'b0100, 261);
      run_frames(4'b0101, 2);

      note("CRC errors are counted, and the data is delivered all the same");
      f = build_frame(0, 1'b0);
      f.word[1][257] ^= 16'h0101;
      if (f.word[1][257] == MARKER)
        f.word[1][257] ^= 16'h0003;
      custom_q[0].push_back(f);
      f = build_frame(0, 1'b0);
      f.word[2][50] ^= 16'h0040;
      if (f.word[2][50] == MARKER)
        f.word[2][50] ^= 16'h0001;
      custom_q[0].push_back(f);
      f = build_frame(2, 1'b1);
      f.word[3][193] ^= 16'h8000;
      if (f.word[3][193] == MARKER)
        f.word[3][193] ^= 16'h0001;
      custom_q[2].push_back(f);
      run_frames(4'b0101, 3);
      check_link_counters(0, 0);
      check_link_counters(2, 0);

      note("Lost marker, then a false marker, then the link locks again");
      lost_then_false_marker(0, 3, 37);
      lost_then_false_marker(2, 0, 11);
      run_frames(4'b0101, 2);
      check_link_counters(0, 0);
      check_link_counters(2, 0);

      note("Lane gaps that keep the lanes within the deskew depth");
      gap_pct[0] = 30;
      gap_pct[2] = 20;
      run_frames(4'b0101, 3);
      gap_pct[0] = 0;
      gap_pct[2] = 0;
      check_link_counters(0, 0);
      check_link_counters(2, 0);

      note("Lane 3 pauses DEPTH - 1 words in mid-frame, the other lanes as long later");
      f = build_frame(0, 1'b0);
      push_held(0, f);
      lane_pause_at[3] = f.plan_edge + 100;
      lane_pause_len[3] = deskew_depth - 1;
      for (int n = 0; n < 3; n++) begin
        lane_pause_at[n] = f.plan_edge + 180;
        lane_pause_len[n] = deskew_depth - 1;
      end
      push_frame(build_frame(0, 1'b0));
      wait_lanes_idle(0);

      note("Lane 3 stops DEPTH + 4 words in mid-frame: deskew error, payload read so far delivered");
      f = build_frame(0, 1'b0);
      f.fate = FATE_DELIVER;
      f.positions = 99;
      f.crc_read = 0;
      f.lock_loss_after = 1;
      push_held(0, f);
      lane_drop_at[3] = f.plan_edge + 100;
      lane_drop_len[3] = deskew_depth + 4;
      exp_deskew_low[0]++;
      exp_deskew_high[0]++;
      push_frame(build_frame(0, 1'b0));
      push_frame(build_frame(0, 1'b0));
      wait_lanes_idle(0);
      check_link_counters(0, 0);

      note("Skew at lock: DEPTH - 1 aligns, DEPTH and more fail on each attempt");
      relink(0);
      skew_frames(0, deskew_depth - 1, 3, FATE_AUTO);
      relink(0);
      skew_frames(0, deskew_depth, 2, FATE_DROP);
      exp_deskew_low[0] += 2;
      exp_deskew_high[0] += 2;
      relink(0);
      skew_frames(0, deskew_depth + 4, 2, FATE_DROP);
      exp_deskew_low[0] += 4;
      exp_deskew_high[0] += 4;
      relink(0);
      run_frames(4'b0001, 2);
      check_link_counters(0, 0);

      note("Staging overflow: DSP stopped, high limit; drops counted word by word");
      ready_mode[0] = 1;
      first_seg = seg_kind.size();
      for (int i = 0; i < 9; i++) begin
        f = build_frame(0, 1'b0);
        f.lossy_mask = 8'h01;
        custom_q[0].push_back(f);
      end
      run_frames(4'b0001, 9);
      wait_cycles(100);
      stalled_words = 0;
      for (int i = first_seg; i < seg_kind.size(); i++)
        if (seg_kind[i] == SEG_LOSSY)
          stalled_words += seg_total[i];
      queue_read(0, 8'h10, 64'd261, "OCCUPANCY0 with the DSP stopped and a limit of 261");
      queue_read(1, 8'h0A, 64'(stalled_words - 261 - 128),
                 $sformatf("link 0 DROPS after %0d words with the DSP stopped (261 granted, 128 staged)", stalled_words));
      run_checks();
      ready_mode[0] = 0;
      for (int i = 0; i < 3; i++) begin
        f = build_frame(0, 1'b0);
        f.lossy_mask = 8'h01;
        custom_q[0].push_back(f);
      end
      run_frames(4'b0001, 4);
      final_checks(4'b0101);
      if (lossy_skipped[0] < 100)
        fail($sformatf("bench: only %0d words of carrier 0 were dropped in the overflow", lossy_skipped[0]));
      reg_expect(1, 8'h02, 64'h1, "link 0 STATUS");
      reg_expect(3, 8'h02, 64'h1, "link 2 STATUS");
    endtask

    // ---------------------------------------------------------------------
    // reset_core: rst_n alone
    // ---------------------------------------------------------------------

    // Frames held so that their markers meet a known edge after rst_n rises
    task reset_lane_timing(bit [3:0] links, int hold_after_release, int frames_expected);
      longint release_edge;
      int     earlier [4];
      stop_traffic(links);
      for (int l = 0; l < 4; l++)
        earlier[l] = frames_delivered[l];
      @(negedge clk);
      release_edge = cyc + 1 + reset_cycles();
      for (int l = 0; l < 4; l++)
        if (links[l]) begin
          hold_until[l] = release_edge + hold_after_release;
          gen_left[l] = 2;
          gen_on[l] = 1;
        end
      core_reset_pulse(reset_ns());
      if (core_release_edge != release_edge)
        fail($sformatf("bench: rst_n rose after edge %0d, planned %0d", core_release_edge, release_edge));
      for (int l = 0; l < 4; l++)
        wait_lanes_idle(l);
      for (int l = 0; l < 4; l++)
        if (links[l] && frames_delivered[l] - earlier[l] != frames_expected)
          fail($sformatf("bench: link %0d model took %0d frames with the marker at release + %0d",
                         l, frames_delivered[l] - earlier[l], hold_after_release));
      wait_cycles(300);
    endtask

    // rst_n at each offset of a register write; done means written, refused may
    // be either. The read of each goes out behind it, and all are judged at the end.
    task core_reset_write_sweep(int node, bit [7:0] addr, bit [63:0] value_a, bit [63:0] value_b,
                                int first, int last, int step, string name);
      bit [63:0] current;
      bit [63:0] value;
      Txn        writes [$];
      Txn        reads [$];
      Txn        t;
      int        done;
      int        refused;
      done = 0;
      refused = 0;
      reg_read(node, addr, current);
      for (int k = first; k <= last; k += step) begin
        t = make_txn(node, 2'd0, addr, (writes.size() % 2 == 0) ? value_a : value_b);
        t.start_edge = ring_cyc + 3;
        ring_send(t);
        writes.push_back(t);
        while (!t.sent)
          @(negedge clk);
        while (cyc < ring_edge_clk(t.first_edge) + k)
          @(negedge clk);
        core_reset_pulse(reset_ns());
        t = make_txn(node, 2'd1, addr, 64'h0);
        t.start_edge = ring_cyc + 3;
        ring_send(t);
        reads.push_back(t);
      end
      foreach (writes[i]) begin
        ring_wait(writes[i]);
        ring_wait(reads[i]);
        check_resp(writes[i], node, 2'd0, $sformatf("%s %0d with rst_n %0d cycles after its first byte", name, i, first + i * step));
        check_resp(reads[i], node, 2'd1, $sformatf("read after %s %0d", name, i));
        value = reads[i].rdata();
        if (reads[i].status() != 8'h01)
          fail($sformatf("read after %s %0d: status %h", name, i, reads[i].status()));
        else if (writes[i].status() == 8'h01) begin
          done++;
          if (value != writes[i].wdata())
            fail($sformatf("%s answered done with rst_n at %0d, but reads %h instead of %h",
                           name, first + i * step, value, writes[i].wdata()));
        end else begin
          refused++;
          if (value != writes[i].wdata() && value != current)
            fail($sformatf("%s refused with rst_n at %0d reads %h, neither %h nor %h",
                           name, first + i * step, value, current, writes[i].wdata()));
        end
        current = value;
      end
      note($sformatf("%s under rst_n: %0d done, %0d refused", name, done, refused));
    endtask

    // rst_n at each offset of a swap request: at most one swap, and only at a frame
    task core_reset_swap_sweep(int l, int first, int last, int step);
      Txn        t;
      bit [63:0] page;
      for (int k = first; k <= last; k += step) begin
        t = make_txn(l + 1, 2'd0, 8'h01, 64'h1);
        t.start_edge = ring_cyc + 3;
        ring_send(t);
        while (!t.sent)
          @(negedge clk);
        while (cyc < ring_edge_clk(t.first_edge) + k)
          @(negedge clk);
        core_reset_pulse(reset_ns());
        ring_wait(t);
        check_resp(t, l + 1, 2'd0, $sformatf("swap request with rst_n %0d cycles after its first byte", k));
        reg_read(l + 1, 8'h01, page);
        if (t.status() == 8'h01 && !page[1])
          fail($sformatf("swap request done with rst_n at %0d, but PAGE reads %h", k, page));
        if (page[0] != 1'(page_model[l]))
          fail($sformatf("active page changed to %0d with no frame (rst_n at %0d)", page[0], k));
        swap_req[l] = page[1] ? t : null;
        run_frames(4'b0001 << l, 1);
        wait_cycles(100);
        wait_swap_done(l);
      end
    endtask

    // The ring half of a node's handshake leaves rst_n at the second ring_clk
    // edge after the rise, and a node launches a read from the cycle in which
    // the address byte sits in its input register. rst_n rises a few ns before
    // the edge that takes that byte, or one ring cycle earlier when late is set.
    task core_release_read(int node, int late);
      Txn        t;
      longint    address_edge;
      bit [63:0] value;
      string     what;
      t = make_txn(node, 2'd1, 8'h00, 64'h0);
      t.start_edge = ring_cyc + 12;
      address_edge = t.start_edge + 1 + NODE_DELAY * node;
      what = $sformatf("read of node %0d with its address byte at ring_clk edge %0d after rst_n rises", node, late + 1);
      core_reset_assert();
      ring_send(t);
      core_reset_release_after(int'(ring_edge_clk(address_edge - late) - 3 - core_fall_edge));
      ring_wait(t);
      if (t.first_edge != t.start_edge)
        fail("bench: a read did not start where planned");
      check_resp(t, node, 2'd1, what);
      if (t.status() != (late ? 8'h01 : 8'h02))
        fail($sformatf("%s: status %h, expected %h", what, t.status(), late ? 8'h01 : 8'h02));
      else if (late) begin
        reg_read(node, 8'h00, value);
        if (t.rdata() != value)
          fail($sformatf("%s reads %h, then %h", what, t.rdata(), value));
      end
    endtask

    task test_reset_core();
      Frame f;
      bit [63:0] value;
      for (int l = 0; l < 4; l++)
        map_clear(l);
      map_spread(0, 0, 100);
      map_spread(0, 1, 50);
      map_spread(1, 2, 90);
      map_spread(1, 3, 32);
      bring_up(4'b0011, 4'b0010, 261);
      write_limit(1, 16);
      write_limit(3, 3);
      for (int c = 0; c < 8; c++) begin
        ready_mode[c] = 2;
        ready_pct[c] = 70;
      end
      start_traffic(4'b0011);
      wait_swap_done(0);
      wait_swap_done(1);

      note("map B in page 0: carriers trade places, so the page of every frame shows");
      map_clear(0);
      map_clear(1);
      map_spread(0, 1, 90);
      map_spread(0, 0, 62);
      map_spread(1, 3, 80);
      map_spread(1, 2, 40);
      load_maps(4'b0011, 0);

      note("a CRC error for rst_n to clear");
      f = build_frame(1, 1'b1);
      f.word[0][193] ^= 16'h1234;
      if (f.word[0][193] == MARKER)
        f.word[0][193] ^= 16'h0001;
      custom_q[1].push_back(f);
      wait_cycles(800);
      check_link_counters(1, 0);

      note("rst_n alone at random cycles in mid-traffic; configuration stays (R1)");
      for (int i = 0; i < 3; i++) begin
        wait_cycles(200 + rnd(700));
        core_reset_pulse(reset_ns());
        wait_cycles(600);
        if (i == 0)
          check_link_counters(1, 0);
      end
      queue_config(0, 1'b1, 1'b0, 1, 1'b0);
      queue_config(1, 1'b1, 1'b1, 1, 1'b0);
      queue_limits();
      run_checks();

      note("swap to map B, then rst_n: every frame after it follows map B (R1)");
      request_swap(0);
      request_swap(1);
      wait_swap_done(0);
      wait_swap_done(1);
      wait_cycles(rnd(400));
      core_reset_pulse(reset_ns());
      wait_cycles(1000);
      queue_config(0, 1'b1, 1'b0, 0, 1'b0);
      queue_config(1, 1'b1, 1'b1, 0, 1'b0);
      run_checks();

      // slot map writes while rst_n is held for 1 us are all refused (R3); page 1
      // of link 1 goes live below and shows whether any of them landed
      note("slot map writes while rst_n is held for 1 us are all refused (R3)");
      begin
        Txn        held [$];
        bit [63:0] row_value;
        bit [7:0]  entry;
        core_reset_assert();
        wait_ring_cycles(5);
        for (int i = 0; i < 5; i++) begin
          row_value = map_mem[1][64 + 7 * i];
          for (int e = 0; e < 8; e++) begin
            entry = row_value[8 * e +: 8];
            if (entry[7])
              row_value[8 * e +: 8] = {entry[7:3], entry[2:0] ^ 3'b001};
          end
          held.push_back(make_txn(2, 2'd2, {1'b0, 1'b1, 6'(7 * i)}, row_value));
          held[i].map_link = 1;
          ring_send(held[i]);
        end
        foreach (held[i])
          ring_wait(held[i]);
        core_reset_release_after(cycles_of(1000.0, period_ns));
        foreach (held[i]) begin
          check_resp(held[i], 2, 2'd2, "slot map write during rst_n");
          if (held[i].status() != 8'h02)
            fail($sformatf("slot map write %0d while rst_n was held: status %h, expected refused", i, held[i].status()));
        end
      end

      note("a swap pending across rst_n takes effect with the first frame after it");
      stop_traffic(4'b0011);
      request_swap(1);
      core_reset_pulse(reset_ns());
      reg_expect(2, 8'h01, 64'h2, "link 1 PAGE with a swap pending across rst_n");
      start_traffic(4'b0011);
      wait_cycles(500);
      wait_swap_done(1);

      note("the first lane word taken is the one at the third edge after rst_n rises");
      reset_lane_timing(4'b0011, 3, 2);
      reset_lane_timing(4'b0011, -25, 1);

      note("rst_n in the cycles of the crossing of register writes and swaps (R2)");
      for (int c = 0; c < 8; c++)
        ready_mode[c] = 0;
      core_reset_write_sweep(0, 8'h06, 64'd37, 64'd38, 50, 170, 1, "CREDIT_LIMIT6 write");
      core_reset_write_sweep(1, 8'h00, 64'h1, 64'h0, 170, 290, 2, "link 0 CONTROL write");
      core_reset_swap_sweep(1, 170, 290, 10);

      note("a read whose address byte reaches its node as rst_n ends: refused at the first ring_clk edge, done at the second");
      for (int node = 0; node < 5; node++)
        for (int late = 0; late < 2; late++)
          core_release_read(node, late);

      note("clean traffic at the end");
      reg_read(0, 8'h06, value);
      limit_model[6] = int'(value);
      link_on(0, 1'b0);
      for (int c = 0; c < 8; c++)
        ready_mode[c] = 2;
      run_frames(4'b0011, 3);
      final_checks(4'b0011);
      queue_limits();
      run_checks();

      note("a marker at the second edge after rst_n rises is not taken");
      reset_lane_timing(4'b0011, 2, 1);
      final_checks(4'b0011);
    endtask

    // ---------------------------------------------------------------------
    // reset_ring: ring_rst_n alone
    // ---------------------------------------------------------------------

    // ring_rst_n at each second ring cycle of a burst of writes and a swap (R2, R3)
    task ring_reset_burst_sweep(int first, int last, int step);
      Txn burst [4];
      bit taken [4];
      int row;
      for (int k = first; k <= last; k += step) begin
        row = rnd(64);
        burst[0] = make_txn(1, 2'd0, 8'h00, 64'h3);
        burst[1] = make_txn(0, 2'd0, 8'h04, 64'd99);
        burst[2] = make_txn(1, 2'd0, 8'h01, 64'h1);
        burst[3] = make_txn(2, 2'd2, {1'b0, 1'b1, 6'(row)}, map_mem[1][64 + row]);
        burst[0].start_edge = ring_cyc + 3;
        for (int j = 0; j < 4; j++) begin
          burst[j].allow_cut = 1;
          ring_send(burst[j]);
        end
        while (!burst[0].sent)
          @(negedge ring_clk);
        while (ring_cyc < burst[0].first_edge + k - 1)
          @(negedge ring_clk);
        ring_reset_pulse(RESET_NS);
        wait_ring_cycles(3);
        for (int j = 0; j < 4; j++)
          ring_wait(burst[j]);
        for (int j = 0; j < 4; j++) begin
          taken[j] = burst[j].first_edge >= ring_release_edge + 3;
          if (taken[j] && burst[j].status() != 8'h01)
            fail($sformatf("write %0d of a burst started %0d cycles after ring_rst_n rose: status %h",
                           j, burst[j].first_edge - ring_release_edge, burst[j].status()));
        end
        queue_read(1, 8'h00, taken[0] ? 64'h3 : 64'h0, $sformatf("link 0 CONTROL, ring_rst_n at %0d", k));
        queue_read(0, 8'h04, taken[1] ? 64'd99 : 64'h0, $sformatf("CREDIT_LIMIT4, ring_rst_n at %0d", k));
        queue_read(1, 8'h01, taken[2] ? 64'h2 : 64'h0, $sformatf("link 0 PAGE, ring_rst_n at %0d", k));
        if (taken[0])
          queue_check(1, 2'd0, 8'h00, 64'h0, 8'h01, 1'b0, 64'h0, "CONTROL restore");
        if (taken[1])
          queue_check(0, 2'd0, 8'h04, 64'h0, 8'h01, 1'b0, 64'h0, "CREDIT_LIMIT4 restore");
        run_checks();
      end
      ring_reset_pulse(RESET_NS);
      wait_ring_cycles(4);
    endtask

    // A run cut by ring_rst_n whose tail would decode as a write from edge release + j
    task ring_tail_case(int j, int kind);
      Txn run;
      Txn tail;
      longint reset_edge;
      case (kind)
        0: tail = make_txn(1, 2'd2, 8'h49, 64'h8787_8787_8787_8787);
        1: tail = make_txn(1, 2'd0, 8'h00, 64'h3);
        2: tail = make_txn(0, 2'd0, 8'h02, 64'd77);
        default: tail = make_txn(1, 2'd0, 8'h01, 64'h1);
      endcase
      run = new();
      run.allow_cut = 1;
      run.bytes.push_back({3'd7, 3'b000, 2'd1});
      for (int i = 1; i < 6 + j; i++)
        run.bytes.push_back(8'h00);
      foreach (tail.bytes[i])
        run.bytes.push_back(tail.bytes[i]);
      run.bytes.push_back(8'h00);
      run.bytes.push_back(8'h00);
      run.start_edge = ring_cyc + 4;
      reset_edge = run.start_edge + 2;
      ring_send(run);
      while (ring_cyc < reset_edge - 1)
        @(negedge ring_clk);
      ring_reset_pulse(RESET_NS);
      if (ring_release_edge + j != run.start_edge + 6 + j)
        fail("bench: the tail does not start where planned");
      ring_wait(run);
      queue_read(1, 8'h00, 64'h0, $sformatf("link 0 CONTROL after a cut run (tail at %0d, kind %0d)", j, kind));
      queue_read(1, 8'h01, 64'h0, $sformatf("link 0 PAGE after a cut run (tail at %0d, kind %0d)", j, kind));
      queue_read(0, 8'h02, 64'h0, $sformatf("CREDIT_LIMIT2 after a cut run (tail at %0d, kind %0d)", j, kind));
      run_checks();
    endtask

    task test_reset_ring();
      Frame      f;
      longint    snapshot [8];
      bit [3:0]  narrow;
      Txn        t;
      narrow = 4'b0010;
      for (int l = 0; l < 4; l++)
        map_clear(l);
      map_spread(0, 0, 80);
      map_spread(0, 1, 45);
      map_spread(1, 2, 100);
      map_spread(1, 3, 22);
      bring_up(4'b0011, narrow, 261);
      for (int c = 0; c < 8; c++) begin
        ready_mode[c] = 2;
        ready_pct[c] = 70;
      end
      start_traffic(4'b0011);
      wait_swap_done(0);
      wait_swap_done(1);
      map_clear(0);
      map_clear(1);
      map_spread(0, 1, 70);
      map_spread(0, 0, 33);
      map_spread(1, 3, 90);
      map_spread(1, 2, 41);
      load_maps(4'b0011, 0);

      note("a CRC error that ring_rst_n must not clear");
      f = build_frame(1, 1'b1);
      f.word[3][193] ^= 16'h0F00;
      if (f.word[3][193] == MARKER)
        f.word[3][193] ^= 16'h0001;
      custom_q[1].push_back(f);
      wait_cycles(800);
      check_link_counters(1, 0);

      note("ring_rst_n alone in mid-traffic");
      for (int i = 0; i < 2; i++) begin
        wait_cycles(300 + rnd(600));
        ring_reset_pulse(RESET_NS);
        wait_ring_cycles(4);
        for (int l = 0; l < 2; l++) begin
          queue_config(l, 1'b0, 1'b0, 0, 1'b0);
          queue_read(l + 1, 8'h02, 64'h0, $sformatf("link %0d STATUS after ring_rst_n", l));
        end
        queue_limits();
        run_checks();
        check_link_counters(1, 0);

        // nothing is granted while the limits are 0
        wait_cycles(600);
        for (int c = 0; c < 8; c++)
          snapshot[c] = recv_count[c];
        wait_cycles(600);
        for (int c = 0; c < 8; c++)
          if (recv_count[c] != snapshot[c])
            fail($sformatf("carrier %0d delivered %0d words with its limit at 0 after ring_rst_n", c, recv_count[c] - snapshot[c]));

        stop_traffic(4'b0011);
        for (int l = 0; l < 2; l++)
          link_on(l, narrow[l]);
        write_limits(261);
        start_traffic(4'b0011);
        wait_cycles(700);
      end

      note("ring_rst_n in each second ring cycle of writes and of a swap");
      stop_traffic(4'b0011);
      ring_reset_burst_sweep(0, 82, 2);

      note("a transaction started in each of the first four ring cycles after release");
      for (int k = 1; k <= 4; k++) begin
        ring_reset_pulse(RESET_NS);
        t = make_txn(1, 2'd0, 8'h00, 64'h1);
        t.start_edge = ring_release_edge + k;
        if (k <= 2) begin
          t.expect_none = 1;
          t.allow_cut = 1;
        end
        ring_send(t);
        ring_wait(t);
        if (t.first_edge != ring_release_edge + k)
          fail("bench: transaction did not start where planned");
        if (k >= 3) begin
          check_resp(t, 1, 2'd0, $sformatf("CONTROL write %0d ring cycles after release", k));
          if (t.status() != 8'h01)
            fail($sformatf("CONTROL write starting %0d ring cycles after ring_rst_n rose: status %h", k, t.status()));
        end
        reg_expect(1, 8'h00, (k >= 3) ? 64'h1 : 64'h0, $sformatf("link 0 CONTROL after a write %0d ring cycles after release", k));
      end

      note("runs cut by ring_rst_n: nothing acts on their tails");
      for (int j = 2; j <= 5; j++)
        for (int kind = 0; kind < 4; kind++)
          ring_tail_case(j, kind);

      note("page 1 of both links still holds its map");
      for (int l = 0; l < 2; l++) begin
        request_swap(l);
        link_on(l, narrow[l]);
      end
      write_limits(261);
      run_frames(4'b0011, 3);
      final_checks(4'b0011);
    endtask

    // ---------------------------------------------------------------------
    // reset_both: both resets together
    // ---------------------------------------------------------------------

    // Random runs on the ring; no slot map writes, so the maps stay known
    task random_ring_traffic(int count);
      Txn t;
      int length;
      int op;
      for (int i = 0; i < count; i++) begin
        t = new();
        length = 1 + rnd(14);
        for (int b = 0; b < length; b++)
          t.bytes.push_back(8'(rnd32()));
        op = rnd(3);
        t.bytes[0] = {3'(rnd(8)), 3'b000, (op == 2) ? 2'd3 : 2'(op)};
        if (length > 1 && rnd(2) == 0)
          t.bytes[1] = 8'(rnd(12));
        t.gap = 4 + rnd(4);
        t.allow_cut = 1;
        ring_send(t);
      end
    endtask

    task test_reset_both();
      Txn       t;
      bit [3:0] narrow;
      for (int l = 0; l < 4; l++)
        map_clear(l);
      for (int c = 0; c < 4; c++)
        map_spread(c / 2, c, 20 + rnd(100));
      narrow = 4'b0010;
      bring_up(4'b0011, narrow, 261);
      for (int c = 0; c < 8; c++) begin
        ready_mode[c] = 2;
        ready_pct[c] = 60;
      end
      for (int round = 0; round < 3; round++) begin
        // a busy design, then random lanes and register traffic
        note($sformatf("round %0d: traffic, then random lanes and ring runs, then both resets", round));
        start_traffic(4'b0011);
        wait_cycles(500);
        sb_ignore = 1;
        ring_unexpected_ok = 1;
        lane_random[1] = 1;
        random_ring_traffic(30);
        wait_cycles(300 + rnd(1200));
        tx_q.delete();
        while (tx_cur != null)
          @(negedge ring_clk);
        wait_cycles(rnd(30));
        both_reset_pulse(RESET_NS);

        // an access in the first ring cycles after the resets end
        t = make_txn(2, 2'd1, 8'h00, 64'h0);
        t.start_edge = ring_release_edge + 4;
        ring_send(t);
        for (int l = 0; l < 4; l++)
          lane_random[l] = 0;
        stop_traffic(4'b0011);
        sb_ignore = 0;
        ring_wait(t);
        check_resp(t, 2, 2'd1, "read in the first ring cycles after both resets");
        if (t.status() != 8'h01 || t.rdata() != 64'h0)
          fail($sformatf("CONTROL read after both resets: status %h data %h", t.status(), t.rdata()));
        wait_ring_cycles(60);
        ring_unexpected_ok = 0;

        // reset values everywhere, counters zero
        for (int l = 0; l < 2; l++) begin
          queue_config(l, 1'b0, 1'b0, 0, 1'b0);
          for (int a = 2; a <= 11; a++)
            if (a != 3)
              queue_read(l + 1, 8'(a), 64'h0, $sformatf("link %0d register %h after both resets", l, a));
        end
        queue_limits();
        for (int c = 0; c < 9; c++)
          queue_read(0, 8'h10 + 8'(c), 64'h0, $sformatf("top counter %h after both resets", 8'h10 + 8'(c)));
        run_checks();

        // a clean configuration; page 1 still holds the maps
        narrow = 4'(rnd(4));
        for (int l = 0; l < 2; l++) begin
          request_swap(l);
          link_on(l, narrow[l]);
        end
        write_limits(261);
        run_frames(4'b0011, 2);
        final_checks(4'b0011);
      end

      note("both resets in each few ring cycles of a write");
      for (int k = 0; k <= 44; k += 4) begin
        t = make_txn(2, 2'd0, 8'h00, 64'h1);
        t.start_edge = ring_cyc + 3;
        t.allow_cut = 1;
        ring_send(t);
        while (!t.sent)
          @(negedge ring_clk);
        while (ring_cyc < t.first_edge + k - 1)
          @(negedge ring_clk);
        @(negedge clk);
        both_reset_pulse(RESET_NS);
        ring_wait(t);
        wait_ring_cycles(4);
        reg_expect(2, 8'h00, 64'h0, $sformatf("link 1 CONTROL after both resets %0d ring cycles into its write", k));
      end
      for (int l = 0; l < 2; l++) begin
        request_swap(l);
        link_on(l, narrow[l]);
      end
      write_limits(261);
      run_frames(4'b0011, 2);
      final_checks(4'b0011);
    endtask

    // ---------------------------------------------------------------------
    // staging: bursts of one carrier, eight carriers, one bank
    // ---------------------------------------------------------------------

    task test_staging();
      Frame      f;
      bit [63:0] peak;
      bit [63:0] value;
      longint    start_count [8];
      int        lengths [4];
      int        offsets [6];
      for (int l = 0; l < 4; l++)
        map_clear(l);

      // Contiguous runs of 96 slots keep each carrier at the sustained rate of
      // half a sample per cycle, with two words of one carrier committed together.
      note("12-bit runs, contiguous on link 0 and interleaved on link 1 (R7)");
      for (int k = 0; k < 512; k++) begin
        if (k < 288)
          map_set(0, k, k / 96);
        else
          map_next[0][k] = {1'b0, 7'(rnd32())};
        map_set(1, k, 3 + k % 3);
        map_set(2, k, k % 8);
      end
      load_maps(4'b0111, 1);
      for (int l = 0; l < 3; l++)
        request_swap(l);
      link_on(0, 1'b1);
      link_on(1, 1'b1);
      write_limits(261);
      run_frames(4'b0011, 6);
      final_checks(4'b0011);

      // rst_n between the parts, so that each starts with its counters at zero
      core_reset_pulse(reset_ns());
      note("the map of the one-bank case in page 0 of link 0");
      for (int k = 0; k < 512; k++)
        if (k < 456)
          map_set(0, k, (k / 3) % 8);
        else
          map_next[0][k] = {1'b0, 7'(rnd32())};
      load_maps(4'b0001, 0);

      note("eight carriers on link 2 with slot s on carrier s mod 8, DSP stalls (R8)");
      link_off(0);
      link_off(1);
      link_on(2, 1'b0);
      write_limits(8);
      start_traffic(4'b0100);
      lengths = '{16, 60, 130, 220};
      foreach (lengths[i]) begin
        wait_cycles(350);
        for (int c = 0; c < 8; c++)
          ready_mode[c] = 1;
        wait_cycles(lengths[i]);
        for (int c = 0; c < 8; c++)
          ready_mode[c] = 0;
      end
      wait_cycles(400);
      stop_traffic(4'b0100);
      final_checks(4'b0100);
      reg_read(3, 8'h0B, peak);
      note($sformatf("link 2 QUEUE_PEAK %0d", peak));
      if (peak == 0 || peak > 16)
        fail($sformatf("link 2 QUEUE_PEAK reads %0d after bank contention", peak));

      // With slot s on carrier s mod 8 at 16 bits, link words 5 to 8 of a frame
      // finish two words a cycle, all in the bank of the carriers' next word,
      // and link words 13 to 16 do the same in the next bank. After rst_n every
      // carrier starts at bank 0, and a frame moves it on by 32 words, so in the
      // second frame the write queues of banks 0 and 1 hold words from edge 12
      // after its marker to about edge 27, and those of banks 2 and 3 from edge
      // 28 to about edge 43. rst_n falls in each window in turn.
      note("rst_n while the write queues of two banks hold words: QUEUE_PEAK reads 0 after it");
      core_reset_pulse(reset_ns());
      for (int i = 0; i < 2; i++) begin
        wait_cycles(20);
        push_held(2, build_frame(2, 1'b0));
        f = build_frame(2, 1'b0);
        push_frame(f);
        while (!f.started)
          @(negedge clk);
        while (cyc < f.marker_edge + 16 + 16 * i)
          @(negedge clk);
        lanes_stop(2);
        core_reset_pulse(reset_ns());
        wait_cycles(100);
        queue_read(3, 8'h0B, 64'h0, $sformatf("link 2 QUEUE_PEAK after rst_n at edge %0d of a frame", 17 + 16 * i));
        run_checks();
      end

      // The hot bank: every link in turn, after the other links' maps are loaded
      note("each link at 12 bits, eight carriers each with half a word and staged words");
      note("in one bank, bursts of writes to that bank while reads hold it");
      core_reset_pulse(reset_ns());
      link_off(2);
      for (int l = 1; l < 4; l++)
        for (int k = 0; k < 512; k++)
          map_next[l][k] = map_next[0][k];
      load_maps(4'b0110, 0);
      load_maps(4'b1000, 1);
      write_limits(4);
      offsets = '{0, 20, 45, 70, 100, 140};
      for (int l = 0; l < 4; l++) begin
        request_swap(l);
        link_on(l, 1'b1);
        foreach (offsets[i]) begin
          for (int c = 0; c < 8; c++)
            ready_mode[c] = 1;
          run_frames(4'(1 << l), 1);
          f = build_frame(l, 1'b1);
          push_held(l, f, 30);
          while (cyc < f.plan_edge + offsets[i])
            @(negedge clk);
          for (int c = 0; c < 8; c++)
            ready_mode[c] = 0;
          wait_lanes_idle(l);
          wait_cycles(300);
        end
        link_off(l);
      end
      final_checks(4'b1111);

      // Limits of 3 hold one half of the carriers at the link, so that 93 of
      // their words wait in staging. The other half take 261 and pile up in
      // their carrier buffers. The halves swap roles from link to link.
      note("each link in turn: eight carriers at 12 bits with the DSP stalled, deep staging and carrier buffer backlogs");
      for (int l = 0; l < 4; l++)
        for (int k = 0; k < 512; k++)
          map_set(l, k, k / 64);
      load_maps(4'b0111, 1);
      load_maps(4'b1000, 0);
      for (int l = 0; l < 4; l++) begin
        for (int c = 0; c < 8; c++) begin
          write_limit(c, (c / 4 == l % 2) ? 261 : 3);
          ready_mode[c] = 1;
        end
        start_count = recv_count;
        request_swap(l);
        link_on(l, 1'b1);
        run_frames(4'(1 << l), 3);
        wait_cycles(300);
        for (int c = 0; c < 8; c++) begin
          reg_read(0, 8'h10 + 8'(c), value);
          if (limit_model[c] == 3 ? value != 64'd3 : value < 64'd64)
            fail($sformatf("link %0d: OCCUPANCY%0d reads %0d with the DSP stalled and a limit of %0d",
                           l, c, value, limit_model[c]));
          if (recv_count[c] != start_count[c])
            fail($sformatf("carrier %0d moved words with car_ready low", c));
        end

        // A full carrier buffer drains at one word per cycle
        for (int c = 0; c < 8; c++)
          ready_mode[c] = 0;
        wait_cycles(70);
        for (int c = 0; c < 8; c++)
          if (limit_model[c] == 261 && recv_count[c] - start_count[c] < 64)
            fail($sformatf("carrier %0d gave %0d words in 70 cycles from a full buffer",
                           c, recv_count[c] - start_count[c]));
        sb_drain();
        link_off(l);
      end
      final_checks(4'b1111);

      // The maps above give every carrier 32 words a frame at 16 bits, one a
      // cycle. Nine frames fill each carrier buffer to its 261 words and leave
      // the rest in staging. After each pop the buffer must take one more word
      // from staging, which needs its FIFO refilled from the SRAM first.
      note("link 0 at 16 bits: every carrier buffer full at 261 words, then a word popped at a time");
      write_limits(261);
      for (int c = 0; c < 8; c++)
        ready_mode[c] = 1;
      link_on(0, 1'b0);
      run_frames(4'b0001, 9);
      wait_cycles(300);
      for (int c = 0; c < 8; c++)
        queue_read(0, 8'h10 + 8'(c), 64'd261, $sformatf("OCCUPANCY%0d with the DSP stalled", c));
      run_checks();
      for (int round = 0; round < 3; round++) begin
        for (int c = 0; c < 8; c++) begin
          ready_quota[c] = 1;
          ready_mode[c] = 3;
        end
        wait_cycles(60);
        for (int c = 0; c < 8; c++) begin
          if (ready_quota[c] != 0)
            fail($sformatf("carrier %0d: no word to pop from a full buffer", c));
          ready_mode[c] = 1;
          queue_read(0, 8'h10 + 8'(c), 64'd261, $sformatf("OCCUPANCY%0d after pop %0d", c, round + 1));
        end
        queue_read(0, 8'h18, 64'd0, $sformatf("BUFFER_DROPS after pop %0d", round + 1));
        run_checks();
      end
      for (int c = 0; c < 8; c++)
        ready_mode[c] = 0;
      sb_drain();
      link_off(0);

      // Each link in turn, with the maps above at 16 bits. First, staged words of
      // eight carriers leave on both read ports of the link when the DSP starts,
      // writes queue behind the reads, and rst_n falls in the middle of the run
      // of carrier (2l + 3) mod 8 in a frame, while that carrier has a word
      // accepted in every cycle. The lanes stop with it, so nothing may come out after it,
      // and the counters, QUEUE_PEAK among them, read zero.
      //
      // Then limits of 3 with the DSP stalled, and five frames that bring 160
      // words of each carrier: 3 granted, 128 staged and 29 dropped. The word
      // after the one that fills a queue arrives in the next cycle, while the
      // filling word is still in the just-accepted count, and every queue must
      // hold its 128 words after the rst_n above.
      note("each link in turn at 16 bits: rst_n while both read ports work, then eight staging queues filled and drained");
      for (int l = 0; l < 4; l++) begin
        Frame target;
        write_limits(3);
        for (int c = 0; c < 8; c++)
          ready_mode[c] = 1;
        link_on(l, 1'b0);
        start_traffic(4'(1 << l));
        wait_cycles(700);
        for (int c = 0; c < 8; c++)
          ready_mode[c] = 0;
        target = null;
        while (target == null) begin
          @(negedge clk);
          foreach (pushed_q[l][i])
            if (target == null && !pushed_q[l][i].started)
              target = pushed_q[l][i];
        end
        while (!target.started)
          @(negedge clk);
        while (cyc < target.marker_edge + 7 + 32 * ((2 * l + 3) % 8) + 16)
          @(negedge clk);
        lanes_stop(l);
        core_reset_pulse(reset_ns());
        wait_cycles(300);
        for (int a = 4; a <= 11; a++)
          queue_read(l + 1, 8'(a), 64'h0, $sformatf("link %0d register %h after rst_n", l, a));
        for (int c = 0; c < 9; c++)
          queue_read(0, 8'h10 + 8'(c), 64'h0, $sformatf("top counter %h after rst_n", 8'h10 + 8'(c)));
        run_checks();

        for (int c = 0; c < 8; c++)
          ready_mode[c] = 1;
        start_count = recv_count;
        for (int i = 0; i < 5; i++) begin
          f = build_frame(l, 1'b0);
          f.lossy_mask = 8'hFF;
          custom_q[l].push_back(f);
        end
        run_frames(4'(1 << l), 5);
        wait_cycles(200);
        queue_read(l + 1, 8'h0A, 64'd232, $sformatf("link %0d DROPS with eight full staging queues", l));
        for (int c = 0; c < 8; c++)
          queue_read(0, 8'h10 + 8'(c), 64'd3, $sformatf("OCCUPANCY%0d with a limit of 3", c));
        run_checks();
        write_limits(261);
        for (int c = 0; c < 8; c++)
          ready_mode[c] = 0;
        wait_cycles(100);
        sb_drain();
        for (int c = 0; c < 8; c++)
          if (recv_count[c] - start_count[c] != 131 || exp_data[c].size() != 29)
            fail($sformatf("link %0d carrier %0d: %0d words delivered and %0d left owed, expected the first 131 and 29",
                           l, c, recv_count[c] - start_count[c], exp_data[c].size()));
        sb_final();
        check_link_counters(l);
        link_off(l);
      end
      write_limits(261);
      final_checks(4'b1111);
    endtask

    // ---------------------------------------------------------------------
    // move: a carrier moved between links by the two-step procedure
    // ---------------------------------------------------------------------

    task test_move();
      bit [63:0] value;
      bit [63:0] previous;
      int        from;
      int        to;
      for (int l = 0; l < 4; l++)
        map_clear(l);
      map_spread(0, 0, 64);
      map_spread(0, 1, 64);
      map_spread(1, 2, 64);
      bring_up(4'b0011, 4'b0000, 261);
      for (int c = 0; c < 8; c++) begin
        ready_mode[c] = 2;
        ready_pct[c] = 75;
      end
      start_traffic(4'b0011);
      wait_swap_done(0);
      wait_swap_done(1);
      wait_cycles(600);
      for (int round = 0; round < 2; round++) begin
        from = round;
        to = 1 - round;

        // step 1: the old link stops carrier 0
        map_from_model(from, page_model[from]);
        for (int k = 0; k < 512; k++)
          if (map_next[from][k][7] && map_next[from][k][2:0] == 3'd0)
            map_next[from][k] = {1'b0, 7'(rnd32())};
        load_maps(4'b0001 << from, page_model[from] ^ 1);
        request_swap(from);
        wait_swap_done(from);
        wait_cycles(400);
        previous = 64'hFFFF;
        for (int i = 0; i < 20; i++) begin
          reg_read(0, 8'h10, value);
          if (value == previous)
            break;
          previous = value;
          wait_cycles(100);
        end

        // step 2: the new link starts it
        map_from_model(to, page_model[to]);
        map_spread(to, 0, 64);
        load_maps(4'b0001 << to, page_model[to] ^ 1);
        request_swap(to);
        wait_swap_done(to);
        wait_cycles(800);
      end
      stop_traffic(4'b0011);

      // a carrier with words waiting on two links: the lower-numbered link is
      // served first, so link 0's words come out ahead of link 1's
      note("a carrier with words waiting on links 0 and 1: link 0 is served first");
      write_limit(5, 0);
      for (int l = 0; l < 2; l++) begin
        map_from_model(l, page_model[l]);
        map_spread(l, 5, 32);
      end
      load_maps(4'b0011, page_model[0] ^ 1);
      request_swap(0);
      request_swap(1);
      run_frames(4'b0001, 1);
      run_frames(4'b0010, 1);
      wait_cycles(300);
      if (recv_count[5] != 0)
        fail($sformatf("carrier 5 moved %0d words with a limit of 0", recv_count[5]));
      write_limit(5, 261);
      final_checks(4'b0011);
    endtask

    // ---------------------------------------------------------------------
    // drops: carriers above half a sample per cycle, words lost and counted
    // ---------------------------------------------------------------------

    // Contiguous runs at the grant cap of one sample per cycle lose grant slots
    // to bank-busy marks, so their staging queues fill and words are dropped.
    // Every lost word must be counted in DROPS, and a carrier at half a sample
    // per cycle beside them must still arrive whole.
    task test_drops();
      Frame      f;
      bit [63:0] value;
      int        sent [6];
      longint    lost [6];
      longint    link_lost;
      longint    index;
      bit [7:0]  lossy [2];
      for (int l = 0; l < 4; l++)
        map_clear(l);

      // link 0, the map of N3: carriers 0 to 2 on runs of 192 slots
      // link 1: carriers 3 and 4 on 192 slots each, carrier 5 on 97
      for (int k = 0; k < 512; k++)
        map_set(0, k, k / 192);
      for (int k = 0; k < 481; k++)
        map_set(1, k, (k < 384) ? 3 + k / 192 : 5);
      lossy = '{8'b0000_0111, 8'b0001_1000};
      bring_up(4'b0011, 4'b0011, 261);
      for (int c = 0; c < 6; c++)
        note(rate_text(c / 3, c));

      for (int i = 0; i < 6; i++)
        for (int l = 0; l < 2; l++) begin
          f = build_frame(l, 1'b1);
          f.lossy_mask = lossy[l];
          custom_q[l].push_back(f);
        end
      run_frames(4'b0011, 6);
      final_checks(4'b0011);

      // words sent, from the maps, against words delivered and DROPS
      for (int c = 0; c < 6; c++) begin
        sent[c] = 0;
        for (int k = 0; k < 512; k++)
          if (map_next[c / 3][k][7] && map_next[c / 3][k][2:0] == 3'(c))
            sent[c]++;
        sent[c] = 6 * sent[c] / 2;
        lost[c] = sent[c] - recv_count[c];
        note($sformatf("carrier %0d on link %0d: %0d of %0d words delivered, %0d lost", c, c / 3, recv_count[c], sent[c], lost[c]));
        if (lost[c] < 0)
          fail($sformatf("carrier %0d: %0d more words delivered than sent", c, -lost[c]));
      end
      for (int l = 0; l < 2; l++) begin
        link_lost = 0;
        for (int c = 3 * l; c < 3 * l + 3; c++)
          link_lost += lost[c];
        reg_read(l + 1, 8'h0A, value);
        note($sformatf("link %0d DROPS %0d", l, value));
        if (value != 64'(link_lost))
          fail($sformatf("link %0d DROPS reads %0d, but %0d words were lost", l, value, link_lost));
        if (l == 0 && link_lost == 0)
          fail("the map of N3 lost no words, so the case was not reached");
      end

      // a queue of 128 words cannot be full before its carrier's word 128
      for (int c = 0; c < 6; c++)
        if (lost[c] > 0) begin
          index = (first_loss[c] >= 0) ? first_loss[c] : recv_count[c];
          note($sformatf("carrier %0d lost its word %0d first", c, index));
          if (index < 128)
            fail($sformatf("carrier %0d lost its word %0d, before its staging queue could hold 128 words", c, index));
        end
    endtask

    // ---------------------------------------------------------------------
    // ring_reset_page: ring_rst_n in mid frame, the frame keeps its page
    // ---------------------------------------------------------------------

    // Page 1 gives carrier 2 one block of 128 slots and page 0 gives every slot
    // to carrier 5, so a frame looked up in page 0 after the reset shows words
    // of carrier 5. The lanes restart one cycle later in each round, which moves
    // the reset through every phase of the four-word slot map rows.
    task test_ring_reset_page();
      int     carrier_a;
      int     carrier_b;
      int     block;
      int     seen;
      longint marker;
      longint offset;
      carrier_a = 2;
      carrier_b = 5;
      block = rnd(4);
      map_clear(0);
      for (int k = 128 * block; k < 128 * block + 128; k++)
        map_set(0, k, carrier_a);
      bring_up(4'b0001, 4'b0000, 261);
      start_traffic(4'b0001);
      wait_swap_done(0);
      reg_expect(1, 8'h02, 64'h1, "link 0 STATUS");

      for (int k = 0; k < 512; k++)
        map_set(0, k, carrier_b);
      load_maps(4'b0001, 0);

      for (int round = 0; round < 12; round++) begin
        seen = frames_delivered[0];
        while (frames_delivered[0] == seen)
          @(negedge clk);
        marker = last_frame[0].marker_edge;

        // ring_rst_n falls a quarter ring period after the ring edge
        while (ring_edge_clk(ring_cyc + 1) + 2 < marker + 40 + 16 * round)
          @(negedge ring_clk);
        ring_reset_assert();
        offset = cyc - marker;
        ring_reset_release_after(cycles_of(RESET_NS, RING_PERIOD_NS));
        note($sformatf("round %0d: ring_rst_n falls %0d edges after the last marker, at position %0d", round, offset, offset - 2));
        wait_ring_cycles(4);
        queue_config(0, 1'b0, 1'b0, 0, 1'b0);
        run_checks();

        // the ring master brings the link up again; page 1 still holds its map
        stop_traffic(4'b0001);
        request_swap(0);
        link_on(0, 1'b0);
        write_limits(261);
        hold_until[0] = cyc + 20 + round;
        start_traffic(4'b0001);
        wait_swap_done(0);
      end
      stop_traffic(4'b0001);
      final_checks(4'b0001);
      if (recv_count[carrier_b] != 0)
        fail($sformatf("carrier %0d delivered %0d words, though only the inactive page gives it slots",
                       carrier_b, recv_count[carrier_b]));
    endtask

    // ---------------------------------------------------------------------
    // move_half_word: a move that leaves a half word on the old link
    // ---------------------------------------------------------------------

    // The active map of link l without carrier c, into map_next
    function void map_without(int l, int c);
      map_from_model(l, page_model[l]);
      for (int k = 0; k < 512; k++)
        if (map_next[l][k][7] && map_next[l][k][2:0] == 3'(c))
          map_next[l][k] = {1'b0, 7'(rnd32())};
    endfunction

    task map_drop_carrier(int l, int c);
      map_without(l, c);
      load_maps(4'b0001 << l, page_model[l] ^ 1);
      request_swap(l);
    endtask

    task map_add_carrier(int l, int c, int slots);
      map_from_model(l, page_model[l]);
      map_spread(l, c, slots);
      load_maps(4'b0001 << l, page_model[l] ^ 1);
      request_swap(l);
    endtask

    // Carrier c moved from link a, where it holds a half word, to link b, whose
    // other page gives it an odd number of slots. One frame on link b leaves a
    // half word there in turn. Link a's first frame without c ends when its
    // next frame starts, and by then its DROPS must have risen by exactly one.
    task move_with_half_word(int c, int a, int b);
      bit [63:0] drops;
      if (!pb_have[a][c])
        fail($sformatf("bench: carrier %0d holds no half word on link %0d", c, a));
      reg_read(a + 1, 8'h0A, drops);

      note($sformatf("link %0d to link %0d, with a half word of carrier %0d on link %0d", a, b, c, a));
      request_swap(a);
      run_frames(4'b1111, 2);
      wait_swap_done(a);
      wait_cycles(100);
      reg_expect(a + 1, 8'h0A, drops + 64'd1, $sformatf("link %0d DROPS after its half word of carrier %0d", a, c));

      request_swap(b);
      run_frames(4'b1111, 1);
      wait_swap_done(b);
    endtask

    // Carrier 3 has 61 slots a frame on link 0, so after three frames its last
    // sample waits for a partner that never comes. It must be dropped at the
    // end of link 0's first frame without the carrier and counted there. Then
    // the carrier goes round all four links, leaving a half word on each.
    task test_move_half_word();
      int c;
      int path [$];
      int slots [$];
      int slot;
      c = 3;
      for (int l = 0; l < 4; l++)
        map_clear(l);
      map_spread(0, c, 61);
      map_spread(0, 0, 40);
      map_spread(1, 1, 50);
      bring_up(4'b0011, 4'b0000, 261);
      run_frames(4'b0011, 3);
      wait_swap_done(0);
      wait_swap_done(1);
      if (!pb_have[0][c])
        fail($sformatf("bench: carrier %0d holds no half word on link 0", c));

      note("link 0 to link 1, with a half word of carrier 3 on link 0");
      map_drop_carrier(0, c);
      run_frames(4'b0011, 2);
      wait_swap_done(0);
      wait_cycles(100);
      reg_expect(0, 8'h10 + 8'(c), 64'd0, "OCCUPANCY3 after the swap that stops it on link 0");
      reg_expect(1, 8'h0A, 64'd1, "link 0 DROPS after its half word of carrier 3");
      map_add_carrier(1, c, 64);
      run_frames(4'b0011, 4);
      wait_swap_done(1);

      note("back from link 1 to link 0");
      map_drop_carrier(1, c);
      run_frames(4'b0011, 2);
      wait_swap_done(1);
      wait_cycles(100);
      reg_expect(0, 8'h10 + 8'(c), 64'd0, "OCCUPANCY3 after the swap that stops it on link 1");
      map_add_carrier(0, c, 61);
      run_frames(4'b0011, 4);
      wait_swap_done(0);
      final_checks(4'b0011);
      reg_expect(2, 8'h0A, 64'd0, "link 1 DROPS");

      // Round the four links, an odd number of samples on each. Every link's
      // other page is set up first, so that each move is two swaps. Link 0's
      // still lacks the carrier, and link 1's gives it 64 slots, one of which
      // is taken away.
      note("carrier 3 round the four links, one frame on each");
      map_clear(2);
      map_clear(3);
      bring_up(4'b1100, 4'b0000, 261);
      run_frames(4'b1111, 1);
      wait_swap_done(2);
      wait_swap_done(3);

      map_from_model(1, page_model[1] ^ 1);
      slot = 0;
      while (!(map_next[1][slot][7] && map_next[1][slot][2:0] == 3'(c)))
        slot++;
      map_next[1][slot] = {1'b0, 7'(rnd32())};
      load_maps(4'b0010, page_model[1] ^ 1, 64'b1 << (slot / 8));
      slots = '{59, 57};
      for (int l = 2; l < 4; l++) begin
        map_from_model(l, page_model[l]);
        map_spread(l, c, slots[l - 2]);
      end
      load_maps(4'b1100, page_model[2] ^ 1);

      path = '{0, 1, 2, 3, 0};
      for (int m = 1; m < path.size(); m++)
        move_with_half_word(c, path[m - 1], path[m]);
      run_frames(4'b1111, 1);
      final_checks(4'b1111);
      reg_expect(1, 8'h0A, 64'd2, "link 0 DROPS after two half words");
      for (int l = 1; l < 4; l++)
        reg_expect(l + 1, 8'h0A, 64'd1, $sformatf("link %0d DROPS after one half word", l));
    endtask

    // ---------------------------------------------------------------------
    // move_backpressure: a move while the DSP holds the carrier back
    // ---------------------------------------------------------------------

    // Ready for a number of transfers, from a given clk edge on
    task ready_burst(int c, longint start, int count);
      while (cyc < start)
        @(negedge clk);
      ready_quota[c] = count;
      ready_mode[c] = 3;
    endtask

    // Carrier 3 moves from link 1 to link 0 while link 1's queue of it is
    // full. Ready stays low until link 0 also holds words of it, so both links
    // hold its words when the DSP takes them, and they must leave in order.
    // Then all eight carriers make such a move together, and then four in a row.
    task test_move_backpressure();
      int        c;
      int        from;
      int        to;
      Txn        t;
      bit [63:0] value;
      bit [63:0] previous;
      longint    capture;
      c = 3;
      from = 1;
      to = 0;
      for (int l = 0; l < 4; l++)
        map_clear(l);
      map_spread(from, c, 128);
      gen_lossy[from] = 8'b1 << c;
      gen_lossy[to] = 8'b1 << c;
      order_on = 1;
      bring_up(4'b0011, 4'b0000, 24);
      start_traffic(4'b0011);
      wait_swap_done(to);
      wait_swap_done(from);

      // both links' next maps wait in their other pages
      map_without(from, c);
      map_from_model(to, page_model[to]);
      map_spread(to, c, 128);
      load_maps(4'b0011, page_model[to] ^ 1);

      note("carrier 3 held back for four frames");
      ready_mode[c] = 1;
      wait_cycles(4 * 258);
      reg_expect(0, 8'h10 + 8'(c), 64'd24, "OCCUPANCY3 at its limit while the DSP stalls");

      note("step 1: link 1 stops carrier 3");
      request_swap(from, swap_clear_edge(from, ring_cyc + 3));
      wait_swap_done(from);

      // OCCUPANCY reads a frame apart, each inside a burst of 12 transfers. They
      // can stand still below the limit while link 1 still holds the carrier's words.
      previous = 64'hFFFF;
      for (int i = 0; i < 8; i++) begin
        t = make_txn(0, 2'd1, 8'h10 + 8'(c), 64'h0);
        t.start_edge = ring_cyc + 4;
        capture = ring_edge_clk(t.start_edge + 3);
        fork
          ready_burst(c, capture - 20, 12);
        join_none
        ring_send(t);
        ring_wait(t);
        check_resp(t, 0, 2'd1, "OCCUPANCY3 read");
        value = t.rdata();
        note($sformatf("OCCUPANCY3 reads %0d", value));
        while (ready_quota[c] > 0)
          @(negedge clk);
        if (value == previous && value < 64'd24)
          break;
        previous = value;
      end

      note("step 2: link 0 starts carrier 3, ready from when link 0 holds its words");
      request_swap(to, swap_clear_edge(to, ring_cyc + 3));
      wait_swap_done(to);
      wait_cycles(100);
      ready_mode[c] = 0;
      wait_cycles(6 * 258);
      stop_traffic(4'b0011);
      final_checks(4'b0011);
      note($sformatf("carrier 3: %0d words delivered, %0d lost on link 1, %0d on link 0",
                     recv_count[c], lossy_skipped[from], lossy_skipped[to]));
      move_all_held(from, to);
      move_all_four(to, from);
    endtask

    // Carrier c gets both slots of positions 16c + 1 to 16c + 16, so that
    // link l reports a word of it at each of 16 edges in a row every frame
    function void map_blocks(int l);
      for (int k = 0; k < 256; k++)
        map_set(l, k, k / 32);
    endfunction

    task stop_every_carrier(int l);
      note($sformatf("step 1: link %0d stops every carrier", l));
      request_swap(l, swap_clear_edge(l, ring_cyc + 3));
      wait_swap_done(l);
    endtask

    task start_every_carrier(int l);
      note($sformatf("step 2: link %0d starts them", l));
      request_swap(l, swap_clear_edge(l, ring_cyc + 3));
      wait_swap_done(l);
      wait_cycles(100);
    endtask

    // Every carrier held back on link a and moved to link b together. Link b
    // reports all through the let-go, so each carrier's newer run grows while
    // link a's words are granted to their last. Link a's map and link b's
    // other page are empty on entry, and a swap on each leaves an empty page
    // behind, so two map loads make the move.
    task move_all_held(int a, int b);
      bit [3:0] links;
      links = (4'b0001 << a) | (4'b0001 << b);
      gen_lossy[a] = 8'hFF;
      gen_lossy[b] = 8'hFF;

      map_clear(a);
      for (int c = 0; c < 8; c++)
        map_spread(a, c, 48);
      load_maps(4'b0001 << a, page_model[a] ^ 1);
      request_swap(a);
      request_swap(b);
      run_frames(links, 1);
      wait_swap_done(a);
      wait_swap_done(b);

      map_clear(b);
      map_blocks(b);
      load_maps(4'b0001 << b, page_model[b] ^ 1);
      start_traffic(links);

      note($sformatf("all eight carriers held back on link %0d for three frames", a));
      for (int c = 0; c < 8; c++)
        ready_mode[c] = 1;
      wait_cycles(3 * 258);

      stop_every_carrier(a);
      start_every_carrier(b);
      for (int c = 0; c < 8; c++) begin
        if (owed_runs(c, 0) != $sformatf("%0d %0d", a, b))
          fail($sformatf("bench: carrier %0d owed words on links %s, planned %0d %0d", c, owed_runs(c, 0), a, b));
        ready_mode[c] = 0;
      end
      wait_cycles(4 * 258);
      stop_traffic(links);
      final_checks(links);
      note($sformatf("eight carriers moved: %0d words lost on link %0d, %0d on link %0d",
                     lossy_skipped[a], a, lossy_skipped[b], b));
    endtask

    // Words of the oldest run owed to carrier c
    function int owed_oldest(int c);
      int count;
      count = 0;
      while (count < exp_seg[c].size() && seg_link[exp_seg[c][count]] == seg_link[exp_seg[c][0]])
        count++;
      return count;
    endfunction

    // The DSP holds every carrier at its limit, so that each transfer lets one
    // more word of the oldest run be granted, 3 edges later. Link b's words
    // are taken one at a time down to two that are not yet granted, and the
    // next transfer is timed so that the grant of the second-to-last falls in
    // the middle of link a's block of the carrier, at an edge where link a
    // reports a word of it.
    task aim_last_grants(int a, int b);
      bit [7:0] aimed;
      longint   next_take [8];
      longint   aim_edge [8];
      int       ungranted;
      aimed = '0;
      for (int c = 0; c < 8; c++) begin
        ready_quota[c] = 0;
        ready_mode[c] = 3;
        next_take[c] = cyc + 100;
        aim_edge[c] = -1;
      end
      for (int i = 0; i < 4000 && aimed != 8'hFF; i++) begin
        @(negedge clk);
        for (int c = 0; c < 8; c++) begin
          // grants catch up with the transfers
          if (ready_quota[c] > 0)
            next_take[c] = cyc + 100;
          if (aimed[c] || cyc < next_take[c])
            continue;
          ungranted = owed_oldest(c) - limit_model[c];
          if (seg_link[exp_seg[c][0]] != b || ungranted < 2) begin
            fail($sformatf("bench: carrier %0d owes runs %s, with %0d words of the oldest not granted",
                           c, owed_runs(c, 1), ungranted));
            aimed[c] = 1;
          end else if (ungranted > 2) begin
            ready_quota[c] = ungranted - 2;
          end else if (aim_edge[c] < 0) begin
            // position 16c + 8 is reported 8 edges after it is sampled
            aim_edge[c] = last_frame[a].marker_edge + 16 * c + 12;
            while (aim_edge[c] < cyc + 2)
              aim_edge[c] += gen_narrow[a] ? 194 : 258;
            next_take[c] = aim_edge[c];
          end else begin
            ready_quota[c] = 1;
            aimed[c] = 1;
          end
        end
      end
      if (aimed != 8'hFF)
        fail($sformatf("carriers %b still wait for their last grants on link %0d after 4000 cycles", ~aimed, b));
      for (int c = 0; c < 8; c++)
        while (ready_quota[c] > 0)
          @(negedge clk);
    endtask

    // While backlog_on is set, the DSP takes a word of a carrier whenever it
    // owes more than limit + 48. Reported words of every carrier then wait all
    // along, so that the scheduler keeps its runs from one move to the next,
    // and no queue of it fills, so that every word it owes is held.
    bit backlog_on = 0;

    task hold_backlog();
      backlog_on = 1;
      while (backlog_on) begin
        @(negedge clk);
        for (int c = 0; c < 8; c++)
          if (ready_quota[c] == 0 && exp_data[c].size() > limit_model[c] + 48) begin
            ready_quota[c] = 1;
            ready_mode[c] = 3;
          end
      end
      for (int c = 0; c < 8; c++)
        while (ready_quota[c] > 0)
          @(negedge clk);
    endtask

    // Every carrier moved four times between links a and b, from link a,
    // while the DSP holds a backlog of it. The runs of link b and of link a
    // then stand in the last entry of each carrier's ring and the first, and
    // the last grants of link b's words meet link a's reports. Link a's active
    // page has every carrier in blocks, link b's other page has them too, and
    // the other two pages are empty.
    task move_all_four(int a, int b);
      bit [3:0] links;
      links = (4'b0001 << a) | (4'b0001 << b);
      start_traffic(links);

      note($sformatf("all eight carriers moved four times from link %0d with a backlog", a));
      for (int c = 0; c < 8; c++) begin
        ready_quota[c] = 0;
        ready_mode[c] = 3;
      end
      fork
        hold_backlog();
      join_none
      wait_cycles(258);
      for (int m = 0; m < 3; m++) begin
        stop_every_carrier((m % 2 == 0) ? a : b);
        start_every_carrier((m % 2 == 0) ? b : a);
      end
      stop_every_carrier(b);
      backlog_on = 0;
      wait_cycles(40);

      start_every_carrier(a);
      for (int c = 0; c < 8; c++)
        if (owed_runs(c, 0) != $sformatf("%0d %0d", b, a))
          fail($sformatf("bench: carrier %0d owed words on links %s, planned %0d %0d", c, owed_runs(c, 0), b, a));

      aim_last_grants(a, b);
      for (int c = 0; c < 8; c++)
        ready_mode[c] = 0;
      wait_cycles(4 * 258);
      stop_traffic(links);
      final_checks(links);
      note($sformatf("eight carriers moved four times: %0d words lost on link %0d, %0d on link %0d",
                     lossy_skipped[a], a, lossy_skipped[b], b));
    endtask

    // ---------------------------------------------------------------------
    // move_back: a carrier moved back to a link that still holds its words
    // ---------------------------------------------------------------------

    // Words owed to carrier c that link l read
    function int owed_on(int c, int l);
      int count;
      count = 0;
      foreach (exp_seg[c][i])
        if (seg_link[exp_seg[c][i]] == l)
          count++;
      return count;
    endfunction

    // Runs of the words owed to carrier c, oldest first: their links, and
    // with sizes their word counts
    function string owed_runs(int c, bit sizes);
      string text;
      int    link;
      int    size;
      text = "";
      link = -1;
      size = 0;
      for (int i = 0; i <= exp_seg[c].size(); i++) begin
        if (i == exp_seg[c].size() || seg_link[exp_seg[c][i]] != link) begin
          if (size > 0)
            text = {text, (text == "") ? "" : " ", sizes ? $sformatf("%0d:%0d", link, size) : $sformatf("%0d", link)};
          if (i < exp_seg[c].size())
            link = seg_link[exp_seg[c][i]];
          size = 0;
        end
        size++;
      end
      return text;
    endfunction

    // Reported words of carrier c that link l holds: its owed words less the
    // outstanding ones and the dropped ones the scoreboard has not yet skipped.
    // Valid while only link l has had words of c granted and the link is quiet.
    task held_on(int c, int l, output int held);
      bit [63:0] occupancy;
      bit [63:0] drops;
      int        skipped;
      reg_read(0, 8'h10 + 8'(c), occupancy);
      reg_read(l + 1, 8'h0A, drops);
      skipped = 0;
      foreach (seg_kind[s])
        if (seg_kind[s] == SEG_LOSSY && seg_link[s] == l)
          skipped += seg_skipped[s];
      held = owed_on(c, l) - int'(occupancy) - (int'(drops) - skipped);
    endtask

    // Carrier c held at its limit on path[0], then moved along the path by the
    // two steps, and let go. A burst of transfers before each return to
    // path[0] makes room in its queue, taking only words of its oldest run.
    task held_moves(int c, int path [$]);
      string expected;
      int    held;
      expected = "";
      foreach (path[i])
        expected = {expected, (i == 0) ? "" : " ", $sformatf("%0d", path[i])};

      ready_mode[c] = 1;
      wait_cycles(4 * 258);
      for (int m = 1; m < path.size(); m++) begin
        note($sformatf("step 1: link %0d stops carrier %0d", path[m - 1], c));
        request_swap(path[m - 1], swap_clear_edge(path[m - 1], ring_cyc + 3));
        wait_swap_done(path[m - 1]);

        if (path[m] == path[0]) begin
          ready_burst(c, cyc, 48);
          while (ready_quota[c] > 0)
            @(negedge clk);
          wait_cycles(40);
          held_on(c, path[0], held);
          note($sformatf("link %0d holds %0d old words of carrier %0d", path[0], held, c));
          if (held < 1)
            fail($sformatf("bench: link %0d holds no old words of carrier %0d when it gets the carrier back", path[0], c));
        end

        note($sformatf("step 2: link %0d starts carrier %0d", path[m], c));
        request_swap(path[m], swap_clear_edge(path[m], ring_cyc + 3));
        wait_swap_done(path[m]);
      end
      wait_cycles(258);

      note($sformatf("carrier %0d owed as runs of link:words %s, let go", c, owed_runs(c, 1)));
      if (owed_runs(c, 0) != expected)
        fail($sformatf("bench: carrier %0d owed words on links %s, planned %s", c, owed_runs(c, 0), expected));
      ready_mode[c] = 0;
      wait_cycles(6 * 258);
    endtask

    // Carrier 3 goes from link 1 to link 0 and back while the DSP holds it at
    // its limit, then on a second hold three times, ending on link 0. Link 1
    // holds words all along, so a scheduler that serves the link that began
    // first, or the lower link, puts some words out of report order.
    task test_move_back();
      int c;
      int a;
      int b;
      int path [$];
      c = 3;
      a = 1;
      b = 0;
      for (int l = 0; l < 4; l++)
        map_clear(l);
      map_spread(a, c, 64);
      gen_lossy[a] = 8'b1 << c;
      gen_lossy[b] = 8'b1 << c;
      order_on = 1;
      bring_up(4'b0011, 4'b0000, 24);
      start_traffic(4'b0011);
      wait_swap_done(b);
      wait_swap_done(a);

      // other pages: link 1 without the carrier, link 0 with it
      map_without(a, c);
      map_from_model(b, page_model[b]);
      map_spread(b, c, 32);
      load_maps(4'b0011, page_model[b] ^ 1);

      note("two moves: link 1 to link 0 and back");
      path = '{a, b, a};
      held_moves(c, path);
      if (owed_on(c, b) != 0)
        fail($sformatf("carrier %0d: %0d words of link %0d still owed after the DSP took the carrier", c, owed_on(c, b), b));

      note("three moves: link 1 to link 0, back, and to link 0 again");
      path = '{a, b, a, b};
      held_moves(c, path);
      stop_traffic(4'b0011);
      final_checks(4'b0011);
      note($sformatf("carrier %0d: %0d words delivered, %0d lost on link 1, %0d on link 0",
                     c, recv_count[c], lossy_skipped[a], lossy_skipped[b]));
    endtask

    // ---------------------------------------------------------------------
    // move_purge: five moves while the DSP holds the carrier, runs past the kept ones
    // ---------------------------------------------------------------------

    // Books of lost words over the given carriers: words sent less words
    // delivered against ORDER_DROPS and the DROPS of links a and b, less the
    // half words those count
    task lost_books(bit [7:0] carriers, int a, int b, output bit [63:0] order_drops);
      bit [63:0] drops [2];
      longint    sent;
      longint    lost;
      longint    half_drops;
      Txn        books [$];
      order_drops = 0;
      books.push_back(make_txn(0, 2'd1, 8'h19, 64'h0));
      books.push_back(make_txn(b + 1, 2'd1, 8'h0A, 64'h0));
      books.push_back(make_txn(a + 1, 2'd1, 8'h0A, 64'h0));
      ring_batch(books);
      foreach (books[i])
        if (!books[i].done || books[i].status() != 8'h01) begin
          fail($sformatf("node %0d address %h read for the books of lost words: status %h", books[i].bytes[0][7:5],
                         books[i].bytes[1], books[i].status()));
          return;
        end
      order_drops = books[0].rdata();
      drops[0] = books[1].rdata();
      drops[1] = books[2].rdata();
      sent = 0;
      lost = 0;
      for (int c = 0; c < 8; c++)
        if (carriers[c]) begin
          sent += order_sent[c];
          lost += order_sent[c] - recv_count[c];
        end
      half_drops = exp_half_drops[a] + exp_half_drops[b];
      note($sformatf("carriers %b: %0d words sent, %0d lost; ORDER_DROPS %0d, DROPS %0d on link %0d and %0d on link %0d",
                     carriers, sent, lost, order_drops, drops[0], b, drops[1], a));
      if (64'(lost) != order_drops + drops[0] + drops[1] - 64'(half_drops))
        fail($sformatf("%0d words lost, but ORDER_DROPS %0d and DROPS %0d (of which %0d half words) count %0d",
                       lost, order_drops, drops[0] + drops[1], half_drops,
                       order_drops + drops[0] + drops[1] - 64'(half_drops)));
    endtask

    // The last run of words owed to carrier c, ahead of the last skip words,
    // goes into one new segment of the given kind. Returns the segment and
    // the run's size.
    function int run_segment(int c, int kind, int skip, output int size);
      int seg;
      int link;
      int i;
      link = seg_link[exp_seg[c][exp_seg[c].size() - 1 - skip]];
      seg = new_seg(kind, link);
      size = 0;
      for (i = exp_seg[c].size() - 1 - skip; i >= 0 && seg_link[exp_seg[c][i]] == link; i--) begin
        seg_total[exp_seg[c][i]]--;
        exp_seg[c][i] = seg;
        seg_total[seg]++;
        size++;
      end
      return seg;
    endfunction

    // Carrier 6 goes from link 2 to link 1 and back twice and then to link 1
    // again while the DSP holds it at a limit of 11, every lane of both links
    // valid in every cycle. Its words wait as six runs, 2 1 2 1 2 1, and the
    // scheduler keeps four, so the fifth run's first report starts a purge.
    // The four kept runs must reach the DSP whole and in order. Then both
    // links hold words of the purge, and the discards take them in turn: the
    // smaller of the last two runs is discarded whole and the other loses as
    // many words, give or take one, from its start. Its remaining words must
    // reach the DSP in order, and ORDER_DROPS must count the discards.
    // Carrier 0 shares link 2 with a DSP that keeps up, and must lose nothing.
    task test_move_purge();
      int        c;
      int        other;
      int        a;
      int        b;
      int        limit;
      int        path [$];
      string     expected;
      bit [3:0]  links;
      int        kept;
      int        seg [2];
      int        size [2];
      int        discarded [2];
      int        delivered [2];
      bit [63:0] order_drops;
      c = 6;
      other = 0;
      a = 2;
      b = 1;
      limit = 11;
      links = (4'b0001 << a) | (4'b0001 << b);
      for (int l = 0; l < 4; l++)
        map_clear(l);
      map_spread(a, c, 6);
      map_spread(a, other, 48);
      order_on = 1;
      ready_mode[other] = 2;
      ready_pct[other] = 80;
      bring_up(links, 4'b0000, limit);
      start_traffic(links);
      wait_swap_done(a);
      wait_swap_done(b);

      // other pages: link 2 without the carrier, link 1 with 4 slots of it
      map_without(a, c);
      map_from_model(b, page_model[b]);
      map_spread(b, c, 4);
      load_maps(links, page_model[a] ^ 1);

      // We hold the carrier only once the other pages are in. Their load takes
      // about 20 us, in which link 2's queue of it would fill and drop words.
      note($sformatf("carrier %0d held at its limit of %0d on link %0d", c, limit, a));
      ready_mode[c] = 1;
      wait_cycles(6 * 258);
      reg_expect(0, 8'h10 + 8'(c), 64'(limit), $sformatf("OCCUPANCY%0d at its limit while the DSP stalls", c));
      if (owed_on(c, a) <= limit)
        fail($sformatf("bench: link %0d holds no words of carrier %0d beyond the %0d in its buffer", a, c, limit));

      // Each step is one swap request, as the other pages were written up front
      path = '{a, b, a, b, a, b};
      expected = "";
      foreach (path[i])
        expected = {expected, (i == 0) ? "" : " ", $sformatf("%0d", path[i])};
      for (int m = 1; m < path.size(); m++) begin
        note($sformatf("move %0d, step 1: link %0d stops carrier %0d", m, path[m - 1], c));
        request_swap(path[m - 1], swap_clear_edge(path[m - 1], ring_cyc + 3));
        wait_swap_done(path[m - 1]);

        note($sformatf("move %0d, step 2: link %0d starts carrier %0d", m, path[m], c));
        request_swap(path[m], swap_clear_edge(path[m], ring_cyc + 3));
        wait_swap_done(path[m]);
        wait_cycles(3 * 258);
      end

      // lanes stop
      stop_traffic(links);
      wait_cycles(100);
      note($sformatf("carrier %0d owed as runs of link:words %s", c, owed_runs(c, 1)));
      if (owed_runs(c, 0) != expected)
        fail($sformatf("bench: carrier %0d owed words on links %s, planned %s", c, owed_runs(c, 0), expected));
      reg_expect(0, 8'h10 + 8'(c), 64'(limit), $sformatf("OCCUPANCY%0d before the DSP takes the carrier", c));

      // The fifth and sixth runs each become one suffix segment, which may
      // lose words from its start only
      seg[1] = run_segment(c, SEG_SUFFIX, 0, size[1]);
      seg[0] = run_segment(c, SEG_SUFFIX, size[1], size[0]);
      kept = exp_data[c].size() + int'(recv_count[c]) - size[0] - size[1];

      // sizes a word apart could leave either run over
      if (size[0] - size[1] < 2 && size[1] - size[0] < 2) begin
        fail($sformatf("bench: the fifth and sixth runs of carrier %0d hold %0d and %0d words, less than two apart",
                       c, size[0], size[1]));
        return;
      end

      note($sformatf("carrier %0d let go: %0d words of four kept runs owed, then %0d on link %0d and %0d on link %0d",
                     c, kept, size[0], a, size[1], b));
      ready_mode[c] = 0;
      ready_mode[other] = 0;
      sb_drain();

      // Nothing more comes, so the words of the last two runs that did not
      // arrive were discarded
      for (int i = 0; i < 2; i++) begin
        delivered[i] = seg_got[seg[i]];
        discarded[i] = size[i] - delivered[i];
      end
      note($sformatf("run 5 on link %0d: %0d words discarded, %0d delivered; run 6 on link %0d: %0d discarded, %0d delivered",
                     a, discarded[0], delivered[0], b, discarded[1], delivered[1]));
      if (delivered[0] > 0 && delivered[1] > 0)
        fail("words of both runs past the kept ones reached the DSP");
      if (discarded[0] - discarded[1] > 1 || discarded[1] - discarded[0] > 1)
        fail($sformatf("the discards did not take the links in turn: %0d from link %0d, %0d from link %0d",
                       discarded[0], a, discarded[1], b));
      if (delivered[size[0] > size[1] ? 1 : 0] != 0)
        fail($sformatf("the smaller of the last two runs (link %0d) was not discarded whole", size[0] > size[1] ? b : a));
      if (delivered[size[0] > size[1] ? 0 : 1] == 0)
        fail($sformatf("the larger of the last two runs (link %0d) was discarded whole, so the purge did not end once one link held words",
                       size[0] > size[1] ? a : b));
      exp_order_drops = discarded[0] + discarded[1];
      final_checks(links);

      // books of the lost words
      lost_books((8'b1 << c) | (8'b1 << other), a, b, order_drops);
      if (order_drops == 0)
        fail("ORDER_DROPS reads 0 after a sixth run of the carrier: no purge was made");
      if (recv_count[c] != longint'(kept + delivered[0] + delivered[1]))
        fail($sformatf("carrier %0d: %0d words delivered, the four kept runs and the words left after the discards hold %0d",
                       c, recv_count[c], kept + delivered[0] + delivered[1]));
    endtask

    // ---------------------------------------------------------------------
    // purge_full_link, purge_lower_link: a purge while one link runs full
    // ---------------------------------------------------------------------

    // Every slot of link l, carriers c to c + 3 in turn, so that c gets every
    // fourth slot, 0.49 samples a cycle
    function void map_full(int l, int c);
      for (int k = 0; k < 512; k++)
        map_set(l, k, (c + k % 4) % 8);
    endfunction

    task move_step(int c, int l, bit start);
      string action;
      action = start ? "starts" : "stops";
      note($sformatf("step %0d: link %0d %s carrier %0d", start ? 2 : 1, l, action, c));
      request_swap(l, swap_clear_edge(l, ring_cyc + 3));
      wait_swap_done(l);
    endtask

    // Carrier c is let go while link l runs full with it. Words that link l
    // reads from 8 frames after the let-go on are owed whole, and those read
    // from 10 to 20 frames after it are watched to the DSP. ORDER_DROPS is
    // read at both ends of that window and must not move.
    task let_go_full(int c, int l, output bit [63:0] order_drops);
      longint    let_go;
      bit [63:0] later;
      let_go = cyc;
      note($sformatf("carrier %0d let go, owed as runs of link:words %s", c, owed_runs(c, 1)));
      ready_mode[c] = 0;
      wait_cycles(8 * 258);
      gen_lossy[l] &= ~(8'b1 << c);

      while (cyc < let_go + 10 * 258)
        @(negedge clk);
      watch_carrier = c;
      watch_link = l;
      watched.delete();
      watched_got = 0;
      watch_on = 1;
      reg_read(0, 8'h19, order_drops);
      note($sformatf("ORDER_DROPS reads %0d ten frames after the let-go", order_drops));

      while (cyc < let_go + 20 * 258)
        @(negedge clk);
      watch_on = 0;
      reg_read(0, 8'h19, later);
      note($sformatf("ORDER_DROPS reads %0d twenty frames after the let-go", later));
      if (later != order_drops)
        fail($sformatf("ORDER_DROPS rose from %0d to %0d between 10 and 20 frames after the let-go, while link %0d runs full",
                       order_drops, later, l));
    endtask

    // The watched words have had time to drain
    function void watched_final(int c, int l);
      note($sformatf("carrier %0d: %0d of the %0d words that link %0d read 10 to 20 frames after the let-go reached the DSP",
                     c, watched_got, watched.size(), l));
      if (watched.size() == 0)
        fail($sformatf("bench: link %0d read no word of carrier %0d in the watched frames", l, c));
      else if (watched_got != watched.size())
        fail($sformatf("carrier %0d: %0d of the %0d words that link %0d read after the purge never reached the DSP",
                       c, watched.size() - watched_got, watched.size(), l));
    endfunction

    // Carrier 0 at a limit of 10 goes from link 1 to link 0 and back twice
    // while the DSP holds it, every lane valid in every cycle. The fourth move
    // leaves a fifth run on link 1, which starts a purge, and link 1 then
    // gets a full map with the carrier at 491.52 Msps. Two frames later the
    // DSP takes the carrier again. Link 0's words all lie in the kept runs,
    // so once those are granted only link 1 holds words: the purge must end
    // without a discard, and every later word must reach the DSP in order.
    task test_purge_full_link();
      int        c;
      int        a;
      int        b;
      int        path [$];
      bit [3:0]  links;
      bit [63:0] order_drops;
      bit [63:0] books_drops;
      c = 0;
      a = 1;
      b = 0;
      links = (4'b0001 << a) | (4'b0001 << b);
      for (int l = 0; l < 4; l++)
        map_clear(l);
      map_spread(a, c, 5);
      order_on = 1;
      bring_up(links, 4'b0000, 10);
      start_traffic(links);
      wait_swap_done(a);
      wait_swap_done(b);

      // other pages: link 1 without the carrier, link 0 with 4 slots of it
      map_without(a, c);
      map_from_model(b, page_model[b]);
      map_spread(b, c, 4);
      load_maps(links, page_model[a] ^ 1);

      note($sformatf("carrier %0d held on link %0d", c, a));
      ready_mode[c] = 1;
      wait_cycles(3 * 258);
      path = '{a, b, a, b, a};
      for (int m = 1; m < path.size(); m++) begin
        move_step(c, path[m - 1], 0);
        move_step(c, path[m], 1);
        wait_cycles(3 * 258);
      end

      // link 1 full, where its queue of the carrier fills and drops words
      gen_lossy[a] = 8'b1 << c;
      map_full(a, c);
      load_maps(4'b0001 << a, page_model[a] ^ 1);
      request_swap(a, swap_clear_edge(a, ring_cyc + 3));
      wait_swap_done(a);
      note(rate_text(a, c));
      wait_cycles(2 * 258);
      if (owed_runs(c, 0) != "1 0 1 0 1")
        fail($sformatf("bench: carrier %0d owed words on links %s, planned 1 0 1 0 1", c, owed_runs(c, 0)));

      let_go_full(c, a, order_drops);
      stop_traffic(links);
      exp_order_drops = 0;
      final_checks(links);
      watched_final(c, a);
      lost_books(8'b1111 << c, a, b, books_drops);
    endtask

    // The mirror case: carrier c ends its moves on link b, which runs full
    // with it, while link a still holds the fifth run. Link b keeps words of
    // the carrier all along, so only discards in turn empty link a: its fifth
    // run must be discarded whole, link b loses as many words give or take
    // one, and then link b's words must reach the DSP in order.
    task purge_beside_full(int c, int a, int b, int held_frames);
      int        path [$];
      bit [3:0]  links;
      int        cut;
      string     planned;
      bit [63:0] order_drops;
      bit [63:0] books_drops;
      links = (4'b0001 << a) | (4'b0001 << b);
      for (int l = 0; l < 4; l++)
        map_clear(l);
      map_spread(a, c, 5);
      order_on = 1;
      bring_up(links, 4'b0000, 10);
      start_traffic(links);
      wait_swap_done(a);
      wait_swap_done(b);

      // other pages: link a without the carrier, link b with 4 slots of it
      map_without(a, c);
      map_from_model(b, page_model[b]);
      map_spread(b, c, 4);
      load_maps(links, page_model[a] ^ 1);

      note($sformatf("carrier %0d held on link %0d", c, a));
      ready_mode[c] = 1;
      wait_cycles(held_frames * 258);
      path = '{a, b, a, b};
      for (int m = 1; m < path.size(); m++) begin
        move_step(c, path[m - 1], 0);
        move_step(c, path[m], 1);
        wait_cycles(3 * 258);
      end

      // Link b's page with the carrier is free between the steps of the
      // fourth move, so the full map goes in there, ahead of the fifth run.
      // Link b's queue of the carrier fills once it runs full.
      move_step(c, b, 0);
      gen_lossy[b] = 8'b1 << c;
      map_full(b, c);
      load_maps(4'b0001 << b, page_model[b] ^ 1);
      move_step(c, a, 1);
      wait_cycles(3 * 258);

      // the fifth run leaves the books
      move_step(c, a, 0);
      cut = 0;
      while (exp_seg[c].size() > 0 && seg_link[exp_seg[c][exp_seg[c].size() - 1]] == a) begin
        purged[{3'(c), exp_data[c][exp_data[c].size() - 1]}] = 1;
        void'(exp_data[c].pop_back());
        void'(exp_seg[c].pop_back());
        cut++;
      end
      move_step(c, b, 1);
      note(rate_text(b, c));
      wait_cycles(2 * 258);

      // the sixth run joins the fourth in the books
      planned = $sformatf("%0d %0d %0d %0d", a, b, a, b);
      if (owed_runs(c, 0) != planned)
        fail($sformatf("bench: carrier %0d owed words on links %s, planned %s", c, owed_runs(c, 0), planned));
      note($sformatf("link %0d holds %0d words of the fifth run, all to be discarded", a, cut));

      let_go_full(c, b, order_drops);
      if (order_drops < 64'(2 * cut - 1) || order_drops > 64'(2 * cut + 1))
        fail($sformatf("ORDER_DROPS reads %0d after a fifth run of %0d words beside a full link, expected %0d to %0d: the discards did not take the links in turn",
                       order_drops, cut, 2 * cut - 1, 2 * cut + 1));
      stop_traffic(links);
      exp_order_drops = order_drops;

      // The scoreboard takes the discarded words of link b for lossy ones,
      // so link b's DROPS is checked in the books instead
      sb_drain();
      sb_final();
      check_link_counters(a);
      check_link_counters(b, 0);
      check_top_counters();
      watched_final(c, b);
      lost_books(8'b1111 << c, a, b, books_drops);
    endtask

    task test_purge_lower_link();
      purge_beside_full(0, 1, 0, 3);
    endtask

    // ---------------------------------------------------------------------
    // purge_turn: the discard turn between links 0 and 3
    // ---------------------------------------------------------------------

    // Carrier 1 on links 0 and 3, link 3 running full. The turn after a
    // discard from link 0 passes over links 1 and 2, and after one from link 3
    // it wraps round to link 0. A turn that keeps coming back to link 3 takes
    // every discard from the full link, which never runs dry while it
    // reports, so link 0's fifth run stays and the purge does not end.
    // Carrier 1 is held for six frames, since after three its first run
    // is granted whole and no purge starts.
    task test_purge_turn();
      purge_beside_full(1, 0, 3, 6);
    endtask

    // ---------------------------------------------------------------------
    // purge_turn_middle: the discard turn between links 2 and 1
    // ---------------------------------------------------------------------

    // Carrier 1 on links 2 and 1, link 1 running full. The turn after a
    // discard from link 1 goes to link 2, and after one from link 2 it wraps
    // round past links 3 and 0 to link 1. A turn taken from the wrong half of
    // the links, link 3 after link 1 or link 0 after link 2, picks link 1 both
    // times, so the full link loses more words than the fifth run holds.
    task test_purge_turn_middle();
      purge_beside_full(1, 2, 1, 6);
    endtask

    // ---------------------------------------------------------------------
    // vectors: lane words and expected carrier words from the reference model
    // ---------------------------------------------------------------------

    task test_vectors();
      string     folder;
      int        fd;
      int        count [8];
      bit [63:0] row;
      bit [63:0] word;
      bit [271:0] line;
      bit [3:0]  widths;
      int        seg;
      folder = "tests/cases/ref_mixed";
      void'($value$plusargs("vectors=%s", folder));
      fd = $fopen({folder, "/maps.hex"}, "r");
      if (fd == 0) begin
        fail($sformatf("%s/maps.hex cannot be read", folder));
        return;
      end
      for (int i = 0; i < 256; i++) begin
        if ($fscanf(fd, "%h", row) != 1)
          fail($sformatf("maps.hex ends at line %0d", i));
        for (int e = 0; e < 8; e++)
          map_next[i / 64][8 * (i % 64) + e] = row[8 * e +: 8];
      end
      $fclose(fd);
      fd = $fopen({folder, "/widths.hex"}, "r");
      if (fd == 0 || $fscanf(fd, "%h", widths) != 1)
        fail("widths.hex cannot be read");
      if (fd != 0)
        $fclose(fd);
      fd = $fopen({folder, "/expect_count.hex"}, "r");
      for (int c = 0; c < 8; c++)
        if (fd == 0 || $fscanf(fd, "%h", count[c]) != 1) begin
          fail("expect_count.hex cannot be read");
          count[c] = 0;
        end
      if (fd != 0)
        $fclose(fd);
      seg = new_seg(SEG_FIXED, 0);
      fd = $fopen({folder, "/expect.hex"}, "r");
      for (int c = 0; c < 8; c++)
        for (int i = 0; i < count[c]; i++) begin
          if (fd == 0 || $fscanf(fd, "%h", word) != 1) begin
            fail($sformatf("expect.hex ends in carrier %0d", c));
            break;
          end
          exp_push(c, word, seg);
        end
      if (fd != 0)
        $fclose(fd);
      fd = $fopen({folder, "/lanes.hex"}, "r");
      if (fd == 0)
        fail("lanes.hex cannot be read");
      else begin
        while ($fscanf(fd, "%h", line) == 1)
          raw_lanes.push_back(line);
        $fclose(fd);
      end
      if (fail_count > 0)
        return;
      note($sformatf("%0d lane cycles, %0d carrier words expected, 12-bit links %b", raw_lanes.size(), sb_pending(), widths));

      bring_up(4'b1111, widths, 261);
      for (int l = 0; l < 4; l++)
        model_on[l] = 0;
      raw_mode = 1;
      while (raw_lanes.size() > 0)
        @(negedge clk);
      raw_mode = 0;
      sb_drain();
      sb_final();
      check_top_counters();
    endtask

    // ---------------------------------------------------------------------
    // Run
    // ---------------------------------------------------------------------

    // Watchdog in simulated time, about twice what each test needs
    static function real limit_ns(string name);
      case (name)
        "latency":           return 260.0e3;
        "workload":          return 150.0e3;
        "errors":            return 200.0e3;
        "staging":           return 550.0e3;
        "move":              return 250.0e3;
        "vectors":           return 250.0e3;
        "backpressure":      return 250.0e3;
        "drops":             return 60.0e3;
        "ring_reset_page":   return 150.0e3;
        "move_half_word":    return 330.0e3;
        "move_backpressure": return 220.0e3;
        "move_back":         return 130.0e3;
        "move_purge":        return 130.0e3;
        "purge_full_link":   return 160.0e3;
        "purge_lower_link":  return 160.0e3;
        "purge_turn":        return 160.0e3;
        "purge_turn_middle": return 160.0e3;
        default:             return 500.0e3;
      endcase
    endfunction

    // Options and a clean model, before the bench takes the ports
    task setup(string name);
      test_name = name;
      void'($value$plusargs("trace_carrier=%d", trace_carrier));
      void'($value$plusargs("trace_from=%d", trace_from));
      trace_frames = $test$plusargs("trace_frames");
      void'($value$plusargs("fail_limit=%d", fail_limit));
      void'($value$plusargs("print_limit=%d", print_limit));
      if ($value$plusargs("deskew_depth=%d", deskew_depth))
        lead_limit = deskew_depth - 4;
      void'($value$plusargs("lead_limit=%d", lead_limit));
      init_bench();
    endtask

    task run();
      power_up();
      case (test_name)
        "workload":          test_workload();
        "latency":           test_latency();
        "backpressure":      test_backpressure();
        "ring":              test_ring();
        "errors":            test_errors();
        "reset_core":        test_reset_core();
        "reset_ring":        test_reset_ring();
        "reset_both":        test_reset_both();
        "staging":           test_staging();
        "move":              test_move();
        "vectors":           test_vectors();
        "drops":             test_drops();
        "ring_reset_page":   test_ring_reset_page();
        "move_half_word":    test_move_half_word();
        "move_backpressure": test_move_backpressure();
        "move_back":         test_move_back();
        "move_purge":        test_move_purge();
        "purge_full_link":   test_purge_full_link();
        "purge_lower_link":  test_purge_lower_link();
        "purge_turn":        test_purge_turn();
        "purge_turn_middle": test_purge_turn_middle();
        default:             fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

  endclass

  Bench bench = null;

  // Inputs change here, in module code, so that Verilator wakes the logic
  // behind them. Writes from class methods do not wake a clock gate's latch.
  always @(negedge clk)
    if (bench != null) begin
      // Taken from the return values: Verilator may order a copy of a class
      // member ahead of the call that sets it.
      car_ready = bench.car_side(cyc);
      {lane_valid, lane_data} = bench.drive_lanes(cyc);
    end

  always @(negedge ring_clk)
    if (bench != null && ring_cyc >= bench.ring_side_from) begin
      bench.ring_side(ring_cyc);
      ring_in_data = bench.ring_in_data_drive;
      ring_in_valid = bench.ring_in_valid_drive;
    end

  // Resets change a quarter period after an edge of their clock, or both
  // after a clk edge when they move together
  always @(posedge clk) begin
    #(period_ns / 4.0);
    if (bench != null) begin
      rst_n = bench.rst_n_drive;
      if (bench.resets_together)
        ring_rst_n = bench.ring_rst_n_drive;
    end
  end

  always @(posedge ring_clk) begin
    #(RING_PERIOD_NS / 4.0);
    if (bench != null && !bench.resets_together)
      ring_rst_n = bench.ring_rst_n_drive;
  end

  // ---------------------------------------------------------------------
  // Run: +test= names one test or a list, such as +test=move,move_half_word
  // ---------------------------------------------------------------------

  string test_list [$];

  function automatic void split_tests(string text);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        test_list.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  // A later test starts where the clocks stood at time 0: clk falling at a
  // whole ring period. The pause of 1 ps leaves that edge to the bench of the
  // test before. A clk period that never meets the ring period starts within
  // 1000 cycles.
  task automatic align_start();
    longint ring_ps;
    ring_ps = longint'(RING_PERIOD_NS * 1000.0);
    for (int i = 0; i < 1000; i++) begin
      @(negedge clk);
      if (longint'($realtime * 1000.0) % ring_ps == 0)
        break;
    end
    #(0.001);
  endtask

  initial begin
    string text;
    string failed;
    int    failed_count;
    real   limit_ns;
    Bench  next;
    text = "workload";
    void'($value$plusargs("test=%s", text));
    split_tests(text);

    // watchdog of the whole list
    limit_ns = 0.0;
    foreach (test_list[i])
      limit_ns += Bench::limit_ns(test_list[i]);
    fork
      begin
        #(limit_ns);
        $display("BENCH FAIL: watchdog after %0.0f ns in test %s", limit_ns, bench.test_name);
        $finish;
      end
    join_none

    // each test from a fresh bench and power-up
    failed = "";
    failed_count = 0;
    foreach (test_list[i]) begin
      if (i > 0)
        align_start();
      next = new();
      next.setup(test_list[i]);
      bench = next;
      fork
        begin
          // a test with many failures stops early, and the list goes on
          fork
            bench.run();
            begin
              while (bench.fail_count < bench.fail_limit)
                @(negedge clk);
              $display("BENCH FAIL: stopped after %0d failures in test %s", bench.fail_count, bench.test_name);
            end
          join_any

          // what the test left running ends with it
          disable fork;
        end
      join
      bench.finish_test();
      if (bench.fail_count > 0) begin
        failed = (failed_count == 0) ? test_list[i] : {failed, ", ", test_list[i]};
        failed_count++;
      end
    end

    if (failed_count == 0)
      $display("BENCH PASS");
    else if (test_list.size() > 1)
      $display("BENCH FAIL: %0d of %0d tests failed: %s", failed_count, test_list.size(), failed);
    $finish;
  end

endmodule
