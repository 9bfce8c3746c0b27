-- IQR grant and credit protocol as messages between links, scheduler, crossbar and carrier buffers

type
  order_t: enum { REPORT_RUNS, LINK_AGE, LOWER_LINK };
  purge_end_t: enum { EMPTY, ONE_LINK };

const
  LINKS: 2;
  CARRIERS: 2;
  BANKS: 2;
  STAGE_WORDS: 1;
  BUFFER_WORDS: 2;
  GRANT_SLOTS: 2;

  -- Grant order of a carrier with reported words on more than one link.
  -- REPORT_RUNS keeps up to RUNS runs (link, words) in report order and serves
  -- the oldest run's link. LINK_AGE serves the link that began first to hold
  -- reported words, and LOWER_LINK the lowest link that holds any.
  ORDER: REPORT_RUNS;
  RUNS: 4;

  -- A report past RUNS runs starts a purge. The kept runs are still served in
  -- order, and then words of unknown order are discarded. False gives up the
  -- order there instead and serves the lowest link that holds words until no
  -- link holds any.
  PURGE: true;

  -- ONE_LINK discards only while two or more links hold words, the holding
  -- links in turn, and ends the purge once one link is left, whose words
  -- become the oldest run. EMPTY discards from the lowest link that holds a
  -- word until no link holds one, the scheduler's earlier rule.
  PURGE_END: ONE_LINK;

  -- Reports that one purge may take from a link while no other link holds a
  -- word of the carrier, in place of a liveness check of the purge's end.
  PURGE_WAIT: STAGE_WORDS;

  -- False grants the words of unknown order with credit and delivers them,
  -- in place of the discard.
  DISCARD: true;

  -- The crossbar may lag the grants by any delay, and discard grants take no
  -- credit, so we bound the discards of one carrier in flight.
  DISCARD_FLIGHT: 1;

  -- words of one carrier that are neither delivered nor discarded, at most
  TAGS: LINKS * STAGE_WORDS + BUFFER_WORDS + DISCARD_FLIGHT;

  -- False leaves out the drain check, whose liveness pass on the model's own
  -- constants runs past five minutes.
  DRAIN_CHECK: true;

type
  link_t: 0..LINKS-1;
  carrier_t: 0..CARRIERS-1;
  bank_t: 0..BANKS-1;
  tag_t: 0..TAGS-1;
  tag_count_t: 0..TAGS;
  stage_count_t: 0..STAGE_WORDS;
  credit_t: 0..BUFFER_WORDS;
  flight_count_t: 0..BUFFER_WORDS + DISCARD_FLIGHT;
  source_t: 0..LINKS;
  rank_t: 0..LINKS;
  grant_count_t: 0..GRANT_SLOTS;
  run_count_t: 0..RUNS;

  run_t: record
    link: link_t;
    size: 1..STAGE_WORDS;
  end;

  grant_t: record
    carrier: carrier_t;
    bank: bank_t;
  end;

  reservation_t: record
    link: link_t;
    discard: boolean;
    filled: boolean;
    tag: tag_t;
    unknown: boolean;
  end;

  staging_t: record
    pending: stage_count_t;
    committed: stage_count_t;
    tag: array[0..STAGE_WORDS-1] of tag_t;
    unknown: array[0..STAGE_WORDS-1] of boolean;
    head_bank: bank_t;
    pushes: stage_count_t;
  end;

  link_state_t: record
    queue: array[carrier_t] of staging_t;
    grant_count: grant_count_t;
    grants: array[0..GRANT_SLOTS-1] of grant_t;
    busy_seen: array[bank_t] of boolean;
    reported: array[carrier_t] of stage_count_t;
    grant_bank: array[carrier_t] of bank_t;
  end;

  carrier_state_t: record
    source: source_t;
    draining: source_t;
    next_tag: tag_count_t;
    outstanding: credit_t;
    limit: credit_t;
    lowered: credit_t;
    flight_count: flight_count_t;
    flight: array[0..BUFFER_WORDS + DISCARD_FLIGHT - 1] of reservation_t;
    buffered: credit_t;
    pops: credit_t;
    rank: array[link_t] of rank_t;
    run_count: run_count_t;
    runs: array[0..RUNS-1] of run_t;
    purging: boolean;
    discard_turn: link_t;
    lone_reports: 0..PURGE_WAIT;
    lone_link: link_t;
  end;

var
  links: array[link_t] of link_state_t;
  carriers: array[carrier_t] of carrier_state_t;

-- functions

function next_bank(b: bank_t): bank_t;
begin
  if b = BANKS - 1 then return 0; else return b + 1; endif;
end;

-- Tags count from the oldest word that is neither delivered nor discarded,
-- which is the word the carrier buffer must take next. A word that leaves
-- takes its tag along and the newer words move down by one, so equal
-- histories meet in one state.
procedure retire(c: carrier_t; t: tag_t);
begin
  carriers[c].next_tag := carriers[c].next_tag - 1;
  for l: link_t do
    alias q: links[l].queue[c] do
      for i := 0 to STAGE_WORDS - 1 do
        if i < q.pending + q.committed then
          if q.tag[i] > t then q.tag[i] := q.tag[i] - 1; endif;
        endif;
      endfor;
    endalias;
  endfor;
  for i := 0 to BUFFER_WORDS + DISCARD_FLIGHT - 1 do
    if i < carriers[c].flight_count then
      if carriers[c].flight[i].filled & carriers[c].flight[i].tag > t then
        carriers[c].flight[i].tag := carriers[c].flight[i].tag - 1;
      endif;
    endif;
  endfor;
end;

-- The words of a carrier in the link queues and in flight carry the tags
-- below next_tag, each once.
function tags_held_once(c: carrier_t): boolean;
var seen: array[tag_t] of boolean;
    n: tag_count_t;
begin
  for t: tag_t do seen[t] := false; endfor;
  n := 0;
  for l: link_t do
    alias q: links[l].queue[c] do
      for i := 0 to STAGE_WORDS - 1 do
        if i < q.pending + q.committed then
          if q.tag[i] >= carriers[c].next_tag | seen[q.tag[i]] then return false; endif;
          seen[q.tag[i]] := true;
          n := n + 1;
        endif;
      endfor;
    endalias;
  endfor;
  for i := 0 to BUFFER_WORDS + DISCARD_FLIGHT - 1 do
    if i < carriers[c].flight_count then
      alias r: carriers[c].flight[i] do
        if r.filled then
          if r.tag >= carriers[c].next_tag | seen[r.tag] then return false; endif;
          seen[r.tag] := true;
          n := n + 1;
        endif;
      endalias;
    endif;
  endfor;
  return n = carriers[c].next_tag;
end;

function bank_is_busy(l: link_t; b: bank_t): boolean;
var bank: bank_t;
begin
  for c: carrier_t do
    -- rumur counts down through an empty range, so every loop has a fixed range
    bank := links[l].queue[c].head_bank;
    for i := 1 to STAGE_WORDS do
      if i <= links[l].queue[c].committed then bank := next_bank(bank); endif;
    endfor;
    for i := 1 to STAGE_WORDS do
      if i <= links[l].queue[c].pending then
        if bank = b then return true; endif;
        bank := next_bank(bank);
      endif;
    endfor;
  endfor;
  return false;
end;

function discards_in_flight(c: carrier_t): flight_count_t;
var n: flight_count_t;
begin
  n := 0;
  for i := 0 to BUFFER_WORDS + DISCARD_FLIGHT - 1 do
    if i < carriers[c].flight_count then
      if carriers[c].flight[i].discard then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function grants_in_flight(l: link_t; c: carrier_t): grant_count_t;
var n: grant_count_t;
begin
  n := 0;
  for i := 0 to GRANT_SLOTS - 1 do
    if i < links[l].grant_count then
      if links[l].grants[i].carrier = c then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

-- Rank 1 is the link that began first to hold reported words of the
-- carrier, 2 the next, and 0 a link that holds none.
procedure starts_holding(l: link_t; c: carrier_t);
var n: rank_t;
begin
  if ORDER = LINK_AGE then
    n := 0;
    for k: link_t do
      if carriers[c].rank[k] > 0 then n := n + 1; endif;
    endfor;
    carriers[c].rank[l] := n + 1;
  endif;
end;

procedure stops_holding(l: link_t; c: carrier_t);
begin
  if ORDER = LINK_AGE then
    for k: link_t do
      if carriers[c].rank[k] > carriers[c].rank[l] then
        carriers[c].rank[k] := carriers[c].rank[k] - 1;
      endif;
    endfor;
    carriers[c].rank[l] := 0;
  endif;
end;

procedure clear_runs(c: carrier_t);
begin
  carriers[c].run_count := 0;
  undefine carriers[c].runs;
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

-- The word whose report reaches the scheduler is the first behind those
-- granted and those reported. It is marked for the discard check only.
procedure mark_unknown(l: link_t; c: carrier_t);
begin
  links[l].queue[c].unknown[grants_in_flight(l, c) + links[l].reported[c]] := true;
end;

function other_link_holds(l: link_t; c: carrier_t): boolean;
begin
  return exists k: link_t do k != l & links[k].reported[c] > 0 endexists;
end;

function holding_links(c: carrier_t): 0..LINKS;
var n: 0..LINKS;
begin
  n := 0;
  for k: link_t do
    if links[k].reported[c] > 0 then n := n + 1; endif;
  endfor;
  return n;
end;

-- The first link after the last discard's link that holds a word, link l
-- counted as holding. The last discard's link itself comes last.
function discard_turn_link(l: link_t; c: carrier_t): link_t;
var k: link_t;
begin
  k := carriers[c].discard_turn;
  for i := 1 to LINKS do
    if k = LINKS - 1 then k := 0; else k := k + 1; endif;
    if k = l | links[k].reported[c] > 0 then return k; endif;
  endfor;
  return l;
end;

-- A report joins the newest run or opens one behind it. The report that
-- would open one run more than RUNS starts a purge, and in a purge no report
-- joins the runs. With PURGE false the order is given up there instead, and
-- the runs are dropped.
procedure run_push(l: link_t; c: carrier_t);
begin
  if ORDER != REPORT_RUNS then return; endif;
  alias car: carriers[c] do
    if car.purging then
      if PURGE then
        mark_unknown(l, c);
        if car.run_count = 0 & !other_link_holds(l, c) then
          if car.lone_reports > 0 & car.lone_link != l then
            car.lone_reports := 0;
          endif;
          if car.lone_reports = PURGE_WAIT then
            error "purge goes on while one link alone reports the carrier";
          endif;
          car.lone_reports := car.lone_reports + 1;
          car.lone_link := l;
        endif;
      endif;
    elsif car.run_count > 0 & car.runs[car.run_count - 1].link = l then
      car.runs[car.run_count - 1].size := car.runs[car.run_count - 1].size + 1;
    elsif car.run_count < RUNS then
      car.runs[car.run_count].link := l;
      car.runs[car.run_count].size := 1;
      car.run_count := car.run_count + 1;
    else
      car.purging := true;
      if PURGE then mark_unknown(l, c); else clear_runs(c); endif;
    endif;
  endalias;
end;

function lower_link_holds(l: link_t; c: carrier_t): boolean;
begin
  return exists k: link_t do k < l & links[k].reported[c] > 0 endexists;
end;

-- The link left holding words of a purged carrier holds them in report order
-- behind every word granted so far, so they become the oldest run and lose
-- their mark.
procedure end_purge(c: carrier_t);
var held: stage_count_t;
begin
  alias car: carriers[c] do
    car.purging := false;
    car.lone_reports := 0;
    car.lone_link := 0;
    for l: link_t do
      alias q: links[l].queue[c] do
        if links[l].reported[c] > 0 then
          car.runs[0].link := l;
          car.runs[0].size := links[l].reported[c];
          car.run_count := 1;
          held := q.committed - q.pushes - grants_in_flight(l, c);
          if car.runs[0].size != held then
            error "run at the purge's end differs from the link's words";
          endif;
          for i := 0 to STAGE_WORDS - 1 do
            if i >= grants_in_flight(l, c) & i < q.committed then
              q.unknown[i] := false;
            endif;
          endfor;
        endif;
      endalias;
    endfor;
  endalias;
end;

-- An ordered grant takes a word of the oldest run. The grant's word has
-- already left links[l].reported.
procedure run_grant(l: link_t; c: carrier_t; purge: boolean);
begin
  if ORDER != REPORT_RUNS then return; endif;
  alias car: carriers[c] do
    if purge then
      if !car.purging | car.run_count > 0 then
        error "discard grant outside a purge or with a kept run left";
      endif;
      if PURGE_END = EMPTY & lower_link_holds(l, c) then
        error "discard grant above the lowest link that holds a word";
      endif;
      if PURGE_END = ONE_LINK then
        if !other_link_holds(l, c) then
          error "discard grant while one link alone holds words";
        endif;
        if discard_turn_link(l, c) != l then
          error "discard grant off the holding links' turn";
        endif;
        car.discard_turn := l;
      endif;
    elsif PURGE | !car.purging then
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

    -- end of a purge, or of the order given up
    if car.purging & holding_links(c) = 0 then
      car.purging := false;
      car.lone_reports := 0;
      car.lone_link := 0;
    elsif car.purging & PURGE & PURGE_END = ONE_LINK & car.run_count = 0 & holding_links(c) = 1 then
      end_purge(c);
    endif;
  endalias;
end;

function other_link_first(l: link_t; c: carrier_t): boolean;
begin
  if ORDER = REPORT_RUNS & (PURGE | !carriers[c].purging) then
    return carriers[c].run_count = 0 | carriers[c].runs[0].link != l;
  endif;
  for k: link_t do
    if ORDER = LINK_AGE then
      if k != l & links[k].reported[c] > 0 & carriers[c].rank[k] < carriers[c].rank[l] then
        return true;
      endif;
    else
      if k < l & links[k].reported[c] > 0 then return true; endif;
    endif;
  endfor;
  return false;
end;

-- Once a purge's kept runs are granted, a word is granted without credit and
-- discarded, from the holding links in turn or from the lowest.
function purge_grant(l: link_t; c: carrier_t): boolean;
begin
  return ORDER = REPORT_RUNS & PURGE & carriers[c].purging & carriers[c].run_count = 0
       & (PURGE_END = EMPTY
          ? !lower_link_holds(l, c)
          : other_link_holds(l, c) & discard_turn_link(l, c) = l);
end;

function can_grant(l: link_t; c: carrier_t): boolean;
begin
  return links[l].reported[c] > 0
       & !links[l].busy_seen[links[l].grant_bank[c]]
       & links[l].grant_count < GRANT_SLOTS
       & (purge_grant(l, c)
          ? (DISCARD
             ? discards_in_flight(c) < DISCARD_FLIGHT
             : carriers[c].outstanding < carriers[c].limit)
          : carriers[c].outstanding < carriers[c].limit & !other_link_first(l, c));
end;

function all_reported(l: link_t; c: carrier_t): boolean;
begin
  return links[l].queue[c].pending = 0
       & links[l].queue[c].pushes = 0;
end;

-- reset state

startstate "reset"
begin
  for l: link_t do
    for c: carrier_t do
      links[l].queue[c].pending := 0;
      links[l].queue[c].committed := 0;
      undefine links[l].queue[c].tag;
      undefine links[l].queue[c].unknown;
      links[l].queue[c].head_bank := 0;
      links[l].queue[c].pushes := 0;
      links[l].reported[c] := 0;
      links[l].grant_bank[c] := 0;
    endfor;
    links[l].grant_count := 0;
    undefine links[l].grants;
    for b: bank_t do
      links[l].busy_seen[b] := false;
    endfor;
  endfor;

  -- every carrier starts on link 0, so requests collide there
  for c: carrier_t do
    carriers[c].source := 0;
    carriers[c].draining := LINKS;
    carriers[c].next_tag := 0;
    carriers[c].outstanding := 0;
    carriers[c].limit := 0;
    carriers[c].lowered := 0;
    carriers[c].flight_count := 0;
    undefine carriers[c].flight;
    carriers[c].buffered := 0;
    carriers[c].pops := 0;
    for l: link_t do
      carriers[c].rank[l] := 0;
    endfor;
    clear_runs(c);
    carriers[c].purging := false;
    carriers[c].discard_turn := 0;
    carriers[c].lone_reports := 0;
    carriers[c].lone_link := 0;
  endfor;
end;

-- sample path into staging

ruleset c: carrier_t do
  rule "word accepted"
    carriers[c].source < LINKS
    & links[carriers[c].source].queue[c].pending + links[carriers[c].source].queue[c].committed < STAGE_WORDS
  ==>
  begin
    alias q: links[carriers[c].source].queue[c] do
      q.tag[q.pending + q.committed] := carriers[c].next_tag;
      q.unknown[q.pending + q.committed] := false;
      q.pending := q.pending + 1;
    endalias;
    carriers[c].next_tag := carriers[c].next_tag + 1;
  endrule;
endruleset;

ruleset l: link_t; c: carrier_t do
  rule "word committed"
    links[l].queue[c].pending > 0
  ==>
  begin
    alias q: links[l].queue[c] do
      q.pending := q.pending - 1;
      q.committed := q.committed + 1;
      q.pushes := q.pushes + 1;
    endalias;
  endrule;

  rule "push reaches scheduler"
    links[l].queue[c].pushes > 0
  ==>
  begin
    links[l].queue[c].pushes := links[l].queue[c].pushes - 1;
    if links[l].reported[c] = STAGE_WORDS then
      error "push for a queue the scheduler already counts as full";
    endif;
    if links[l].reported[c] = 0 then starts_holding(l, c); endif;
    run_push(l, c);
    links[l].reported[c] := links[l].reported[c] + 1;
  endrule;
endruleset;

ruleset l: link_t; b: bank_t do
  rule "bank busy reaches scheduler"
    links[l].busy_seen[b] != bank_is_busy(l, b)
  ==>
  begin
    links[l].busy_seen[b] := bank_is_busy(l, b);
  endrule;
endruleset;

-- scheduler

ruleset l: link_t; c: carrier_t do
  rule "grant"
    can_grant(l, c)
  ==>
  var purge: boolean;
  begin
    purge := purge_grant(l, c);
    alias g: links[l].grants[links[l].grant_count] do
      g.carrier := c;
      g.bank := links[l].grant_bank[c];
    endalias;
    links[l].grant_count := links[l].grant_count + 1;
    links[l].reported[c] := links[l].reported[c] - 1;
    if links[l].reported[c] = 0 then stops_holding(l, c); endif;
    run_grant(l, c, purge);
    links[l].grant_bank[c] := next_bank(links[l].grant_bank[c]);
    if !(purge & DISCARD) then
      carriers[c].outstanding := carriers[c].outstanding + 1;
      if carriers[c].flight_count - discards_in_flight(c) = BUFFER_WORDS then
        error "more words in flight than the carrier buffer holds";
      endif;
    endif;

    -- read data returns in grant order because every link has the same latency
    alias r: carriers[c].flight[carriers[c].flight_count] do
      r.link := l;
      r.discard := purge & DISCARD;
      r.filled := false;
    endalias;
    carriers[c].flight_count := carriers[c].flight_count + 1;
  endrule;
endruleset;

ruleset c: carrier_t do
  rule "pop reaches scheduler"
    carriers[c].pops > 0
  ==>
  begin
    carriers[c].pops := carriers[c].pops - 1;
    if carriers[c].outstanding = 0 then
      error "pop with nothing outstanding";
    endif;
    carriers[c].outstanding := carriers[c].outstanding - 1;
    if carriers[c].lowered > carriers[c].outstanding then
      carriers[c].lowered := carriers[c].outstanding;
    endif;
  endrule;
endruleset;

-- link read port

ruleset l: link_t do
  rule "link reads granted word"
    links[l].grant_count > 0
  ==>
  var c: carrier_t;
      tag: tag_t;
      unknown: boolean;
      slot: 0..BUFFER_WORDS + DISCARD_FLIGHT;
  begin
    c := links[l].grants[0].carrier;
    alias q: links[l].queue[c] do
      if q.committed = 0 then
        error "grant for a carrier with no committed word";
      endif;
      if q.head_bank != links[l].grants[0].bank then
        error "grant expects another bank than the oldest word's";
      endif;
      tag := q.tag[0];
      unknown := q.unknown[0];
      for i := 0 to STAGE_WORDS - 1 do
        if i + 1 < q.pending + q.committed then
          q.tag[i] := q.tag[i + 1];
          q.unknown[i] := q.unknown[i + 1];
        else
          undefine q.tag[i];
          undefine q.unknown[i];
        endif;
      endfor;
      q.committed := q.committed - 1;
      q.head_bank := next_bank(q.head_bank);
    endalias;

    for i := 0 to GRANT_SLOTS - 1 do
      if i < GRANT_SLOTS - 1 then
        links[l].grants[i] := links[l].grants[i + 1];
      endif;
    endfor;
    undefine links[l].grants[GRANT_SLOTS - 1];
    links[l].grant_count := links[l].grant_count - 1;

    slot := BUFFER_WORDS + DISCARD_FLIGHT;
    for i := BUFFER_WORDS + DISCARD_FLIGHT - 1 to 0 by -1 do
      if i < carriers[c].flight_count then
        if carriers[c].flight[i].link = l & !carriers[c].flight[i].filled then
          slot := i;
        endif;
      endif;
    endfor;
    if slot = BUFFER_WORDS + DISCARD_FLIGHT then
      error "read data without a grant";
    endif;
    carriers[c].flight[slot].filled := true;
    carriers[c].flight[slot].tag := tag;
    carriers[c].flight[slot].unknown := unknown;
  endrule;
endruleset;

-- crossbar, carrier buffer and DSP

procedure flight_out(c: carrier_t);
begin
  for i := 0 to BUFFER_WORDS + DISCARD_FLIGHT - 1 do
    if i < BUFFER_WORDS + DISCARD_FLIGHT - 1 then
      carriers[c].flight[i] := carriers[c].flight[i + 1];
    endif;
  endfor;
  undefine carriers[c].flight[BUFFER_WORDS + DISCARD_FLIGHT - 1];
  carriers[c].flight_count := carriers[c].flight_count - 1;
end;

ruleset c: carrier_t do
  rule "crossbar delivers word"
    carriers[c].flight_count > 0 & carriers[c].flight[0].filled & !carriers[c].flight[0].discard
  ==>
  var tag: tag_t;
  begin
    if carriers[c].buffered = BUFFER_WORDS then
      error "carrier buffer overflow";
    endif;
    if carriers[c].flight[0].tag != 0 then
      error "word out of order, lost or repeated";
    endif;
    if carriers[c].flight[0].unknown then
      error "word of unknown order reaches the DSP";
    endif;
    carriers[c].buffered := carriers[c].buffered + 1;
    tag := carriers[c].flight[0].tag;
    flight_out(c);
    retire(c, tag);
  endrule;

  -- This is where the top counts ORDER_DROPS.
  rule "top discards word"
    carriers[c].flight_count > 0 & carriers[c].flight[0].filled & carriers[c].flight[0].discard
  ==>
  var tag: tag_t;
  begin
    if !carriers[c].flight[0].unknown then
      error "purge discards a word of known order";
    endif;
    tag := carriers[c].flight[0].tag;
    flight_out(c);
    retire(c, tag);
  endrule;

  rule "DSP pops"
    carriers[c].buffered > 0
  ==>
  begin
    carriers[c].buffered := carriers[c].buffered - 1;
    carriers[c].pops := carriers[c].pops + 1;
  endrule;
endruleset;

-- ring master

ruleset c: carrier_t; v: credit_t do
  rule "ring writes credit limit"
    carriers[c].limit != v
  ==>
  begin
    carriers[c].limit := v;
    if v < carriers[c].outstanding then
      carriers[c].lowered := carriers[c].outstanding;
    else
      carriers[c].lowered := 0;
    endif;
  endrule;
endruleset;

-- Only the last carrier moves. The others stay on link 0, where it collides
-- with them. The new link may start the carrier once the old link has
-- committed and reported all its words, which is what waiting for PAGE gives.
ruleset c: carrier_t do
  rule "map swap stops carrier"
    c = CARRIERS - 1 & carriers[c].source < LINKS & carriers[c].draining = LINKS
  ==>
  begin
    carriers[c].draining := carriers[c].source;
    carriers[c].source := LINKS;
  endrule;
endruleset;

ruleset c: carrier_t; l: link_t do
  rule "map swap starts carrier on another link"
    carriers[c].source = LINKS
    & carriers[c].draining < LINKS
    & carriers[c].draining != l
    & all_reported(carriers[c].draining, c)
  ==>
  begin
    carriers[c].source := l;
    carriers[c].draining := LINKS;
  endrule;
endruleset;

-- properties

invariant "scheduler count matches committed words"
  forall l: link_t do forall c: carrier_t do
    links[l].reported[c] + links[l].queue[c].pushes + grants_in_flight(l, c)
      = links[l].queue[c].committed
  endforall endforall;

invariant "outstanding covers every word granted and not popped"
  forall c: carrier_t do
    carriers[c].outstanding
      = carriers[c].flight_count - discards_in_flight(c) + carriers[c].buffered + carriers[c].pops
  endforall;

-- With the check at delivery, every word reaches the DSP in order or is
-- discarded, and none is lost or repeated.
invariant "every word not delivered or discarded is held once"
  forall c: carrier_t do tags_held_once(c) endforall;

invariant "age rank held by exactly the links that hold"
  forall c: carrier_t do forall l: link_t do
    ORDER != LINK_AGE
    | ((carriers[c].rank[l] > 0) = (links[l].reported[c] > 0)
       & forall k: link_t do
           k = l | carriers[c].rank[l] = 0 | carriers[c].rank[k] != carriers[c].rank[l]
         endforall)
  endforall endforall;

-- Outside a purge the runs hold exactly the reported words. In a purge the
-- words past the kept ones are of unknown order.
invariant "runs hold the reported words"
  forall c: carrier_t do
    ORDER != REPORT_RUNS
    | (carriers[c].purging
       ? exists l: link_t do links[l].reported[c] > 0 endexists
         & (PURGE
            ? forall l: link_t do run_words(l, c) <= links[l].reported[c] endforall
            : carriers[c].run_count = 0)
       : forall l: link_t do run_words(l, c) = links[l].reported[c] endforall)
      & forall i: 0..RUNS-1 do
          i = 0 | i >= carriers[c].run_count
          | carriers[c].runs[i].link != carriers[c].runs[i - 1].link
        endforall
  endforall;

-- With two links the runs alternate, so the queues allow LINKS * STAGE_WORDS.
cover "as many runs as the queues allow"
  ORDER != REPORT_RUNS
  | exists c: carrier_t do
      carriers[c].run_count = (RUNS < LINKS * STAGE_WORDS ? RUNS : LINKS * STAGE_WORDS)
    endexists;

cover "purge past RUNS runs"
  ORDER != REPORT_RUNS | RUNS >= LINKS * STAGE_WORDS
  | exists c: carrier_t do carriers[c].purging endexists;

-- With one-word queues the last kept grant leaves one link with words, so
-- no discard follows it.
cover "discard after the kept runs"
  ORDER != REPORT_RUNS | !PURGE | !DISCARD | RUNS >= LINKS * STAGE_WORDS
  | PURGE_END = ONE_LINK & STAGE_WORDS < 2
  | exists c: carrier_t do carriers[c].purging & discards_in_flight(c) > 0 endexists;

-- A discard grant can end the purge while its word is still in flight.
cover "purge ends"
  ORDER != REPORT_RUNS | !PURGE | !DISCARD | RUNS >= LINKS * STAGE_WORDS
  | PURGE_END = ONE_LINK & STAGE_WORDS < 2
  | exists c: carrier_t do !carriers[c].purging & discards_in_flight(c) > 0 endexists;

cover "purge ends with one link's words as the oldest run"
  ORDER != REPORT_RUNS | !PURGE | !DISCARD | PURGE_END != ONE_LINK | RUNS >= LINKS * STAGE_WORDS
  | PURGE_END = ONE_LINK & STAGE_WORDS < 2
  | exists c: carrier_t do
      !carriers[c].purging & discards_in_flight(c) > 0 & carriers[c].run_count > 0
    endexists;

cover "words of unknown order on every link after the kept runs"
  ORDER != REPORT_RUNS | !PURGE | !DISCARD | RUNS >= LINKS * STAGE_WORDS
  | PURGE_END = ONE_LINK & STAGE_WORDS < 2
  | exists c: carrier_t do
      carriers[c].purging & carriers[c].run_count = 0
      & forall l: link_t do links[l].reported[c] > 0 endforall
    endexists;

cover "kept and unknown words on one link"
  ORDER != REPORT_RUNS | !PURGE | RUNS >= LINKS * STAGE_WORDS | STAGE_WORDS < 2
  | exists c: carrier_t do exists l: link_t do
      carriers[c].purging & run_words(l, c) > 0 & run_words(l, c) < links[l].reported[c]
    endexists endexists;

invariant "credit never raised above the limit"
  forall c: carrier_t do
    carriers[c].outstanding <= carriers[c].limit
    | carriers[c].outstanding <= carriers[c].lowered
  endforall;

function can_progress(): boolean;
begin
  return exists l: link_t do
           links[l].grant_count > 0
           | exists b: bank_t do links[l].busy_seen[b] != bank_is_busy(l, b) endexists
           | exists c: carrier_t do
               links[l].queue[c].pending > 0
               | links[l].queue[c].pushes > 0
               | can_grant(l, c)
             endexists
         endexists
       | exists c: carrier_t do
           carriers[c].pops > 0
           | (carriers[c].flight_count > 0 & carriers[c].flight[0].filled)
         endexists;
end;

invariant "waiting words can always move"
  forall c: carrier_t do
    (exists l: link_t do
       links[l].queue[c].pending + links[l].queue[c].committed > 0
     endexists
     & carriers[c].outstanding < carriers[c].limit)
    -> can_progress()
  endforall;

liveness "every carrier can drain"
  !DRAIN_CHECK
  | forall c: carrier_t do
    carriers[c].outstanding = 0
    & carriers[c].flight_count = 0
    & forall l: link_t do
        links[l].queue[c].pending + links[l].queue[c].committed = 0
      endforall
  endforall;
