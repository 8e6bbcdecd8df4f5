-- SIZES
const
  TILE_SLOTS: 2;
  BLOCKS: 2;            -- blocks of one tile in this bank
  SLOTS: 4;             -- TILE_SLOTS * BLOCKS
  RECORDS: 2;
  TOKEN_LIMIT: 1;
  STRAY_HITS: true;
  STRAY_REISSUE: false; -- a record may go out again while a stray hit to it is queued
  PIXELS: 2;            -- pixels of a block, one light each
  MASKS: 3;             -- 2^PIXELS - 1
  HIT_DEPTH: 2;         -- hit queue
  RETIRE_DEPTH: 2;      -- retire queue
  WRITE_TO_HIT: 2;      -- edges from a record write entering the input register to its hit entering

type
  TileSlot: 0..TILE_SLOTS-1;
  Block: 0..BLOCKS-1;
  Slot: 0..SLOTS-1;
  RecordIndex: 0..RECORDS-1;
  Pixel: 0..PIXELS-1;
  Mask: 1..MASKS;
  Count: 0..PIXELS;
  Bits: array [Pixel] of boolean;
  Age: 0..WRITE_TO_HIT;

  MessageKind: enum { NO_MESSAGE, RECORD_WRITE, TILE_END };
  Message: record
    kind: MessageKind;
    record_index: RecordIndex;
    slot: Slot;
    tile: TileSlot;
    coverage: Bits;
  end;

  Hit: record
    valid: boolean;
    record_index: RecordIndex;
    blocked: boolean;
    stray: boolean;         -- checker only
  end;

  RecordEntry: record
    slot: Slot;
    coverage: Bits;
  end;

  RecordOut: record
    valid: boolean;
    slot: Slot;
    coverage: Bits;
    blocked: boolean;
  end;

  RetireRead: record
    valid: boolean;
    slot: Slot;
    fresh: boolean;
    data: Bits;
  end;

  TileState: enum { TILE_FREE, TILE_OPEN, TILE_ENDED };
  QueryState: enum { NO_QUERY, QUERY_SENT, HIT_SENT };

var
  -- INPUT REGISTERS
  message_in: Message;
  hits_in: array [0..1] of Hit;

  -- TABLES
  free_map: array [RecordIndex] of boolean;
  holds_group: array [RecordIndex] of boolean;
  record_table: array [RecordIndex] of RecordEntry;
  count: array [Slot] of Count;
  fresh: array [Slot] of boolean;
  closed: array [TileSlot] of boolean;
  visibility: array [Slot] of Bits;

  -- QUEUES
  hit_queue: array [0..HIT_DEPTH-1] of Hit;
  hit_count: 0..HIT_DEPTH;
  retire_queue: array [0..RETIRE_DEPTH-1] of Slot;
  retire_count: 0..RETIRE_DEPTH;

  -- PIPELINE
  record_out: RecordOut;    -- record read this cycle, out of the macro next
  retire_read: RetireRead;  -- visibility out, registered at ret_rsp

  -- GROUPER, RAY UNIT AND SEQUENCER
  tokens: array [RecordIndex] of boolean;
  query: array [RecordIndex] of QueryState;
  query_age: array [RecordIndex] of Age;
  query_group: array [RecordIndex] of RecordEntry;
  tile: array [TileSlot] of TileState;
  open_tile: TileSlot;
  next_open: TileSlot;
  covered: array [Block] of Bits;
  next_request: Slot;
  requested: array [Slot] of boolean;
  next_answer: Slot;
  expected: array [Slot] of Bits;

-- HELPERS
function MaskBit(mask: Mask; p: Pixel): boolean;
begin
  return ((mask >> p) & 1) = 1;
end;

-- A record write choice names its block and its coverage mask.
function MessageBlock(message: 1..BLOCKS*MASKS): Block;
begin
  return (message - 1) / MASKS;
end;

function MessageMask(message: 1..BLOCKS*MASKS): Mask;
begin
  return (message - 1) % MASKS + 1;
end;

function TokensOut(): 0..RECORDS;
var n: 0..RECORDS;
begin
  n := 0;
  for r: RecordIndex do
    if tokens[r] then n := n + 1; end;
  end;
  return n;
end;

function HitsIn(): 0..2;
begin
  return (hits_in[0].valid ? 1 : 0) + (hits_in[1].valid ? 1 : 0);
end;

function TileOf(s: Slot): TileSlot;
begin
  return s / BLOCKS;
end;

function LastOfTile(s: Slot): boolean;
begin
  return s % BLOCKS = BLOCKS - 1;
end;

-- Anything of the slot still on its way, from the record write to the visibility write.
function SlotBusy(s: Slot): boolean;
begin
  if message_in.kind = RECORD_WRITE then
    if message_in.slot = s then return true; end;
  end;
  for r: RecordIndex do
    if holds_group[r] then
      if record_table[r].slot = s then return true; end;
    end;
  end;
  if record_out.valid then
    if record_out.slot = s then return true; end;
  end;
  return false;
end;

procedure ClearHit(var hit: Hit);
begin
  hit.valid := false;
  undefine hit.record_index;
  undefine hit.blocked;
  undefine hit.stray;
end;

function StrayAt(hit: Hit; r: 0..RECORDS): boolean;
begin
  if hit.valid then
    return hit.stray & (r = RECORDS | hit.record_index = r);
  end;
  return false;
end;

-- r = RECORDS asks for a stray hit to any record.
function StrayInFlight(r: 0..RECORDS): boolean;
begin
  return StrayAt(hits_in[0], r) | StrayAt(hits_in[1], r)
       | (exists i: 0..HIT_DEPTH-1 do StrayAt(hit_queue[i], r) end);
end;

-- A real hit needs its query old enough. A stray hit goes to a record in the free map.
function HitAllowed(choice: 0..2*RECORDS): boolean;
begin
  if choice < RECORDS then
    return query[choice] = QUERY_SENT & query_age[choice] = WRITE_TO_HIT;
  elsif choice = RECORDS then
    return true;
  else
    return STRAY_HITS & free_map[choice - RECORDS - 1] & !StrayInFlight(RECORDS);
  end;
end;

procedure SendHit(n: 0..1; choice: 0..2*RECORDS);
begin
  if choice < RECORDS then
    alias group: query_group[choice] do
      hits_in[n].valid := true;
      hits_in[n].record_index := choice;
      hits_in[n].blocked := group.coverage[0];
      hits_in[n].stray := false;
      for p: Pixel do
        if group.coverage[p] then expected[group.slot][p] := group.coverage[0]; end;
      end;
    end;
    query[choice] := HIT_SENT;
  elsif choice > RECORDS then
    hits_in[n].valid := true;
    hits_in[n].record_index := choice - RECORDS - 1;
    hits_in[n].blocked := true;
    hits_in[n].stray := true;
  end;
end;

-- RESET
startstate "reset"
begin
  message_in.kind := NO_MESSAGE;
  undefine message_in.record_index;
  undefine message_in.slot;
  undefine message_in.tile;
  undefine message_in.coverage;
  for n: 0..1 do
    ClearHit(hits_in[n]);
  end;
  for r: RecordIndex do
    free_map[r] := true;
    holds_group[r] := false;
    undefine record_table[r];
    tokens[r] := false;
    query[r] := NO_QUERY;
    query_age[r] := 0;
    undefine query_group[r];
  end;

  -- power-up contents are taken as all ones, so stale bits show
  for s: Slot do
    count[s] := 0;
    fresh[s] := true;
    requested[s] := false;
    for p: Pixel do
      visibility[s][p] := true;
    end;
    undefine expected[s];
  end;
  for t: TileSlot do
    closed[t] := false;
    tile[t] := TILE_FREE;
  end;
  for i: 0..HIT_DEPTH-1 do
    ClearHit(hit_queue[i]);
  end;
  hit_count := 0;
  undefine retire_queue;
  retire_count := 0;
  record_out.valid := false;
  undefine record_out.slot;
  undefine record_out.coverage;
  undefine record_out.blocked;
  retire_read.valid := false;
  undefine retire_read.slot;
  undefine retire_read.fresh;
  undefine retire_read.data;
  undefine open_tile;
  for k: Block do
    for p: Pixel do
      covered[k][p] := false;
    end;
  end;
  next_open := 0;
  next_request := 0;
  next_answer := 0;
end;

-- GROUPER TILE BEGIN
-- Tile begin does not reach the bank. Slots open in order once their words are out.
rule "tile begin"
  isundefined(open_tile) & tile[next_open] = TILE_FREE
==>
begin
  tile[next_open] := TILE_OPEN;
  open_tile := next_open;
  next_open := (next_open + 1) % TILE_SLOTS;
  for k: Block do
    for p: Pixel do
      expected[open_tile * BLOCKS + k][p] := false;
      covered[k][p] := false;
    end;
  end;
end;

-- ONE CLOCK CYCLE
-- Each rule is one rising edge. Its parameters are what the neighbours present before it:
-- the record message (none, a record write with its block and coverage mask, or a tile end)
-- and the hit on each of the two inputs (none or the hit of record r, and on input 0 also a
-- stray hit to record r). The retire sequencer requests each block as soon as its tile began.
ruleset message: 0..BLOCKS*MASKS+1; hit0: 0..2*RECORDS; hit1: 0..RECORDS do
  rule "cycle"
    (message = 0
     | (message <= BLOCKS * MASKS & !isundefined(open_tile) & TokensOut() > 0
        & !(exists p: Pixel do MaskBit(MessageMask(message), p) & covered[MessageBlock(message)][p] end))
     | (message = BLOCKS * MASKS + 1 & !isundefined(open_tile)))
    & HitAllowed(hit0)
    & HitAllowed(hit1)
    & (hit1 = RECORDS | (hit0 != RECORDS & hit0 != hit1))
    & !(hit0 > RECORDS & hit1 > RECORDS)
    & hit_count + HitsIn() + (hit0 = RECORDS ? 0 : 1) + (hit1 = RECORDS ? 0 : 1) <= HIT_DEPTH
  ==>
  var
    eligible: boolean;
    head: Slot;
    written: boolean;
    written_slot: Slot;
    lookup: Hit;
    r: RecordIndex;
    incoming: Message;
  begin
    -- ELIGIBILITY FROM REGISTERED STATE
    eligible := false;
    if retire_count > 0 then
      head := retire_queue[0];
      eligible := closed[TileOf(head)] & count[head] = 0;
    end;

    -- RECORD OUT AND VISIBILITY WRITE
    written := false;
    if record_out.valid then
      alias slot: record_out.slot do
        assert count[slot] > 0 "query count wraps below zero";
        count[slot] := count[slot] - 1;
        for p: Pixel do
          if record_out.coverage[p] then
            visibility[slot][p] := record_out.blocked;
          elsif fresh[slot] then
            visibility[slot][p] := false;
          end;
        end;
        fresh[slot] := false;
        written := true;
        written_slot := slot;
      end;
    end;

    -- RETIRE ANSWER ON RET_RSP
    if retire_read.valid then
      assert retire_read.slot = next_answer "retire answer out of order";
      for p: Pixel do
        assert (!retire_read.fresh & retire_read.data[p]) = expected[retire_read.slot][p] "retire answer data";
      end;
      if LastOfTile(retire_read.slot) then
        tile[TileOf(retire_read.slot)] := TILE_FREE;
        for s: Slot do
          if TileOf(s) = TileOf(retire_read.slot) then
            requested[s] := false;
            undefine expected[s];
          end;
        end;
      end;
      next_answer := (next_answer + 1) % SLOTS;
      retire_read.valid := false;
      undefine retire_read.slot;
      undefine retire_read.fresh;
      undefine retire_read.data;
    end;

    -- RETIRE READ
    if eligible then
      assert !SlotBusy(head) "retire read before the last hit's write landed";
      assert !(written & written_slot = head) "read and write of one visibility address";
      retire_read.valid := true;
      retire_read.slot := head;
      retire_read.fresh := fresh[head];
      retire_read.data := visibility[head];
      fresh[head] := true;
      if LastOfTile(head) then
        closed[TileOf(head)] := false;
      end;

      -- stale contents kept as all ones
      for p: Pixel do
        visibility[head][p] := true;
      end;
      for i := 0 to RETIRE_DEPTH - 2 do
        if i + 1 < retire_count then
          retire_queue[i] := retire_queue[i + 1];
        end;
      end;
      retire_count := retire_count - 1;
      undefine retire_queue[retire_count];
    end;

    -- RECORD TABLE PORT
    -- A record write wins the port. A lone hit with the queue empty goes straight to the read.
    ClearHit(lookup);
    if message_in.kind != RECORD_WRITE then
      if hit_count > 0 then
        lookup := hit_queue[0];
        for i := 0 to HIT_DEPTH - 2 do
          hit_queue[i] := hit_queue[i + 1];
        end;
        ClearHit(hit_queue[HIT_DEPTH - 1]);
        hit_count := hit_count - 1;
      elsif HitsIn() = 1 then
        for n: 0..1 do
          if hits_in[n].valid then
            lookup := hits_in[n];
            ClearHit(hits_in[n]);
          end;
        end;
      end;
    end;
    -- A hit to a record without its holding bit is dropped with no table access.
    -- Otherwise the holding bit clears at the read, and the record is free again.
    record_out.valid := false;
    undefine record_out.slot;
    undefine record_out.coverage;
    undefine record_out.blocked;
    if lookup.valid then
      r := lookup.record_index;
      if holds_group[r] then
        assert !lookup.stray "stray hit took a live record";
        record_out.valid := true;
        record_out.slot := record_table[r].slot;
        record_out.coverage := record_table[r].coverage;
        record_out.blocked := lookup.blocked;
        holds_group[r] := false;
        undefine record_table[r];
        assert !free_map[r] "record freed twice";
        free_map[r] := true;
        query[r] := NO_QUERY;
        query_age[r] := 0;
        undefine query_group[r];
      else
        assert lookup.stray "hit looked up before its record write landed";
      end;
    end;

    -- HIT QUEUE PUSH, PORT 0 FIRST
    for n: 0..1 do
      if hits_in[n].valid then
        assert hit_count < HIT_DEPTH "hit queue overflow";
        hit_queue[hit_count] := hits_in[n];
        hit_count := hit_count + 1;
        ClearHit(hits_in[n]);
      end;
    end;

    -- RECORD MESSAGE
    if message_in.kind = RECORD_WRITE then
      r := message_in.record_index;
      assert !holds_group[r] "record held by two groups";
      assert !free_map[r] "record write to a free record";
      assert !closed[TileOf(message_in.slot)] "record write after its tile end";
      assert count[message_in.slot] < PIXELS "query count wraps";
      holds_group[r] := true;
      record_table[r].slot := message_in.slot;
      record_table[r].coverage := message_in.coverage;
      count[message_in.slot] := count[message_in.slot] + 1;
    elsif message_in.kind = TILE_END then
      assert !closed[message_in.tile] "tile end for a closed tile";
      closed[message_in.tile] := true;
    end;

    -- RAY UNIT AGES
    for q: RecordIndex do
      if query[q] = QUERY_SENT & query_age[q] < WRITE_TO_HIT then
        query_age[q] := query_age[q] + 1;
      end;
    end;

    -- NEW RECORD MESSAGE
    incoming.kind := NO_MESSAGE;
    undefine incoming.record_index;
    undefine incoming.slot;
    undefine incoming.tile;
    undefine incoming.coverage;
    if message >= 1 & message <= BLOCKS * MASKS then
      r := 0;
      while !tokens[r] do r := r + 1; end;
      tokens[r] := false;
      incoming.kind := RECORD_WRITE;
      incoming.record_index := r;
      incoming.slot := open_tile * BLOCKS + MessageBlock(message);
      for p: Pixel do
        incoming.coverage[p] := MaskBit(MessageMask(message), p);
        if incoming.coverage[p] then covered[MessageBlock(message)][p] := true; end;
      end;
      assert query[r] = NO_QUERY "query tag already in flight";
      query[r] := QUERY_SENT;
      query_age[r] := 1;
      query_group[r].slot := incoming.slot;
      query_group[r].coverage := incoming.coverage;
    elsif message = BLOCKS * MASKS + 1 then
      incoming.kind := TILE_END;
      incoming.tile := open_tile;
      tile[open_tile] := TILE_ENDED;
      undefine open_tile;
    end;
    message_in := incoming;

    -- NEW HITS
    SendHit(0, hit0);
    SendHit(1, hit1);

    -- NEW RETIRE REQUEST
    if tile[TileOf(next_request)] != TILE_FREE & retire_count < RETIRE_DEPTH & !requested[next_request] then
      retire_queue[retire_count] := next_request;
      requested[next_request] := true;
      retire_count := retire_count + 1;
      next_request := (next_request + 1) % SLOTS;
    end;

    -- TOKENS FROM THE FREE MAP
    for q: RecordIndex do
      if free_map[q] & TokensOut() < TOKEN_LIMIT & (STRAY_REISSUE | !StrayInFlight(q)) then
        assert !tokens[q] "token issued twice";
        free_map[q] := false;
        tokens[q] := true;
      end;
    end;
  end;
end;

-- PROPERTIES
invariant "record in exactly one place"
  forall r: RecordIndex do
    (free_map[r] ? 1 : 0) + (tokens[r] ? 1 : 0) + (holds_group[r] ? 1 : 0)
    + (message_in.kind = RECORD_WRITE ? (message_in.record_index = r ? 1 : 0) : 0)
    = 1
  end;

-- Answers leave in request order, so an answer reachable from every state
-- means every block of every tile is answered.
liveness "retire answers keep coming"
  retire_read.valid;

-- The two parts of a split group are two record writes of one block with disjoint
-- coverage. Their hits meet on both inputs in one edge, either part on either input.
cover "two hits of one block on both inputs in one cycle"
  hits_in[0].valid & hits_in[1].valid
  & !hits_in[0].stray & !hits_in[1].stray
  & query_group[hits_in[0].record_index].slot = query_group[hits_in[1].record_index].slot;
