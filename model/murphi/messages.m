-- SIZES
const
  BANKS: 2;
  ROWS: 2;
  RING: 4;
  SEGMENTS: 2;
  LENGTH: 2;
  POST: 1;
  STREAMS: 2;
  READS: 3;
  CREDITS: 8;
  LAPS: 3;
  MARGIN: 2;
  OPEN_AT_CLOSE: true;
  STALL_LIMIT: 3;
  MAIN: 0;
  ZOOM: 1;

type
  bank_t: 0..BANKS-1;
  port_t: 0..1;
  address_t: 0..RING-1;
  offset_t: 0..LENGTH-1;
  count_t: 0..LENGTH;
  segment_t: 0..SEGMENTS-1;
  lap_t: 0..LAPS-1;
  stream_t: 0..STREAMS-1;
  tag_t: 0..READS-1;
  issued_t: 0..READS;
  slot_t: 0..1;
  fill_t: 0..2;
  credit_t: 0..CREDITS+2;
  post_t: 0..POST;
  stall_t: 0..STALL_LIMIT;

  phase_t: enum { IDLE, LOOKUP, ENTRY_WAIT, ISSUE, DRAIN };
  access_t: enum { NO_ACCESS, READ_ACCESS, WRITE_ACCESS };
  index_access_t: enum { NO_INDEX_ACCESS, WRITE_ENTRY, WRITE_STAMP, LOOK_UP };
  slot_state_t: enum { EMPTY, WORD, ZERO };

  entry_t: record
    valid: boolean;
    lap: lap_t;
    first: offset_t;
    size: count_t;
  end;

  word_t: record
    written: boolean;
    lap: lap_t;
  end;

  bank_request_t: record
    access: access_t;
    address: address_t;
    lap: lap_t;
    stream: stream_t;
    tag: tag_t;
  end;

  index_request_t: record
    access: index_access_t;
    segment: segment_t;
    stream: stream_t;
    entry: entry_t;
  end;

  index_capture_t: record
    valid: boolean;
    stream: stream_t;
    entry: entry_t;
  end;

  read_t: record
    tag: tag_t;
    position: offset_t;
    lost: boolean;
    skipped: boolean;
  end;

  stream_state_t: record
    phase: phase_t;
    segment: segment_t;
    entry: entry_t;
    overwritten: boolean;
    closed_since: boolean;
    sticky_lost: boolean;
    zero_seen: boolean;
    issued: issued_t;
    position: offset_t;
    window: array [slot_t] of read_t;
    fill: fill_t;
    stalled: stall_t;
    in_flight: credit_t;
    buffered: credit_t;
    next_tag: issued_t;
    slots: array [tag_t] of slot_state_t;
  end;

  write_t: record
    valid: boolean;
    address: address_t;
    lap: lap_t;
  end;

  -- A bank's copy of a parked write. The RTL keeps only the row and word, the
  -- model keeps the whole ring address so that a write of another bank shows.
  park_copy_t: record
    loaded: boolean;
    address: address_t;
    lap: lap_t;
  end;

  -- write messages of one cycle from the scheduler to the banks
  write_grants_t: record
    new_write: write_t;
    park_load: boolean;   -- park strobe
    park_bank: bank_t;    -- bank select, the new write's bank
    park_grant: array [bank_t] of boolean;
    new_grant: array [bank_t] of boolean;
    parked: write_t;      -- the granted parked write, kept by the model only
  end;

var
  -- WRITE PACKER
  open_segment: segment_t;
  write_offset: offset_t;
  claimed: count_t;
  triggered: boolean;
  remaining: post_t;
  lap: array [segment_t] of lap_t;
  entry_words: fill_t;
  closing_segment: segment_t;
  closing_entry: entry_t;

  -- SCHEDULER AND BANKS
  park_valid: boolean;
  park_address: address_t;
  park_lap: lap_t;        -- kept by the model only
  park_copy: array [bank_t] of park_copy_t;
  request: array [bank_t] of array [port_t] of bank_request_t;
  memory: array [address_t] of word_t;
  zero_line: array [stream_t] of record valid: boolean; tag: tag_t; end;

  -- INDEX PORT
  index: array [segment_t] of entry_t;
  index_request: index_request_t;
  index_capture: index_capture_t;

  -- REPLAY
  stream: array [stream_t] of stream_state_t;

-- HELPERS
function bank_of(address: address_t): bank_t;
begin
  return address % BANKS;
end;

function address_of(s: stream_t; position: offset_t): address_t;
begin
  return stream[s].segment * LENGTH + (stream[s].entry.first + position) % LENGTH;
end;

function offset_of(s: stream_t; position: offset_t): offset_t;
begin
  return (stream[s].entry.first + position) % LENGTH;
end;

procedure clear_read(s: stream_t; slot: slot_t);
begin
  undefine stream[s].window[slot];
end;

procedure clear_request(b: bank_t; p: port_t);
begin
  undefine request[b][p];
  request[b][p].access := NO_ACCESS;
end;

procedure clear_copy(b: bank_t);
begin
  undefine park_copy[b];
  park_copy[b].loaded := false;
end;

procedure clear_stream(s: stream_t);
begin
  undefine stream[s];
  stream[s].phase := IDLE;
  stream[s].fill := 0;
  stream[s].in_flight := 0;
  stream[s].buffered := 0;
  stream[s].zero_seen := false;
  stream[s].stalled := 0;
  for t: tag_t do
    stream[s].slots[t] := EMPTY;
  end;
end;

-- MACRO EDGE
-- Requests granted in the previous cycle are in the request registers. The
-- macro reads before it writes, and one address is never read and written at
-- the same edge.
procedure bank_edge();
var
  r: bank_request_t;
  w: word_t;
begin
  for b: bank_t do
    if request[b][0].access = WRITE_ACCESS & request[b][1].access = READ_ACCESS then
      if request[b][0].address = request[b][1].address then
        error "read and write of one address at one macro edge";
      end;
    end;
  end;

  for b: bank_t do
    for p: port_t do
      r := request[b][p];
      if r.access = READ_ACCESS then
        w := memory[r.address];
        if stream[r.stream].phase != ISSUE & stream[r.stream].phase != DRAIN then
          error "read data for a stream that is not replaying";
        end;
        if stream[r.stream].slots[r.tag] != EMPTY then
          error "read data for a tag that already holds a word";
        end;
        if !w.written then
          error "read returned a word that is not yet in the bank";
        end;
        if w.lap = (stream[r.stream].entry.lap + 1) % LAPS then
          error "read returned a word of a newer lap";
        end;
        if w.lap != stream[r.stream].entry.lap then
          error "read returned a word that is not yet in the bank";
        end;
        stream[r.stream].slots[r.tag] := WORD;
      end;
    end;
  end;

  for b: bank_t do
    if request[b][1].access = WRITE_ACCESS then
      error "write on port 1";
    end;
    r := request[b][0];
    if r.access = WRITE_ACCESS then
      memory[r.address].written := true;
      memory[r.address].lap := r.lap;
    end;
    clear_request(b, 0);
    clear_request(b, 1);
  end;

  for s: stream_t do
    if zero_line[s].valid then
      if stream[s].slots[zero_line[s].tag] != EMPTY then
        error "zero word for a tag that already holds a word";
      end;
      stream[s].slots[zero_line[s].tag] := ZERO;
    end;
    undefine zero_line[s];
    zero_line[s].valid := false;
  end;
end;

-- INDEX MACRO EDGE
procedure index_edge();
var
  r: index_request_t;
begin
  r := index_request;
  undefine index_capture;
  index_capture.valid := false;
  switch r.access
  case WRITE_ENTRY:
    index[r.segment] := r.entry;
  case WRITE_STAMP:
  case LOOK_UP:
    index_capture.valid := true;
    index_capture.stream := r.stream;
    index_capture.entry := index[r.segment];
  case NO_INDEX_ACCESS:
  end;
  undefine index_request;
  index_request.access := NO_INDEX_ACCESS;
end;

-- ENTRY MESSAGE
procedure receive_entry();
var
  s: stream_t;
begin
  if index_capture.valid then
    s := index_capture.stream;
    if stream[s].phase != ENTRY_WAIT then
      error "index entry for a stream that is not waiting for one";
    end;
    stream[s].entry := index_capture.entry;
    stream[s].phase := ISSUE;
    stream[s].issued := 0;
    stream[s].next_tag := 0;
    stream[s].position := 0;
    if !stream[s].entry.valid then
      undefine stream[s].entry;
      stream[s].entry.valid := false;
    end;
  end;
end;

-- RESAMPLER INPUT
procedure deliver(s: stream_t; take: boolean);
var
  t: tag_t;
begin
  if take then
    if stream[s].buffered = 0 then
      error "resampler takes from an empty buffer";
    end;
    stream[s].buffered := stream[s].buffered - 1;
  end;

  if stream[s].phase = ISSUE | stream[s].phase = DRAIN then
    t := stream[s].next_tag % READS;
    if stream[s].next_tag < READS & stream[s].slots[t] != EMPTY then
      if stream[s].slots[t] = ZERO then
        stream[s].zero_seen := true;
      elsif stream[s].zero_seen then
        error "a word follows a lost word of its window";
      end;
      stream[s].slots[t] := EMPTY;
      stream[s].in_flight := stream[s].in_flight - 1;
      stream[s].buffered := stream[s].buffered + 1;
      if stream[s].buffered > CREDITS + 1 then
        error "elastic buffer overflows";
      end;
      stream[s].next_tag := stream[s].next_tag + 1;
    end;
  end;

  if stream[s].phase = DRAIN then
  if stream[s].next_tag = READS then
    for u: tag_t do
      if stream[s].slots[u] != EMPTY then
        error "word left over at the end of a window";
      end;
    end;
    stream[s].phase := IDLE;
    undefine stream[s].entry;
    undefine stream[s].segment;
    undefine stream[s].issued;
    undefine stream[s].position;
    undefine stream[s].next_tag;
    undefine stream[s].overwritten;
    undefine stream[s].closed_since;
    undefine stream[s].sticky_lost;
    stream[s].zero_seen := false;
  end;
  end;
end;

-- GRANT ORDER
procedure grant_read(s: stream_t; slot: slot_t; b: bank_t; p: port_t; var taken: array [bank_t] of array [port_t] of boolean);
var
  r: read_t;
begin
  r := stream[s].window[slot];
  if r.lost then
    zero_line[s].valid := true;
    zero_line[s].tag := r.tag;
    stream[s].sticky_lost := true;
  else
    if taken[b][p] then
      error "two grants on one bank port";
    end;
    taken[b][p] := true;
    request[b][p].access := READ_ACCESS;
    request[b][p].address := address_of(s, r.position);
    request[b][p].stream := s;
    request[b][p].tag := r.tag;
  end;
  stream[s].in_flight := stream[s].in_flight + 1;
  if slot = 0 then
    stream[s].window[0] := stream[s].window[1];
    clear_read(s, 1);
  else
    clear_read(s, 1);
  end;
  stream[s].fill := stream[s].fill - 1;
end;

procedure arbitrate(new_write: write_t; var granted: array [stream_t] of boolean; var writes: write_grants_t);
var
  taken: array [bank_t] of array [port_t] of boolean;
  blocked: array [stream_t] of boolean;
  b: bank_t;
begin
  for x: bank_t do
    for p: port_t do
      taken[x][p] := false;
    end;
    writes.park_grant[x] := false;
    writes.new_grant[x] := false;
  end;
  writes.new_write := new_write;
  writes.park_load := false;
  undefine writes.park_bank;
  undefine writes.parked;
  writes.parked.valid := false;
  for s: stream_t do
    granted[s] := false;
    blocked[s] := false;
  end;

  -- parked write
  if park_valid then
    b := bank_of(park_address);
    taken[b][0] := true;
    writes.park_grant[b] := true;
    writes.parked.valid := true;
    writes.parked.address := park_address;
    writes.parked.lap := park_lap;
    park_valid := false;
    undefine park_address;
    undefine park_lap;
  end;

  -- skipped reads
  for s: stream_t do
    if stream[s].fill > 0 then
      if stream[s].window[0].skipped then
        b := 0;
        if !stream[s].window[0].lost then
          b := bank_of(address_of(s, stream[s].window[0].position));
          if taken[b][1] then
            error "skipped read finds port 1 taken";
          end;
        end;
        grant_read(s, 0, b, 1, taken);
        granted[s] := true;
      end;
    end;
  end;

  -- oldest reads, main before zoom
  for s: stream_t do
    if stream[s].fill > 0 & !granted[s] then
      b := 0;
      if !stream[s].window[0].lost then
        b := bank_of(address_of(s, stream[s].window[0].position));
      end;
      if stream[s].window[0].lost then
        grant_read(s, 0, b, 1, taken);
        granted[s] := true;
      elsif !taken[b][1] then
        grant_read(s, 0, b, 1, taken);
        granted[s] := true;
      elsif !taken[b][0] then
        grant_read(s, 0, b, 0, taken);
        granted[s] := true;
      else
        blocked[s] := true;
      end;
    end;
  end;

  -- second reads past a blocked oldest read
  for s: stream_t do
    if blocked[s] & stream[s].fill = 2 then
      if !stream[s].window[1].lost then
        b := bank_of(address_of(s, stream[s].window[1].position));
        if !taken[b][1] then
          grant_read(s, 1, b, 1, taken);
          granted[s] := true;
        elsif !taken[b][0] then
          grant_read(s, 1, b, 0, taken);
          granted[s] := true;
        end;
        if granted[s] then
          stream[s].window[0].skipped := true;
        end;
      end;
    end;
  end;

  -- new write, parked at its bank when port 0 is taken
  if new_write.valid then
    b := bank_of(new_write.address);
    if !taken[b][0] then
      taken[b][0] := true;
      writes.new_grant[b] := true;
    else
      if park_valid then
        error "park buffer holds two writes";
      end;
      park_valid := true;
      park_address := new_write.address;
      park_lap := new_write.lap;
      writes.park_load := true;
      writes.park_bank := b;
    end;
  end;
end;

-- BANK WRITES
-- A bank sees its own grant bits, the new-write bus, the park strobe with its
-- bank select and its own copy. Only the check of a park grant reads the
-- parked write that the model keeps.
procedure take_write(b: bank_t; writes: write_grants_t);
begin
  if writes.park_grant[b] then
    if !park_copy[b].loaded then
      error "bank writes a parked write it was not loaded with";
    end;
    if bank_of(park_copy[b].address) != b then
      error "bank writes a parked write of another bank";
    end;
    request[b][0].access := WRITE_ACCESS;
    request[b][0].address := park_copy[b].address;
    request[b][0].lap := park_copy[b].lap;
    if request[b][0].address != writes.parked.address | request[b][0].lap != writes.parked.lap then
      error "write under a park grant is not the write that was parked";
    end;
    clear_copy(b);
  end;
  if writes.new_grant[b] then
    request[b][0].access := WRITE_ACCESS;
    request[b][0].address := writes.new_write.address;
    request[b][0].lap := writes.new_write.lap;
  end;
end;

procedure load_copy(b: bank_t; writes: write_grants_t);
begin
  if writes.park_load & writes.park_bank = b then
    if park_copy[b].loaded then
      error "park load to a bank whose parked write is still pending";
    end;
    park_copy[b].loaded := true;
    park_copy[b].address := writes.new_write.address;
    park_copy[b].lap := writes.new_write.lap;
  end;
end;

-- Every bank writes its copy before any bank loads one, because the request
-- register and the copy sample at one edge. The drain check reads the copies
-- held before that edge.
procedure bank_writes(writes: write_grants_t);
var
  held: array [bank_t] of boolean;
begin
  for b: bank_t do
    held[b] := park_copy[b].loaded;
  end;

  for b: bank_t do
    take_write(b, writes);
  end;

  for b: bank_t do
    if held[b] & !writes.park_grant[b] then
      error "parked write not written in the cycle after it was parked";
    end;
  end;

  for b: bank_t do
    load_copy(b, writes);
  end;
end;

-- SAME-ADDRESS RULE
procedure check_same_address();
var
  write_address: address_t;
  read_address: address_t;
begin
  for x: bank_t do
    if request[x][0].access = WRITE_ACCESS then
      write_address := request[x][0].address;
      for p: port_t do
        if request[x][p].access = READ_ACCESS then
          read_address := request[x][p].address;
          if read_address = write_address then
            error "read and write of one address granted in one cycle";
          end;
        end;
      end;
    end;
  end;
end;

-- SEGMENT EVENTS
procedure segment_events(closed: boolean; closed_segment: segment_t; opened: boolean; opened_segment: segment_t);
begin
  for x: stream_t do
    if stream[x].phase = ENTRY_WAIT | stream[x].phase = ISSUE | stream[x].phase = DRAIN then
      if closed & closed_segment = stream[x].segment & stream[x].overwritten then
        stream[x].closed_since := true;
      end;
      if opened & opened_segment = stream[x].segment then
        stream[x].overwritten := true;
      end;
    end;
  end;
end;

-- LAP NUMBERS
-- With one segment only differences of lap numbers matter, so every stored lap
-- is moved down by one when the segment reopens and the open lap stays 0.
function older(x: lap_t): lap_t;
begin
  return (x + LAPS - 1) % LAPS;
end;

procedure age_laps();
begin
  for a: address_t do
    if memory[a].written then
      memory[a].lap := older(memory[a].lap);
    end;
  end;
  for k: segment_t do
    if index[k].valid then
      index[k].lap := older(index[k].lap);
    end;
  end;
  if index_request.access = WRITE_ENTRY then
    index_request.entry.lap := older(index_request.entry.lap);
  end;
  if index_capture.valid then
    if index_capture.entry.valid then
      index_capture.entry.lap := older(index_capture.entry.lap);
    end;
  end;
  if entry_words > 0 then
    closing_entry.lap := older(closing_entry.lap);
  end;
  if park_valid then
    park_lap := older(park_lap);
  end;
  for b: bank_t do
    if park_copy[b].loaded then
      park_copy[b].lap := older(park_copy[b].lap);
    end;
  end;
  for b: bank_t do
    if request[b][0].access = WRITE_ACCESS then
      request[b][0].lap := older(request[b][0].lap);
    end;
  end;
  for s: stream_t do
    if stream[s].phase = ISSUE | stream[s].phase = DRAIN then
      if stream[s].entry.valid then
        stream[s].entry.lap := older(stream[s].entry.lap);
      end;
    end;
  end;
end;

-- LOST-WORD RULE
-- The check uses the packer's registered state of this cycle, for grants in
-- the next cycle. A segment can close and its successor open with the word
-- popped in this cycle, so with OPEN_AT_CLOSE the check already sees both
-- events and counts nothing claimed in the new segment.
procedure check_lost(s: stream_t; claimed_now: count_t; opening: boolean);
var
  offset: offset_t;
  claimed_seen: count_t;
begin
  claimed_seen := claimed_now;
  if OPEN_AT_CLOSE & opening then
    claimed_seen := 0;
  end;
  for slot: slot_t do
    if slot < stream[s].fill then
      if stream[s].sticky_lost | !stream[s].entry.valid then
        stream[s].window[slot].lost := true;
      else
        offset := offset_of(s, stream[s].window[slot].position);
        stream[s].window[slot].lost := stream[s].overwritten & (stream[s].closed_since | claimed_seen = LENGTH | offset < claimed_seen + MARGIN);
      end;
    end;
  end;
end;

-- START STATE
startstate "recording starts"
  open_segment := 0;
  write_offset := 0;
  claimed := 0;
  triggered := false;
  remaining := 0;
  for k: segment_t do
    lap[k] := 0;
    undefine index[k];
    index[k].valid := false;
  end;
  entry_words := 0;
  undefine closing_segment;
  undefine closing_entry;
  park_valid := false;
  undefine park_address;
  undefine park_lap;
  for b: bank_t do
    clear_copy(b);
    clear_request(b, 0);
    clear_request(b, 1);
  end;
  for a: address_t do
    undefine memory[a];
    memory[a].written := false;
  end;
  for s: stream_t do
    undefine zero_line[s];
    zero_line[s].valid := false;
    clear_stream(s);
  end;
  undefine index_request;
  index_request.access := NO_INDEX_ACCESS;
  undefine index_capture;
  index_capture.valid := false;
end;

-- ONE CORE CYCLE
ruleset pop: boolean; trigger: boolean; start_main: boolean; start_zoom: boolean;
        step_main: 0..1; step_zoom: 0..1 do
rule "cycle"
  (trigger -> pop) &
  (start_main -> stream[MAIN].phase = IDLE) &
  (start_zoom -> stream[ZOOM].phase = IDLE) &
  (step_main = 1 -> stream[MAIN].phase = ISSUE) &
  (step_zoom = 1 -> stream[ZOOM].phase = ISSUE)
==>
var
  claimed_now: count_t;
  open_now: segment_t;
  new_write: write_t;
  writes: write_grants_t;
  closed: boolean;
  opened: boolean;
  closed_segment: segment_t;
  opened_segment: segment_t;
  looked_up: array [stream_t] of boolean;
  granted_any: array [stream_t] of boolean;
  step: 0..1;
  s: stream_t;
begin
  claimed_now := claimed;
  open_now := open_segment;
  closed := false;
  opened := false;
  closed_segment := 0;
  opened_segment := 0;

  -- macros
  bank_edge();
  receive_entry();
  index_edge();

  -- resampler input
  deliver(MAIN, stream[MAIN].buffered > 0);
  deliver(ZOOM, stream[ZOOM].buffered > 0);

  -- index port, packer first
  for x: stream_t do
    looked_up[x] := false;
  end;
  if entry_words = 2 then
    index_request.access := WRITE_ENTRY;
    index_request.segment := closing_segment;
    index_request.entry := closing_entry;
    entry_words := 1;
  elsif entry_words = 1 then
    index_request.access := WRITE_STAMP;
    index_request.segment := closing_segment;
    entry_words := 0;
    undefine closing_segment;
    undefine closing_entry;
  elsif stream[MAIN].phase = LOOKUP then
    looked_up[MAIN] := true;
  elsif stream[ZOOM].phase = LOOKUP then
    looked_up[ZOOM] := true;
  end;
  for x: stream_t do
    if looked_up[x] then
      index_request.access := LOOK_UP;
      index_request.segment := stream[x].segment;
      index_request.stream := x;
      stream[x].phase := ENTRY_WAIT;
      stream[x].overwritten := (stream[x].segment = open_now);
      stream[x].closed_since := false;
      stream[x].sticky_lost := false;
    end;
  end;

  -- write packer
  undefine new_write;
  new_write.valid := false;
  if pop then
    new_write.valid := true;
    new_write.address := open_segment * LENGTH + write_offset;
    new_write.lap := lap[open_segment];
    if claimed < LENGTH then
      claimed := claimed + 1;
    end;
    if !triggered & trigger then
      triggered := true;
      remaining := POST;
    elsif triggered then
      remaining := remaining - 1;
    end;
    if triggered & remaining = 0 then
      if entry_words != 0 then
        error "segment closes while the previous index entry is being written";
      end;
      closed := true;
      closed_segment := open_segment;
      closing_segment := open_segment;
      closing_entry.valid := true;
      closing_entry.lap := lap[open_segment];
      if claimed = LENGTH then
        closing_entry.first := (write_offset + 1) % LENGTH;
        closing_entry.size := LENGTH;
      else
        closing_entry.first := 0;
        closing_entry.size := write_offset + 1;
      end;
      entry_words := 2;
      open_segment := (open_segment + 1) % SEGMENTS;
      opened := true;
      opened_segment := open_segment;
      if SEGMENTS = 1 then
        age_laps();
        new_write.lap := older(new_write.lap);
      else
        lap[open_segment] := (lap[open_segment] + 1) % LAPS;
      end;
      write_offset := 0;
      claimed := 0;
      triggered := false;
          remaining := 0;
    else
      write_offset := (write_offset + 1) % LENGTH;
    end;
  end;

  -- scheduler and bank writes
  arbitrate(new_write, granted_any, writes);
  bank_writes(writes);
  check_same_address();

  -- grant progress
  for x: stream_t do
    if stream[x].fill > 0 & !granted_any[x] then
      if stream[x].stalled = STALL_LIMIT - 1 then
        error "stream waits too long for a grant";
      end;
      stream[x].stalled := stream[x].stalled + 1;
    else
      stream[x].stalled := 0;
    end;
  end;

  -- replay controllers
  for x: stream_t do
    if x = MAIN then
      step := step_main;
    else
      step := step_zoom;
    end;
    if stream[x].phase = ISSUE then
      if stream[x].fill < 2 & stream[x].in_flight + stream[x].buffered < CREDITS then
        if stream[x].entry.valid then
          if stream[x].position + step < stream[x].entry.size then
            stream[x].position := stream[x].position + step;
          end;
        end;
        stream[x].window[stream[x].fill].tag := stream[x].issued;
        stream[x].window[stream[x].fill].position := stream[x].position;
        stream[x].window[stream[x].fill].skipped := false;
        stream[x].window[stream[x].fill].lost := false;
        stream[x].fill := stream[x].fill + 1;
        stream[x].issued := stream[x].issued + 1;
        if stream[x].issued = READS then
          stream[x].phase := DRAIN;
        end;
      end;
    end;
  end;
  if start_main then
    stream[MAIN].phase := LOOKUP;
    stream[MAIN].segment := 0;
  end;
  if start_zoom then
    stream[ZOOM].phase := LOOKUP;
    stream[ZOOM].segment := 0;
  end;

  -- lost check for the next cycle's grants
  if OPEN_AT_CLOSE then
    segment_events(closed, closed_segment, opened, opened_segment);
  end;
  for x: stream_t do
    if stream[x].phase = ISSUE | stream[x].phase = DRAIN then
      check_lost(x, claimed_now, opened & opened_segment = stream[x].segment);
    end;
  end;
  if !OPEN_AT_CLOSE then
    segment_events(closed, closed_segment, opened, opened_segment);
  end;

end;
end;

-- INVARIANTS
invariant "skipped read is the oldest"
  forall s: stream_t do
    stream[s].fill = 2 -> !stream[s].window[1].skipped
  end;

invariant "at most one bank holds a parked write"
  forall b: bank_t do
    forall c: bank_t do
      (b != c & park_copy[b].loaded) -> !park_copy[c].loaded
    end
  end;

invariant "a bank holds a parked write exactly when the scheduler has one"
  park_valid = exists b: bank_t do park_copy[b].loaded end;
