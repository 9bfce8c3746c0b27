// Report order of one carrier over the links. While a carrier moves, two or
// more links can hold its reported words. We keep them as runs, a run being the
// words that one link reported in a row, oldest first, and only the link of the
// oldest run may be granted. A report past the kept runs starts a purge: the
// kept runs drain in order, and then words are discarded, from the holding
// links in turn, while two or more links hold words of the carrier. The purge ends once at
// most one link holds words and no discard grant is in flight, and that link's
// words, counted by waiting_next, become the oldest run.
module iqr_sched_order (
  input  logic       clk,
  input  logic       reset_n,
  input  logic [3:0] push,
  input  logic [3:0] granted,
  input  logic [3:0] holds,
  input  logic [3:0] discarded,
  input  logic [3:0][7:0] waiting_next,
  output logic [3:0] oldest,
  output logic [3:0] discard
);

  localparam int RUNS = 4;

  // runs as a ring of four entries, the oldest at head
  logic [3:0][1:0] run_link;
  logic [3:0][7:0] run_size;
  logic [3:0]      run_single;
  logic [1:0]      head;
  logic [2:0]      runs;
  logic            purge;

  logic [3:0][1:0] link_next;
  logic [3:0][7:0] size_next;
  logic [3:0]      single_next;
  logic [1:0]      head_next;
  logic [2:0]      runs_next;
  logic            grant;
  logic            popped;
  logic [2:0]      runs_left;
  logic [1:0]      tail;
  logic [1:0]      base;
  logic            extend;
  logic [3:0]      new_runs;
  logic [3:0]      kept_runs;
  logic [3:0][1:0] new_place;
  logic [2:0]      new_count;
  logic [2:0]      kept_count;
  logic            overflow;
  logic            purge_next;
  logic [3:0]      first_push;
  logic [1:0]      oldest_link;
  logic            one_holder;
  logic            discard_last;
  logic            release_run;
  logic [1:0]      holder;
  logic [1:0]      discard_turn;
  logic [1:0]      turn_next;
  logic [3:0]      turn_link;

  assign grant = |granted;

  // The grant's word leaves the oldest run, which it empties if that run has
  // one word left. Popping moves the head and never the tail, so the runs of
  // this edge's reports start at head + runs either way.
  assign popped = grant && runs != 3'd0 && run_single[head];
  assign runs_left = runs - {2'd0, popped};
  assign tail = head + runs[1:0] - 2'd1;
  assign base = head + runs[1:0];

  // Reports of one edge go in link order, so the newest run's link extends it
  // only when no lower link reports at that edge. Each other report opens a
  // run, placed by the number of lower links that open one. Runs past the
  // fourth are not kept, and during a purge no report joins the runs.
  always_comb begin
    extend = 1'b0;
    for (int l = 0; l < 4; l++) begin
      first_push[l] = push[l] && (push & 4'((1 << l) - 1)) == 4'd0;
      if (!purge && runs_left != 3'd0 && run_link[tail] == 2'(l) && first_push[l]) begin
        extend = 1'b1;
      end
    end
    new_runs = purge ? 4'd0 : push & ~(extend ? 4'(1 << run_link[tail]) : 4'd0);
    new_count = 3'd0;
    kept_runs = 4'd0;
    for (int l = 0; l < 4; l++) begin
      new_place[l] = base + new_count[1:0];
      kept_runs[l] = new_runs[l] && ({1'b0, runs_left} + {1'b0, new_count}) < 4'(RUNS);
      new_count = new_count + {2'd0, new_runs[l]};
    end
    kept_count = overflow ? 3'(RUNS) - runs_left : new_count;
  end

  assign overflow = ({1'b0, runs_left} + {1'b0, new_count}) > 4'(RUNS);
  assign head_next = head + {1'b0, popped};
  assign runs_next = release_run ? 3'd1 : runs_left + kept_count;

  always_comb begin
    link_next = run_link;
    size_next = run_size;
    single_next = run_single;
    for (int k = 0; k < 4; k++) begin
      if (extend && 2'(k) == tail && grant && !popped && 2'(k) == head) begin
        size_next[k] = run_size[k];
      end else if (extend && 2'(k) == tail) begin
        size_next[k] = run_size[k] + 8'd1;
        single_next[k] = 1'b0;
      end else if (grant && !popped && 2'(k) == head) begin
        size_next[k] = run_size[k] - 8'd1;
        single_next[k] = (run_size[k] == 8'd2);
      end

      for (int l = 0; l < 4; l++) begin
        if (kept_runs[l] && new_place[l] == 2'(k)) begin
          link_next[k] = 2'(l);
          size_next[k] = 8'd1;
          single_next[k] = 1'b1;
        end
      end
    end

    // the one link left holds the oldest words; no run is kept, so the head is free
    if (release_run) begin
      link_next[head] = holder;
      size_next[head] = waiting_next[holder];
      single_next[head] = (waiting_next[holder] == 8'd1);
    end
  end

  // purge
  // Discards wait for the kept runs to drain and take one link at a time, so a
  // carrier still gets one grant at most over the links. A discard decided at
  // an edge is granted two edges later at the earliest, so the purge ends only
  // one edge after the last discard was decided: no discard grant then reaches
  // the words of the link that is left.
  assign one_holder = (holds & (holds - 4'd1)) == 4'd0;
  assign release_run = purge && runs == 3'd0 && one_holder && !discard_last && holds != 4'd0;
  assign purge_next = (purge || overflow) && (holds != 4'd0) && !release_run;

  always_comb begin
    holder = 2'd0;
    for (int l = 0; l < 4; l++) begin
      if (holds[l]) begin
        holder = 2'(l);
      end
    end
  end

  // The links take turns: the first holding link after the one whose discard
  // was granted last. A link that keeps reporting the carrier then cannot hold
  // the discards away from a link whose words no longer grow, so that link
  // empties and the purge ends.
  always_comb begin
    turn_next = discard_turn;
    for (int l = 0; l < 4; l++) begin
      if (discarded[l]) begin
        turn_next = 2'(l);
      end
    end

    // the grant register's own discard counts, or the next pick repeats its link
    turn_link = 4'd0;
    for (int k = 3; k >= 0; k--) begin
      if (holds[2'(turn_next + 2'(k) + 2'd1)]) begin
        turn_link = 4'(1 << (2'(turn_next + 2'(k) + 2'd1)));
      end
    end
  end

  assign discard = (purge && runs == 3'd0 && !one_holder) ? turn_link : 4'd0;

  assign oldest_link = popped ? run_link[head + 2'd1] : run_link[head];

  for (genvar l = 0; l < 4; l++) begin : g_oldest
    assign oldest[l] = (runs_left != 3'd0) ? (oldest_link == 2'(l))
                     : !purge && first_push[l];
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !purge_next && holds == 4'd0) begin
      run_link <= '0;
      run_size <= '0;
      run_single <= '0;
      head <= 2'd0;
      runs <= 3'd0;
      purge <= 1'b0;
    end else begin
      run_link <= link_next;
      run_size <= size_next;
      run_single <= single_next;
      head <= head_next;
      runs <= runs_next;
      purge <= purge_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      discard_last <= 1'b0;
      discard_turn <= 2'd0;
    end else begin
      discard_last <= (discard != 4'd0);
      discard_turn <= turn_next;
    end
  end

  // assertions
  // The flag waits for an edge with reset_n low, as a gate-level run can start
  // with every register random. Synthesis removes it with the checks.
  logic       reset_applied = 1'b0;
  logic [3:0] in_runs;
  logic [3:0][8:0] run_words;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_applied <= 1'b1;
    end
  end

  always_comb begin
    in_runs = 4'd0;
    run_words = '0;
    for (int k = 0; k < RUNS; k++) begin
      if (3'(k) < runs_next) begin
        in_runs[link_next[head_next + 2'(k)]] = 1'b1;
        run_words[link_next[head_next + 2'(k)]] = run_words[link_next[head_next + 2'(k)]]
                                                 + {1'b0, size_next[head_next + 2'(k)]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && reset_applied) begin
      // a grant takes the oldest run, and the runs name exactly the links that
      // hold words, or during a purge only links that hold words
      assert (!grant || (runs != 3'd0 && granted[run_link[head]]));
      assert (overflow || purge_next || in_runs == holds);
      assert ((in_runs & ~holds) == 4'd0);

      // outside a purge the runs of each link count exactly the words it holds
      for (int l = 0; l < 4; l++) begin
        assert (overflow || purge_next || run_words[l] == {1'b0, waiting_next[l]});
      end

      // a discard grant only during a purge, once the kept runs are granted,
      // never beside another grant, and never to a link left alone with words
      assert (discarded == 4'd0 || purge && runs == 3'd0);
      assert ((discarded & (discarded - 4'd1)) == 4'd0);
      assert (discarded == 4'd0 || granted == 4'd0);
    end
  end

endmodule
