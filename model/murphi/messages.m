-- Slice memory ordering, message level

const
  TILES: 2;
  EVICTIONS: 2;
  FILLS: 2;
  PACKETS: 1;
  ENTRIES: 3;
  PORTS: 2;

  -- A raw tile stands at two sectors, so every code but 1 reads both ports.
  SECTORS: 2;
  WRITE_SLOTS: 4;
  READ_SLOTS: 2;
  RESPONSE_SLOTS: 4;

  -- The sweep clears one tile's code a step, as the table clears a word a
  -- cycle.
  SWEEP_STEPS: TILES;

  -- STRICT holds a fill to the newest eviction accepted before it. Without
  -- it a later eviction of the tile, accepted while the fill waits, may be
  -- returned instead. AGE_COMPARE lets a fill pass evictions of its tile
  -- that are younger than itself.
  STRICT: false;
  AGE_COMPARE: false;

  -- PORT_DONE counts write completions per L2 port. A single popcount lets a
  -- later write on another port stand in for one still in flight.
  PORT_DONE: true;

type
  tile_t: 0..TILES-1;
  version_t: 0..EVICTIONS;
  eviction_t: 1..EVICTIONS;
  fill_t: 1..FILLS;
  code_t: 0..2;
  base_t: 0..1;
  port_t: 0..PORTS-1;
  sector_t: 0..SECTORS-1;
  sector_count_t: 0..SECTORS;
  entry_t: 0..ENTRIES-1;
  entry_count_t: 0..ENTRIES;
  beat_t: 0..2*SECTORS-1;
  write_count_t: 0..EVICTIONS*SECTORS;

  eviction_phase_t: enum { EV_IDLE, EV_QUEUED, EV_WRITING, EV_DRAINING, EV_UPDATING, EV_DONE };
  fill_phase_t: enum { F_IDLE, F_WAITING, F_LOOKUP, F_CODED, F_READING, F_DONE };
  entry_state_t: enum { E_FREE, E_RESERVED, E_REQUESTED, E_HALF, E_FULL };

  write_marks: array [port_t] of write_count_t;

  eviction_record: record
    phase: eviction_phase_t;
    tile: tile_t;
    code: code_t;
    base: base_t;
    beat: beat_t;
    mark: write_marks;
  end;

  fill_record: record
    phase: fill_phase_t;
    tile: tile_t;
    base: base_t;
    code: code_t;
    first: entry_t;
    issued: sector_count_t;
    minimum: version_t;
    older: 0..EVICTIONS;
  end;

  entry_record: record
    state: entry_state_t;
    owner: fill_t;
    sector: sector_t;
    data: version_t;
  end;

  write_beat: record
    base: base_t;
    tile: tile_t;
    sector: sector_t;
    data: version_t;
    last: boolean;
  end;

  read_request: record
    base: base_t;
    tile: tile_t;
    sector: sector_t;
    tag: entry_t;
  end;

  response_beat: record
    tag: entry_t;
    data: version_t;
    last: boolean;
  end;

  write_queue: record
    count: 0..WRITE_SLOTS;
    slot: array [0..WRITE_SLOTS-1] of write_beat;
  end;

  read_queue: record
    count: 0..READ_SLOTS;
    slot: array [0..READ_SLOTS-1] of read_request;
  end;

  response_queue: record
    count: 0..RESPONSE_SLOTS;
    slot: array [0..RESPONSE_SLOTS-1] of response_beat;
  end;

var
  -- ROP budget
  evictions_accepted: 0..EVICTIONS;
  fills_accepted: 0..FILLS;
  packets_accepted: 0..PACKETS;

  -- configuration and waiting packet
  cfg_base: base_t;
  cfg_compress: boolean;
  packet_waiting: boolean;
  packet_base: base_t;
  packet_compress: boolean;
  sweep_left: 0..SWEEP_STEPS;

  -- eviction side
  eviction: array [eviction_t] of eviction_record;
  writes_sent: write_marks;
  writes_done: write_marks;

  -- size table, with the surface each code belongs to
  table_code: array [tile_t] of code_t;
  table_base: array [tile_t] of base_t;
  update_count: 0..EVICTIONS;
  update_queue: array [0..EVICTIONS-1] of eviction_t;
  lookup_count: 0..FILLS;
  lookup_queue: array [0..FILLS-1] of fill_t;

  -- fill side
  fill: array [fill_t] of fill_record;
  entry: array [entry_t] of entry_record;
  allocate_pointer: entry_t;
  entries_used: entry_count_t;
  fills_returned: 0..FILLS;
  receiving: boolean;
  receiving_tag: entry_t;

  -- networks
  write_network: array [port_t] of write_queue;
  read_network: array [port_t] of read_queue;
  response_network: array [port_t] of response_queue;
  response_lock: port_t;

  -- L2 ports
  memory: array [base_t] of array [tile_t] of array [sector_t] of version_t;
  half_write: array [port_t] of boolean;
  half_beat: array [port_t] of write_beat;
  done_wires: array [port_t] of write_count_t;

  -- reference state
  newest: array [tile_t] of version_t;
  written_code: array [version_t] of code_t;
  finished: boolean;

function sectors_of(code: code_t): sector_count_t;
begin
  if code = 0 then
    return SECTORS;
  endif;
  return code;
end;

-- The two tiles' first sectors go to different L2 ports.
function port_of(base: base_t; tile: tile_t; sector: sector_t): port_t;
begin
  return (base + tile + sector) % PORTS;
end;

function sweep_busy(): boolean;
begin
  return sweep_left > 0;
end;

-- Version 0 stands for the codes of a reset or a sweep.
function code_written(v: version_t): boolean;
begin
  return v = 0 | eviction[v].phase = EV_DONE;
end;

function in_queue(v: eviction_t): boolean;
begin
  return eviction[v].phase != EV_IDLE & eviction[v].phase != EV_DONE;
end;

function queue_empty(): boolean;
begin
  return forall v: eviction_t do !in_queue(v) end;
end;

function tile_queued(t: tile_t): boolean;
begin
  return exists v: eviction_t do in_queue(v) & eviction[v].tile = t end;
end;

function queue_hit(f: fill_t): boolean;
begin
  return exists v: eviction_t do
    in_queue(v) & eviction[v].tile = fill[f].tile & (!AGE_COMPARE | v <= fill[f].older)
  end;
end;

function fill_received(f: fill_t): boolean;
begin
  if fill[f].phase != F_READING | fill[f].issued < sectors_of(fill[f].code) then
    return false;
  endif;
  for s: sector_t do
    if s < sectors_of(fill[f].code) then
      if entry[(fill[f].first + s) % ENTRIES].state != E_FULL then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- reads of a tile past the queue check and not yet home
function read_hit(t: tile_t): boolean;
begin
  return exists f: fill_t do
    (fill[f].phase = F_LOOKUP | fill[f].phase = F_CODED | fill[f].phase = F_READING)
    & fill[f].tile = t & !fill_received(f)
  end;
end;

function lookups_pending(): boolean;
begin
  return exists f: fill_t do fill[f].phase = F_WAITING | fill[f].phase = F_LOOKUP end;
end;

function writes_complete(v: eviction_t): boolean;
var sent: write_count_t;
    done: write_count_t;
begin
  if PORT_DONE then
    return forall p: port_t do writes_done[p] >= eviction[v].mark[p] end;
  endif;
  sent := 0;
  done := 0;
  for p: port_t do
    sent := sent + eviction[v].mark[p];
    done := done + writes_done[p];
  endfor;
  return done >= sent;
end;

function entries_in_use(): entry_count_t;
var count: entry_count_t;
begin
  count := 0;
  for e: entry_t do
    if entry[e].state != E_FREE then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

procedure clear_eviction(v: eviction_t);
begin
  undefine eviction[v];
  eviction[v].phase := EV_IDLE;
end;

procedure clear_fill(f: fill_t);
begin
  undefine fill[f];
  fill[f].phase := F_IDLE;
end;

procedure clear_entry(e: entry_t);
begin
  undefine entry[e];
  entry[e].state := E_FREE;
end;

startstate "reset"
begin
  evictions_accepted := 0;
  fills_accepted := 0;
  packets_accepted := 0;
  cfg_base := 0;
  cfg_compress := true;
  packet_waiting := false;
  undefine packet_base;
  undefine packet_compress;
  sweep_left := 0;
  for v: eviction_t do
    clear_eviction(v);
  endfor;
  for p: port_t do
    writes_sent[p] := 0;
    writes_done[p] := 0;
  endfor;
  for t: tile_t do
    table_code[t] := 0;
    table_base[t] := 0;
    newest[t] := 0;
  endfor;
  update_count := 0;
  undefine update_queue;
  lookup_count := 0;
  undefine lookup_queue;
  for f: fill_t do
    clear_fill(f);
  endfor;
  for e: entry_t do
    clear_entry(e);
  endfor;
  allocate_pointer := 0;
  entries_used := 0;
  fills_returned := 0;
  receiving := false;
  undefine receiving_tag;
  for p: port_t do
    write_network[p].count := 0;
    undefine write_network[p].slot;
    read_network[p].count := 0;
    undefine read_network[p].slot;
    response_network[p].count := 0;
    undefine response_network[p].slot;
    half_write[p] := false;
    undefine half_beat[p];
    done_wires[p] := 0;
  endfor;
  undefine response_lock;
  for b: base_t do
    for t: tile_t do
      for s: sector_t do
        memory[b][t][s] := 0;
      endfor;
    endfor;
  endfor;
  undefine written_code;
  written_code[0] := 0;
  finished := false;
end;

-- ROP: evictions, fills and packets

ruleset t: tile_t; code: code_t do
  rule "accept eviction"
    evictions_accepted < EVICTIONS & !packet_waiting & !sweep_busy()
    & (cfg_compress ? code != 0 : code = 0)
  ==>
  var v: eviction_t;
  begin
    v := evictions_accepted + 1;
    evictions_accepted := v;
    eviction[v].phase := EV_QUEUED;
    eviction[v].tile := t;
    eviction[v].code := code;
    eviction[v].base := cfg_base;
    eviction[v].beat := 0;
    newest[t] := v;
    written_code[v] := code;
  end;
end;

ruleset t: tile_t do
  rule "accept fill"
    fills_accepted < FILLS & !packet_waiting & !sweep_busy()
  ==>
  var f: fill_t;
  begin
    f := fills_accepted + 1;
    fills_accepted := f;
    fill[f].phase := F_WAITING;
    fill[f].tile := t;
    fill[f].base := cfg_base;
    fill[f].minimum := newest[t];
    fill[f].older := evictions_accepted;
  end;
end;

ruleset base: base_t; compress: boolean do
  rule "accept packet"
    packets_accepted < PACKETS & !packet_waiting & !sweep_busy()
  ==>
  begin
    packets_accepted := packets_accepted + 1;
    packet_waiting := true;
    packet_base := base;
    packet_compress := compress;
  end;
end;

-- Packet waits for the queue and for lookups ahead of it
rule "apply packet"
  packet_waiting & queue_empty() & !lookups_pending()
==>
begin
  if packet_base != cfg_base then
    for t: tile_t do
      newest[t] := 0;
    endfor;
    sweep_left := SWEEP_STEPS;
  endif;
  cfg_base := packet_base;
  cfg_compress := packet_compress;
  packet_waiting := false;
  undefine packet_base;
  undefine packet_compress;
end;

-- Sweep to raw, holding the table, new requests and responses meanwhile
rule "sweep"
  sweep_busy()
==>
var t: tile_t;
begin
  t := SWEEP_STEPS - sweep_left;
  table_code[t] := 0;
  table_base[t] := cfg_base;
  sweep_left := sweep_left - 1;
end;

-- Packer: sector writes in order

ruleset v: eviction_t do
  rule "write beat"
    (eviction[v].phase = EV_QUEUED | eviction[v].phase = EV_WRITING)
    & (v = 1 | (eviction[v-1].phase != EV_QUEUED & eviction[v-1].phase != EV_WRITING))
    & (eviction[v].phase = EV_WRITING | !read_hit(eviction[v].tile))
  ==>
  var sector: sector_t;
      port: port_t;
      slot: 0..WRITE_SLOTS-1;
  begin
    assert cfg_base = eviction[v].base "sector written under a later configuration";
    sector := eviction[v].beat / 2;
    port := port_of(cfg_base, eviction[v].tile, sector);
    assert write_network[port].count < WRITE_SLOTS "write network overflow";
    slot := write_network[port].count;
    write_network[port].slot[slot].base := cfg_base;
    write_network[port].slot[slot].tile := eviction[v].tile;
    write_network[port].slot[slot].sector := sector;
    write_network[port].slot[slot].data := v;
    write_network[port].slot[slot].last := eviction[v].beat % 2 = 1;
    write_network[port].count := slot + 1;

    if eviction[v].beat % 2 = 1 then
      writes_sent[port] := writes_sent[port] + 1;
    endif;
    if eviction[v].beat = 2 * sectors_of(eviction[v].code) - 1 then
      eviction[v].phase := EV_DRAINING;
      eviction[v].mark := writes_sent;
      undefine eviction[v].beat;
    else
      eviction[v].phase := EV_WRITING;
      eviction[v].beat := eviction[v].beat + 1;
    endif;
  end;
end;

-- Write tracker: size update after every write is done

ruleset v: eviction_t do
  rule "issue size update"
    eviction[v].phase = EV_DRAINING
    & (v = 1 | eviction[v-1].phase = EV_UPDATING | eviction[v-1].phase = EV_DONE)
    & writes_complete(v)
  ==>
  begin
    update_queue[update_count] := v;
    update_count := update_count + 1;
    eviction[v].phase := EV_UPDATING;
    undefine eviction[v].mark;
  end;
end;

ruleset p: port_t do
  rule "count write done"
    done_wires[p] > 0
  ==>
  begin
    assert writes_done[p] < writes_sent[p] "write done with no write outstanding";
    done_wires[p] := done_wires[p] - 1;
    writes_done[p] := writes_done[p] + 1;
  end;
end;

-- Size table

rule "table update"
  update_count > 0 & !sweep_busy()
==>
var v: eviction_t;
begin
  v := update_queue[0];
  assert eviction[v].phase = EV_UPDATING "size update for an eviction not waiting on it";
  assert forall u: eviction_t do
    u < v -> (eviction[u].phase = EV_DONE | eviction[u].tile != eviction[v].tile)
  end "size code written ahead of an older eviction of its tile";
  for s: sector_t do
    if s < sectors_of(eviction[v].code) then
      assert memory[eviction[v].base][eviction[v].tile][s] >= v
        "size code written before its sectors reached L2";
    endif;
  endfor;
  table_code[eviction[v].tile] := eviction[v].code;
  table_base[eviction[v].tile] := eviction[v].base;
  clear_eviction(v);
  eviction[v].phase := EV_DONE;
  for i: 0..EVICTIONS-1 do
    if i + 1 < update_count then
      update_queue[i] := update_queue[i+1];
    endif;
  endfor;
  undefine update_queue[update_count-1];
  update_count := update_count - 1;
end;

rule "table lookup"
  lookup_count > 0 & !sweep_busy()
==>
var f: fill_t;
begin
  f := lookup_queue[0];
  assert fill[f].phase = F_LOOKUP "lookup response for a fill not waiting on it";
  assert table_base[fill[f].tile] = fill[f].base "fill looked up a size code of another surface";
  fill[f].code := table_code[fill[f].tile];
  fill[f].phase := F_CODED;
  for i: 0..FILLS-1 do
    if i + 1 < lookup_count then
      lookup_queue[i] := lookup_queue[i+1];
    endif;
  endfor;
  undefine lookup_queue[lookup_count-1];
  lookup_count := lookup_count - 1;
end;

-- Fill request: queue check and lookup in order

ruleset f: fill_t do
  rule "fill passes queue check"
    fill[f].phase = F_WAITING
    & (f = 1 | fill[f-1].phase != F_WAITING)
    & !queue_hit(f)
  ==>
  begin
    fill[f].phase := F_LOOKUP;
    lookup_queue[lookup_count] := f;
    lookup_count := lookup_count + 1;
  end;
end;

-- Read issue: reserve every entry first

ruleset f: fill_t do
  rule "reserve entries"
    fill[f].phase = F_CODED
    & (f = 1 | (fill[f-1].phase != F_WAITING & fill[f-1].phase != F_LOOKUP & fill[f-1].phase != F_CODED))
    & entries_used + sectors_of(fill[f].code) <= ENTRIES
  ==>
  var e: entry_t;
  begin
    fill[f].first := allocate_pointer;
    fill[f].issued := 0;
    for s: sector_t do
      if s < sectors_of(fill[f].code) then
        e := (allocate_pointer + s) % ENTRIES;
        assert entry[e].state = E_FREE "entry reserved twice";
        entry[e].state := E_RESERVED;
        entry[e].owner := f;
        entry[e].sector := s;
      endif;
    endfor;
    allocate_pointer := (allocate_pointer + sectors_of(fill[f].code)) % ENTRIES;
    entries_used := entries_used + sectors_of(fill[f].code);
    fill[f].phase := F_READING;
  end;
end;

ruleset f: fill_t do
  rule "issue read"
    fill[f].phase = F_READING & fill[f].issued < sectors_of(fill[f].code)
    & (f = 1 | fill[f-1].phase != F_READING | fill[f-1].issued = sectors_of(fill[f-1].code))
  ==>
  var e: entry_t;
      sector: sector_t;
      port: port_t;
      slot: 0..READ_SLOTS-1;
  begin
    sector := fill[f].issued;
    e := (fill[f].first + sector) % ENTRIES;
    port := port_of(fill[f].base, fill[f].tile, sector);
    assert read_network[port].count < READ_SLOTS "read network overflow";
    slot := read_network[port].count;
    read_network[port].slot[slot].base := fill[f].base;
    read_network[port].slot[slot].tile := fill[f].tile;
    read_network[port].slot[slot].sector := sector;
    read_network[port].slot[slot].tag := e;
    read_network[port].count := slot + 1;
    entry[e].state := E_REQUESTED;
    fill[f].issued := fill[f].issued + 1;
  end;
end;

-- Response network: one response's beats kept together

ruleset p: port_t do
  rule "deliver response beat"
    response_network[p].count > 0 & (isundefined(response_lock) | response_lock = p)
    & !sweep_busy()
  ==>
  var beat: response_beat;
      e: entry_t;
  begin
    beat := response_network[p].slot[0];
    for i: 0..RESPONSE_SLOTS-2 do
      if i + 1 < response_network[p].count then
        response_network[p].slot[i] := response_network[p].slot[i+1];
      endif;
    endfor;
    undefine response_network[p].slot[response_network[p].count-1];
    response_network[p].count := response_network[p].count - 1;
    if beat.last then
      undefine response_lock;
    else
      response_lock := p;
    endif;

    -- sector buffer takes the beat by tag
    e := beat.tag;
    if !beat.last then
      assert !receiving "response beat inside another response";
      assert entry[e].state = E_REQUESTED "response for an entry with no read outstanding";
      entry[e].state := E_HALF;
      entry[e].data := beat.data;
      receiving := true;
      receiving_tag := e;
    else
      assert receiving & receiving_tag = e "second beat without its first";
      assert entry[e].state = E_HALF "second beat for an entry not half full";
      assert entry[e].data = beat.data "beats of one response disagree";
      entry[e].state := E_FULL;
      receiving := false;
      undefine receiving_tag;
    endif;
  end;
end;

-- Fill output in request order, with the data check

ruleset f: fill_t do
  rule "return fill"
    fill_received(f)
    & (forall g: fill_t do g < f -> fill[g].phase = F_DONE end)
  ==>
  var data: version_t;
      e: entry_t;
  begin
    assert f = fills_returned + 1 "fill returned out of order";
    data := entry[fill[f].first].data;
    assert written_code[data] = fill[f].code "fill read the size code of another eviction";
    for s: sector_t do
      if s < sectors_of(fill[f].code) then
        e := (fill[f].first + s) % ENTRIES;
        assert entry[e].owner = f & entry[e].sector = s "entry owned by another fill";
        assert entry[e].data = data "fill returned a mix of evictions";
        clear_entry(e);
      endif;
    endfor;
    if STRICT then
      assert data = fill[f].minimum "fill did not return the newest eviction before it";
    else
      assert data >= fill[f].minimum "fill returned data older than an eviction before it";
    endif;
    entries_used := entries_used - sectors_of(fill[f].code);
    fills_returned := f;
    clear_fill(f);
    fill[f].phase := F_DONE;
  end;
end;

-- L2 ports

ruleset p: port_t do
  rule "L2 accepts write beat"
    write_network[p].count > 0
  ==>
  var beat: write_beat;
  begin
    beat := write_network[p].slot[0];
    for i: 0..WRITE_SLOTS-2 do
      if i + 1 < write_network[p].count then
        write_network[p].slot[i] := write_network[p].slot[i+1];
      endif;
    endfor;
    undefine write_network[p].slot[write_network[p].count-1];
    write_network[p].count := write_network[p].count - 1;
    assert port_of(beat.base, beat.tile, beat.sector) = p "write routed to the wrong port";

    if !beat.last then
      assert !half_write[p] "first beat inside another write";
      half_write[p] := true;
      half_beat[p] := beat;
    else
      assert half_write[p] "second beat without its first";
      assert half_beat[p].base = beat.base & half_beat[p].tile = beat.tile
        & half_beat[p].sector = beat.sector & half_beat[p].data = beat.data "beats of one write disagree";
      assert memory[beat.base][beat.tile][beat.sector] <= beat.data "sector overwritten by an older eviction";
      memory[beat.base][beat.tile][beat.sector] := beat.data;
      half_write[p] := false;
      undefine half_beat[p];
      done_wires[p] := done_wires[p] + 1;
    endif;
  end;

  rule "L2 accepts read"
    read_network[p].count > 0 & response_network[p].count + 2 <= RESPONSE_SLOTS
  ==>
  var request: read_request;
      count: 0..RESPONSE_SLOTS;
  begin
    request := read_network[p].slot[0];
    for i: 0..READ_SLOTS-2 do
      if i + 1 < read_network[p].count then
        read_network[p].slot[i] := read_network[p].slot[i+1];
      endif;
    endfor;
    undefine read_network[p].slot[read_network[p].count-1];
    read_network[p].count := read_network[p].count - 1;
    assert port_of(request.base, request.tile, request.sector) = p "read routed to the wrong port";

    assert code_written(memory[request.base][request.tile][request.sector])
      "sector read before the size code that covers it was written";
    count := response_network[p].count;
    response_network[p].slot[count].tag := request.tag;
    response_network[p].slot[count].data := memory[request.base][request.tile][request.sector];
    response_network[p].slot[count].last := false;
    response_network[p].slot[count+1] := response_network[p].slot[count];
    response_network[p].slot[count+1].last := true;
    response_network[p].count := count + 2;
  end;
end;

-- End of a run: the flag toggles so that only a stuck state stutters
rule "idle"
  evictions_accepted = EVICTIONS & fills_accepted = FILLS & packets_accepted = PACKETS
  & !packet_waiting & !sweep_busy() & queue_empty() & fills_returned = FILLS
==>
begin
  finished := !finished;
end;

invariant "entries counted"
  entries_used = entries_in_use();

invariant "entry owned by a reading fill"
  forall e: entry_t do
    entry[e].state != E_FREE -> fill[entry[e].owner].phase = F_READING
  end;

invariant "drained tile holds its newest eviction"
  forall t: tile_t do
    !tile_queued(t) & !sweep_busy() -> table_code[t] = written_code[newest[t]]
  end;
