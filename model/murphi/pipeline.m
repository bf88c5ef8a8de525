-- SIZE
const
  SETS: 2;
  WAYS: 2;
  TILES: 4;       -- tiles 0 to 2 fall in set 0, tile 3 in set 1
  ENTRIES: 2;
  SLOTS: 3;
  BEATS: 4;
  BUFFER: 4;
  QUEUE: 2;
  CREDITS: 2;
  FOOTPRINTS: 4;

-- RULE SWITCHES
-- run.sh clears one switch at a time and expects the named counterexample.
  VICTIM_CORRECTION: true;     -- a hit on the last victim becomes a miss
  JOIN_CORRECTION: true;       -- a miss on the last allocated tile joins it
  COMPLETE_CORRECTION: true;   -- a pending hit on a completing line becomes a hit
  PIN_RETRY: true;             -- a pin count falling to zero sets the retry request
  OPEN_MATCH: true;            -- the entry search takes open entries only
  YOUNGEST_BY_AGE: true;       -- the youngest entry is counted from the head

type
  SetId: 0..SETS-1;
  WayId: 0..WAYS-1;
  TileId: 0..TILES-1;
  EntryId: 0..ENTRIES-1;
  EntryCount: 0..ENTRIES;
  SlotId: 0..SLOTS-1;
  SlotCount: 0..SLOTS;
  Quad: 0..BEATS-1;
  BeatCount: 0..BEATS;
  BufferIndex: 0..BUFFER-1;
  BufferCount: 0..BUFFER;
  QueueIndex: 0..QUEUE-1;
  QueueCount: 0..QUEUE;
  CreditIndex: 0..CREDITS-1;
  CreditCount: 0..CREDITS;
  Footprint: 0..FOOTPRINTS;

  Phase: enum {Free, Port, Front, Waiting, Retry, Ready, Queued, Decode, Done};
  Kind: enum {First, Again, Replay};
  Found: enum {Hit, Pending, Miss};

  -- The pin count stands for the line's linear-feedback counter. The counter
  -- encodes the same count and moves by one a step, so the model keeps the
  -- number it encodes.
  Line: record
    tag: TileId;          -- undefined while the way is empty
    valid: boolean;
    pending: boolean;
    pins: SlotCount;
    quads: BeatCount;     -- quads written since allocation
    entry: EntryId;       -- model only, the entry allocated while pending
  end;

  -- A slot keeps the youngest entry it waits for and a flag. The number
  -- stays after the flag clears, as in the RTL, so that its reuse is seen.
  Slot: record
    phase: Phase;
    tile: array[SetId] of TileId;   -- undefined where the hit has no tile
    way: array[SetId] of WayId;     -- pinned way, undefined while unpinned
    entry: EntryId;                 -- undefined until the hit first waits
    waiting: boolean;
    wait: array[EntryId] of boolean;  -- model only, the 1.0.1 wait vector
  end;

  Stage: record
    slot: SlotId;         -- undefined while the stage is empty
    kind: Kind;
  end;

  Lookup: record
    slot: SlotId;
    kind: Kind;
    found: array[SetId] of Found;
    way: array[SetId] of WayId;
  end;

  Victim: record
    way: WayId;
    tile: TileId;
  end;

  Place: record
    set: SetId;
    way: WayId;
  end;

  Request: record
    set: SetId;           -- kept after the free only for the search without the open flag
    way: WayId;
    open: boolean;        -- allocated, tile not complete
    done: boolean;        -- complete, not yet freed at the head
  end;

  Beat: record
    entry: EntryId;
    quad: Quad;
  end;

-- STATE
var
  line: array[SetId] of array[WayId] of Line;
  lru: array[SetId] of WayId;

  slot: array[SlotId] of Slot;
  rob_head: SlotId;
  inflight: SlotCount;

  port: SlotId;           -- hit port register, undefined while empty
  tap: Stage;
  compare: Stage;
  allocate: Lookup;
  last_victim: array[SetId] of Victim;
  last_complete: Place;
  retry_request: boolean;

  table: array[EntryId] of Request;
  table_head: EntryId;
  table_count: EntryCount;
  table_sent: EntryCount;
  head_written: BeatCount;

  source: array[EntryId] of EntryId;
  source_count: EntryCount;
  source_beat: Quad;
  fill_valid: boolean;

  buffer: array[BufferIndex] of Beat;
  buffer_count: BufferCount;

  queue: array[QueueIndex] of SlotId;
  queue_count: QueueCount;
  decode: array[CreditIndex] of SlotId;
  decode_count: CreditCount;

  closed: boolean;        -- no more hits are offered, so the block must drain

-- FUNCTIONS
function SetOf(tile: TileId): SetId;
begin
  if tile = 3 then
    return 1;
  end;
  return 0;
end;

function Age(s: SlotId): SlotCount;
begin
  return (s + SLOTS - rob_head) % SLOTS;
end;

function EntryAge(e: EntryId): EntryCount;
begin
  return (e + ENTRIES - table_head) % ENTRIES;
end;

-- Younger in table order from the head. With the switch off the entry
-- numbers are compared as they are, which goes wrong once the table wraps.
function Younger(a: EntryId; b: EntryId): boolean;
begin
  if YOUNGEST_BY_AGE then
    return EntryAge(a) > EntryAge(b);
  end;
  return a > b;
end;

-- Entry search of a pending tap. Only one open entry can name a line, so
-- the lowest match is taken as the RTL's priority encoder does.
function Search(s: SetId; w: WayId): EntryCount;
begin
  for e: EntryId do
    if table[e].open | (!OPEN_MATCH & !isundefined(table[e].set)) then
      if table[e].set = s & table[e].way = w then
        return e;
      end;
    end;
  end;
  return ENTRIES;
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

-- The port register is refilled in the cycle in which it is taken, so
-- new hits can enter the lookup on back-to-back cycles.
function HitReady(): boolean;
begin
  return !closed & inflight < SLOTS & !retry_request
         & (isundefined(port) | Oldest(Ready) = SLOTS);
end;

function PinOwners(s: SetId; w: WayId): SlotCount;
var n: SlotCount;
begin
  n := 0;
  for h: SlotId do
    if !isundefined(slot[h].way[s]) then
      if slot[h].way[s] = w then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- START
startstate "reset"
begin
  for s: SetId do
    for w: WayId do
      undefine line[s][w];
      line[s][w].valid := false;
      line[s][w].pending := false;
      line[s][w].pins := 0;
      line[s][w].quads := 0;
    end;
    lru[s] := 0;
    undefine last_victim[s];
  end;
  for h: SlotId do
    undefine slot[h];
    slot[h].phase := Free;
  end;
  rob_head := 0;
  inflight := 0;
  undefine port;
  undefine tap;
  undefine compare;
  undefine allocate;
  undefine last_complete;
  retry_request := false;
  undefine table;
  for e: EntryId do
    table[e].open := false;
    table[e].done := false;
  end;
  table_head := 0;
  table_count := 0;
  table_sent := 0;
  head_written := 0;
  undefine source;
  source_count := 0;
  source_beat := 0;
  fill_valid := false;
  undefine buffer;
  buffer_count := 0;
  undefine queue;
  queue_count := 0;
  undefine decode;
  decode_count := 0;
  closed := false;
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

-- CLOCK CYCLE
-- One rule firing is one clock edge. The inputs are the new hit's footprint
-- (0 for none), whether the fill source starts its next tile and whether the
-- decoder takes a hit from its feature queue. req_ready is held high and the
-- beats of a tile follow back to back, because the free gap before each tile
-- already gives every completion time. Once the hit port is closed
-- the other inputs are eager, so the drain is a single path and the liveness
-- check below finds any state from which it never empties.
ruleset footprint: Footprint; fill_raise: boolean; decoder_step: boolean do
rule "clock"
  (footprint = 0 | HitReady())
  & (!fill_raise | (source_count > 0 & !fill_valid))
  & (!decoder_step | decode_count > 0)
  & (closed -> fill_raise = (source_count > 0 & !fill_valid)
               & decoder_step = (decode_count > 0))
==>
var
  reading: boolean;
  writing: boolean;
  completing: boolean;
  complete_place: Place;
  complete_entry: EntryId;
  read_slot: SlotId;
  retiring: boolean;
  retry_set: boolean;
  next_lookup: Lookup;
  next_tap: Stage;
  next_victim: array[SetId] of Victim;
  found: Found;
  way: WayId;
  match: EntryCount;
  result: array[SetId] of Found;
  result_way: array[SetId] of WayId;
  result_entry: array[SetId] of EntryId;
  misses: EntryCount;
  all_hit: boolean;
  possible: boolean;
  victim: array[SetId] of WayId;
  tail: EntryId;
  last_new: EntryId;
  joined: boolean;
  youngest: EntryId;
  h: SlotId;
  t: TileId;
  select: Phase;
  pick: SlotCount;
  fill_ready: boolean;
  request_ready: boolean;
  new_slot: SlotId;
  beat: Beat;
  pins_before: SlotCount;
begin
  -- bank port: a read goes before a buffered fill
  reading := queue_count > 0 & decode_count < CREDITS;
  writing := !reading & buffer_count > 0;
  completing := writing & head_written = BEATS - 1;
  undefine complete_place;
  undefine complete_entry;
  if completing then
    complete_place.set := table[table_head].set;
    complete_place.way := table[table_head].way;
    complete_entry := table_head;
  end;
  retiring := inflight > 0 & slot[rob_head].phase = Done;

  -- one oldest-first select, ready flags ahead of retry flags
  if Oldest(Ready) < SLOTS then
    select := Ready;
  else
    select := Retry;
  end;
  pick := Oldest(select);
  fill_ready := buffer_count < BUFFER;
  retry_set := completing;
  request_ready := table_sent < table_count;
  undefine next_victim;

  -- compare stage, against the lines as they stand
  undefine next_lookup;
  if !isundefined(compare.slot) then
    h := compare.slot;
    next_lookup.slot := h;
    next_lookup.kind := compare.kind;
    for s: SetId do
      if !isundefined(slot[h].tile[s]) then
        next_lookup.found[s] := Miss;
        for w: WayId do
          if !isundefined(line[s][w].tag) & line[s][w].tag = slot[h].tile[s] then
            next_lookup.way[s] := w;
            if line[s][w].valid then
              next_lookup.found[s] := Hit;
            else
              next_lookup.found[s] := Pending;
            end;
          end;
        end;
      end;
    end;
  end;

  -- allocate stage, correcting a lookup one cycle old
  undefine result;
  undefine result_way;
  undefine result_entry;
  if !isundefined(allocate.slot) then
    h := allocate.slot;
    assert slot[h].phase = Front "allocate: slot not in the lookup pipeline";
    for s: SetId do
      if !isundefined(slot[h].tile[s]) then
        t := slot[h].tile[s];
        found := allocate.found[s];
        undefine way;
        if found != Miss then
          way := allocate.way[s];
        end;
        if VICTIM_CORRECTION & found = Hit & !isundefined(last_victim[s].way) then
          if last_victim[s].way = way then
            found := Miss;
            undefine way;
          end;
        end;
        if JOIN_CORRECTION & found = Miss & !isundefined(last_victim[s].way) then
          if last_victim[s].tile = t then
            found := Pending;
            way := last_victim[s].way;
          end;
        end;
        if COMPLETE_CORRECTION & found = Pending then
          if completing & complete_place.set = s & complete_place.way = way then
            found := Hit;
          elsif !isundefined(last_complete.set) then
            if last_complete.set = s & last_complete.way = way then
              found := Hit;
            end;
          end;
        end;
        result[s] := found;
        if found != Miss then
          result_way[s] := way;
        end;

        -- entry search against the table as it stood at the start of the cycle
        if found = Pending then
          match := Search(s, way);
          if match < ENTRIES then
            result_entry[s] := match;
          end;
        end;
      end;
    end;

    -- victims and entries
    misses := 0;
    all_hit := true;
    possible := true;
    undefine victim;
    for s: SetId do
      if !isundefined(result[s]) then
        if result[s] != Hit then
          all_hit := false;
        end;
        if result[s] = Miss then
          misses := misses + 1;
          if !line[s][lru[s]].pending & line[s][lru[s]].pins = 0 then
            victim[s] := lru[s];
          elsif !line[s][1 - lru[s]].pending & line[s][1 - lru[s]].pins = 0 then
            victim[s] := 1 - lru[s];
          else
            possible := false;
          end;
        end;
      end;
    end;
    if misses > ENTRIES - table_count then
      possible := false;
    end;

    if allocate.kind = Replay then
      assert all_hit "replay: a ready hit missed at its second lookup";
      for s: SetId do
        if !isundefined(result[s]) then
          assert result_way[s] = slot[h].way[s] "replay: a ready hit found another way";
        end;
      end;
      if queue_count < QUEUE then
        slot[h].phase := Queued;
        queue[queue_count] := h;
        queue_count := queue_count + 1;
      else
        slot[h].phase := Ready;
      end;
    elsif all_hit | possible then
      tail := (table_head + table_count) % ENTRIES;
      if misses > 0 then
        last_new := (tail + misses - 1) % ENTRIES;
      end;
      joined := false;
      undefine youngest;
      for s: SetId do
        if !isundefined(result[s]) then
          t := slot[h].tile[s];
          if result[s] = Miss then
            way := victim[s];
            for g: SlotId do
              if !isundefined(slot[g].way[s]) then
                assert slot[g].way[s] != way "ownership: a victim is still used by a hit";
              end;
            end;
            line[s][way].tag := t;
            line[s][way].valid := false;
            line[s][way].pending := true;
            line[s][way].entry := tail;
            line[s][way].quads := 0;
            table[tail].set := s;
            table[tail].way := way;
            table[tail].open := true;
            table[tail].done := false;
            slot[h].wait[tail] := true;
            next_victim[s].way := way;
            next_victim[s].tile := t;
            tail := (tail + 1) % ENTRIES;
            table_count := table_count + 1;
          else
            way := result_way[s];
            assert !isundefined(line[s][way].tag) "ownership: a hit uses an empty way";
            assert line[s][way].tag = t "ownership: a hit uses a way holding another tile";
            if result[s] = Hit then
              assert line[s][way].valid | (completing & complete_place.set = s & complete_place.way = way)
                "data: a hit uses a line that is not valid";
            else
              assert line[s][way].pending "a join on a line that is not pending";
              assert !isundefined(result_entry[s]) "a pending tap finds no open entry";
              assert result_entry[s] = line[s][way].entry "a pending tap finds another entry than its line's";
              slot[h].wait[line[s][way].entry] := true;
              if !joined then
                youngest := result_entry[s];
              elsif Younger(result_entry[s], youngest) then
                youngest := result_entry[s];
              end;
              joined := true;
            end;
          end;
          line[s][way].pins := line[s][way].pins + 1;
          slot[h].way[s] := way;
          lru[s] := 1 - way;
        end;
      end;
      if all_hit then
        if queue_count < QUEUE then
          slot[h].phase := Queued;
          queue[queue_count] := h;
          queue_count := queue_count + 1;
        else
          slot[h].phase := Ready;
        end;
      else
        slot[h].phase := Waiting;
      end;

      -- youngest entry waited for, new entries being younger than any in the table
      if misses > 0 then
        slot[h].entry := last_new;
        slot[h].waiting := true;
      elsif joined then
        slot[h].entry := youngest;
        slot[h].waiting := true;
      end;
    else
      slot[h].phase := Retry;
    end;
  end;

  -- bank read of the issue queue head
  if reading then
    read_slot := queue[0];
    for i: QueueIndex do
      if i < QUEUE - 1 then
        if isundefined(queue[i + 1]) then
          undefine queue[i];
        else
          queue[i] := queue[i + 1];
        end;
      end;
    end;
    undefine queue[QUEUE - 1];
    queue_count := queue_count - 1;
    assert slot[read_slot].phase = Queued "issue: slot not queued";
    for s: SetId do
      if !isundefined(slot[read_slot].tile[s]) then
        way := slot[read_slot].way[s];
        assert line[s][way].tag = slot[read_slot].tile[s] "ownership: a read finds another tile";
        assert line[s][way].valid "data: a read of a line that is not valid";
        assert line[s][way].quads = BEATS "data: a read of a line with a quad unwritten";
        pins_before := line[s][way].pins;
        assert pins_before > 0 "a read of an unpinned line";
        line[s][way].pins := pins_before - 1;
        if PIN_RETRY & line[s][way].pins = 0 then
          retry_set := true;
        end;
        undefine slot[read_slot].way[s];
      end;
    end;
    slot[read_slot].phase := Decode;
    decode[decode_count] := read_slot;
    decode_count := decode_count + 1;
  end;

  -- bank write of the oldest buffered beat
  if writing then
    beat := buffer[0];
    for i: BufferIndex do
      if i < BUFFER - 1 then
        buffer[i] := buffer[i + 1];
      end;
    end;
    undefine buffer[BUFFER - 1];
    buffer_count := buffer_count - 1;
    assert table_sent > 0 "fill: a beat with no request outstanding";
    assert beat.entry = table_head "order: a beat of another tile than the oldest request";
    assert beat.quad = head_written "order: beats out of quad order";
    assert table[table_head].open "fill: a beat for an entry that is not open";
    alias place: table[table_head] do
      line[place.set][place.way].quads := line[place.set][place.way].quads + 1;
    end;
    head_written := head_written + 1;
  end;

  -- completion at the fourth beat
  if completing then
    alias l: line[complete_place.set][complete_place.way] do
      assert l.pending "completion of a line that is not pending";
      l.valid := true;
      l.pending := false;
      undefine l.entry;
    end;
    table[complete_entry].open := false;
    table[complete_entry].done := true;
    for g: SlotId do
      if slot[g].phase != Free then
        slot[g].wait[complete_entry] := false;
        if slot[g].waiting & slot[g].entry = complete_entry then
          slot[g].waiting := false;
        end;
      end;
    end;
    head_written := 0;
  end;

  -- free the head once done
  if table_count > 0 then
    if table[table_head].done then
      table[table_head].done := false;
      if OPEN_MATCH then
        undefine table[table_head].set;
        undefine table[table_head].way;
      end;
      table_head := (table_head + 1) % ENTRIES;
      table_count := table_count - 1;
      table_sent := table_sent - 1;
    end;
  end;

  -- waiting hits whose flag has cleared
  for g: SlotId do
    if slot[g].phase = Waiting then
      if !slot[g].waiting then
        slot[g].phase := Ready;
      end;
    end;
  end;

  -- lookup source: ready, then retry, then new
  undefine next_tap;
  if select = Ready then
    if !retiring then
      next_tap.slot := pick;
      next_tap.kind := Replay;
      slot[pick].phase := Front;
    end;
  elsif retry_request & pick < SLOTS then
    if !retiring then
      next_tap.slot := pick;
      next_tap.kind := Again;
      slot[pick].phase := Front;
      retry_request := false;
    end;
  else
    if retry_request then
      retry_request := false;
    end;
    if !isundefined(port) then
      next_tap.slot := port;
      next_tap.kind := First;
      slot[port].phase := Front;
      undefine port;
    end;
  end;
  if retry_set then
    retry_request := true;
  end;

  -- request port
  if request_ready then
    source[source_count] := (table_head + table_sent) % ENTRIES;
    source_count := source_count + 1;
    table_sent := table_sent + 1;
  end;

  -- fill port, with fill_ready from the buffer occupancy
  if fill_valid & fill_ready then
    buffer[buffer_count].entry := source[0];
    buffer[buffer_count].quad := source_beat;
    buffer_count := buffer_count + 1;
    if source_beat = BEATS - 1 then
      fill_valid := false;
      source_beat := 0;
      if isundefined(source[1]) then
        undefine source[0];
      else
        source[0] := source[1];
      end;
      undefine source[ENTRIES - 1];
      source_count := source_count - 1;
    else
      source_beat := source_beat + 1;
    end;
  end;
  if fill_raise then
    fill_valid := true;
  end;

  -- decoder and retirement
  if decoder_step then
    slot[decode[0]].phase := Done;
    for i: CreditIndex do
      if i < CREDITS - 1 then
        if isundefined(decode[i + 1]) then
          undefine decode[i];
        else
          decode[i] := decode[i + 1];
        end;
      end;
    end;
    undefine decode[CREDITS - 1];
    decode_count := decode_count - 1;
  end;
  if retiring then
    undefine slot[rob_head];
    slot[rob_head].phase := Free;
    rob_head := (rob_head + 1) % SLOTS;
    inflight := inflight - 1;
  end;

  -- hit port
  if footprint > 0 then
    new_slot := (rob_head + inflight) % SLOTS;
    assert slot[new_slot].phase = Free "accept: slot still in use";
    slot[new_slot].phase := Port;
    slot[new_slot].waiting := false;
    for e: EntryId do
      slot[new_slot].wait[e] := false;
    end;
    slot[new_slot].tile[0] := (footprint - 1) % 3;
    if footprint = 4 then
      slot[new_slot].tile[1] := 3;
    end;
    port := new_slot;
    inflight := inflight + 1;
  end;

  -- pipeline registers
  allocate := next_lookup;
  compare := tap;
  tap := next_tap;
  last_victim := next_victim;
  last_complete := complete_place;
end;
end;

-- PROPERTIES
invariant "ownership: no tile has two lines in a set"
  forall s: SetId do
    !(!isundefined(line[s][0].tag) & !isundefined(line[s][1].tag)
      & line[s][0].tag = line[s][1].tag)
  end;

invariant "ownership: pin counts match the hits that hold the lines"
  forall s: SetId do forall w: WayId do
    line[s][w].pins = PinOwners(s, w)
  end end;

invariant "data: a valid line has its four quads"
  forall s: SetId do forall w: WayId do
    line[s][w].valid -> line[s][w].quads = BEATS
  end end;

invariant "a line is valid or pending only with a tag"
  forall s: SetId do forall w: WayId do
    (line[s][w].valid | line[s][w].pending) = !isundefined(line[s][w].tag)
  end end;

-- With one grid the head is the entry that completes, so it is freed in
-- the cycle of its completion and no entry stays done past a cycle.
invariant "table: an entry is open exactly from the head to the tail"
  forall e: EntryId do
    (table[e].open = (EntryAge(e) < table_count)) & !table[e].done
  end;

invariant "table: a pending line has its own entry open"
  forall s: SetId do forall w: WayId do
    line[s][w].pending ->
      (table[line[s][w].entry].open
       & table[line[s][w].entry].set = s & table[line[s][w].entry].way = w)
  end end;

invariant "table: no two open entries name one line"
  forall a: EntryId do forall b: EntryId do
    (a != b & table[a].open & table[b].open) ->
      !(table[a].set = table[b].set & table[a].way = table[b].way)
  end end;

invariant "wait: a slot waits exactly while its released wait vector is not empty"
  forall h: SlotId do
    slot[h].phase != Free ->
      slot[h].waiting = exists e: EntryId do slot[h].wait[e] end
  end;

invariant "wait: a waiting slot names an open entry of a line that it pins"
  forall h: SlotId do
    (slot[h].phase != Free & slot[h].waiting) ->
      (table[slot[h].entry].open
       & exists s: SetId do
           !isundefined(slot[h].way[s])
           & table[slot[h].entry].set = s & table[slot[h].entry].way = slot[h].way[s]
         end)
  end;

cover "wrap: a slot holds the number of an entry freed and allocated again"
  exists h: SlotId do
    slot[h].phase != Free & !slot[h].waiting & !isundefined(slot[h].entry)
    & table[slot[h].entry].open
  end;

liveness "deadlock: every accepted hit retires once hits stop"
  closed & inflight = 0;
