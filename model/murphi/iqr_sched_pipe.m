-- IQR scheduler pipeline, one rule firing per clk edge, with the link staging around it

type
  order_t: enum { REPORT_RUNS, LINK_AGE, LOWER_LINK };
  purge_end_t: enum { EMPTY, ONE_LINK };

const
  LINKS: 2;
  CARRIERS: 2;
  BANKS: 2;
  QUEUE_DEPTH: 2;
  STAGE_WORDS: 1;
  BUFFER_WORDS: 2;

  -- Gathered words of a link: each edge adds BUDGET_GAIN to a budget of at
  -- most BUDGET_MAX, and a word costs WORD_COST. A 12-bit link is 4, 6 and 3
  -- (4/3 word an edge), a 16-bit link 3, 3 and 3. BURST is the most words of
  -- one carrier in one edge.
  BUDGET_MAX: 6;
  BUDGET_GAIN: 4;
  WORD_COST: 0;
  BURST: 1;

  -- False lets a grant use the limit of the edge before, because eligibility
  -- is registered one edge ahead of the grant. True forbids it.
  LIMIT_AT_NEXT_EDGE: false;

  -- The second stage masks every carrier in the grant register, because the
  -- eligibility it uses was registered before that grant.
  MASK_GRANTED: true;

  -- Stage 1 order of a carrier with reported words on more than one link, as
  -- in the messages model. REPORT_RUNS keeps RUNS runs in report order and
  -- purges past them, LINK_AGE serves the link that began first to hold words,
  -- LOWER_LINK the lowest.
  ORDER: REPORT_RUNS;
  RUNS: 4;

  -- True lets a link without a kept run take discard grants while kept runs
  -- still wait on other links, as an earlier draft of the purge did.
  EARLY_DISCARD: false;

  -- End of a purge, as in the messages model. ONE_LINK discards while two or
  -- more links hold words, the holding links in turn, and ends the purge one
  -- edge after the last discard decision once one link is left. EMPTY
  -- discards from the lowest link until no link holds a word.
  PURGE_END: ONE_LINK;

  -- edges that a purge may go on with its kept runs granted and one link left
  PURGE_WAIT: 1;

  -- True moves the discard turn one edge after the grant register takes a
  -- discard grant, as the scheduler's RTL does. False moves it in the stage 1
  -- that sees the grant, ahead of that stage's discard decision.
  TURN_LAGS: false;

  -- A queued write waits for reads at most this many edges, and an eligible
  -- carrier that is not masked is granted within this many edges.
  WRITE_WAIT: 6;
  GRANT_WAIT: 2;

  -- environment
  DSP_STALLS: true;
  MOVES: true;
  LIMIT_WRITES: true;
  START_LIMIT: BUFFER_WORDS;
  LOWEST_LIMIT: 1;

  -- (BURST + 1)^CARRIERS, times 2^CARRIERS with DSP stalls
  INPUTS: 16;

type
  link_t: 0..LINKS-1;
  carrier_t: 0..CARRIERS-1;
  bank_t: 0..BANKS-1;
  port_t: 0..1;
  stage_count_t: 0..STAGE_WORDS;
  queue_count_t: 0..QUEUE_DEPTH;
  credit_t: 0..BUFFER_WORDS;
  budget_t: 0..BUDGET_MAX;
  burst_t: 0..BURST;
  input_t: 0..INPUTS-1;
  home_t: 0..LINKS;
  tag_t: 0..LINKS * STAGE_WORDS + BUFFER_WORDS;
  rank_t: 0..LINKS;
  run_count_t: 0..RUNS;

  run_t: record
    link: link_t;
    size: 1..STAGE_WORDS;
  end;

  write_queue_t: record
    count: queue_count_t;
    entry: array[0..QUEUE_DEPTH-1] of carrier_t;
  end;

  staging_t: record
    uncommitted: stage_count_t;
    unread: stage_count_t;
    read_bank: bank_t;
    unreported: stage_count_t;
    tag: array[0..STAGE_WORDS-1] of tag_t;
    unknown: array[0..STAGE_WORDS-1] of boolean;
  end;

  grant_reg_t: record
    valid: boolean;
    carrier: carrier_t;
    bank: bank_t;
    discard: boolean;
  end;

  link_state_t: record
    write_wait: array[bank_t] of 0..WRITE_WAIT;
    budget: budget_t;
    write_queue: array[bank_t] of write_queue_t;
    staging: array[carrier_t] of staging_t;
    push_out: array[carrier_t] of boolean;
    busy_out: array[bank_t] of boolean;
    grant_reg: array[port_t] of grant_reg_t;
    address_reg: array[port_t] of grant_reg_t;
    address_tag: array[port_t] of tag_t;
    address_unknown: array[port_t] of boolean;
  end;

  table_t: record
    in_push: boolean;
    reported: stage_count_t;
    bank: bank_t;
    eligible: boolean;
    discard: boolean;
  end;

  sched_link_t: record
    in_busy: array[bank_t] of boolean;
    table: array[carrier_t] of table_t;
    grant: array[port_t] of grant_reg_t;
    last: carrier_t;
  end;

  carrier_state_t: record
    grant_wait: 0..GRANT_WAIT;
    home: home_t;
    left: home_t;
    rank: array[link_t] of rank_t;
    run_count: run_count_t;
    runs: array[0..RUNS-1] of run_t;
    purging: boolean;
    discard_turn: link_t;
    discard_last: boolean;
    lone_edges: 0..PURGE_WAIT;
    lone_link: link_t;
    limit: credit_t;
    limit_fresh: boolean;
    limit_before: credit_t;
    outstanding: credit_t;
    in_pop: boolean;
    data_valid: boolean;
    data_discard: boolean;
    data_tag: tag_t;
    data_unknown: boolean;
    next_tag: tag_t;
    buffered: credit_t;
    pop_out: boolean;
  end;

var
  links: array[link_t] of link_state_t;
  sched: array[link_t] of sched_link_t;
  carriers: array[carrier_t] of carrier_state_t;

-- functions

function next_bank(b: bank_t): bank_t;
begin
  if b = BANKS - 1 then return 0; else return b + 1; endif;
end;

function advance(b: bank_t; n: 0..STAGE_WORDS * 2): bank_t;
var r: bank_t;
begin
  r := b;
  for i := 1 to STAGE_WORDS * 2 do
    if i <= n then r := next_bank(r); endif;
  endfor;
  return r;
end;

function words_of(input: input_t; c: carrier_t): burst_t;
var v: 0..INPUTS;
begin
  v := input;
  for k: carrier_t do
    if k < c then v := v / (BURST + 1); endif;
  endfor;
  return v % (BURST + 1);
end;

function ready_of(input: input_t; c: carrier_t): boolean;
var v: 0..INPUTS;
begin
  if !DSP_STALLS then return true; endif;
  v := input;
  for k: carrier_t do
    v := v / (BURST + 1);
  endfor;
  for k: carrier_t do
    if k < c then v := v / 2; endif;
  endfor;
  return v % 2 = 1;
end;

-- A carrier's words go to consecutive banks and every bank queue keeps them
-- in order, so the ones still queued are the newest of each bank. The
-- written prefix of the uncommitted words is what commits.
function written_prefix(var link: link_state_t; c: carrier_t): stage_count_t;
var bank: bank_t;
    later: stage_count_t;
    queued: queue_count_t;
    n: stage_count_t;
begin
  bank := advance(link.staging[c].read_bank, link.staging[c].unread);
  n := 0;
  for i := 0 to STAGE_WORDS - 1 do
    if i < link.staging[c].uncommitted & n = i then
      later := (link.staging[c].uncommitted - i + BANKS - 1) / BANKS;
      queued := 0;
      for k := 0 to QUEUE_DEPTH - 1 do
        if k < link.write_queue[bank].count then
          if link.write_queue[bank].entry[k] = c then queued := queued + 1; endif;
        endif;
      endfor;
      if later > queued then n := n + 1; endif;
      bank := next_bank(bank);
    endif;
  endfor;
  return n;
end;

function input_legal(input: input_t): boolean;
var words: 0..CARRIERS * BURST;
begin
  for l: link_t do
    words := 0;
    for c: carrier_t do
      if carriers[c].home = l then
        words := words + words_of(input, c);
        if links[l].staging[c].uncommitted + links[l].staging[c].unread + words_of(input, c) > STAGE_WORDS then
          return false;
        endif;
      endif;
    endfor;
    if words * WORD_COST > links[l].budget then return false; endif;
  endfor;
  return true;
end;

function grants_pending(l: link_t; c: carrier_t): 0..4;
var n: 0..4;
begin
  n := 0;
  for p: port_t do
    if sched[l].grant[p].valid & sched[l].grant[p].carrier = c then n := n + 1; endif;
    if links[l].grant_reg[p].valid & links[l].grant_reg[p].carrier = c then n := n + 1; endif;
  endfor;
  return n;
end;

-- words granted with credit and not yet in the carrier buffer
function words_granted(c: carrier_t): 0..9;
var n: 0..9;
begin
  n := 0;
  for l: link_t do
    for p: port_t do
      alias g: sched[l].grant[p] do
        if g.valid & g.carrier = c & !g.discard then n := n + 1; endif;
      endalias;
      alias g: links[l].grant_reg[p] do
        if g.valid & g.carrier = c & !g.discard then n := n + 1; endif;
      endalias;
      alias g: links[l].address_reg[p] do
        if g.valid & g.carrier = c & !g.discard then n := n + 1; endif;
      endalias;
    endfor;
  endfor;
  if carriers[c].data_valid & !carriers[c].data_discard then n := n + 1; endif;
  return n;
end;

-- Where a carrier moves, its words carry tags that count from the oldest word
-- neither delivered nor discarded, as in the messages model. A word that
-- leaves takes its tag along and the newer words move down by one.
procedure retire(c: carrier_t; t: tag_t);
begin
  carriers[c].next_tag := carriers[c].next_tag - 1;
  for l: link_t do
    alias s: links[l].staging[c] do
      for i := 0 to STAGE_WORDS - 1 do
        if i < s.unread + s.uncommitted then
          if s.tag[i] > t then s.tag[i] := s.tag[i] - 1; endif;
        endif;
      endfor;
    endalias;
    for p: port_t do
      if links[l].address_reg[p].valid & links[l].address_reg[p].carrier = c then
        if links[l].address_tag[p] > t then
          links[l].address_tag[p] := links[l].address_tag[p] - 1;
        endif;
      endif;
    endfor;
  endfor;
end;

-- The words of a carrier held in staging, the address registers and its
-- data register carry the tags below next_tag, each once.
function tags_held_once(c: carrier_t): boolean;
var seen: array[tag_t] of boolean;
    n: tag_t;
begin
  for t: tag_t do seen[t] := false; endfor;
  n := 0;
  for l: link_t do
    alias s: links[l].staging[c] do
      for i := 0 to STAGE_WORDS - 1 do
        if i < s.unread + s.uncommitted then
          if s.tag[i] >= carriers[c].next_tag | seen[s.tag[i]] then return false; endif;
          seen[s.tag[i]] := true;
          n := n + 1;
        endif;
      endfor;
    endalias;
    for p: port_t do
      if links[l].address_reg[p].valid & links[l].address_reg[p].carrier = c then
        if links[l].address_tag[p] >= carriers[c].next_tag | seen[links[l].address_tag[p]] then
          return false;
        endif;
        seen[links[l].address_tag[p]] := true;
        n := n + 1;
      endif;
    endfor;
  endfor;
  if carriers[c].data_valid then
    if carriers[c].data_tag >= carriers[c].next_tag | seen[carriers[c].data_tag] then
      return false;
    endif;
    n := n + 1;
  endif;
  return n = carriers[c].next_tag;
end;

-- words of a link in the runs
function run_words(l: link_t; c: carrier_t): 0..RUNS * STAGE_WORDS;
var n: 0..RUNS * STAGE_WORDS;
begin
  n := 0;
  for i := 0 to RUNS - 1 do
    if i < carriers[c].run_count then
      if carriers[c].runs[i].link = l then n := n + carriers[c].runs[i].size; endif;
    endif;
  endfor;
  return n;
end;

-- Stage 1 takes the grant register's ordered grants off the oldest run, then
-- the input register's pushes in link order. The push that would open one
-- run more than RUNS starts a purge, and in a purge no push joins the runs.
-- The pushed word is the first behind those granted and those reported, and
-- it is marked for the discard check only.
procedure update_runs(c: carrier_t; holds: array[link_t] of boolean);
begin
  alias car: carriers[c] do
    for l: link_t do
      for p: port_t do
        if sched[l].grant[p].valid & sched[l].grant[p].carrier = c & !sched[l].grant[p].discard then
          if car.run_count = 0 | car.runs[0].link != l then
            error "grant off the oldest run";
          endif;
          if car.runs[0].size = 1 then
            for i := 0 to RUNS - 1 do
              if i < RUNS - 1 then car.runs[i] := car.runs[i + 1]; endif;
            endfor;
            undefine car.runs[RUNS - 1];
            car.run_count := car.run_count - 1;
          else
            car.runs[0].size := car.runs[0].size - 1;
          endif;
        endif;
      endfor;
    endfor;
    for l: link_t do
      if sched[l].table[c].in_push then
        if !car.purging & car.run_count > 0 & car.runs[car.run_count - 1].link = l then
          car.runs[car.run_count - 1].size := car.runs[car.run_count - 1].size + 1;
        elsif !car.purging & car.run_count < RUNS then
          car.runs[car.run_count].link := l;
          car.runs[car.run_count].size := 1;
          car.run_count := car.run_count + 1;
        else
          car.purging := true;
          if MOVES then
            links[l].staging[c].unknown[grants_pending(l, c) + sched[l].table[c].reported] := true;
          endif;
        endif;
      endif;
    endfor;
    -- a purge ends at an edge at which no link holds a reported word
    if !exists l: link_t do holds[l] endexists then car.purging := false; endif;
  endalias;
end;

-- The one link left in a purge holds its words in report order behind every
-- word granted with credit, so they become the oldest run and lose the mark.
procedure end_purge(c: carrier_t; holds: array[link_t] of boolean);
var words: stage_count_t;
begin
  alias car: carriers[c] do
    car.purging := false;
    for l: link_t do
      if holds[l] then
        alias s: links[l].staging[c] do
          car.runs[0].link := l;
          car.runs[0].size := sched[l].table[c].reported + (sched[l].table[c].in_push ? 1 : 0);
          car.run_count := 1;
          words := s.unread - s.unreported - (links[l].push_out[c] ? 1 : 0) - grants_pending(l, c);
          if car.runs[0].size != words then
            error "run at the purge's end differs from the link's words";
          endif;
          if MOVES then
            for i := 0 to STAGE_WORDS - 1 do
              if i >= grants_pending(l, c) & i < s.unread + s.uncommitted then
                s.unknown[i] := false;
              endif;
            endfor;
          endif;
        endalias;
      endif;
    endfor;
  endalias;
end;

-- first link after the last discard's link whose table holds words, the last
-- discard's link coming last
function turn_link(c: carrier_t; holds: array[link_t] of boolean): link_t;
var k: link_t;
begin
  k := carriers[c].discard_turn;
  for i := 1 to LINKS do
    if k = LINKS - 1 then k := 0; else k := k + 1; endif;
    if holds[k] then return k; endif;
  endfor;
  return carriers[c].discard_turn;
end;

-- The turn moves to the link of the grant register's discard grant.
procedure take_discard_turn(c: carrier_t);
begin
  for l: link_t do
    for p: port_t do
      if sched[l].grant[p].valid & sched[l].grant[p].carrier = c & sched[l].grant[p].discard then
        carriers[c].discard_turn := l;
      endif;
    endfor;
  endfor;
end;

-- one clk edge

-- Every register is read before it is written, in this order: carrier
-- buffers, scheduler (grants kept aside), link read path, link staging, and
-- last the scheduler's grant register.
procedure clock_edge(input: input_t);
var
  grant: array[link_t] of array[port_t] of grant_reg_t;
  eligible: array[link_t] of array[carrier_t] of boolean;
  discard: array[link_t] of array[carrier_t] of boolean;
  holds: array[link_t] of boolean;
  table_holds: array[link_t] of boolean;
  holders: 0..LINKS;
  purge_before: boolean;
  runs_before: run_count_t;
  released: boolean;
  decided: boolean;
  rank: rank_t;
  held: rank_t;
  granted: array[carrier_t] of boolean;
  masked: array[carrier_t] of boolean;
  used_bank: array[bank_t] of boolean;
  bank_read: array[bank_t] of boolean;
  port: 0..2;
  c: carrier_t;
  b: bank_t;
  words: 0..CARRIERS * BURST;
  commits: stage_count_t;
  popped: array[carrier_t] of boolean;
  credit: 0..BUFFER_WORDS;
begin
  -- carrier buffers
  for k: carrier_t do
    alias car: carriers[k] do
      popped[k] := ready_of(input, k) & car.buffered > 0;
      if car.data_valid & car.data_discard then
        -- this is where the top counts ORDER_DROPS
        if MOVES then
          if !car.data_unknown then
            error "purge discards a word of known order";
          endif;
          retire(k, car.data_tag);
        endif;
      elsif car.data_valid then
        if car.buffered = BUFFER_WORDS then
          error "carrier buffer overflow";
        endif;
        car.buffered := car.buffered + 1;
        if MOVES then
          if car.data_tag != 0 then
            error "word out of order, lost or repeated";
          endif;
          if car.data_unknown then
            error "word of unknown order reaches the DSP";
          endif;
          retire(k, car.data_tag);
        endif;
      endif;
      if car.data_valid then
        car.data_valid := false;
        undefine car.data_discard;
        undefine car.data_tag;
        undefine car.data_unknown;
      endif;
      if popped[k] then car.buffered := car.buffered - 1; endif;
    endalias;
  endfor;

  -- scheduler second stage: carriers in the grant register wait one more edge
  for k: carrier_t do
    granted[k] := false;
    masked[k] := false;
  endfor;
  for l: link_t do
    for p: port_t do
      if sched[l].grant[p].valid then masked[sched[l].grant[p].carrier] := true; endif;
    endfor;
  endfor;
  for l: link_t do
    port := 0;
    for b: bank_t do used_bank[b] := false; endfor;
    for p: port_t do
      undefine grant[l][p];
      grant[l][p].valid := false;
    endfor;
    for i := 1 to CARRIERS do
      c := (sched[l].last + i) % CARRIERS;
      alias t: sched[l].table[c] do
        if port < 2 & t.eligible & !(MASK_GRANTED & masked[c]) & !used_bank[t.bank] then
          assert t.reported > 0 "grant without a reported word";
          assert !granted[c] "one carrier granted on two links in one edge";
          credit := carriers[c].outstanding - (carriers[c].in_pop ? 1 : 0);
          if t.discard then
            -- An unmasked carrier had no grant at the edge before, so the
            -- tables now hold words exactly where they did in the stage 1 that
            -- made this grant eligible, and the turn has taken every earlier
            -- discard grant.
            for m: link_t do
              table_holds[m] := sched[m].table[c].reported > 0;
            endfor;
            assert ORDER = REPORT_RUNS & carriers[c].purging & carriers[c].run_count = 0
              "discard grant outside a purge or with a kept run left";
            if PURGE_END = EMPTY then
              assert forall m: link_t do m >= l | !table_holds[m] endforall
                "discard grant above the lowest link that holds a word";
            else
              assert exists m: link_t do m != l & table_holds[m] endexists
                "discard grant while one link alone holds words";
              assert turn_link(c, table_holds) = l
                "discard grant off the holding links' turn";
            endif;
          elsif LIMIT_AT_NEXT_EDGE | !carriers[c].limit_fresh then
            assert credit < carriers[c].limit "grant at or above the credit limit";
          else
            assert credit < carriers[c].limit_before "grant above the limit of the edge before";
          endif;
          grant[l][port].valid := true;
          grant[l][port].carrier := c;
          grant[l][port].bank := t.bank;
          grant[l][port].discard := t.discard;
          granted[c] := true;
          used_bank[t.bank] := true;
          port := port + 1;
        endif;
      endalias;
    endfor;
  endfor;

  -- an eligible, unmasked carrier that got no grant anywhere has waited
  for k: carrier_t do
    if !granted[k] & !(MASK_GRANTED & masked[k]) & exists l: link_t do sched[l].table[k].eligible endexists then
      if carriers[k].grant_wait = GRANT_WAIT then
        error "eligible carrier waits too long for a grant";
      endif;
      carriers[k].grant_wait := carriers[k].grant_wait + 1;
    else
      carriers[k].grant_wait := 0;
    endif;
  endfor;

  -- scheduler first stage, from the tables and the input register
  for k: carrier_t do
    holders := 0;
    for l: link_t do
      holds[l] := sched[l].table[k].reported > 0 | sched[l].table[k].in_push;
      if holds[l] then holders := holders + 1; endif;
    endfor;

    -- Purge and discards look at the purge flag and run count of the edge
    -- before, as the RTL's registers do.
    purge_before := carriers[k].purging;
    runs_before := carriers[k].run_count;

    if ORDER = REPORT_RUNS then update_runs(k, holds); endif;

    -- Purge end with one link left. As in the RTL, the run made here is
    -- eligible from the next edge's stage 1.
    released := ORDER = REPORT_RUNS & PURGE_END = ONE_LINK & purge_before & runs_before = 0
              & holders = 1 & !carriers[k].discard_last;
    if released then end_purge(k, holds); endif;

    -- edges of one purge with one and the same link left
    if ORDER = REPORT_RUNS & carriers[k].purging & purge_before & runs_before = 0 & holders = 1 then
      for l: link_t do
        if holds[l] & carriers[k].lone_link != l then carriers[k].lone_edges := 0; endif;
        if holds[l] then carriers[k].lone_link := l; endif;
      endfor;
      if carriers[k].lone_edges = PURGE_WAIT then
        error "purge goes on with one link left holding words";
      endif;
      carriers[k].lone_edges := carriers[k].lone_edges + 1;
    else
      carriers[k].lone_edges := 0;
      carriers[k].lone_link := 0;
    endif;

    -- Rank 1 is the link that began first to hold reported words of the
    -- carrier. Links that begin in one edge join in link order.
    if ORDER = LINK_AGE then
      alias r: carriers[k].rank do
        for l: link_t do
          if !holds[l] & r[l] > 0 then
            rank := r[l];
            for m: link_t do
              if r[m] > rank then r[m] := r[m] - 1; endif;
            endfor;
            r[l] := 0;
          endif;
        endfor;
        for l: link_t do
          if holds[l] & r[l] = 0 then
            held := 0;
            for m: link_t do
              if r[m] > 0 then held := held + 1; endif;
            endfor;
            r[l] := held + 1;
          endif;
        endfor;
      endalias;
    endif;

    if !TURN_LAGS then take_discard_turn(k); endif;

    -- Once a purge's kept runs are granted, a link is eligible without credit,
    -- for a discard grant, by turn or lowest first.
    decided := false;
    for l: link_t do
      alias t: sched[l].table[k] do
        discard[l][k] :=
          ORDER = REPORT_RUNS
          & (EARLY_DISCARD
             ? carriers[k].purging & run_words(l, k) = 0
             : purge_before & runs_before = 0
               & (PURGE_END = EMPTY
                  ? holds[l] & forall m: link_t do m >= l | !holds[m] endforall
                  : holders >= 2 & turn_link(k, holds) = l));
        if discard[l][k] then decided := true; endif;
        eligible[l][k] :=
          holds[l]
          & !sched[l].in_busy[t.bank]
          & (discard[l][k]
             | carriers[k].outstanding - (carriers[k].in_pop ? 1 : 0) < carriers[k].limit
               & (ORDER = REPORT_RUNS
                  ? !released & carriers[k].run_count > 0 & carriers[k].runs[0].link = l
                  : (ORDER = LINK_AGE
                     ? carriers[k].rank[l] = 1
                     : forall m: link_t do m >= l | !holds[m] endforall)));
        discard[l][k] := discard[l][k] & eligible[l][k];
      endalias;
    endfor;

    -- the release waits one edge after any discard decision
    carriers[k].discard_last := decided;
    if TURN_LAGS then take_discard_turn(k); endif;
  endfor;

  -- tables take this edge's grants and the input register
  for l: link_t do
    for k: carrier_t do
      alias t: sched[l].table[k] do
        if t.in_push then t.reported := t.reported + 1; endif;
        t.eligible := eligible[l][k];
        t.discard := discard[l][k];
        t.in_push := links[l].push_out[k];
      endalias;
    endfor;
    for p: port_t do
      if grant[l][p].valid then
        c := grant[l][p].carrier;
        sched[l].table[c].reported := sched[l].table[c].reported - 1;
        sched[l].table[c].bank := next_bank(sched[l].table[c].bank);
        sched[l].last := c;
        if !grant[l][p].discard then
          carriers[c].outstanding := carriers[c].outstanding + 1;
        endif;
      endif;
    endfor;
    for b: bank_t do
      sched[l].in_busy[b] := links[l].busy_out[b];
    endfor;
  endfor;
  for k: carrier_t do
    alias car: carriers[k] do
      if car.in_pop then
        if car.outstanding = 0 then
          error "pop with nothing outstanding";
        endif;
        car.outstanding := car.outstanding - 1;
      endif;
      car.in_pop := car.pop_out;
      car.pop_out := popped[k];
      car.limit_fresh := false;
      undefine car.limit_before;
    endalias;
  endfor;

  -- links
  for l: link_t do
    alias link: links[l] do

    -- SRAM reads take their banks this edge and send the words on
    for b: bank_t do bank_read[b] := false; endfor;
    for p: port_t do
      if link.address_reg[p].valid then
        c := link.address_reg[p].carrier;
        bank_read[link.address_reg[p].bank] := true;
        if carriers[c].data_valid then
          error "two words reach one carrier buffer in one edge";
        endif;
        carriers[c].data_valid := true;
        carriers[c].data_discard := link.address_reg[p].discard;
        if MOVES then
          carriers[c].data_tag := link.address_tag[p];
          carriers[c].data_unknown := link.address_unknown[p];
        endif;
      endif;
    endfor;

    -- staging address register takes the oldest committed word
    for p: port_t do
      undefine link.address_reg[p];
      undefine link.address_tag[p];
      undefine link.address_unknown[p];
      link.address_reg[p].valid := false;
      if link.grant_reg[p].valid then
        c := link.grant_reg[p].carrier;
        alias s: link.staging[c] do
          if s.unread = 0 then
            error "grant for a carrier with no committed word";
          endif;
          if s.read_bank != link.grant_reg[p].bank then
            error "grant expects another bank than the oldest word's";
          endif;
          if p = 1 & link.grant_reg[0].valid then
            if link.grant_reg[0].carrier = c then
              error "both read ports granted to one carrier";
            endif;
            if link.address_reg[0].bank = s.read_bank then
              error "both read ports granted on one bank";
            endif;
          endif;
          link.address_reg[p].valid := true;
          link.address_reg[p].carrier := c;
          link.address_reg[p].bank := s.read_bank;
          link.address_reg[p].discard := link.grant_reg[p].discard;
          if MOVES then
            link.address_tag[p] := s.tag[0];
            link.address_unknown[p] := s.unknown[0];
            for i := 0 to STAGE_WORDS - 1 do
              if i + 1 < s.unread + s.uncommitted then
                s.tag[i] := s.tag[i + 1];
                s.unknown[i] := s.unknown[i + 1];
              else
                undefine s.tag[i];
                undefine s.unknown[i];
              endif;
            endfor;
          endif;
          s.unread := s.unread - 1;
          s.read_bank := next_bank(s.read_bank);
        endalias;
      endif;
    endfor;

    -- link grant register
    link.grant_reg := sched[l].grant;

    -- busy mark follows the write queue by one edge
    for b: bank_t do
      link.busy_out[b] := link.write_queue[b].count > 0;
    endfor;

    -- a bank that is not read writes its oldest queued word
    for b: bank_t do
      alias q: link.write_queue[b] do
        if bank_read[b] & q.count > 0 then
          if link.write_wait[b] = WRITE_WAIT then
            error "queued write waits too long for reads to stop";
          endif;
          link.write_wait[b] := link.write_wait[b] + 1;
        else
          link.write_wait[b] := 0;
        endif;
        if !bank_read[b] & q.count > 0 then
          for k := 0 to QUEUE_DEPTH - 1 do
            if k + 1 < q.count then
              q.entry[k] := q.entry[k + 1];
            else
              undefine q.entry[k];
            endif;
          endfor;
          q.count := q.count - 1;
        endif;
      endalias;
    endfor;

    -- gathered words join their banks' queues in carrier order
    words := 0;
    for k: carrier_t do
      if carriers[k].home = l then
        for w := 1 to BURST do
          if w <= words_of(input, k) then
            words := words + 1;
            alias s: link.staging[k] do
              b := advance(s.read_bank, s.unread + s.uncommitted);
              if MOVES then
                s.tag[s.unread + s.uncommitted] := carriers[k].next_tag;
                s.unknown[s.unread + s.uncommitted] := false;
                carriers[k].next_tag := carriers[k].next_tag + 1;
              endif;
              s.uncommitted := s.uncommitted + 1;
            endalias;
            alias q: link.write_queue[b] do
              if q.count = QUEUE_DEPTH then
                error "write queue overflow";
              endif;
              q.entry[q.count] := k;
              q.count := q.count + 1;
            endalias;
          endif;
        endfor;
      endif;
    endfor;
    if link.budget + BUDGET_GAIN - words * WORD_COST > BUDGET_MAX then
      link.budget := BUDGET_MAX;
    else
      link.budget := link.budget + BUDGET_GAIN - words * WORD_COST;
    endif;

    -- commit in order and report at most one word a carrier an edge
    for k: carrier_t do
      commits := written_prefix(link, k);
      alias s: link.staging[k] do
        s.uncommitted := s.uncommitted - commits;
        s.unread := s.unread + commits;
        link.push_out[k] := s.unreported + commits > 0;
        if s.unreported + commits > 0 then
          s.unreported := s.unreported + commits - 1;
        endif;
      endalias;
    endfor;

    endalias;
  endfor;

  -- scheduler grant register
  for l: link_t do
    sched[l].grant := grant[l];
  endfor;
end;

-- reset state

startstate "reset"
begin
  for l: link_t do
    alias k: links[l] do
      k.budget := BUDGET_MAX;
      for b: bank_t do k.write_wait[b] := 0; endfor;
      for b: bank_t do
        k.write_queue[b].count := 0;
        undefine k.write_queue[b].entry;
        k.busy_out[b] := false;
      endfor;
      for c: carrier_t do
        k.staging[c].uncommitted := 0;
        k.staging[c].unread := 0;
        k.staging[c].read_bank := 0;
        k.staging[c].unreported := 0;
        undefine k.staging[c].tag;
        undefine k.staging[c].unknown;
        k.push_out[c] := false;
      endfor;
      for p: port_t do
        undefine k.grant_reg[p];
        k.grant_reg[p].valid := false;
        undefine k.address_reg[p];
        undefine k.address_tag[p];
        undefine k.address_unknown[p];
        k.address_reg[p].valid := false;
      endfor;
    endalias;
    alias s: sched[l] do
      for b: bank_t do s.in_busy[b] := false; endfor;
      for c: carrier_t do
        s.table[c].in_push := false;
        s.table[c].reported := 0;
        s.table[c].bank := 0;
        s.table[c].eligible := false;
        s.table[c].discard := false;
      endfor;
      for p: port_t do
        undefine s.grant[p];
        s.grant[p].valid := false;
      endfor;
      s.last := CARRIERS - 1;
    endalias;
  endfor;
  for c: carrier_t do
    alias k: carriers[c] do
      k.grant_wait := 0;
      k.home := 0;
      k.left := LINKS;
      for l: link_t do k.rank[l] := 0; endfor;
      k.run_count := 0;
      undefine k.runs;
      k.purging := false;
      k.discard_turn := 0;
      k.discard_last := false;
      k.lone_edges := 0;
      k.lone_link := 0;
      k.limit := START_LIMIT;
      k.limit_fresh := false;
      undefine k.limit_before;
      k.outstanding := 0;
      k.in_pop := false;
      k.data_valid := false;
      undefine k.data_discard;
      undefine k.data_tag;
      undefine k.data_unknown;
      k.next_tag := 0;
      k.buffered := 0;
      k.pop_out := false;
    endalias;
  endfor;
end;

-- clock

ruleset input: input_t do
  rule "clk edge"
    input_legal(input)
  ==>
  begin
    clock_edge(input);
  endrule;
endruleset;

-- ring writes between edges

-- The ring loads carrier 0's limit between edges, raising and lowering it.
ruleset v: credit_t do
  rule "ring writes credit limit"
    LIMIT_WRITES & v >= LOWEST_LIMIT & carriers[0].limit != v
  ==>
  begin
    if !carriers[0].limit_fresh then
      carriers[0].limit_before := carriers[0].limit;
    endif;
    carriers[0].limit := v;
    carriers[0].limit_fresh := true;
  endrule;
endruleset;

-- The last carrier moves by the two-step procedure, each step between any two
-- edges. The new link may start it once the old link has committed every word
-- of it and sent every report on sched_push.
ruleset l: link_t do
  rule "map swap stops carrier"
    MOVES & carriers[CARRIERS - 1].home = l
  ==>
  begin
    carriers[CARRIERS - 1].home := LINKS;
    carriers[CARRIERS - 1].left := l;
  endrule;

  rule "map swap starts carrier on another link"
    MOVES
    & carriers[CARRIERS - 1].home = LINKS
    & carriers[CARRIERS - 1].left != l
    & links[carriers[CARRIERS - 1].left].staging[CARRIERS - 1].uncommitted = 0
    & links[carriers[CARRIERS - 1].left].staging[CARRIERS - 1].unreported = 0
    & !links[carriers[CARRIERS - 1].left].push_out[CARRIERS - 1]
  ==>
  begin
    carriers[CARRIERS - 1].home := l;
    carriers[CARRIERS - 1].left := LINKS;
  endrule;
endruleset;

-- properties

invariant "scheduler count matches committed words"
  forall l: link_t do forall c: carrier_t do
    sched[l].table[c].reported + (sched[l].table[c].in_push ? 1 : 0)
      + (links[l].push_out[c] ? 1 : 0) + links[l].staging[c].unreported
      + grants_pending(l, c)
      = links[l].staging[c].unread
  endforall endforall;

-- With the check at delivery, every word reaches the DSP in order or is
-- discarded, and none is lost or repeated.
invariant "every word not delivered or discarded is held once"
  !MOVES | forall c: carrier_t do tags_held_once(c) endforall;

invariant "outstanding covers every word granted and not popped"
  forall c: carrier_t do
    carriers[c].outstanding
      = words_granted(c) + carriers[c].buffered
        + (carriers[c].pop_out ? 1 : 0) + (carriers[c].in_pop ? 1 : 0)
  endforall;

function link_words(l: link_t; c: carrier_t): 0..STAGE_WORDS + 2;
var n: 0..STAGE_WORDS + 2;
begin
  n := sched[l].table[c].reported;
  for p: port_t do
    alias g: sched[l].grant[p] do
      if g.valid & g.carrier = c & !g.discard then n := n + 1; endif;
    endalias;
  endfor;
  return n;
end;

-- The runs lag the tables by the grant register. Outside a purge they hold
-- exactly the reported words, and in a purge the words past the kept ones
-- are of unknown order.
invariant "runs hold the reported words"
  forall c: carrier_t do
    ORDER != REPORT_RUNS
    | (carriers[c].purging
       ? forall l: link_t do run_words(l, c) <= link_words(l, c) endforall
       : forall l: link_t do run_words(l, c) = link_words(l, c) endforall)
      & forall i: 0..RUNS-1 do
          i = 0 | i >= carriers[c].run_count
          | carriers[c].runs[i].link != carriers[c].runs[i - 1].link
        endforall
  endforall;

cover "both links in the runs of a moving carrier"
  ORDER != REPORT_RUNS | !MOVES
  | carriers[CARRIERS - 1].run_count = (RUNS < LINKS * STAGE_WORDS ? RUNS : LINKS * STAGE_WORDS);

function discards_pending(c: carrier_t): boolean;
begin
  return exists l: link_t do exists p: port_t do
           sched[l].grant[p].valid & sched[l].grant[p].carrier = c & sched[l].grant[p].discard
           | links[l].grant_reg[p].valid & links[l].grant_reg[p].carrier = c & links[l].grant_reg[p].discard
           | links[l].address_reg[p].valid & links[l].address_reg[p].carrier = c & links[l].address_reg[p].discard
         endexists endexists
         | carriers[c].data_valid & carriers[c].data_discard;
end;

cover "purge past RUNS runs"
  ORDER != REPORT_RUNS | !MOVES | RUNS >= LINKS * STAGE_WORDS
  | carriers[CARRIERS - 1].purging;

-- With one-word queues the last kept grant leaves one link with words, so
-- no discard follows it.
cover "discard after the kept runs"
  ORDER != REPORT_RUNS | !MOVES | RUNS >= LINKS * STAGE_WORDS
  | PURGE_END = ONE_LINK & STAGE_WORDS < 2
  | carriers[CARRIERS - 1].purging & discards_pending(CARRIERS - 1);

-- Stage 1 ends the purge while the last discard grant is still on its way to
-- the top.
cover "purge ends"
  ORDER != REPORT_RUNS | !MOVES | RUNS >= LINKS * STAGE_WORDS
  | PURGE_END = ONE_LINK & STAGE_WORDS < 2
  | !carriers[CARRIERS - 1].purging & discards_pending(CARRIERS - 1);

cover "purge ends with one link's words as the oldest run"
  ORDER != REPORT_RUNS | !MOVES | PURGE_END != ONE_LINK | RUNS >= LINKS * STAGE_WORDS
  | PURGE_END = ONE_LINK & STAGE_WORDS < 2
  | !carriers[CARRIERS - 1].purging & discards_pending(CARRIERS - 1)
    & carriers[CARRIERS - 1].run_count > 0;
