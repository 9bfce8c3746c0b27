// Report order of one carrier over the links. While a carrier moves, two or
// more links can hold its reported words. We keep them as runs, a run being the
// words that one link reported in a row, oldest first, and only the link of the
// oldest run may be granted. A link that gets the carrier back while its old
// words still wait opens a new run behind the other link's.
module iqr_sched_order #(
  parameter int RUNS = 4
) (
  input  logic       clk,
  input  logic       reset_n,
  input  logic [3:0] push,
  input  logic [3:0] granted,
  input  logic [3:0] holds,
  output logic [3:0] oldest
);

  logic [RUNS-1:0][1:0] run_link;
  logic [RUNS-1:0][7:0] run_size;
  logic [2:0]           runs;
  logic                 unordered;

  logic [RUNS-1:0][1:0] link_next;
  logic [RUNS-1:0][7:0] size_next;
  logic [2:0]           runs_next;
  logic                 overflow;
  logic                 unordered_next;
  logic [3:0]           lower_holds;
  logic                 grant;

  assign grant = |granted;

  // A grant always takes the oldest run's link. Reports of one edge go in
  // link order.
  always_comb begin
    link_next = run_link;
    size_next = run_size;
    runs_next = runs;
    overflow = 1'b0;

    if (grant && runs != 3'd0) begin
      if (run_size[0] == 8'd1) begin
        for (int k = 0; k < RUNS - 1; k++) begin
          link_next[k] = run_link[k+1];
          size_next[k] = run_size[k+1];
        end
        link_next[RUNS-1] = 2'd0;
        size_next[RUNS-1] = 8'd0;
        runs_next = runs - 3'd1;
      end else begin
        size_next[0] = run_size[0] - 8'd1;
      end
    end

    for (int l = 0; l < 4; l++) begin
      if (push[l]) begin
        if (runs_next != 3'd0 && link_next[runs_next - 3'd1] == 2'(l)) begin
          size_next[runs_next - 3'd1] = size_next[runs_next - 3'd1] + 8'd1;
        end else if (runs_next != 3'(RUNS)) begin
          link_next[runs_next] = 2'(l);
          size_next[runs_next] = 8'd1;
          runs_next = runs_next + 3'd1;
        end else begin
          overflow = 1'b1;
        end
      end
    end
  end

  // More runs than we keep: the order between links is given up, and the
  // lowest link that holds words is served, until no link holds any.
  assign unordered_next = (unordered || overflow) && (holds != 4'd0);

  assign lower_holds[0] = 1'b0;

  for (genvar l = 1; l < 4; l++) begin : g_lower
    assign lower_holds[l] = lower_holds[l-1] | holds[l-1];
  end

  for (genvar l = 0; l < 4; l++) begin : g_oldest
    assign oldest[l] = unordered_next ? (holds[l] & ~lower_holds[l])
                                      : (runs_next != 3'd0 && link_next[0] == 2'(l));
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !unordered_next && holds == 4'd0) begin
      run_link <= '0;
      run_size <= '0;
      runs <= 3'd0;
      unordered <= 1'b0;
    end else begin
      run_link <= link_next;
      run_size <= size_next;
      runs <= runs_next;
      unordered <= unordered_next;
    end
  end

  // assertions
  // The flag waits for an edge with reset_n low, as a gate-level run can start
  // with every register random. Synthesis removes it with the checks.
  logic       reset_applied = 1'b0;
  logic [3:0] in_runs;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_applied <= 1'b1;
    end
  end

  always_comb begin
    in_runs = 4'd0;
    for (int k = 0; k < RUNS; k++) begin
      if (3'(k) < runs_next) begin
        in_runs[link_next[k]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && reset_applied && !unordered) begin
      // a grant takes the oldest run, and the runs name exactly the links that hold words
      assert (!grant || (runs != 3'd0 && granted[run_link[0]]));
      assert (overflow || unordered_next || in_runs == holds);
    end
  end

endmodule
