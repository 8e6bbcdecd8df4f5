-- SIZES
const
  TILE_SLOTS: 2;
  BLOCKS: 2;            -- blocks of a tile, block b lives in bank b % BANKS
  BANKS: 2;
  RECORDS: 2;           -- records of one bank
  CREDITS: 2;
  BUFFER_ENTRIES: 2;    -- retire buffer
  PIXELS: 2;            -- pixels of a block, one light each
  SPLITS: true;         -- groups may leave as two queries
  MASKS: 3;             -- 2^PIXELS - 1
  QUERY_DEPTH: 1;       -- grouper query queue
  LINK_DEPTH: 2;        -- record messages on the way to one bank
  RETIRE_DEPTH: 2;      -- retire queue of one bank

type
  TileSlot: 0..TILE_SLOTS-1;
  TileCount: 0..TILE_SLOTS;
  Block: 0..BLOCKS-1;
  Bank: 0..BANKS-1;
  RecordIndex: 0..RECORDS-1;
  Pixel: 0..PIXELS-1;
  Mask: 1..MASKS;
  Entry: 0..BUFFER_ENTRIES-1;
  Credit: 0..CREDITS;
  Count: 0..PIXELS;
  Bits: array [Pixel] of boolean;

  QueryKind: enum { GROUP, QUERY_TILE_END };
  QueryItem: record
    kind: QueryKind;
    tile: TileSlot;
    block: Block;
    coverage: Bits;
    split: boolean;
    near: Pixel;          -- anchor pixels of a split group
    far: Pixel;
    first_sent: boolean;  -- near part issued, group still at the head
  end;

  LinkKind: enum { RECORD_WRITE, TILE_END };
  LinkItem: record
    kind: LinkKind;
    record_index: RecordIndex;
    tile: TileSlot;
    block: Block;
    coverage: Bits;
    second: boolean;      -- far part of a split group, checker only
  end;

  GroupRecord: record
    held: boolean;
    tile: TileSlot;
    block: Block;
    coverage: Bits;
  end;

  Hit: record
    record_index: RecordIndex;
    blocked: boolean;
  end;

  RetireRequest: record
    tile: TileSlot;
    block: Block;
    last: boolean;
    entry: Entry;
  end;

  EntryState: enum { EMPTY, RESERVED, FILLED };
  BufferEntry: record
    state: EntryState;
    tile: TileSlot;
    block: Block;
    data: Bits;
  end;

  SlotState: record
    count: Count;
    fresh: boolean;
    visibility: Bits;
  end;

var
  -- GROUPER
  tile_open: boolean;
  open_tile: TileSlot;
  next_tile: TileSlot;
  free_tiles: TileCount;
  credits: Credit;
  tokens: array [Bank] of array [RecordIndex] of boolean;
  covered: array [Block] of Bits;
  query_queue: array [0..QUERY_DEPTH-1] of QueryItem;
  query_count: 0..QUERY_DEPTH;

  -- RECORD MESSAGE LINK
  link: array [Bank] of array [0..LINK_DEPTH-1] of LinkItem;
  link_count: array [Bank] of 0..LINK_DEPTH;

  -- RAY UNIT
  ray_pending: array [Bank] of array [RecordIndex] of QueryItem;

  -- BANKS
  record_table: array [Bank] of array [RecordIndex] of GroupRecord;
  slots: array [TileSlot] of array [Block] of SlotState;
  closed: array [Bank] of array [TileSlot] of boolean;
  retire_queue: array [Bank] of array [0..RETIRE_DEPTH-1] of RetireRequest;
  retire_count: array [Bank] of 0..RETIRE_DEPTH;

  -- RETIRE SEQUENCER AND BUFFER
  sequence_tile: TileSlot;
  sequence_block: Block;
  sequence_tiles: TileCount;
  buffer: array [Entry] of BufferEntry;
  buffer_head: Entry;
  buffer_tail: Entry;

  -- CHECKER
  in_flight: array [TileSlot] of boolean;
  expected: array [TileSlot] of array [Block] of Bits;
  shading_tile: TileSlot;
  shading_block: Block;

-- HELPERS
function BankOf(block: Block): Bank;
begin
  return block % BANKS;
end;

function MaskBit(mask: Mask; p: Pixel): boolean;
begin
  return ((mask >> p) & 1) = 1;
end;

-- A covered pixel belongs to the part of the nearer anchor, and a tie goes to the near part.
function InFarPart(p: Pixel; near: Pixel; far: Pixel): boolean;
var to_near: 0..PIXELS; to_far: 0..PIXELS;
begin
  to_near := (p >= near) ? p - near : near - p;
  to_far := (p >= far) ? p - far : far - p;
  return to_far < to_near;
end;

function LastInBank(block: Block): boolean;
begin
  return block + BANKS >= BLOCKS;
end;

procedure LinkAppend(b: Bank; item: LinkItem);
begin
  link[b][link_count[b]] := item;
  link_count[b] := link_count[b] + 1;
end;

procedure LinkPop(b: Bank);
begin
  for i := 0 to LINK_DEPTH - 2 do
    if i + 1 < link_count[b] then
      link[b][i] := link[b][i + 1];
    end;
  end;
  link_count[b] := link_count[b] - 1;
  undefine link[b][link_count[b]];
end;

procedure QueryPop();
var i: 0..QUERY_DEPTH;
begin
  i := 0;
  while i + 1 < query_count do
    query_queue[i] := query_queue[i + 1];
    i := i + 1;
  end;
  query_count := query_count - 1;
  undefine query_queue[query_count];
end;

procedure RetirePop(b: Bank);
var i: 0..RETIRE_DEPTH;
begin
  i := 0;
  while i + 1 < retire_count[b] do
    retire_queue[b][i] := retire_queue[b][i + 1];
    i := i + 1;
  end;
  retire_count[b] := retire_count[b] - 1;
  undefine retire_queue[b][retire_count[b]];
end;

function QueriesInFlight(): 0..BANKS*RECORDS;
var n: 0..BANKS*RECORDS;
begin
  n := 0;
  for b: Bank do
    for r: RecordIndex do
      if !isundefined(ray_pending[b][r].kind) then n := n + 1; end;
    end;
  end;
  return n;
end;

-- A slot may be read only when nothing of its tile is still on the way to it.
function SlotQuiet(t: TileSlot; k: Block): boolean;
begin
  for i: 0..QUERY_DEPTH-1 do
    if i < query_count then
      if query_queue[i].kind = GROUP & query_queue[i].tile = t & query_queue[i].block = k then return false; end;
    end;
  end;
  for b: Bank do
    for r: RecordIndex do
      if !isundefined(ray_pending[b][r].kind) then
        if ray_pending[b][r].tile = t & ray_pending[b][r].block = k then return false; end;
      end;
      if record_table[b][r].held then
        if record_table[b][r].tile = t & record_table[b][r].block = k then return false; end;
      end;
    end;
    for i: 0..LINK_DEPTH-1 do
      if i < link_count[b] then
        if link[b][i].kind = RECORD_WRITE & link[b][i].tile = t & link[b][i].block = k then return false; end;
      end;
    end;
  end;
  return true;
end;

-- RESET
startstate "reset"
begin
  tile_open := false;
  undefine open_tile;
  next_tile := 0;
  free_tiles := TILE_SLOTS;
  credits := CREDITS;
  for b: Bank do
    for r: RecordIndex do
      tokens[b][r] := true;
      record_table[b][r].held := false;
      undefine record_table[b][r].tile;
      undefine record_table[b][r].block;
      undefine record_table[b][r].coverage;
      undefine ray_pending[b][r];
    end;
    for t: TileSlot do
      closed[b][t] := false;
    end;
    undefine link[b];
    link_count[b] := 0;
    undefine retire_queue[b];
    retire_count[b] := 0;
  end;
  for k: Block do
    for p: Pixel do
      covered[k][p] := false;
    end;
  end;
  undefine query_queue;
  query_count := 0;


  -- power-up contents are taken as all ones, so stale bits show
  for t: TileSlot do
    for k: Block do
      slots[t][k].count := 0;
      slots[t][k].fresh := true;
      for p: Pixel do
        slots[t][k].visibility[p] := true;
      end;
    end;
    in_flight[t] := false;
    undefine expected[t];
  end;

  sequence_tile := 0;
  sequence_block := 0;
  sequence_tiles := 0;
  for e: Entry do
    buffer[e].state := EMPTY;
    undefine buffer[e].tile;
    undefine buffer[e].block;
    undefine buffer[e].data;
  end;
  buffer_head := 0;
  buffer_tail := 0;
  shading_tile := 0;
  shading_block := 0;
end;

-- GROUPER INPUT
rule "tile begin"
  !tile_open & free_tiles > 0
==>
begin
  assert !in_flight[next_tile] "tile slot reused before its words were sent";
  in_flight[next_tile] := true;
  for k: Block do
    for p: Pixel do
      expected[next_tile][k][p] := false;
    end;
  end;
  tile_open := true;
  open_tile := next_tile;
  next_tile := (next_tile + 1) % TILE_SLOTS;
  free_tiles := free_tiles - 1;
  sequence_tiles := sequence_tiles + 1;
end;

-- A group covers pixels of one block that no earlier group of the tile covered.
-- Anchors near = far leave the group whole. Otherwise the group splits at two
-- distinct covered pixels, which stand for its shallowest and deepest samples.
ruleset k: Block; m: Mask; near: Pixel; far: Pixel do
  rule "group leaves the open-group table"
    tile_open & query_count < QUERY_DEPTH
    & !(exists p: Pixel do MaskBit(m, p) & covered[k][p] end)
    & (near = far | (SPLITS & MaskBit(m, near) & MaskBit(m, far)))
    & (near != far | near = 0)
  ==>
  begin
    query_queue[query_count].kind := GROUP;
    query_queue[query_count].tile := open_tile;
    query_queue[query_count].block := k;
    for p: Pixel do
      query_queue[query_count].coverage[p] := MaskBit(m, p);
      if MaskBit(m, p) then covered[k][p] := true; end;
    end;
    query_queue[query_count].split := near != far;
    query_queue[query_count].first_sent := false;
    if near != far then
      query_queue[query_count].near := near;
      query_queue[query_count].far := far;
    else
      undefine query_queue[query_count].near;
      undefine query_queue[query_count].far;
    end;
    query_count := query_count + 1;
  end;
end;

rule "tile end"
  tile_open & query_count < QUERY_DEPTH
==>
begin
  query_queue[query_count].kind := QUERY_TILE_END;
  query_queue[query_count].tile := open_tile;
  query_queue[query_count].split := false;
  query_queue[query_count].first_sent := false;
  query_count := query_count + 1;
  tile_open := false;
  undefine open_tile;
  for k: Block do
    for p: Pixel do
      covered[k][p] := false;
    end;
  end;
end;

-- QUERY ISSUE
-- A split group stays at the head until its far part has issued, one query a step.
rule "query and record write"
  query_count > 0 & query_queue[0].kind = GROUP & credits > 0
  & link_count[BankOf(query_queue[0].block)] < LINK_DEPTH
  & (exists r: RecordIndex do tokens[BankOf(query_queue[0].block)][r] end)
==>
var
  item: QueryItem;
  b: Bank;
  r: RecordIndex;
  message: LinkItem;
  second: boolean;
begin
  item := query_queue[0];
  second := item.split & item.first_sent;
  if item.split then
    for p: Pixel do
      if item.coverage[p] then
        item.coverage[p] := InFarPart(p, item.near, item.far) = second;
      end;
    end;
  end;
  undefine item.near;
  undefine item.far;
  undefine item.first_sent;
  b := BankOf(item.block);
  r := 0;
  while !tokens[b][r] do r := r + 1; end;
  tokens[b][r] := false;
  credits := credits - 1;
  assert isundefined(ray_pending[b][r].kind) "query tag already in flight";
  assert exists p: Pixel do item.coverage[p] end "query with no pixel";
  ray_pending[b][r] := item;
  message.kind := RECORD_WRITE;
  message.record_index := r;
  message.tile := item.tile;
  message.block := item.block;
  message.coverage := item.coverage;
  message.second := second;
  LinkAppend(b, message);
  if query_queue[0].split & !query_queue[0].first_sent then
    query_queue[0].first_sent := true;
  else
    QueryPop();
  end;
end;

rule "tile-end message"
  query_count > 0 & query_queue[0].kind = QUERY_TILE_END
  & forall b: Bank do link_count[b] < LINK_DEPTH end
==>
var finish: LinkItem;
begin
  finish.kind := TILE_END;
  finish.tile := query_queue[0].tile;
  undefine finish.record_index;
  undefine finish.block;
  undefine finish.coverage;
  undefine finish.second;
  for b: Bank do
    LinkAppend(b, finish);
  end;
  QueryPop();
end;

-- BANK RECORD MESSAGES
ruleset b: Bank do
  rule "bank takes record message"
    link_count[b] > 0
  ==>
  var message: LinkItem;
  begin
    message := link[b][0];
    LinkPop(b);
    if message.kind = RECORD_WRITE then
      alias entry: record_table[b][message.record_index];
            slot: slots[message.tile][message.block] do
        assert !entry.held "record held by two groups";
        assert !tokens[b][message.record_index] "record write with a token still unused";
        assert in_flight[message.tile] "record write for a tile not in flight";
        assert !closed[b][message.tile] "record write after its tile end";
        assert slot.count < PIXELS "query count wraps";
        entry.held := true;
        entry.tile := message.tile;
        entry.block := message.block;
        entry.coverage := message.coverage;
        slot.count := slot.count + 1;
      end;
    else
      assert in_flight[message.tile] "tile end for a tile not in flight";
      assert !closed[b][message.tile] "tile end for a closed tile";
      closed[b][message.tile] := true;
    end;
  end;
end;

-- HIT
-- Any pending query may be answered in any order, and the credit returns with
-- the answer. The hit is taken straight to its bank's lookup. As in the
-- testbench, the hit bit is a fixed function of the query (its first pixel).
-- Timing keeps a hit behind its record write, so the lookup waits for it here.
ruleset b: Bank; r: RecordIndex do
  rule "hit"
    !isundefined(ray_pending[b][r].kind)
    & !(exists i: 0..LINK_DEPTH-1 do
          i < link_count[b] & link[b][i].kind = RECORD_WRITE & link[b][i].record_index = r
        end)
  ==>
  var hit: Hit;
  begin
    alias item: ray_pending[b][r] do
      for p: Pixel do
        if item.coverage[p] then
          expected[item.tile][item.block][p] := item.coverage[0];
        end;
      end;
      hit.blocked := item.coverage[0];
    end;
    hit.record_index := r;
    undefine ray_pending[b][r];
    assert credits < CREDITS "credit overrun";
    credits := credits + 1;
    alias entry: record_table[b][hit.record_index] do
      assert entry.held "stray hit";
      alias slot: slots[entry.tile][entry.block] do
        assert slot.count > 0 "query count wraps below zero";
        slot.count := slot.count - 1;
        for p: Pixel do
          if entry.coverage[p] then
            slot.visibility[p] := hit.blocked;
          elsif slot.fresh then
            slot.visibility[p] := false;
          end;
        end;
        slot.fresh := false;
      end;
      entry.held := false;
      undefine entry.tile;
      undefine entry.block;
      undefine entry.coverage;
    end;

    -- the free record goes straight back as a token
    assert !tokens[b][hit.record_index] "token issued twice";
    tokens[b][hit.record_index] := true;
  end;
end;

-- RETIRE SEQUENCER
rule "retire request"
  sequence_tiles > 0 & buffer[buffer_tail].state = EMPTY
  & retire_count[BankOf(sequence_block)] < RETIRE_DEPTH
==>
var
  b: Bank;
  request: RetireRequest;
begin
  b := BankOf(sequence_block);
  buffer[buffer_tail].state := RESERVED;
  buffer[buffer_tail].tile := sequence_tile;
  buffer[buffer_tail].block := sequence_block;
  request.tile := sequence_tile;
  request.block := sequence_block;
  request.last := LastInBank(sequence_block);
  request.entry := buffer_tail;
  retire_queue[b][retire_count[b]] := request;
  retire_count[b] := retire_count[b] + 1;
  buffer_tail := (buffer_tail + 1) % BUFFER_ENTRIES;
  if sequence_block = BLOCKS - 1 then
    sequence_block := 0;
    sequence_tile := (sequence_tile + 1) % TILE_SLOTS;
    sequence_tiles := sequence_tiles - 1;
  else
    sequence_block := sequence_block + 1;
  end;
end;

-- BANK RETIRE
ruleset b: Bank do
  rule "bank answers retire request"
    retire_count[b] > 0
    & closed[b][retire_queue[b][0].tile]
    & slots[retire_queue[b][0].tile][retire_queue[b][0].block].count = 0
  ==>
  var request: RetireRequest;
  begin
    request := retire_queue[b][0];
    RetirePop(b);
    assert SlotQuiet(request.tile, request.block) "retire read before the block's last hit was written";
    alias slot: slots[request.tile][request.block];
          entry: buffer[request.entry] do
      assert entry.state = RESERVED "retire answer without a reserved entry";
      assert entry.tile = request.tile & entry.block = request.block "retire answer in the wrong entry";
      for p: Pixel do
        entry.data[p] := !slot.fresh & slot.visibility[p];
      end;
      entry.state := FILLED;
      slot.fresh := true;

      -- Stale contents are kept as all ones, the value a missed clear would show.
      for p: Pixel do
        slot.visibility[p] := true;
      end;
    end;
    if request.last then
      closed[b][request.tile] := false;
    end;
  end;
end;

-- SHADING
rule "retire word"
  buffer[buffer_head].state = FILLED
==>
begin
  alias entry: buffer[buffer_head] do
    assert entry.tile = shading_tile & entry.block = shading_block "retire word out of order";
    assert entry.data = expected[entry.tile][entry.block] "retire word data";
    entry.state := EMPTY;
    undefine entry.tile;
    undefine entry.block;
    undefine entry.data;
  end;
  buffer_head := (buffer_head + 1) % BUFFER_ENTRIES;
  if shading_block = BLOCKS - 1 then
    in_flight[shading_tile] := false;
    undefine expected[shading_tile];
    shading_tile := (shading_tile + 1) % TILE_SLOTS;
    shading_block := 0;
    free_tiles := free_tiles + 1;
  else
    shading_block := shading_block + 1;
  end;
end;

-- PROPERTIES
invariant "record in exactly one place"
  forall b: Bank do forall r: RecordIndex do
    (tokens[b][r] ? 1 : 0) + (record_table[b][r].held ? 1 : 0)
    + (exists i: 0..LINK_DEPTH-1 do
         i < link_count[b] & link[b][i].kind = RECORD_WRITE & link[b][i].record_index = r
       end ? 1 : 0)
    = 1
  end end;

invariant "credits conserved"
  credits + QueriesInFlight() = CREDITS;

liveness "every tile retires"
  !tile_open & free_tiles = TILE_SLOTS;

-- Both parts of one split group held by the ray unit, so that either can be answered first.
cover "both parts of a split group in flight"
  exists b: Bank do exists r: RecordIndex do exists q: RecordIndex do
    r != q
    & !isundefined(ray_pending[b][r].kind) & !isundefined(ray_pending[b][q].kind)
    & ray_pending[b][r].split & ray_pending[b][q].split
    & ray_pending[b][r].tile = ray_pending[b][q].tile
    & ray_pending[b][r].block = ray_pending[b][q].block
  end end end;
