-- SIZE
const
  WAYS: 2;
  TILES: 3;       -- all three tiles fall in the one set
  ENTRIES: 2;
  SLOTS: 3;
  BEATS: 4;
  FILL_DEPTH: 5;  -- fill port register and the four-beat fill buffer

-- RULE SWITCHES
-- run.sh clears the switch and expects the counterexample.
  PIN_RETRY: true;   -- a pin count falling to zero sets the retry request

type
  WayId: 0..WAYS-1;
  TileId: 0..TILES-1;
  EntryId: 0..ENTRIES-1;
  EntryCount: 0..ENTRIES;
  SlotId: 0..SLOTS-1;
  SlotCount: 0..SLOTS;
  Quad: 0..BEATS-1;
  BeatCount: 0..BEATS;
  FillIndex: 0..FILL_DEPTH-1;
  FillCount: 0..FILL_DEPTH;
  PinCount: 0..SLOTS;

  Phase: enum {Free, Waiting, Retry, Ready, Done};
  Status: enum {Idle, Queued, Sent};

  Line: record
    tag: TileId;          -- undefined while the way is empty
    valid: boolean;
    pending: boolean;
    entry: EntryId;       -- undefined unless pending
    pins: PinCount;
    quads: BeatCount;
  end;

  Slot: record
    phase: Phase;
    tile: TileId;
    way: WayId;           -- pinned way, undefined while unpinned
    wait: array[EntryId] of boolean;
  end;

  Entry: record
    status: Status;
    way: WayId;
    order: EntryCount;    -- allocation order among entries in use, 0 oldest
    written: BeatCount;
  end;

  Beat: record
    entry: EntryId;
    quad: Quad;
  end;

-- STATE
var
  line: array[WayId] of Line;
  lru: WayId;
  slot: array[SlotId] of Slot;
  rob_head: SlotId;
  inflight: SlotCount;
  retry_request: boolean;

  entry: array[EntryId] of Entry;

  -- message channels, each in order
  request: array[EntryId] of EntryId;        -- request table to fill source
  request_count: EntryCount;
  source_beat: Quad;
  fill: array[FillIndex] of Beat;            -- fill source to bank write
  fill_count: FillCount;
  wake: array[SlotId] of boolean;            -- request table to waiting hits
  release: array[WayId] of PinCount;         -- bank read to line pins

  closed: boolean;

-- FUNCTIONS
function Age(s: SlotId): SlotCount;
begin
  return (s + SLOTS - rob_head) % SLOTS;
end;

function Oldest(phase: Phase): SlotCount;
var best: SlotCount;
begin
  best := SLOTS;
  for s: SlotId do
    if slot[s].phase = phase then
      if best = SLOTS then
        best := s;
      elsif Age(s) < Age(best) then
        best := s;
      end;
    end;
  end;
  return best;
end;

function EntriesUsed(): EntryCount;
var n: EntryCount;
begin
  n := 0;
  for e: EntryId do
    if entry[e].status != Idle then
      n := n + 1;
    end;
  end;
  return n;
end;

function OldestEntry(status: Status): EntryCount;
var best: EntryCount;
begin
  best := ENTRIES;
  for e: EntryId do
    if entry[e].status = status then
      if best = ENTRIES then
        best := e;
      elsif entry[e].order < entry[best].order then
        best := e;
      end;
    end;
  end;
  return best;
end;

function Users(w: WayId): SlotCount;
var n: SlotCount;
begin
  n := 0;
  for s: SlotId do
    if !isundefined(slot[s].way) then
      if slot[s].way = w then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Lookup and allocate in one step. The pipeline model covers the cycle
-- between them.
procedure Lookup(s: SlotId; choose_lru: boolean);
var
  t: TileId;
  victim: WayId;
  e: EntryId;
  found: boolean;
begin
  t := slot[s].tile;
  found := false;
  for w: WayId do
    if !isundefined(line[w].tag) & line[w].tag = t then
      found := true;
      line[w].pins := line[w].pins + 1;
      slot[s].way := w;
      lru := 1 - w;
      if line[w].valid then
        slot[s].phase := Ready;
      else
        slot[s].wait[line[w].entry] := true;
        slot[s].phase := Waiting;
      end;
    end;
  end;
  if !found then
    undefine victim;
    for w: WayId do
      if !line[w].pending & line[w].pins = 0 & release[w] = 0 then
        if isundefined(victim) | (choose_lru & w = lru) | (!choose_lru & w != lru) then
          victim := w;
        end;
      end;
    end;
    if isundefined(victim) | EntriesUsed() = ENTRIES then
      slot[s].phase := Retry;
    else
      assert Users(victim) = 0 "ownership: a victim is still used by a hit";
      e := 0;
      if entry[0].status != Idle then
        e := 1;
      end;
      entry[e].status := Queued;
      entry[e].way := victim;
      entry[e].order := EntriesUsed() - 1;
      entry[e].written := 0;
      line[victim].tag := t;
      line[victim].valid := false;
      line[victim].pending := true;
      line[victim].entry := e;
      line[victim].quads := 0;
      line[victim].pins := 1;
      slot[s].way := victim;
      slot[s].wait[e] := true;
      slot[s].phase := Waiting;
      lru := 1 - victim;
    end;
  end;
end;

-- START
startstate "reset"
begin
  for w: WayId do
    undefine line[w];
    line[w].valid := false;
    line[w].pending := false;
    line[w].pins := 0;
    line[w].quads := 0;
    release[w] := 0;
  end;
  lru := 0;
  for s: SlotId do
    undefine slot[s];
    slot[s].phase := Free;
    wake[s] := false;
  end;
  rob_head := 0;
  inflight := 0;
  retry_request := false;
  for e: EntryId do
    undefine entry[e];
    entry[e].status := Idle;
  end;
  undefine request;
  request_count := 0;
  source_beat := 0;
  undefine fill;
  fill_count := 0;
  closed := false;
end;

-- MISS UNIT
-- The victim is either eligible way, to cover any LRU history.
ruleset t: TileId; choose_lru: boolean do
rule "accept a hit"
  !closed & inflight < SLOTS & !retry_request
==>
var s: SlotId;
begin
  s := (rob_head + inflight) % SLOTS;
  inflight := inflight + 1;
  undefine slot[s];
  slot[s].tile := t;
  for e: EntryId do
    slot[s].wait[e] := false;
  end;
  Lookup(s, choose_lru);
end;
end;

ruleset choose_lru: boolean do
rule "retry the oldest marked hit"
  retry_request & Oldest(Retry) < SLOTS
==>
begin
  retry_request := false;
  Lookup(Oldest(Retry), choose_lru);
end;
end;

rule "drop a retry request with no hit marked"
  retry_request & Oldest(Retry) = SLOTS
==>
begin
  retry_request := false;
end;

ruleset s: SlotId do
rule "wake message"
  wake[s]
==>
begin
  wake[s] := false;
  assert slot[s].phase = Waiting "unexpected wake: the hit is not waiting";
  if forall e: EntryId do !slot[s].wait[e] end then
    slot[s].phase := Ready;
  end;
end;
end;

-- REQUEST TABLE
rule "send a request"
  OldestEntry(Queued) < ENTRIES
==>
var e: EntryId;
begin
  e := OldestEntry(Queued);
  entry[e].status := Sent;
  request[request_count] := e;
  request_count := request_count + 1;
end;

-- FILL SOURCE
rule "send a beat"
  request_count > 0 & fill_count < FILL_DEPTH
==>
begin
  fill[fill_count].entry := request[0];
  fill[fill_count].quad := source_beat;
  fill_count := fill_count + 1;
  if source_beat = BEATS - 1 then
    source_beat := 0;
    if request_count = 2 then
      request[0] := request[1];
    else
      undefine request[0];
    end;
    undefine request[1];
    request_count := request_count - 1;
  else
    source_beat := source_beat + 1;
  end;
end;

-- BANK WRITE
rule "write a beat"
  fill_count > 0
==>
var
  beat: Beat;
  e: EntryId;
  w: WayId;
begin
  beat := fill[0];
  for i: FillIndex do
    if i < FILL_DEPTH - 1 then
      fill[i] := fill[i + 1];
    end;
  end;
  undefine fill[FILL_DEPTH - 1];
  fill_count := fill_count - 1;

  assert OldestEntry(Sent) < ENTRIES "unexpected fill: no request outstanding";
  e := OldestEntry(Sent);
  assert e = beat.entry "order: a beat of another tile than the oldest request";
  assert entry[e].written = beat.quad "order: beats out of quad order";
  w := entry[e].way;
  line[w].quads := line[w].quads + 1;
  entry[e].written := entry[e].written + 1;

  if entry[e].written = BEATS then
    assert line[w].pending & line[w].entry = e "unexpected completion";
    line[w].valid := true;
    line[w].pending := false;
    undefine line[w].entry;
    undefine entry[e];
    entry[e].status := Idle;
    for f: EntryId do
      if entry[f].status != Idle then
        entry[f].order := entry[f].order - 1;
      end;
    end;
    for s: SlotId do
      if slot[s].phase != Free then
        if slot[s].wait[e] then
          slot[s].wait[e] := false;
          assert !wake[s] "a second wake for one hit";
          wake[s] := true;
        end;
      end;
    end;
    retry_request := true;
  end;
end;

-- BANK READ
ruleset s: SlotId do
rule "read a ready hit"
  slot[s].phase = Ready
==>
var w: WayId;
begin
  w := slot[s].way;
  assert line[w].tag = slot[s].tile "ownership: a read finds another tile";
  assert line[w].valid & line[w].quads = BEATS "data: a read of an unwritten line";
  undefine slot[s].way;
  slot[s].phase := Done;
  release[w] := release[w] + 1;
end;
end;

ruleset w: WayId do
rule "pin release message"
  release[w] > 0
==>
begin
  release[w] := release[w] - 1;
  assert line[w].pins > 0 "unexpected release: the line has no pin";
  line[w].pins := line[w].pins - 1;
  if PIN_RETRY & line[w].pins = 0 then
    retry_request := true;
  end;
end;
end;

-- RESULTS
-- A slot is reused only after its pin release is delivered, as in the
-- block, where the release takes effect with the bank read.
rule "retire the oldest hit"
  inflight > 0 & slot[rob_head].phase = Done
  & forall w: WayId do release[w] = 0 end
==>
begin
  undefine slot[rob_head];
  slot[rob_head].phase := Free;
  rob_head := (rob_head + 1) % SLOTS;
  inflight := inflight - 1;
end;

-- TRAFFIC
rule "close the hit port"
  !closed
==>
begin
  closed := true;
end;

rule "reopen the hit port"
  closed & inflight = 0
==>
begin
  closed := false;
end;

-- PROPERTIES
invariant "ownership: no tile has two lines in the set"
  !(!isundefined(line[0].tag) & !isundefined(line[1].tag) & line[0].tag = line[1].tag);

invariant "ownership: pins match the hits and releases in flight"
  forall w: WayId do line[w].pins = Users(w) + release[w] end;

invariant "data: a valid line has its four quads"
  forall w: WayId do line[w].valid -> line[w].quads = BEATS end;

liveness "deadlock: every accepted hit retires once hits stop"
  closed & inflight = 0;
