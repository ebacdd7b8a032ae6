-- SIZES
const
  BANKS: 2;
  STREAMS: 2;
  TAGS: 12;
  STALL_LIMIT: 3;
  ROB_LIMIT: 1;
  SKIPPED_KEEPS_VERDICT: true;
  CHAINS: 1;            -- both banks on one return chain
  MAIN: 0;
  ZOOM: 1;
  PARK: 2;
  NEW: 3;

type
  bank_t: 0..BANKS-1;
  port_t: 0..1;
  stream_t: 0..STREAMS-1;
  slot_t: 0..1;
  fill_t: 0..2;
  tag_t: 0..TAGS-1;
  stall_t: 0..STALL_LIMIT;
  rob_age_t: 0..ROB_LIMIT;
  choice_t: 0..BANKS;
  source_t: 0..3;       -- main, zoom, parked write, new write
  chain_t: 0..CHAINS-1;

  read_t: record
    bank: bank_t;
    tag: tag_t;
    lost: boolean;
    skipped: boolean;
  end;

  -- request register, macro output and capture register of one port
  stage_t: record
    valid: boolean;
    write: boolean;
    stream: stream_t;
    tag: tag_t;
    first: boolean;     -- a write's address, first word of a segment or not
  end;

  zero_stage_t: record
    valid: boolean;
    tag: tag_t;
  end;

  -- one read bus from the scheduler to every bank
  bus_t: record
    valid: boolean;
    bank: bank_t;
    tag: tag_t;
  end;

  -- new-write bus; bank and first stand for the row and data
  write_bus_t: record
    valid: boolean;
    bank: bank_t;
    first: boolean;
  end;

  -- a bank's copy of a parked write; loaded is kept by the model only
  park_register_t: record
    loaded: boolean;
    bank: bank_t;
    first: boolean;
  end;

  -- scheduler outputs of one cycle, with its own record of each port (owner)
  grants_t: record
    granted: array [stream_t] of boolean;
    owner: array [bank_t] of array [port_t] of stage_t;
    bus: array [stream_t] of bus_t;
    new_write: write_bus_t;
    park_load: boolean;   -- park strobe, new_write.bank is the bank select
    port0: array [bank_t] of array [source_t] of boolean;
    port1: array [bank_t] of array [stream_t] of boolean;
  end;

  -- One stream's word leaving a bank of a return chain. The tag has four
  -- wires, so two ORed tags stay in range. It is an unnamed range because
  -- rumur rejects a named one on the left of a bitwise |.
  link_t: record
    valid: boolean;
    tag: 0..15;
    words: 0..2 * BANKS;  -- ports ORed in so far, kept by the model only
  end;

  word_t: record
    valid: boolean;
    tag: tag_t;
    zero: boolean;
    age: rob_age_t;
  end;

  stream_state_t: record
    window: array [slot_t] of read_t;
    fill: fill_t;
    next_tag: tag_t;
    losing: boolean;
    zero_seen: boolean;
    stalled: stall_t;
    reorder: word_t;
    zero_request: zero_stage_t;
    zero_macro: zero_stage_t;
    zero_capture: zero_stage_t;
  end;

var
  write_bank: bank_t;
  segment_start: boolean;
  park_valid: boolean;
  park_bank: bank_t;
  park_first: boolean;
  park_register: array [bank_t] of park_register_t;
  request: array [bank_t] of array [port_t] of stage_t;
  macro: array [bank_t] of array [port_t] of stage_t;
  capture: array [bank_t] of array [port_t] of stage_t;
  stream: array [stream_t] of stream_state_t;

-- HELPERS
procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_zero_stage(var stage: zero_stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_word(var word: word_t);
begin
  undefine word;
  word.valid := false;
end;

procedure clear_bus(var bus: bus_t);
begin
  undefine bus;
  bus.valid := false;
end;

procedure clear_park_register(var register: park_register_t);
begin
  undefine register;
  register.loaded := false;
end;

procedure clear_link(var link: link_t);
begin
  link.valid := false;
  link.tag := 0;
  link.words := 0;
end;

-- Tags count from the next word the input register expects, so every tag of a
-- stream moves down by one when that word arrives.
procedure advance_tags(s: stream_t);
begin
  for slot: slot_t do
    if slot < stream[s].fill then
      stream[s].window[slot].tag := stream[s].window[slot].tag - 1;
    end;
  end;
  for b: bank_t do
    for p: port_t do
      if request[b][p].valid & !request[b][p].write then
        if request[b][p].stream = s then
          request[b][p].tag := request[b][p].tag - 1;
        end;
      end;
      if macro[b][p].valid then
        if macro[b][p].stream = s then
          macro[b][p].tag := macro[b][p].tag - 1;
        end;
      end;
      if capture[b][p].valid then
        if capture[b][p].stream = s then
          capture[b][p].tag := capture[b][p].tag - 1;
        end;
      end;
    end;
  end;
  if stream[s].zero_request.valid then
    stream[s].zero_request.tag := stream[s].zero_request.tag - 1;
  end;
  if stream[s].zero_macro.valid then
    stream[s].zero_macro.tag := stream[s].zero_macro.tag - 1;
  end;
  if stream[s].zero_capture.valid then
    stream[s].zero_capture.tag := stream[s].zero_capture.tag - 1;
  end;
  if stream[s].reorder.valid then
    stream[s].reorder.tag := stream[s].reorder.tag - 1;
  end;
  stream[s].next_tag := stream[s].next_tag - 1;
end;

function stream_empty(s: stream_t): boolean;
begin
  if stream[s].fill > 0 | stream[s].next_tag > 0 then
    return false;
  end;
  return true;
end;

-- INPUT REGISTER
procedure input_register(s: stream_t; word: word_t);
begin
  if word.zero then
    stream[s].zero_seen := true;
  elsif stream[s].zero_seen then
    error "a word follows a lost word of its window";
  end;
  advance_tags(s);
end;

-- RETURN CHAINS
-- Bank b is stage b / CHAINS of chain b % CHAINS, so taking the banks in
-- order ORs every chain from its first stage to its last.
procedure return_chains(s: stream_t; var ends: array [chain_t] of link_t);
begin
  for c: chain_t do
    clear_link(ends[c]);
  end;
  for b: bank_t do
    for p: port_t do
      if capture[b][p].valid then
        if capture[b][p].stream = s then
          ends[b % CHAINS].valid := true;
          ends[b % CHAINS].tag := ends[b % CHAINS].tag | capture[b][p].tag;
          ends[b % CHAINS].words := ends[b % CHAINS].words + 1;
          clear_stage(capture[b][p]);
        end;
      end;
    end;
  end;
end;

-- RETURN PATH AND REORDER BUFFER
-- A word in order goes from the capture register to the input register at
-- edge 4. Any other word waits in the reorder buffer and must leave it by
-- edge 6.
procedure return_path(s: stream_t);
var
  ends: array [chain_t] of link_t;
  word: word_t;
  held: word_t;
  tag: 0..15;
  count: 0..2 * BANKS + 1;
  leaving: boolean;
begin
  return_chains(s, ends);

  -- chain ends and lost line
  clear_word(word);
  tag := 0;
  count := 0;
  for c: chain_t do
    if ends[c].valid then
      word.valid := true;
    end;
    tag := tag | ends[c].tag;
    count := count + ends[c].words;
  end;
  if stream[s].zero_capture.valid then
    word.valid := true;
    tag := tag | stream[s].zero_capture.tag;
    count := count + 1;
  end;
  if count > 1 then
    error "two bank ports carry one stream's data in one cycle";
  end;
  if word.valid then
    word.tag := tag;
    word.zero := stream[s].zero_capture.valid;
    word.age := 0;
  end;
  clear_zero_stage(stream[s].zero_capture);

  leaving := false;
  if stream[s].reorder.valid then
    if stream[s].reorder.tag = 0 then
      if word.valid & word.tag = 0 then
        error "two words with one tag";
      end;
      held := stream[s].reorder;
      clear_word(stream[s].reorder);
      input_register(s, held);
      leaving := true;
      if word.valid then
        word.tag := word.tag - 1;
      end;
    elsif stream[s].reorder.age = ROB_LIMIT then
      error "word reaches the input register later than six cycles after its grant";
    else
      stream[s].reorder.age := stream[s].reorder.age + 1;
    end;
  end;

  if word.valid then
    if word.tag = 0 & !leaving then
      input_register(s, word);
    else
      if stream[s].reorder.valid then
        error "reorder buffer overflows";
      end;
      stream[s].reorder := word;
    end;
  end;
end;

-- GRANT ORDER
-- The banks see only the buses, the park strobe, their grant bits and their
-- own park registers, never owner.
procedure grant_read(s: stream_t; slot: slot_t; p: port_t; var grants: grants_t);
var
  r: read_t;
begin
  r := stream[s].window[slot];
  if grants.granted[s] then
    error "stream granted twice in one cycle";
  end;
  grants.granted[s] := true;
  if r.lost then
    stream[s].zero_request.valid := true;
    stream[s].zero_request.tag := r.tag;
  else
    if grants.owner[r.bank][p].valid then
      error "two grants on one bank port";
    end;
    grants.owner[r.bank][p].valid := true;
    grants.owner[r.bank][p].write := false;
    grants.owner[r.bank][p].stream := s;
    grants.owner[r.bank][p].tag := r.tag;

    grants.bus[s].valid := true;
    grants.bus[s].bank := r.bank;
    grants.bus[s].tag := r.tag;
    if p = 0 then
      grants.port0[r.bank][s] := true;
    else
      grants.port1[r.bank][s] := true;
    end;
  end;
  if slot = 0 then
    stream[s].window[0] := stream[s].window[1];
  end;
  undefine stream[s].window[1];
  stream[s].fill := stream[s].fill - 1;
end;

procedure grant_write(b: bank_t; source: source_t; first: boolean; var grants: grants_t);
begin
  if grants.owner[b][0].valid then
    error "two grants on one bank port";
  end;
  grants.owner[b][0].valid := true;
  grants.owner[b][0].write := true;
  grants.owner[b][0].first := first;
  grants.port0[b][source] := true;
end;

procedure arbitrate(write: 0..2; var grants: grants_t);
var
  blocked: array [stream_t] of boolean;
  b: bank_t;
  was_skipped: array [stream_t] of boolean;
begin
  for x: bank_t do
    for p: port_t do
      clear_stage(grants.owner[x][p]);
    end;
    for source: source_t do
      grants.port0[x][source] := false;
    end;
    for s: stream_t do
      grants.port1[x][s] := false;
    end;
  end;
  for s: stream_t do
    clear_bus(grants.bus[s]);
  end;
  undefine grants.new_write;
  grants.new_write.valid := false;
  grants.park_load := false;
  for s: stream_t do
    grants.granted[s] := false;
    blocked[s] := false;
    was_skipped[s] := stream[s].fill > 0 & stream[s].window[0].skipped;
  end;

  -- 1 parked write
  if park_valid then
    grant_write(park_bank, PARK, park_first, grants);
    park_valid := false;
    undefine park_bank;
    undefine park_first;
  end;

  -- 2 skipped reads
  for s: stream_t do
    if was_skipped[s] then
      b := stream[s].window[0].bank;
      if !stream[s].window[0].lost & grants.owner[b][1].valid then
        error "skipped read finds port 1 taken";
      end;
      grant_read(s, 0, 1, grants);
    end;
  end;

  -- 3 oldest reads, main before zoom
  for s: stream_t do
    if stream[s].fill > 0 & !grants.granted[s] then
      b := stream[s].window[0].bank;
      if stream[s].window[0].lost then
        grant_read(s, 0, 1, grants);
      elsif !grants.owner[b][1].valid then
        grant_read(s, 0, 1, grants);
      elsif !grants.owner[b][0].valid then
        grant_read(s, 0, 0, grants);
      else
        blocked[s] := true;
      end;
    end;
  end;

  -- 4 second reads past a blocked oldest read
  for s: stream_t do
    if blocked[s] & stream[s].fill = 2 then
      if !stream[s].window[1].lost then
        b := stream[s].window[1].bank;
        if !grants.owner[b][1].valid then
          grant_read(s, 1, 1, grants);
        elsif !grants.owner[b][0].valid then
          grant_read(s, 1, 0, grants);
        end;
        if grants.granted[s] then
          stream[s].window[0].skipped := true;
        end;
      end;
    end;
  end;

  -- 5 new write
  if write > 0 then
    if write = 2 then
      write_bank := 0;
    end;
    b := write_bank;
    write_bank := (write_bank + 1) % BANKS;
    segment_start := write = 2;
    grants.new_write.valid := true;
    grants.new_write.bank := b;
    grants.new_write.first := write = 2;
    if !grants.owner[b][0].valid then
      grant_write(b, NEW, write = 2, grants);
    else
      if park_valid then
        error "park buffer holds two writes";
      end;
      park_valid := true;
      park_bank := b;
      park_first := write = 2;
      grants.park_load := true;
    end;
  end;

  -- lag bound
  for s: stream_t do
    if was_skipped[s] & !grants.granted[s] then
      error "skipped read not granted in the next cycle";
    end;
  end;
end;

-- BANK PORTS
-- A port takes a bus only through its grant bits, and must end up with
-- exactly the request the scheduler gave it.
procedure count_source(var sources: 0..2);
begin
  sources := sources + 1;
  if sources > 1 then
    error "bank port granted two sources";
  end;
end;

procedure take_read(b: bank_t; p: port_t; s: stream_t; var grants: grants_t; var sources: 0..2);
begin
  count_source(sources);
  if !grants.bus[s].valid then
    error "bank port granted an empty bus";
  end;
  if grants.bus[s].bank != b then
    error "bank port takes a request other than its grant";
  end;
  request[b][p].valid := true;
  request[b][p].write := false;
  request[b][p].stream := s;
  request[b][p].tag := grants.bus[s].tag;
end;

-- Port 0's write source is the bank's choice between the new-write bus and
-- its own park register, made by the grant bits.
procedure take_write(b: bank_t; source: source_t; var grants: grants_t; var sources: 0..2);
begin
  count_source(sources);
  request[b][0].valid := true;
  request[b][0].write := true;
  if source = PARK then
    if !park_register[b].loaded then
      error "bank writes a park register it was not loaded with";
    end;
    if park_register[b].bank != b then
      error "bank writes a parked write of another bank";
    end;
    request[b][0].first := park_register[b].first;
    clear_park_register(park_register[b]);
  else
    if !grants.new_write.valid then
      error "bank port granted an empty bus";
    end;
    if grants.new_write.bank != b then
      error "bank port takes a request other than its grant";
    end;
    request[b][0].first := grants.new_write.first;
  end;
end;

-- A bank loads its park register from the new-write bus when the park strobe
-- and the bank select name it.
procedure load_park_register(b: bank_t; var grants: grants_t);
begin
  if park_register[b].loaded then
    error "parked write not written in the next cycle";
  end;
  if grants.park_load & grants.new_write.bank = b then
    park_register[b].loaded := true;
    park_register[b].bank := grants.new_write.bank;
    park_register[b].first := grants.new_write.first;
  end;
end;

procedure take_requests(var grants: grants_t);
var
  sources: 0..2;
begin
  for b: bank_t do
    sources := 0;
    for s: stream_t do
      if grants.port0[b][s] then
        take_read(b, 0, s, grants, sources);
      end;
    end;
    for source: PARK..NEW do
      if grants.port0[b][source] then
        take_write(b, source, grants, sources);
      end;
    end;
    load_park_register(b, grants);

    sources := 0;
    for s: stream_t do
      if grants.port1[b][s] then
        take_read(b, 1, s, grants, sources);
      end;
    end;

    if grants.port0[b][PARK] & request[b][0] != grants.owner[b][0] then
      error "write under a park grant is not the write that was parked";
    end;
    for p: port_t do
      if request[b][p] != grants.owner[b][p] then
        error "bank port takes a request other than its grant";
      end;
    end;
  end;
end;

-- START STATE
startstate "reset"
  write_bank := 0;
  segment_start := false;
  park_valid := false;
  undefine park_bank;
  undefine park_first;
  for b: bank_t do
    clear_park_register(park_register[b]);
    for p: port_t do
      clear_stage(request[b][p]);
      clear_stage(macro[b][p]);
      clear_stage(capture[b][p]);
    end;
  end;
  for s: stream_t do
    undefine stream[s];
    stream[s].fill := 0;
    stream[s].next_tag := 0;
    stream[s].losing := false;
    stream[s].zero_seen := false;
    stream[s].stalled := 0;
    clear_word(stream[s].reorder);
    clear_zero_stage(stream[s].zero_request);
    clear_zero_stage(stream[s].zero_macro);
    clear_zero_stage(stream[s].zero_capture);
  end;
end;

-- ONE CORE CYCLE
-- write chooses no word (0), the next ring address (1) or the first word of a
-- new segment (2), which lies in bank 0. issue chooses no read (0) or a read
-- of bank issue - 1. A stream that issues when a credit allows may issue in
-- any cycle, so issue is free here. lose starts a run of lost reads, or ends
-- it once the stream is empty.
ruleset write: 0..2; issue_main: choice_t; issue_zoom: choice_t;
        lose_main: boolean; lose_zoom: boolean do
rule "cycle"
  (write = 2 -> !segment_start) &
  (lose_main -> (!stream[MAIN].losing | stream_empty(MAIN))) &
  (lose_zoom -> (!stream[ZOOM].losing | stream_empty(ZOOM))) &
  (issue_main > 0 -> stream[MAIN].fill < 2 & stream[MAIN].next_tag < TAGS - 1) &
  (issue_zoom > 0 -> stream[ZOOM].fill < 2 & stream[ZOOM].next_tag < TAGS - 1)
==>
var
  grants: grants_t;
  issue: choice_t;
  lose: boolean;
begin
  -- edge 4 to 6, return chains into the input registers
  for s: stream_t do
    return_path(s);
  end;

  -- edge 3, capture registers
  for b: bank_t do
    for p: port_t do
      capture[b][p] := macro[b][p];
      clear_stage(macro[b][p]);
    end;
  end;
  for s: stream_t do
    stream[s].zero_capture := stream[s].zero_macro;
    clear_zero_stage(stream[s].zero_macro);
  end;

  -- edge 2, macros
  for b: bank_t do
    if request[b][1].valid & request[b][1].write then
      error "write on port 1";
    end;
    for p: port_t do
      if request[b][p].valid & !request[b][p].write then
        macro[b][p] := request[b][p];
      end;
      clear_stage(request[b][p]);
    end;
  end;
  for s: stream_t do
    stream[s].zero_macro := stream[s].zero_request;
    clear_zero_stage(stream[s].zero_request);
  end;

  -- edge 1, grants onto the buses and into the request registers
  arbitrate(write, grants);
  take_requests(grants);

  -- grant wait bound
  for s: stream_t do
    if stream[s].fill > 0 & !grants.granted[s] then
      if stream[s].stalled = STALL_LIMIT - 1 then
        error "stream waits too long for a grant";
      end;
      stream[s].stalled := stream[s].stalled + 1;
    else
      stream[s].stalled := 0;
    end;
  end;

  -- lost verdicts for the next cycle
  for s: stream_t do
    if s = MAIN then
      lose := lose_main;
    else
      lose := lose_zoom;
    end;
    if lose then
      stream[s].losing := !stream[s].losing;
      stream[s].zero_seen := false;
    end;
    for slot: slot_t do
      if slot < stream[s].fill then
        if !(SKIPPED_KEEPS_VERDICT & stream[s].window[slot].skipped) then
          stream[s].window[slot].lost := stream[s].losing;
        end;
      end;
    end;
  end;

  -- issue
  for s: stream_t do
    if s = MAIN then
      issue := issue_main;
    else
      issue := issue_zoom;
    end;
    if issue > 0 then
      stream[s].window[stream[s].fill].bank := issue - 1;
      stream[s].window[stream[s].fill].tag := stream[s].next_tag;
      stream[s].window[stream[s].fill].lost := stream[s].losing;
      stream[s].window[stream[s].fill].skipped := false;
      stream[s].fill := stream[s].fill + 1;
      stream[s].next_tag := stream[s].next_tag + 1;
    end;
  end;
end;
end;

-- INVARIANTS
invariant "skipped read is the oldest"
  forall s: stream_t do
    stream[s].fill = 2 -> !stream[s].window[1].skipped
  end;

invariant "at most one write parked"
  park_valid -> !isundefined(park_bank);

invariant "park register loaded only at the parked write's bank"
  forall b: bank_t do
    park_register[b].loaded -> park_valid & park_bank = b
  end;

invariant "parked write held at its bank"
  park_valid ->
    park_register[park_bank].loaded &
    park_register[park_bank].bank = park_bank &
    park_register[park_bank].first = park_first;
