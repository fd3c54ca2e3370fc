-- Slice size-table pipeline, cycle level

const
  TILES: 2;
  EVICTIONS: 2;
  FILLS: 2;
  PACKETS: 1;
  ENTRIES: 3;
  SECTORS: 2;
  WRITE_SLOTS: 4;
  READ_SLOTS: 3;
  RESPONSE_SLOTS: 3;

  -- Both tiles share one size-table word of bank 0 (tile[0] = 0, equal
  -- tile[12:5]). With SAME_WORD false they sit in two words of that bank.
  SAME_WORD: true;

  -- A lookup read and an update read or write that want the bank in one
  -- cycle: the lookup goes first and the update is held.
  LOOKUP_FIRST: true;

  -- Size-code updates run one at a time, so a second update of a word
  -- cannot read it before the first one's write. Without it the update
  -- register takes a new update in the cycle its holder reads.
  ONE_UPDATE: true;

type
  tile_t: 0..TILES-1;
  version_t: 0..EVICTIONS;
  eviction_t: 1..EVICTIONS;
  fill_t: 1..FILLS;
  code_t: 0..2;
  base_t: 0..1;
  sector_t: 0..SECTORS-1;
  sector_count_t: 0..SECTORS;
  entry_t: 0..ENTRIES-1;
  entry_count_t: 0..ENTRIES;
  beat_t: 0..2*SECTORS-1;
  write_count_t: 0..EVICTIONS*SECTORS;
  lookup_stage_t: 0..3;

  eviction_phase_t: enum { EV_IDLE, EV_FITTING, EV_QUEUED, EV_WRITING, EV_DRAINING,
                           EV_REQUEST, EV_ACCEPTED, EV_READ, EV_CAPTURED, EV_DONE };
  fill_phase_t: enum { F_IDLE, F_WAITING, F_LOOKUP, F_CODED, F_READING, F_DONE };
  entry_state_t: enum { E_FREE, E_RESERVED, E_REQUESTED, E_HALF, E_FULL };

  word_t: array [tile_t] of code_t;

  eviction_record: record
    phase: eviction_phase_t;
    tile: tile_t;
    code: code_t;
    base: base_t;
    beat: beat_t;
    mark: write_count_t;
    word: word_t;
  end;

  fill_record: record
    phase: fill_phase_t;
    tile: tile_t;
    base: base_t;
    code: code_t;
    first: entry_t;
    issued: sector_count_t;
    minimum: version_t;
    lookup_stage: lookup_stage_t;
  end;

  entry_record: record
    state: entry_state_t;
    owner: fill_t;
    sector: sector_t;
    data: version_t;
  end;

  sector_write: record
    base: base_t;
    tile: tile_t;
    sector: sector_t;
    data: version_t;
  end;

  sector_read: record
    base: base_t;
    tile: tile_t;
    sector: sector_t;
    tag: entry_t;
  end;

  sector_response: record
    tag: entry_t;
    data: version_t;
    beat: 0..1;
  end;


var
  -- ROP budget
  evictions_accepted: 0..EVICTIONS;
  fills_accepted: 0..FILLS;
  packets_accepted: 0..PACKETS;

  -- eviction input and configuration
  cfg_base: base_t;
  packet_waiting: boolean;
  packet_base: base_t;
  sweep_busy: boolean;

  -- eviction queue, packer and write tracker
  eviction: array [eviction_t] of eviction_record;
  writes_sent: write_count_t;
  writes_done: write_count_t;
  done_pin: boolean;

  -- size table: bank 0 contents
  table: word_t;

  -- fill request FIFO, sector buffer and outstanding reads
  fill: array [fill_t] of fill_record;
  entry: array [entry_t] of entry_record;
  allocate_pointer: entry_t;
  entries_used: entry_count_t;
  fills_returned: 0..FILLS;
  response_pin_valid: boolean;
  response_pin: sector_response;

  -- switch and L2
  write_count: 0..WRITE_SLOTS;
  write_slot: array [0..WRITE_SLOTS-1] of sector_write;
  read_count: 0..READ_SLOTS;
  read_slot: array [0..READ_SLOTS-1] of sector_read;
  response_count: 0..RESPONSE_SLOTS;
  response_slot: array [0..RESPONSE_SLOTS-1] of sector_response;
  memory: array [base_t] of array [tile_t] of array [sector_t] of version_t;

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

function same_word(a: tile_t; b: tile_t): boolean;
begin
  return SAME_WORD | a = b;
end;

function in_queue(v: eviction_t): boolean;
begin
  return eviction[v].phase != EV_IDLE & eviction[v].phase != EV_DONE;
end;

function queue_empty(): boolean;
begin
  return forall v: eviction_t do !in_queue(v) end;
end;

function queue_hit(t: tile_t): boolean;
begin
  return exists v: eviction_t do in_queue(v) & eviction[v].tile = t end;
end;

-- The invariants keep their own copy of the probe, so that a mutant of the
-- probe leaves them intact.
function tile_queued(t: tile_t): boolean;
begin
  return exists v: eviction_t do in_queue(v) & t = eviction[v].tile end;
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

function updating(v: eviction_t): boolean;
begin
  return eviction[v].phase = EV_ACCEPTED | eviction[v].phase = EV_READ | eviction[v].phase = EV_CAPTURED;
end;

-- an update of the word has read it and not yet written it
function word_in_update(t: tile_t): boolean;
begin
  return exists v: eviction_t do
    (eviction[v].phase = EV_READ | eviction[v].phase = EV_CAPTURED) & same_word(eviction[v].tile, t)
  end;
end;

function table_idle(): boolean;
begin
  return (forall v: eviction_t do !updating(v) end)
    & (forall f: fill_t do fill[f].phase != F_LOOKUP end);
end;

-- the fill in the lookup register, 0 when it is free
function lookup_register(): 0..FILLS;
begin
  for f: fill_t do
    if fill[f].phase = F_LOOKUP & fill[f].lookup_stage = 0 then
      return f;
    endif;
  endfor;
  return 0;
end;

function input_ready(): boolean;
begin
  return !packet_waiting & !sweep_busy;
end;

-- oldest eviction in a phase, 0 when none
function oldest(phase: eviction_phase_t): version_t;
begin
  for v: eviction_t do
    if eviction[v].phase = phase then
      return v;
    endif;
  endfor;
  return 0;
end;

function packer_eviction(): version_t;
begin
  for v: eviction_t do
    if eviction[v].phase = EV_WRITING then
      return v;
    endif;
  endfor;
  return oldest(EV_QUEUED);
end;

function head_fill(): 0..FILLS;
begin
  for f: fill_t do
    if fill[f].phase = F_WAITING then
      return f;
    endif;
  endfor;
  return 0;
end;

function oldest_fill(phase: fill_phase_t): 0..FILLS;
begin
  for f: fill_t do
    if fill[f].phase = phase then
      return f;
    endif;
  endfor;
  return 0;
end;

function reading_fill(): 0..FILLS;
begin
  for f: fill_t do
    if fill[f].phase = F_READING & fill[f].issued < sectors_of(fill[f].code) then
      return f;
    endif;
  endfor;
  return 0;
end;

function returning_fill(): 0..FILLS;
begin
  if fills_returned < fills_accepted then
    if fill_received(fills_returned + 1) then
      return fills_returned + 1;
    endif;
  endif;
  return 0;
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
  packet_waiting := false;
  undefine packet_base;
  sweep_busy := false;
  for v: eviction_t do
    clear_eviction(v);
  endfor;
  writes_sent := 0;
  writes_done := 0;
  done_pin := false;
  for t: tile_t do
    table[t] := 0;
    newest[t] := 0;
  endfor;
  for f: fill_t do
    clear_fill(f);
  endfor;
  for e: entry_t do
    clear_entry(e);
  endfor;
  allocate_pointer := 0;
  entries_used := 0;
  fills_returned := 0;
  response_pin_valid := false;
  undefine response_pin;
  write_count := 0;
  undefine write_slot;
  read_count := 0;
  undefine read_slot;
  response_count := 0;
  undefine response_slot;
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

-- One clock cycle. The parameters are the inputs of the cycle: ROP
-- eviction port (0 idle, 1 to 4 tile and code, 5 packet keeping the base,
-- 6 packet changing it), ROP fill request (0 idle, else tile + 1), the fitter
-- handing a tile to the packer, the switch delivering a write or a read to
-- L2 or a response beat to the slice, and the ROP taking a fill.
ruleset rop_eviction: 0..6; rop_fill: 0..TILES; fitted: boolean; write_lands: boolean;
        read_lands: boolean; respond: boolean; fill_taken: boolean do
rule "cycle"
  (rop_eviction != 0 -> input_ready()
     & (rop_eviction <= 4 ? evictions_accepted < EVICTIONS : packets_accepted < PACKETS))
  & (rop_fill != 0 -> input_ready() & fills_accepted < FILLS)
  & (fitted -> oldest(EV_FITTING) != 0)
  & (write_lands -> write_count > 0)
  & (read_lands -> read_count > 0 & response_count < RESPONSE_SLOTS)
  & (respond -> response_count > 0)
  & (fill_taken -> returning_fill() != 0)
==>
var
  packer: version_t;
  send_beat: boolean;
  tracked: version_t;
  lookup_head: 0..FILLS;
  pass_check: boolean;
  lookup_reader: 0..FILLS;
  lookup_read: boolean;
  requester: version_t;
  accept_update: boolean;
  update_reader: version_t;
  update_read: boolean;
  update_writer: version_t;
  update_write: boolean;
  reserver: 0..FILLS;
  reserve: boolean;
  reader: 0..FILLS;
  returning: 0..FILLS;
  apply_packet: boolean;
  done_now: boolean;
  landed: sector_write;
  read_request: sector_read;
  beat: sector_response;
  v: eviction_t;
  f: fill_t;
  e: entry_t;
  sector: sector_t;
  data: version_t;
  word: word_t;
  table_before: word_t;
begin
  -- decide from the registers of this cycle
  table_before := table;
  packer := packer_eviction();
  send_beat := false;
  if packer != 0 then
    send_beat := eviction[packer].phase = EV_WRITING | !read_hit(eviction[packer].tile);
  endif;

  tracked := oldest(EV_DRAINING);
  if tracked != 0 then
    if writes_done < eviction[tracked].mark then
      tracked := 0;
    endif;
  endif;

  -- queue check into the lookup register
  lookup_head := head_fill();
  pass_check := false;
  if lookup_head != 0 & !sweep_busy & lookup_register() = 0 then
    pass_check := !queue_hit(fill[lookup_head].tile);
  endif;

  -- size table bank: one read or write a cycle, and a lookup waits while an
  -- update of its word has read it and not yet written it
  update_writer := oldest(EV_CAPTURED);
  update_reader := oldest(EV_ACCEPTED);
  lookup_reader := lookup_register();
  lookup_read := false;
  if lookup_reader != 0 then
    lookup_read := !word_in_update(fill[lookup_reader].tile)
      & (LOOKUP_FIRST | (update_writer = 0 & update_reader = 0));
  endif;
  update_write := update_writer != 0 & !lookup_read;
  update_read := update_reader != 0 & !lookup_read & !update_write;

  requester := oldest(EV_REQUEST);
  accept_update := false;
  if requester != 0 & !sweep_busy then
    if ONE_UPDATE then
      accept_update := forall v: eviction_t do !updating(v) end;
    else
      accept_update := update_reader = 0 | update_read;
    endif;
  endif;

  reserver := oldest_fill(F_CODED);
  reserve := false;
  if reserver != 0 then
    reserve := entries_used + sectors_of(fill[reserver].code) <= ENTRIES
      & (reserver = 1 | (fill[reserver-1].phase = F_READING | fill[reserver-1].phase = F_DONE));
  endif;
  reader := reading_fill();

  returning := 0;
  if fill_taken then
    returning := returning_fill();
  endif;

  apply_packet := packet_waiting & queue_empty() & !lookups_pending();

  -- switch and L2, reading memory before this cycle's write lands
  if read_lands then
    read_request := read_slot[0];
    for i: 0..READ_SLOTS-1 do
      if i + 1 < read_count then
        read_slot[i] := read_slot[i+1];
      endif;
    endfor;
    undefine read_slot[read_count-1];
    read_count := read_count - 1;
    response_slot[response_count].tag := read_request.tag;
    response_slot[response_count].data := memory[read_request.base][read_request.tile][read_request.sector];
    response_slot[response_count].beat := 0;
    response_count := response_count + 1;
  endif;

  done_now := done_pin;
  done_pin := false;
  if write_lands then
    landed := write_slot[0];
    for i: 0..WRITE_SLOTS-1 do
      if i + 1 < write_count then
        write_slot[i] := write_slot[i+1];
      endif;
    endfor;
    undefine write_slot[write_count-1];
    write_count := write_count - 1;
    memory[landed.base][landed.tile][landed.sector] := landed.data;
    done_pin := true;
  endif;

  -- response beat into the pin register, then the sector buffer
  if response_pin_valid then
    e := response_pin.tag;
    if response_pin.beat = 0 then
      assert entry[e].state = E_REQUESTED "response for an entry with no read outstanding";
      entry[e].state := E_HALF;
      entry[e].data := response_pin.data;
    else
      assert entry[e].state = E_HALF "second beat without its first";
      entry[e].state := E_FULL;
    endif;
  endif;
  response_pin_valid := false;
  undefine response_pin;
  if respond then
    beat := response_slot[0];
    response_pin_valid := true;
    response_pin := beat;
    if beat.beat = 0 then
      response_slot[0].beat := 1;
    else
      for i: 0..RESPONSE_SLOTS-1 do
        if i + 1 < response_count then
          response_slot[i] := response_slot[i+1];
        endif;
      endfor;
      undefine response_slot[response_count-1];
      response_count := response_count - 1;
    endif;
  endif;

  -- write tracker
  if done_now then
    assert writes_done < writes_sent "write done with no write outstanding";
    writes_done := writes_done + 1;
  endif;
  if tracked != 0 then
    eviction[tracked].phase := EV_REQUEST;
    undefine eviction[tracked].mark;
  endif;

  -- size table: write, reads, then the lookup and update registers
  if update_write then
    v := update_writer;
    word := eviction[v].word;
    word[eviction[v].tile] := eviction[v].code;
    for t: tile_t do
      if same_word(t, eviction[v].tile) then
        table[t] := word[t];
      endif;
    endfor;
    clear_eviction(v);
    eviction[v].phase := EV_DONE;
  endif;

  for u: eviction_t do
    if eviction[u].phase = EV_READ then
      eviction[u].phase := EV_CAPTURED;
    endif;
  endfor;
  if update_read then
    v := update_reader;
    eviction[v].phase := EV_READ;
    for t: tile_t do
      if same_word(t, eviction[v].tile) then
        eviction[v].word[t] := table_before[t];
      endif;
    endfor;
  endif;
  if accept_update then
    eviction[requester].phase := EV_ACCEPTED;
  endif;

  for g: fill_t do
    if fill[g].phase = F_LOOKUP & fill[g].lookup_stage = 3 then
      fill[g].phase := F_CODED;
      undefine fill[g].lookup_stage;
    elsif fill[g].phase = F_LOOKUP & fill[g].lookup_stage != 0 then
      fill[g].lookup_stage := fill[g].lookup_stage + 1;
    endif;
  endfor;
  if lookup_read then
    f := lookup_reader;
    fill[f].code := table_before[fill[f].tile];
    fill[f].lookup_stage := 1;
  endif;
  if pass_check then
    f := lookup_head;
    fill[f].phase := F_LOOKUP;
    fill[f].lookup_stage := 0;
  endif;

  -- packer: one beat a cycle, the link always ready
  if send_beat then
    v := packer;
    assert cfg_base = eviction[v].base "sector written under a later configuration";
    if eviction[v].beat % 2 = 1 then
      assert write_count < WRITE_SLOTS "switch write overflow";
      write_slot[write_count].base := cfg_base;
      write_slot[write_count].tile := eviction[v].tile;
      write_slot[write_count].sector := eviction[v].beat / 2;
      write_slot[write_count].data := v;
      write_count := write_count + 1;
      writes_sent := writes_sent + 1;
    endif;
    if eviction[v].beat = 2 * sectors_of(eviction[v].code) - 1 then
      eviction[v].phase := EV_DRAINING;
      eviction[v].mark := writes_sent;
      undefine eviction[v].beat;
    else
      eviction[v].phase := EV_WRITING;
      eviction[v].beat := eviction[v].beat + 1;
    endif;
  endif;

  if fitted then
    eviction[oldest(EV_FITTING)].phase := EV_QUEUED;
  endif;

  -- read issue: reserve, then one read a cycle
  if reader != 0 then
    f := reader;
    sector := fill[f].issued;
    e := (fill[f].first + sector) % ENTRIES;
    assert read_count < READ_SLOTS "switch read overflow";
    read_slot[read_count].base := fill[f].base;
    read_slot[read_count].tile := fill[f].tile;
    read_slot[read_count].sector := sector;
    read_slot[read_count].tag := e;
    read_count := read_count + 1;
    entry[e].state := E_REQUESTED;
    fill[f].issued := sector + 1;
  endif;

  if reserve then
    f := reserver;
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
  endif;

  -- fill output with the data check
  if returning != 0 then
    f := returning;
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
    assert data >= fill[f].minimum "fill returned data older than an eviction before it";
    entries_used := entries_used - sectors_of(fill[f].code);
    fills_returned := f;
    clear_fill(f);
    fill[f].phase := F_DONE;
  endif;

  -- configuration packet
  sweep_busy := false;
  if apply_packet then
    if packet_base != cfg_base then
      assert table_idle() "sweep with a table access in flight";
      for t: tile_t do
        table[t] := 0;
        newest[t] := 0;
      endfor;
      sweep_busy := true;
    endif;
    cfg_base := packet_base;
    packet_waiting := false;
    undefine packet_base;
  endif;

  -- ROP inputs accepted at the end of the cycle
  if rop_eviction >= 1 & rop_eviction <= 4 then
    v := evictions_accepted + 1;
    evictions_accepted := v;
    eviction[v].phase := EV_FITTING;
    eviction[v].tile := (rop_eviction - 1) / 2;
    eviction[v].code := (rop_eviction - 1) % 2 + 1;
    eviction[v].base := cfg_base;
    eviction[v].beat := 0;
    newest[eviction[v].tile] := v;
    written_code[v] := eviction[v].code;
  elsif rop_eviction >= 5 then
    packets_accepted := packets_accepted + 1;
    packet_waiting := true;
    packet_base := rop_eviction = 5 ? cfg_base : 1 - cfg_base;
  endif;

  if rop_fill != 0 then
    f := fills_accepted + 1;
    fills_accepted := f;
    fill[f].phase := F_WAITING;
    fill[f].tile := rop_fill - 1;
    fill[f].base := cfg_base;
    fill[f].minimum := newest[rop_fill - 1];
  endif;
end;
end;

-- End of a run: the flag toggles so that only a stuck state stutters
rule "idle"
  evictions_accepted = EVICTIONS & fills_accepted = FILLS & packets_accepted = PACKETS
  & !packet_waiting & queue_empty() & fills_returned = FILLS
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
    !tile_queued(t) & (forall v: eviction_t do !updating(v) end) -> table[t] = written_code[newest[t]]
  end;
