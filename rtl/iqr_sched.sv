// Scheduler: grants the links' read ports to carriers by credit. Input
// registers take every link's commits and busy banks and the buffers' pops.
// Stage 1 registers, per link, the carriers it may serve (a reported word, the
// outstanding count below the limit, the oldest word's bank free, no other link
// holding older reported words of the carrier), and stage 2 grants up to two of them per link,
// round robin and on different banks. A word that a purge discards is granted
// the same way without credit, and its grant is marked. The tables take each
// grant one edge after the grant register, so stage 1 subtracts the grant
// register itself.
module iqr_sched (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [31:0] sched_push,
  input  logic [15:0] sched_bank_busy,
  input  logic [7:0]  pop,
  input  logic [71:0] credit_limit,
  output logic [7:0]  sched_grant_valid,
  output logic [23:0] sched_grant_carrier,
  output logic [7:0]  sched_grant_discard,
  output logic [71:0] occupancy
);

  // input registers
  logic [3:0][7:0]       push_in;
  logic [3:0][3:0]       busy_in;
  logic [7:0]            pop_in;

  // tables
  logic [3:0][7:0][7:0]  waiting;
  logic [3:0][7:0][1:0]  oldest_bank;
  logic [7:0][8:0]       outstanding;

  // stage 1
  logic [3:0][7:0][7:0]  waiting_next;
  logic [3:0][7:0][1:0]  bank_next;
  logic [7:0][8:0]       outstanding_next;
  logic [7:0][8:0]       limit;
  logic [3:0][7:0]       holds;
  logic [7:0][3:0]       carrier_push;
  logic [7:0][3:0]       carrier_granted;
  logic [7:0][3:0]       carrier_holds;
  logic [7:0][3:0]       carrier_oldest;
  logic [7:0][3:0]       carrier_discard;
  logic [7:0][3:0]       carrier_discarded;
  logic [7:0][3:0][7:0]  carrier_waiting_next;
  logic [3:0][7:0]       oldest;
  logic [3:0][7:0]       discard;
  logic [3:0][7:0]       discard_ok;
  logic [3:0][7:0]       bank_free;
  logic [7:0]            below_after_grant;
  logic [7:0]            below_after_pop;
  logic [7:0]            below_now;
  logic [7:0]            credit_ok;
  logic [3:0][7:0]       eligible_next;
  logic [3:0][3:0][7:0]  other_bank_next;
  logic [3:0][7:0]       eligible;
  logic [3:0][3:0][7:0]  other_bank;

  // stage 2 and grant register
  logic [3:0][7:0]       request;
  logic [3:0][3:0][7:0]  request_other_bank;
  logic [3:0][7:0]       first;
  logic [3:0][7:0]       second;
  logic [3:0]            first_valid;
  logic [3:0]            second_valid;
  logic [3:0][7:0]       granted;
  logic [3:0][7:0]       granted_next;
  logic [3:0][7:0]       granted_discard;
  logic [3:0][7:0]       granted_discard_next;
  logic [3:0][7:0]       granted_kept;
  logic [7:0]            granted_any;
  logic [7:0]            granted_kept_any;
  logic [3:0][6:0]       last;
  logic [3:0][6:0]       last_next;
  logic [7:0]            grant_valid_next;
  logic [23:0]           grant_carrier_next;
  logic [7:0]            grant_discard_next;

  function automatic logic [2:0] carrier_number(input logic [7:0] onehot);
    carrier_number = 3'd0;
    for (int c = 0; c < 8; c++) begin
      if (onehot[c]) begin
        carrier_number = carrier_number | 3'(c);
      end
    end
  endfunction

  // input registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      push_in <= '0;
      busy_in <= '0;
      pop_in <= '0;
    end else begin
      push_in <= sched_push;
      busy_in <= sched_bank_busy;
      pop_in <= pop;
    end
  end

  // next table values
  // Discard grants take words from the tables but no credit.
  assign granted_any = granted[0] | granted[1] | granted[2] | granted[3];
  assign granted_kept = granted & ~granted_discard;
  assign granted_kept_any = granted_kept[0] | granted_kept[1] | granted_kept[2] | granted_kept[3];
  assign limit = credit_limit;

  for (genvar l = 0; l < 4; l++) begin : g_link_table
    for (genvar c = 0; c < 8; c++) begin : g_carrier
      assign waiting_next[l][c] = (push_in[l][c] && !granted[l][c]) ? waiting[l][c] + 8'd1
                                : (!push_in[l][c] && granted[l][c]) ? waiting[l][c] - 8'd1
                                : waiting[l][c];
      assign bank_next[l][c] = oldest_bank[l][c] + {1'b0, granted[l][c]};
      assign bank_free[l][c] = !busy_in[l][bank_next[l][c]];

      // same as waiting_next != 0, without waiting for the adder
      assign holds[l][c] = push_in[l][c] || waiting[l][c] > 8'd1 || (waiting[l][c] == 8'd1 && !granted[l][c]);
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_credit
    assign outstanding_next[c] = (granted_kept_any[c] && !pop_in[c]) ? outstanding[c] + 9'd1
                               : (!granted_kept_any[c] && pop_in[c]) ? outstanding[c] - 9'd1
                               : outstanding[c];

    // The three possible next counts are compared in parallel and then
    // selected, to keep the adder out of the comparison.
    assign below_after_grant[c] = (outstanding[c] + 9'd1 < limit[c]);
    assign below_after_pop[c] = (outstanding[c] <= limit[c]);
    assign below_now[c] = (outstanding[c] < limit[c]);
    assign credit_ok[c] = (granted_kept_any[c] && !pop_in[c]) ? below_after_grant[c]
                        : (!granted_kept_any[c] && pop_in[c]) ? below_after_pop[c]
                        : below_now[c];
  end

  // stage 1: report order over the links, credit and bank
  for (genvar c = 0; c < 8; c++) begin : g_order
    for (genvar l = 0; l < 4; l++) begin : g_link
      assign carrier_push[c][l] = push_in[l][c];
      assign carrier_granted[c][l] = granted_kept[l][c];
      assign carrier_discarded[c][l] = granted_discard[l][c];
      assign carrier_holds[c][l] = holds[l][c];
      assign carrier_waiting_next[c][l] = waiting_next[l][c];
      assign oldest[l][c] = carrier_oldest[c][l];
      assign discard[l][c] = carrier_discard[c][l];
    end

    iqr_sched_order u_order (
      .clk       (clk),
      .reset_n   (reset_n),
      .push      (carrier_push[c]),
      .granted   (carrier_granted[c]),
      .holds     (carrier_holds[c]),
      .discarded (carrier_discarded[c]),
      .waiting_next (carrier_waiting_next[c]),
      .oldest    (carrier_oldest[c]),
      .discard   (carrier_discard[c])
    );
  end

  for (genvar l = 0; l < 4; l++) begin : g_eligible
    assign eligible_next[l] = holds[l] & (oldest[l] & credit_ok | discard[l]) & bank_free[l];

    for (genvar b = 0; b < 4; b++) begin : g_bank
      for (genvar c = 0; c < 8; c++) begin : g_carrier
        assign other_bank_next[l][b][c] = (bank_next[l][c] != 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      waiting <= '0;
      oldest_bank <= '0;
      outstanding <= '0;
      eligible <= '0;
      discard_ok <= '0;
      other_bank <= '0;
    end else begin
      waiting <= waiting_next;
      oldest_bank <= bank_next;
      outstanding <= outstanding_next;
      eligible <= eligible_next;
      discard_ok <= discard;
      other_bank <= other_bank_next;
    end
  end

  // stage 2: carriers in the grant register wait one more edge
  for (genvar l = 0; l < 4; l++) begin : g_pick
    assign request[l] = eligible[l] & ~granted_any;

    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign request_other_bank[l][b] = request[l] & other_bank[l][b];
    end

    iqr_sched_pick u_pick (
      .request      (request[l]),
      .other_bank   (request_other_bank[l]),
      .last         (last[l]),
      .first        (first[l]),
      .first_valid  (first_valid[l]),
      .second       (second[l]),
      .second_valid (second_valid[l])
    );
  end

  // grant register
  // The round-robin pointer holds carriers 0 to 6 only. Carrier 7 as the last
  // grant leaves it zero, which starts the next search at carrier 0 as well.
  for (genvar l = 0; l < 4; l++) begin : g_grant
    assign granted_next[l] = first[l] | second[l];
    assign granted_discard_next[l] = granted_next[l] & discard_ok[l];
    assign last_next[l] = second_valid[l] ? second[l][6:0]
                        : first_valid[l] ? first[l][6:0]
                        : last[l];
    assign grant_valid_next[2*l +: 2] = {second_valid[l], first_valid[l]};
    assign grant_carrier_next[6*l +: 6] = {carrier_number(second[l]), carrier_number(first[l])};
    assign grant_discard_next[2*l +: 2] = {|(second[l] & discard_ok[l]), |(first[l] & discard_ok[l])};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      granted <= '0;
      granted_discard <= '0;
      last <= '0;
      sched_grant_valid <= '0;
      sched_grant_carrier <= '0;
      sched_grant_discard <= '0;
    end else begin
      granted <= granted_next;
      granted_discard <= granted_discard_next;
      last <= last_next;
      sched_grant_valid <= grant_valid_next;
      sched_grant_carrier <= grant_carrier_next;
      sched_grant_discard <= grant_discard_next;
    end
  end

  assign occupancy = outstanding;

  // assertions
  // History flops below feed the assertions only, so synthesis drops them
  // together with the checks. They sample the ports themselves, so that a
  // cycle added anywhere from the ports to the grant register shows.
  logic [3:0][7:0]       push_seen;
  logic [3:0][3:0]       busy_seen;
  logic [7:0][8:0]       limit_d1;
  logic [7:0][8:0]       limit_d2;
  logic [3:0][3:0]       busy_d1;
  logic [3:0][3:0]       busy_d2;
  logic [7:0]            port_carriers_d;
  logic [3:0][7:0]       request_d;
  logic [3:0][3:0][7:0]  request_other_bank_d;
  logic [3:0][6:0]       last_d;
  logic [3:0][7:0]       new_request;
  logic [3:0][7:0]       new_request_d;
  logic [3:0][7:0]       others_quiet;
  logic [7:0][3:0]       port_count;
  logic [7:0]            port_carriers;

  // The checks wait for an edge with reset_n low, because a gate-level run can
  // start with the synchronizer's output high and every register here random.
  // The initial value is for simulation only, and synthesis removes the flag
  // with the checks.
  logic                  reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_applied <= 1'b1;
    end
  end

  // grants at the ports, per carrier
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      port_count[c] = 4'd0;
      for (int p = 0; p < 8; p++) begin
        if (sched_grant_valid[p] && sched_grant_carrier[3*p +: 3] == 3'(c)) begin
          port_count[c] = port_count[c] + 4'd1;
        end
      end
      port_carriers[c] = (port_count[c] != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      push_seen <= '0;
      busy_seen <= '0;
      busy_d1 <= '0;
      busy_d2 <= '0;
      port_carriers_d <= '0;
      request_d <= '0;
      request_other_bank_d <= '0;
      last_d <= '0;
      new_request_d <= '0;
    end else begin
      push_seen <= sched_push;
      busy_seen <= sched_bank_busy;
      limit_d1 <= limit;
      limit_d2 <= limit_d1;
      busy_d1 <= busy_seen;
      busy_d2 <= busy_d1;
      port_carriers_d <= port_carriers;
      request_d <= request;
      request_other_bank_d <= request_other_bank;
      last_d <= last;
      new_request_d <= new_request;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && reset_applied) begin
      for (int c = 0; c < 8; c++) begin
        // a grant never raises the outstanding count above the limit it was decided on
        assert (!granted_kept_any[c] || outstanding[c] < limit_d2[c]);
        // at most one grant per carrier, never on two edges in a row
        assert (port_count[c] <= 4'd1);
        assert (!(port_carriers[c] && port_carriers_d[c]));
      end
    end
  end

  // links that have reported or still hold a word of each carrier, and whether any link other
  // than l does (constant indices only, so that every simulator takes it)
  logic [7:0][3:0]       link_holds;

  for (genvar c = 0; c < 8; c++) begin : g_link_holds
    for (genvar k = 0; k < 4; k++) begin : g_link
      assign link_holds[c][k] = push_seen[k][c] || waiting[k][c] != 8'd0;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_others_quiet
    for (genvar c = 0; c < 8; c++) begin : g_carrier
      assign others_quiet[l][c] = (link_holds[c] & ~(4'b0001 << l)) == 4'b0000;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_check
    logic [1:0]       expect_valid;
    logic [1:0][2:0]  expect_carrier;
    logic [1:0][2:0]  carrier;
    logic [1:0][1:0]  bank;
    logic [7:0]       request_last;
    logic [7:0]       last_carrier;
    logic [31:0]      request_other_last;

    // a word reported for an idle carrier with credit and a free bank
    for (genvar c = 0; c < 8; c++) begin : g_new_request
      assign new_request[l][c] = push_seen[l][c] && waiting[l][c] == 8'd0 && !granted_any[c]
                              && outstanding[c] == 9'd0 && limit[c] != 9'd0
                              && !busy_seen[l][oldest_bank[l][c]] && others_quiet[l][c];
    end

    // Stage 2 restated: round robin from the last grant, two grants on
    // different banks, from the requests of the edge before
    assign request_last = request_d[l];
    assign request_other_last = request_other_bank_d[l];
    assign last_carrier = {1'b0, last_d[l]};

    always_comb begin
      int count;
      logic [3:0] used;
      logic after;
      logic [1:0] request_bank;
      count = 0;
      used = 4'd0;
      request_bank = 2'd0;
      expect_valid = 2'b00;
      expect_carrier = '0;
      for (int pass = 0; pass < 2; pass++) begin
        after = 1'b0;
        for (int c = 0; c < 8; c++) begin
          if (request_last[c] && after == (pass == 0)) begin
            request_bank = 2'd0;
            for (int b = 0; b < 4; b++) begin
              if (!request_other_last[8*b + c]) begin
                request_bank = 2'(b);
              end
            end
            if (count < 2 && !used[request_bank]) begin
              expect_valid[count] = 1'b1;
              expect_carrier[count] = 3'(c);
              used[request_bank] = 1'b1;
              count = count + 1;
            end
          end
          if (last_carrier[c]) begin
            after = 1'b1;
          end
        end
      end
    end

    assign carrier[0] = sched_grant_carrier[6*l +: 3];
    assign carrier[1] = sched_grant_carrier[6*l+3 +: 3];
    assign bank[0] = oldest_bank[l][carrier[0]];
    assign bank[1] = oldest_bank[l][carrier[1]];

    always_ff @(posedge clk) begin
      if (reset_n && reset_applied) begin
        // two grants of a link on different banks, none on a bank busy in the input register then
        assert (sched_grant_valid[2*l +: 2] != 2'b11 || bank[0] != bank[1]);
        assert (!sched_grant_valid[2*l] || !busy_d2[l][bank[0]]);
        assert (!sched_grant_valid[2*l+1] || !busy_d2[l][bank[1]]);

        // a grant takes a word that was reported
        for (int c = 0; c < 8; c++) begin
          assert (!granted[l][c] || waiting[l][c] != 8'd0);
        end

        // two edges from request to grant: eligible one edge after the input
        // register, and granted one edge later unless stage 2 holds it back
        assert ((new_request_d[l] & ~eligible[l]) == 8'd0);
        assert (sched_grant_valid[2*l +: 2] == expect_valid);
        assert (!expect_valid[0] || carrier[0] == expect_carrier[0]);
        assert (!expect_valid[1] || carrier[1] == expect_carrier[1]);
      end
    end
  end

endmodule
