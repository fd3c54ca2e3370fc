-- Slice size-table pipeline, cycle level

const
  TILES: 2;
  EVICTIONS: 2;
  FILLS: 2;
  PACKETS: 1;
  ENTRIES: 3;
  SECTORS: 2;
  PORTS: 2;
  WRITE_SLOTS: 2;
  READ_SLOTS: 3;
  RESPONSE_SLOTS: 3;

  -- The sweep writes one word a cycle. Two words stand for the 256 of a bank.
  SWEEP_WORDS: 2;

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
  port_t: 0..PORTS-1;
  write_count_t: 0..EVICTIONS*SECTORS;
  credit_t: -EVICTIONS*SECTORS..EVICTIONS*SECTORS;
  sequence_t: 0..EVICTIONS;
  word_index_t: 0..SWEEP_WORDS-1;
  lookup_stage_t: 0..3;

  eviction_phase_t: enum { EV_IDLE, EV_FITTING, EV_QUEUED, EV_WRITING, EV_DRAINING,
                           EV_ACCEPTED, EV_READ, EV_CAPTURED, EV_DONE };
  fill_phase_t: enum { F_IDLE, F_WAITING, F_LOOKUP, F_CODED, F_READING, F_DONE };
  entry_state_t: enum { E_FREE, E_RESERVED, E_REQUESTED, E_HALF, E_FULL };

  word_t: array [tile_t] of code_t;
  port_counts: array [port_t] of write_count_t;

  eviction_record: record
    phase: eviction_phase_t;
    tile: tile_t;
    code: code_t;
    base: base_t;
    beat: beat_t;
    cleared: boolean;
    target: sequence_t;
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
  sweep_left: 0..SWEEP_WORDS;

  -- eviction queue and packer
  eviction: array [eviction_t] of eviction_record;
  pack_count: sequence_t;

  -- write tracker: issued writes and completions, registered at the pins
  write_q: boolean;
  write_port_q: port_t;
  write_last_q: boolean;
  done_pin: array [port_t] of boolean;
  done_q: array [port_t] of boolean;
  tile_writes: port_counts;
  tile_record: array [0..EVICTIONS-1] of port_counts;
  issue_count: sequence_t;
  complete_count: sequence_t;
  loaded: boolean;
  credit: array [port_t] of credit_t;

  -- size table: bank 0 contents and the surface each code belongs to
  table: word_t;
  table_base: array [tile_t] of base_t;

  -- fill request FIFO, sector buffer and outstanding reads
  fill: array [fill_t] of fill_record;
  entry: array [entry_t] of entry_record;
  allocate_pointer: entry_t;
  entries_used: entry_count_t;
  fills_returned: 0..FILLS;
  response_pin_valid: boolean;
  response_pin: sector_response;

  -- switch and L2, writes kept in order per port
  write_count: array [port_t] of 0..WRITE_SLOTS;
  write_slot: array [port_t] of array [0..WRITE_SLOTS-1] of sector_write;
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

function sweep_busy(): boolean;
begin
  return sweep_left > 0;
end;

function input_ready(): boolean;
begin
  return !packet_waiting & !sweep_busy();
end;

-- The two tiles' first sectors go to different L2 ports.
function port_of(base: base_t; tile: tile_t; sector: sector_t): port_t;
begin
  return (base + tile + sector) % PORTS;
end;

function word_of(t: tile_t): word_index_t;
begin
  if SAME_WORD then
    return 0;
  endif;
  return t;
end;

-- Version 0 stands for the codes of a reset or a sweep.
function code_written(v: version_t): boolean;
begin
  return v = 0 | eviction[v].phase = EV_DONE;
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

-- oldest packed eviction whose size update is not yet accepted
function update_requester(): version_t;
begin
  for v: eviction_t do
    if eviction[v].phase = EV_WRITING | eviction[v].phase = EV_DRAINING then
      return v;
    endif;
  endfor;
  return 0;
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
  sweep_left := 0;
  for v: eviction_t do
    clear_eviction(v);
  endfor;
  pack_count := 0;
  write_q := false;
  undefine write_port_q;
  undefine write_last_q;
  for p: port_t do
    done_pin[p] := false;
    done_q[p] := false;
    tile_writes[p] := 0;
    credit[p] := 0;
  endfor;
  undefine tile_record;
  issue_count := 0;
  complete_count := 0;
  loaded := false;
  for t: tile_t do
    table[t] := 0;
    table_base[t] := 0;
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
  for p: port_t do
    write_count[p] := 0;
  endfor;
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
-- handing a tile to the packer, the switch delivering a write to each L2
-- port, a read to L2 or a response beat to the slice, and the ROP taking a
-- fill.
ruleset rop_eviction: 0..6; rop_fill: 0..TILES; fitted: boolean; write_lands_0: boolean;
        write_lands_1: boolean; read_lands: boolean; respond: boolean; fill_taken: boolean do
rule "cycle"
  (rop_eviction != 0 -> input_ready()
     & (rop_eviction <= 4 ? evictions_accepted < EVICTIONS : packets_accepted < PACKETS))
  & (rop_fill != 0 -> input_ready() & fills_accepted < FILLS)
  & (fitted -> oldest(EV_FITTING) != 0)
  & (write_lands_0 -> write_count[0] > 0)
  & (write_lands_1 -> write_count[1] > 0)
  & (read_lands -> read_count > 0 & response_count < RESPONSE_SLOTS)
  & (respond -> response_count > 0 & !sweep_busy())
  & (fill_taken -> returning_fill() != 0)
==>
var
  packer: version_t;
  send_beat: boolean;
  clear_stage: boolean;
  requester: version_t;
  load: boolean;
  complete: boolean;
  lookup_head: 0..FILLS;
  pass_check: boolean;
  lookup_reader: 0..FILLS;
  lookup_read: boolean;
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
  sweep_word: word_index_t;
  lands: boolean;
  landed: sector_write;
  read_request: sector_read;
  beat: sector_response;
  port: port_t;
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

  -- packer: first beat after a cycle with no read of the tile in flight
  packer := packer_eviction();
  send_beat := false;
  clear_stage := false;
  if packer != 0 then
    send_beat := eviction[packer].phase = EV_WRITING | eviction[packer].cleared;
    clear_stage := eviction[packer].phase = EV_QUEUED & !eviction[packer].cleared
      & !read_hit(eviction[packer].tile);
  endif;

  -- write tracker: load the oldest record, complete it on credits
  load := !loaded & complete_count != issue_count;
  complete := loaded & (forall p: port_t do credit[p] >= 0 end);
  requester := update_requester();

  -- queue check into the lookup register
  lookup_head := head_fill();
  pass_check := false;
  if lookup_head != 0 & !sweep_busy() & lookup_register() = 0 then
    pass_check := !queue_hit(fill[lookup_head].tile);
  endif;

  -- size table bank: one read or write a cycle, and a lookup waits while an
  -- update of its word has read it and not yet written it
  update_writer := oldest(EV_CAPTURED);
  update_reader := oldest(EV_ACCEPTED);
  lookup_reader := lookup_register();
  lookup_read := false;
  if lookup_reader != 0 & !sweep_busy() then
    lookup_read := !word_in_update(fill[lookup_reader].tile)
      & (LOOKUP_FIRST | (update_writer = 0 & update_reader = 0));
  endif;
  update_write := update_writer != 0 & !lookup_read;
  update_read := update_reader != 0 & !lookup_read & !update_write;

  accept_update := false;
  if requester != 0 & !sweep_busy() then
    if eviction[requester].target != complete_count then
      if ONE_UPDATE then
        accept_update := forall v: eviction_t do !updating(v) end;
      else
        accept_update := update_reader = 0 | update_read;
      endif;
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

  -- switch and L2, reading memory before this cycle's writes land
  if read_lands then
    read_request := read_slot[0];
    for i: 0..READ_SLOTS-1 do
      if i + 1 < read_count then
        read_slot[i] := read_slot[i+1];
      endif;
    endfor;
    undefine read_slot[read_count-1];
    read_count := read_count - 1;
    data := memory[read_request.base][read_request.tile][read_request.sector];
    assert code_written(data) "sector read before the size code that covers it was written";
    response_slot[response_count].tag := read_request.tag;
    response_slot[response_count].data := data;
    response_slot[response_count].beat := 0;
    response_count := response_count + 1;
  endif;

  -- write tracker registers
  for p: port_t do
    if load then
      credit[p] := credit[p] + (done_q[p] ? 1 : 0) - tile_record[complete_count][p];
    else
      credit[p] := credit[p] + (done_q[p] ? 1 : 0);
    endif;
    done_q[p] := done_pin[p];
    done_pin[p] := false;
  endfor;
  if load then
    loaded := true;
  elsif complete then
    loaded := false;
    undefine tile_record[complete_count];
    complete_count := complete_count + 1;
  endif;
  if write_q then
    tile_writes[write_port_q] := tile_writes[write_port_q] + 1;
    if write_last_q then
      tile_record[issue_count] := tile_writes;
      issue_count := issue_count + 1;
      for p: port_t do
        tile_writes[p] := 0;
      endfor;
    endif;
  endif;
  write_q := false;
  undefine write_port_q;
  undefine write_last_q;

  for p: port_t do
    lands := p = 0 ? write_lands_0 : write_lands_1;
    if lands then
      landed := write_slot[p][0];
      for i: 0..WRITE_SLOTS-1 do
        if i + 1 < write_count[p] then
          write_slot[p][i] := write_slot[p][i+1];
        endif;
      endfor;
      undefine write_slot[p][write_count[p]-1];
      write_count[p] := write_count[p] - 1;
      assert memory[landed.base][landed.tile][landed.sector] <= landed.data "sector overwritten by an older eviction";
      memory[landed.base][landed.tile][landed.sector] := landed.data;
      done_pin[p] := true;
    endif;
  endfor;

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

  -- size table: write, reads, then the lookup and update registers
  if update_write then
    v := update_writer;
    assert forall u: eviction_t do
      u < v -> (eviction[u].phase = EV_DONE | eviction[u].tile != eviction[v].tile)
    end "size code written ahead of an older eviction of its tile";
    for s: sector_t do
      if s < sectors_of(eviction[v].code) then
        assert memory[eviction[v].base][eviction[v].tile][s] >= v
          "size code written before its sectors reached L2";
      endif;
    endfor;
    word := eviction[v].word;
    word[eviction[v].tile] := eviction[v].code;
    for t: tile_t do
      if same_word(t, eviction[v].tile) then
        table[t] := word[t];
      endif;
    endfor;
    table_base[eviction[v].tile] := eviction[v].base;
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
    undefine eviction[requester].target;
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
    assert table_base[fill[f].tile] = fill[f].base "fill looked up a size code of another surface";
    fill[f].code := table_before[fill[f].tile];
    fill[f].lookup_stage := 1;
  endif;
  if pass_check then
    f := lookup_head;
    fill[f].phase := F_LOOKUP;
    fill[f].lookup_stage := 0;
  endif;

  -- packer: one beat a cycle, the link always ready
  if clear_stage then
    eviction[packer].cleared := true;
  endif;
  if send_beat then
    v := packer;
    assert cfg_base = eviction[v].base "sector written under a later configuration";
    if eviction[v].phase = EV_QUEUED then
      eviction[v].target := pack_count;
      pack_count := pack_count + 1;
      undefine eviction[v].cleared;
    endif;
    sector := eviction[v].beat / 2;
    if eviction[v].beat % 2 = 1 then
      port := port_of(cfg_base, eviction[v].tile, sector);
      assert write_count[port] < WRITE_SLOTS "switch write overflow";
      write_slot[port][write_count[port]].base := cfg_base;
      write_slot[port][write_count[port]].tile := eviction[v].tile;
      write_slot[port][write_count[port]].sector := sector;
      write_slot[port][write_count[port]].data := v;
      write_count[port] := write_count[port] + 1;
      write_q := true;
      write_port_q := port;
      write_last_q := eviction[v].beat = 2 * sectors_of(eviction[v].code) - 1;
    endif;
    if eviction[v].beat = 2 * sectors_of(eviction[v].code) - 1 then
      eviction[v].phase := EV_DRAINING;
      undefine eviction[v].beat;
    else
      eviction[v].phase := EV_WRITING;
      eviction[v].beat := eviction[v].beat + 1;
    endif;
  endif;

  if fitted then
    v := oldest(EV_FITTING);
    eviction[v].phase := EV_QUEUED;
    eviction[v].cleared := false;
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

  -- sweep one word a cycle
  if sweep_busy() then
    sweep_word := SWEEP_WORDS - sweep_left;
    for t: tile_t do
      if word_of(t) = sweep_word then
        table[t] := 0;
        table_base[t] := cfg_base;
      endif;
    endfor;
    sweep_left := sweep_left - 1;
  endif;

  -- configuration packet
  if apply_packet then
    if packet_base != cfg_base then
      assert table_idle() "sweep with a table access in flight";
      for t: tile_t do
        newest[t] := 0;
      endfor;
      sweep_left := SWEEP_WORDS;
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
    !tile_queued(t) & !sweep_busy() & (forall v: eviction_t do !updating(v) end)
      -> table[t] = written_code[newest[t]]
  end;
