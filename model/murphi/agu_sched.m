-- Bootes-AGU scheduler pipeline, cycle by cycle

-- One rule is one core clock edge. Every register below holds its value after the edge, and
-- every decision of an edge is taken from the values after the previous edge. Positions,
-- beats and tiles are relative to the head as in the protocol model.

const
  SLICES: 2;
  BANKS: 2;
  LANES: 1;
  TILE: 2;
  RECORDS: 4;
  ISSUE_TILES: 2;
  BEATS: 2;
  BEAT_LIMIT: 4;
  BSN_MOD: 8;
  DEPTH: 2;
  SCALE_QUEUE: 2;
  WINDOW: 2;
  ENTRY_QUEUE: 2;
  STARVE_LIMIT: 3;
  -- cycles the head beat may wait once its tile is closed, 0 to leave it to deadlock detection
  STALL_BOUND: 0;

  -- environment: WRITES 1 lets the NoC write slice 0 on any cycle (bank 0 only when
  -- WRITE_BANKS is 1), READY 1 holds tile_ready high, STREAM 1 puts every block in slice 0
  -- bank 0 and STREAM 2 starts every tile with a block in bank 1 followed by one in bank 0
  WRITES: 0;
  WRITE_BANKS: 2;
  READY: 0;
  STREAM: 0;

  -- planted fault, 0 for the design as specified:
  --  1 the slot mirror counts a slot free one edge early
  --  2 element reads wait for the tile to complete, not for its exponent broadcast
  --  3 a write claims its bank for the issue one edge late
  --  4 no starvation counts
  --  5 the drain window is one beat wider than the beat buffer
  --  6 the slot mirror uses dr_head one edge early
  --  7 scale credits return with the scale
  FAULT: 0;

  TAGS: RECORDS * TILE;
  SPAN: 2 * TAGS;
  TILE_SPAN: SPAN / TILE;
  STALE: TILE_SPAN;
  BEAT_SPAN: 2 * BSN_MOD;
  ELEMENT_STAGES: 5;
  SCALE_STAGES: 4;
  FIFO_AGE: 5;

type
  position_t: 0..SPAN - 1;
  tile_t: 0..TILE_SPAN;
  beat_t: 0..BEAT_SPAN - 1;
  slice_t: 0..SLICES - 1;
  bank_t: 0..BANKS - 1;
  lane_t: 0..LANES - 1;
  record_t: 0..RECORDS - 1;
  slot_t: 0..BEATS - 1;
  table_t: 0..BEAT_LIMIT - 1;
  age_t: 0..FIFO_AGE;

  read_t: record
    valid: boolean;
    position: position_t;
    beat: beat_t;
    bank: bank_t;
  end;

  block_t: record
    position: position_t;
    beat: beat_t;
  end;

  mirror_entry_t: record
    age: age_t;
    beat: beat_t;
  end;

  pending_t: record
    slice: slice_t;
    bank: bank_t;
    last: boolean;
  end;

  entry_t: record
    position: position_t;
    beat: beat_t;
    slice: slice_t;
    bank: bank_t;
  end;

  window_t: array [0..WINDOW - 1] of entry_t;

  tile_record_t: record
    busy: boolean;
    tile: tile_t;
    count: 0..TILE;
    closed: boolean;
    returned: 0..TILE;
    exponent_sent: boolean;
  end;

  beat_entry_t: record
    known: boolean;
    first: position_t;
    mask: 0..LANES;
    complete: boolean;
    tile_end: boolean;
  end;

  lane_entry_t: record
    full: boolean;
    position: position_t;
  end;

  exponent_t: record
    valid: boolean;
    tile: tile_t;
  end;

  write_t: record
    valid: boolean;
    slice: slice_t;
    bank: bank_t;
  end;

  slice_state_t: record
    element: array [0..ELEMENT_STAGES - 1] of read_t;
    scale: array [0..SCALE_STAGES - 1] of read_t;
    scale_queue: array [0..SCALE_QUEUE - 1] of position_t;
    scale_count: 0..SCALE_QUEUE;
    scale_return: read_t;
    table: array [record_t] of exponent_t;
    fifo: array [0..DEPTH - 1] of block_t;
    fifo_count: 0..DEPTH;
    output: read_t;
  end;

var
  -- top: entry queue, expanders, windows
  pending: array [0..ENTRY_QUEUE - 1] of pending_t;
  pending_count: 0..ENTRY_QUEUE;
  lookahead_position: position_t;
  lookahead_window: window_t;
  lookahead_count: 0..WINDOW;
  element_position: position_t;
  element_beat: beat_t;
  element_window: window_t;
  element_count: 0..WINDOW;

  -- top: tile records, credits, slot mirror, exponent register
  records: array [record_t] of tile_record_t;
  credits: array [slice_t] of 0..SCALE_QUEUE;
  mirror: array [slice_t] of array [0..DEPTH - 1] of mirror_entry_t;
  mirror_count: array [slice_t] of 0..DEPTH;
  exponent_register: exponent_t;
  exponent_input: exponent_t;

  -- top: beat table, beat buffer, head
  beat_table: array [table_t] of beat_entry_t;
  lanes: array [slot_t] of array [lane_t] of lane_entry_t;
  head_position: position_t;
  sent_last: boolean;

  -- write path and starvation counts
  write_stage: array [0..2] of write_t;
  write_ready: boolean;
  starve: array [0..1] of 0..STARVE_LIMIT;

  slices: array [slice_t] of slice_state_t;

  -- cycles the head beat has waited since its tile closed
  stall: 0..STALL_BOUND + 1;


-- Helpers

function tile_of(position: position_t): tile_t;
begin
  return position / TILE;
end;

function tag_of(position: position_t): 0..TAGS - 1;
begin
  return position % TAGS;
end;

function next_position(position: position_t; last: boolean): 0..SPAN + TILE;
begin
  if last & (position + 1) % TILE != 0 then
    return position + 1 + TILE - (position + 1) % TILE;
  end;
  return position + 1;
end;

function record_holds(tile: tile_t): boolean;
begin
  if tile >= TILE_SPAN then
    return false;
  end;
  if !records[tile % RECORDS].busy then
    return false;
  end;
  return records[tile % RECORDS].tile = tile;
end;

function oldest_of_slice(window: window_t; count: 0..WINDOW; s: slice_t): 0..WINDOW;
begin
  for i := 0 to WINDOW - 1 do
    if i < count then
      if window[i].slice = s then
        return i;
      end;
    end;
  end;
  return WINDOW;
end;

procedure remove_entry(var window: window_t; var count: 0..WINDOW; index: 0..WINDOW - 1);
begin
  for i := 0 to WINDOW - 1 do
    if i >= index & i + 1 < count then
      window[i] := window[i + 1];
    end;
  end;
  undefine window[count - 1];
  count := count - 1;
end;

-- remove the issued entries, youngest first, so that older indexes stay valid
procedure remove_issued(var window: window_t; var count: 0..WINDOW;
                        issue: array [slice_t] of 0..WINDOW);
begin
  for i := WINDOW - 1 to 0 by -1 do
    if exists s: slice_t do issue[s] = i end then
      remove_entry(window, count, i);
    end;
  end;
end;

procedure clear_read(var r: read_t);
begin
  r.valid := false;
  undefine r.position;
  undefine r.beat;
  undefine r.bank;
end;

procedure add_to_beat(var entry: beat_entry_t; position: position_t; last: boolean);
begin
  if !entry.known then
    entry.known := true;
    entry.first := position;
    entry.mask := 0;
    entry.complete := false;
    entry.tile_end := false;
  else
    assert !entry.complete "beat table entry reused while in flight";
  end;
  entry.mask := entry.mask + 1;
  if last | position % LANES = LANES - 1 then
    entry.complete := true;
    entry.tile_end := last | position % TILE = TILE - 1;
  end;
end;

function claimed(s: slice_t; bank: bank_t): boolean;
begin
  if FAULT = 3 then
    return write_stage[1].valid & write_stage[1].slice = s & write_stage[1].bank = bank;
  end;
  return write_stage[0].valid & write_stage[0].slice = s & write_stage[0].bank = bank;
end;


-- Slice drain decision and the top's mirror of it

function slice_drains(s: slice_t): boolean;
var
  seen: 0..1;
  window: 0..BEATS + 1;
begin
  if slices[s].fifo_count = 0 then
    return false;
  end;
  seen := sent_last ? 1 : 0;
  window := BEATS;
  if FAULT = 5 then
    window := BEATS + 1;
  end;
  return (slices[s].fifo[0].beat + seen) % BSN_MOD < window;
end;

function mirror_drains(s: slice_t): boolean;
var
  seen: 0..1;
  oldest: age_t;
  window: 0..BEATS + 1;
begin
  if mirror_count[s] = 0 then
    return false;
  end;
  seen := sent_last ? 1 : 0;
  if FAULT = 6 then
    seen := 0;
  end;
  oldest := FIFO_AGE;
  if FAULT = 1 then
    oldest := FIFO_AGE - 1;
  end;
  window := BEATS;
  if FAULT = 5 then
    window := BEATS + 1;
  end;
  return mirror[s][0].age >= oldest & (mirror[s][0].beat + seen) % BSN_MOD < window;
end;


-- Issue checks

function element_ready(s: slice_t; drain: boolean; check_claim: boolean): boolean;
var
  index: 0..WINDOW;
  tile: tile_t;
  r: record_t;
begin
  index := oldest_of_slice(element_window, element_count, s);
  if index = WINDOW then
    return false;
  end;
  tile := tile_of(element_window[index].position);
  if tile >= ISSUE_TILES then
    return false;
  end;
  if !record_holds(tile) then
    return false;
  end;
  r := tile % RECORDS;
  if FAULT = 2 then
    if !(records[r].closed & records[r].returned = records[r].count) then
      return false;
    end;
  elsif !records[r].exponent_sent then
    return false;
  end;
  if mirror_count[s] - (drain ? 1 : 0) >= DEPTH then
    return false;
  end;
  if check_claim & claimed(s, element_window[index].bank) then
    return false;
  end;
  return true;
end;

function scale_ready(s: slice_t; check_claim: boolean): boolean;
var
  index: 0..WINDOW;
begin
  index := oldest_of_slice(lookahead_window, lookahead_count, s);
  if index = WINDOW then
    return false;
  end;
  if credits[s] = 0 then
    return false;
  end;
  if check_claim & claimed(s, lookahead_window[index].bank) then
    return false;
  end;
  return true;
end;

function head_beat_full(): boolean;
begin
  if !beat_table[0].known then
    return false;
  end;
  if !beat_table[0].complete then
    return false;
  end;
  for l: lane_t do
    if l < beat_table[0].mask & !lanes[0][l].full then
      return false;
    end;
  end;
  return true;
end;

function lookahead_can_take(): boolean;
begin
  if pending_count = ENTRY_QUEUE | lookahead_count = WINDOW | lookahead_position + TILE >= SPAN then
    return false;
  end;
  if lookahead_position % TILE = 0 then
    return !records[tile_of(lookahead_position) % RECORDS].busy;
  end;
  return true;
end;

function oldest_complete_record(): 0..RECORDS;
begin
  for t := 0 to RECORDS - 1 do
    if records[t].busy then
      if records[t].closed & !records[t].exponent_sent & records[t].returned = records[t].count
      then
        return t;
      end;
    end;
  end;
  return RECORDS;
end;


-- Slice side of one edge

procedure slice_edge(s: slice_t; drain: boolean; element_issue: 0..WINDOW;
                     scale_issue: 0..WINDOW);
var
  tile: tile_t;
  arriving: read_t;
  drained: read_t;
begin
  alias sl: slices[s] do
    -- check that no read meets a write at the SRAM
    if write_stage[2].valid & write_stage[2].slice = s then
      if sl.element[1].valid then
        assert sl.element[1].bank != write_stage[2].bank "element read meets a write";
      end;
      if sl.scale[1].valid then
        assert sl.scale[1].bank != write_stage[2].bank "scale read meets a write";
      end;
    end;

    -- pair the element read with the scale queue head and its tile exponent
    if sl.element[3].valid then
      alias e: sl.element[3] do
        assert sl.scale_count > 0 "element read with the scale queue empty";
        assert tag_of(sl.scale_queue[0]) = tag_of(e.position) "scale queue tag mismatch";
        assert sl.scale_queue[0] = e.position "scale paired with another block";
        tile := tile_of(e.position);
        assert sl.table[tile % RECORDS].valid "element checked before its tile exponent";
        assert sl.table[tile % RECORDS].tile = tile "element checked with another tile's exponent";
      end;
      for i := 0 to SCALE_QUEUE - 1 do
        if i + 1 < sl.scale_count then
          sl.scale_queue[i] := sl.scale_queue[i + 1];
        end;
      end;
      undefine sl.scale_queue[sl.scale_count - 1];
      sl.scale_count := sl.scale_count - 1;
    end;

    -- drain the FIFO head into the output register
    clear_read(drained);
    if drain then
      drained.valid := true;
      drained.position := sl.fifo[0].position;
      drained.beat := sl.fifo[0].beat;
      for i := 0 to DEPTH - 1 do
        if i + 1 < sl.fifo_count then
          sl.fifo[i] := sl.fifo[i + 1];
        end;
      end;
      undefine sl.fifo[sl.fifo_count - 1];
      sl.fifo_count := sl.fifo_count - 1;
    end;

    -- write the rescaled block into the reorder FIFO
    if sl.element[4].valid then
      assert sl.fifo_count < DEPTH "reorder FIFO overflow";
      sl.fifo[sl.fifo_count].position := sl.element[4].position;
      sl.fifo[sl.fifo_count].beat := sl.element[4].beat;
      sl.fifo_count := sl.fifo_count + 1;
    end;

    -- fill the top's lane from the output register
    if sl.output.valid then
      assert sl.output.beat < BEATS "drained block outside the beat buffer";
      alias lane: lanes[sl.output.beat][sl.output.position % LANES] do
        assert !lane.full "lane overwritten before it was sent";
        lane.full := true;
        lane.position := sl.output.position;
      end;
    end;
    sl.output := drained;

    -- scale word into the queue and the return register
    if sl.scale_return.valid then
      assert record_holds(tile_of(sl.scale_return.position)) "scale return for a tile not in flight";
      alias r: records[tile_of(sl.scale_return.position) % RECORDS] do
        assert !r.exponent_sent & r.returned < r.count "scale return not expected";
        r.returned := r.returned + 1;
      end;
      if FAULT = 7 then
        credits[s] := credits[s] + 1;
      end;
    end;
    clear_read(sl.scale_return);
    if sl.scale[3].valid then
      assert sl.scale_count < SCALE_QUEUE "scale queue overflow";
      sl.scale_queue[sl.scale_count] := sl.scale[3].position;
      sl.scale_count := sl.scale_count + 1;
      sl.scale_return.valid := true;
      sl.scale_return.position := sl.scale[3].position;
    end;

    -- exponent table write from the slice input register
    if exponent_input.valid then
      for i := 0 to SCALE_QUEUE - 1 do
        if i < sl.scale_count then
          if tile_of(sl.scale_queue[i]) % RECORDS = exponent_input.tile % RECORDS
             & tile_of(sl.scale_queue[i]) != exponent_input.tile then
            error "tile exponent overwritten while its blocks wait";
          end;
        end;
      end;
      sl.table[exponent_input.tile % RECORDS] := exponent_input;
    end;

    -- advance the read pipelines
    for k := ELEMENT_STAGES - 1 to 1 by -1 do
      sl.element[k] := sl.element[k - 1];
      if k >= 2 then
        undefine sl.element[k].bank;
      end;
    end;
    clear_read(sl.element[0]);
    if element_issue < WINDOW then
      sl.element[0].valid := true;
      sl.element[0].position := element_window[element_issue].position;
      sl.element[0].beat := element_window[element_issue].beat;
      sl.element[0].bank := element_window[element_issue].bank;
    end;
    for k := SCALE_STAGES - 1 to 1 by -1 do
      sl.scale[k] := sl.scale[k - 1];
      if k >= 2 then
        undefine sl.scale[k].bank;
      end;
    end;
    clear_read(sl.scale[0]);
    if scale_issue < WINDOW then
      sl.scale[0].valid := true;
      sl.scale[0].position := lookahead_window[scale_issue].position;
      sl.scale[0].bank := lookahead_window[scale_issue].bank;
    end;
  end;
end;


-- Shifts after a beat, and after a tile, leave the head at zero

procedure shift_read_beat(var r: read_t);
begin
  if r.valid & !isundefined(r.beat) then
    assert r.beat > 0 "block of a sent beat still in flight";
    r.beat := r.beat - 1;
  end;
end;

procedure shift_beats();
begin
  for i := 0 to WINDOW - 1 do
    if i < element_count then
      assert element_window[i].beat > 0 "block of a sent beat still in the window";
      element_window[i].beat := element_window[i].beat - 1;
    end;
  end;
  element_beat := element_beat - 1;
  for s: slice_t do
    alias sl: slices[s] do
      for k := 0 to ELEMENT_STAGES - 1 do
        shift_read_beat(sl.element[k]);
      end;
      for i := 0 to DEPTH - 1 do
        if i < sl.fifo_count then
          assert sl.fifo[i].beat > 0 "block of a sent beat still in a slice";
          sl.fifo[i].beat := sl.fifo[i].beat - 1;
        end;
      end;
      shift_read_beat(sl.output);
    end;
    for i := 0 to DEPTH - 1 do
      if i < mirror_count[s] then
        mirror[s][i].beat := mirror[s][i].beat - 1;
      end;
    end;
  end;
  for t := 0 to BEAT_LIMIT - 1 do
    if t + 1 < BEAT_LIMIT then
      beat_table[t] := beat_table[t + 1];
    else
      beat_table[t].known := false;
      undefine beat_table[t].first;
      undefine beat_table[t].mask;
      undefine beat_table[t].complete;
      undefine beat_table[t].tile_end;
    end;
  end;
  for k := 0 to BEATS - 1 do
    for l: lane_t do
      if k + 1 < BEATS then
        lanes[k][l] := lanes[k + 1][l];
      else
        lanes[k][l].full := false;
        undefine lanes[k][l].position;
      end;
    end;
  end;
end;

procedure shift_position(var position: position_t);
begin
  assert position >= TILE "block of a sent tile still in flight";
  position := position - TILE;
end;

procedure shift_read_position(var r: read_t);
begin
  if r.valid then
    shift_position(r.position);
  end;
end;

procedure shift_exponent(var e: exponent_t);
begin
  if e.valid then
    if e.tile = 0 | e.tile = STALE then
      e.tile := STALE;
    else
      e.tile := e.tile - 1;
    end;
  end;
end;

procedure shift_tile();
var
  spare: tile_record_t;
  spare_entry: exponent_t;
begin
  for i := 0 to WINDOW - 1 do
    if i < lookahead_count then
      shift_position(lookahead_window[i].position);
    end;
    if i < element_count then
      shift_position(element_window[i].position);
    end;
  end;
  shift_position(lookahead_position);
  shift_position(element_position);
  for t: table_t do
    if beat_table[t].known then
      shift_position(beat_table[t].first);
    end;
  end;
  for k: slot_t do
    for l: lane_t do
      if lanes[k][l].full then
        shift_position(lanes[k][l].position);
      end;
    end;
  end;

  spare := records[0];
  for r := 0 to RECORDS - 1 do
    if r + 1 < RECORDS then
      records[r] := records[r + 1];
    else
      records[r] := spare;
    end;
    if records[r].busy then
      assert records[r].tile > 0 "record of a sent tile still busy";
      records[r].tile := records[r].tile - 1;
    end;
  end;
  shift_exponent(exponent_register);
  shift_exponent(exponent_input);

  for s: slice_t do
    alias sl: slices[s] do
      for k := 0 to ELEMENT_STAGES - 1 do
        shift_read_position(sl.element[k]);
      end;
      for k := 0 to SCALE_STAGES - 1 do
        shift_read_position(sl.scale[k]);
      end;
      shift_read_position(sl.scale_return);
      shift_read_position(sl.output);
      for i := 0 to SCALE_QUEUE - 1 do
        if i < sl.scale_count then
          shift_position(sl.scale_queue[i]);
        end;
      end;
      for i := 0 to DEPTH - 1 do
        if i < sl.fifo_count then
          shift_position(sl.fifo[i].position);
        end;
      end;
      spare_entry := sl.table[0];
      for r := 0 to RECORDS - 1 do
        if r + 1 < RECORDS then
          sl.table[r] := sl.table[r + 1];
        else
          sl.table[r] := spare_entry;
        end;
        shift_exponent(sl.table[r]);
      end;
    end;
  end;
end;


-- One core clock edge

ruleset offer: 0..SLICES * BANKS * 2; ready: boolean; write: 0..BANKS do
  rule "edge"
    (offer = 0 | lookahead_can_take())
    & (offer = 0 | (offer - 1) / (BANKS * 2) = 0 | (offer - 1) / 2 % BANKS = 0)
    & (offer = 0 | WRITES = 1 | STREAM != 0 | (offer - 1) / 2 % BANKS = 0)
    & (offer = 0 | STREAM = 0 | (offer - 1) / (BANKS * 2) = 0)
    & (offer = 0 | STREAM != 1 | (offer - 1) / 2 % BANKS = 0)
    & (offer = 0 | STREAM != 2
       | (offer - 1) / 2 % BANKS = (lookahead_position % TILE = 0 ? 1 : 0))
    & write <= WRITE_BANKS
    & (ready | (READY = 0 & head_beat_full()))
    & (write = 0 | (WRITES = 1 & write_ready))
  ==>
  var
    drain: array [slice_t] of boolean;
    element_issue: array [slice_t] of 0..WINDOW;
    scale_issue: array [slice_t] of 0..WINDOW;
    send: boolean;
    broadcast: 0..RECORDS;
    element_emit: boolean;
    hold: boolean;
    in_flight: boolean;
    oldest: entry_t;
    tile_end: boolean;
    new_slice: slice_t;
    new_bank: bank_t;
    new_last: boolean;
    tile: tile_t;
  begin
    -- decide from the registers of the previous edge
    for s: slice_t do
      drain[s] := slice_drains(s);
      assert drain[s] = mirror_drains(s) "slot mirror disagrees with the slice";
      element_issue[s] := WINDOW;
      if element_ready(s, drain[s], true) then
        element_issue[s] := oldest_of_slice(element_window, element_count, s);
      end;
      scale_issue[s] := WINDOW;
      if scale_ready(s, true) then
        scale_issue[s] := oldest_of_slice(lookahead_window, lookahead_count, s);
      end;
    end;
    send := head_beat_full() & ready;
    broadcast := oldest_complete_record();
    element_emit := pending_count > 0 & element_count < WINDOW & element_beat < BEAT_LIMIT;
    in_flight := false;
    if records[0].busy then
      in_flight := records[0].closed;
    end;

    -- starvation counts: oldest block kept only by a write claim
    hold := false;
    if element_count > 0 then
      oldest := element_window[0];
      if element_issue[oldest.slice] = 0 then
        starve[0] := 0;
      elsif element_ready(oldest.slice, drain[oldest.slice], false) then
        starve[0] := starve[0] + 1;
      end;
    else
      starve[0] := 0;
    end;
    if lookahead_count > 0 then
      oldest := lookahead_window[0];
      if scale_issue[oldest.slice] = 0 then
        starve[1] := 0;
      elsif scale_ready(oldest.slice, false) then
        starve[1] := starve[1] + 1;
      end;
    else
      starve[1] := 0;
    end;
    for k := 0 to 1 do
      if starve[k] = STARVE_LIMIT then
        starve[k] := 0;
        hold := FAULT != 4;
      end;
    end;

    -- slices
    for s: slice_t do
      slice_edge(s, drain[s], element_issue[s], scale_issue[s]);
    end;

    -- slot mirror
    for s: slice_t do
      if drain[s] then
        for i := 0 to DEPTH - 1 do
          if i + 1 < mirror_count[s] then
            mirror[s][i] := mirror[s][i + 1];
          end;
        end;
        undefine mirror[s][mirror_count[s] - 1];
        mirror_count[s] := mirror_count[s] - 1;
      end;
      for i := 0 to DEPTH - 1 do
        if i < mirror_count[s] & mirror[s][i].age < FIFO_AGE then
          mirror[s][i].age := mirror[s][i].age + 1;
        end;
      end;
      if element_issue[s] < WINDOW then
        assert mirror_count[s] < DEPTH "slot mirror overflow";
        mirror[s][mirror_count[s]].age := 0;
        mirror[s][mirror_count[s]].beat := element_window[element_issue[s]].beat;
        mirror_count[s] := mirror_count[s] + 1;
      end;
    end;

    -- issue: remove from the windows, move credits
    for s: slice_t do
      if element_issue[s] < WINDOW then
        if FAULT != 7 then
          credits[s] := credits[s] + 1;
        end;
      end;
      if scale_issue[s] < WINDOW then
        credits[s] := credits[s] - 1;
      end;
    end;
    remove_issued(element_window, element_count, element_issue);
    remove_issued(lookahead_window, lookahead_count, scale_issue);

    -- exponent broadcast register and the slices' input register
    exponent_input := exponent_register;
    exponent_register.valid := false;
    undefine exponent_register.tile;
    if broadcast < RECORDS then
      exponent_register.valid := true;
      exponent_register.tile := records[broadcast].tile;
      records[broadcast].exponent_sent := true;
    end;

    -- element expander
    if element_emit then
      element_window[element_count].position := element_position;
      element_window[element_count].beat := element_beat;
      element_window[element_count].slice := pending[0].slice;
      element_window[element_count].bank := pending[0].bank;
      element_count := element_count + 1;
      new_last := pending[0].last;
      for i := 0 to ENTRY_QUEUE - 1 do
        if i + 1 < pending_count then
          pending[i] := pending[i + 1];
        end;
      end;
      undefine pending[pending_count - 1];
      pending_count := pending_count - 1;
      add_to_beat(beat_table[element_beat], element_position, new_last);
      if beat_table[element_beat].complete then
        element_beat := element_beat + 1;
      end;
      element_position := next_position(element_position, new_last);
    end;

    -- token entry and lookahead expander
    if offer > 0 then
      new_slice := (offer - 1) / (BANKS * 2);
      new_bank := (offer - 1) / 2 % BANKS;
      new_last := (offer - 1) % 2 = 1;
      tile := tile_of(lookahead_position);
      if lookahead_position % TILE = 0 then
        assert lookahead_position - head_position < TAGS "tag reused while in flight";
        alias r: records[tile % RECORDS] do
          r.busy := true;
          r.tile := tile;
          r.count := 0;
          r.closed := false;
          r.returned := 0;
          r.exponent_sent := false;
        end;
      end;
      alias r: records[tile % RECORDS] do
        r.count := r.count + 1;
        if new_last | lookahead_position % TILE = TILE - 1 then
          r.closed := true;
        end;
      end;
      lookahead_window[lookahead_count].position := lookahead_position;
      lookahead_window[lookahead_count].slice := new_slice;
      lookahead_window[lookahead_count].bank := new_bank;
      undefine lookahead_window[lookahead_count].beat;
      lookahead_count := lookahead_count + 1;
      pending[pending_count].slice := new_slice;
      pending[pending_count].bank := new_bank;
      pending[pending_count].last := new_last;
      pending_count := pending_count + 1;
      lookahead_position := next_position(lookahead_position, new_last);
    end;

    -- NoC write path: acceptance, broadcast and slice input registers
    write_stage[2] := write_stage[1];
    write_stage[1] := write_stage[0];
    write_stage[0].valid := write > 0;
    if write > 0 then
      write_stage[0].slice := 0;
      write_stage[0].bank := write - 1;
    else
      undefine write_stage[0].slice;
      undefine write_stage[0].bank;
    end;
    write_ready := !hold;

    -- ghost: the head beat must not wait without end once its tile is closed
    if STALL_BOUND = 0 | send | !in_flight | (head_beat_full() & !ready) then
      stall := 0;
    else
      stall := stall + 1;
      assert stall <= STALL_BOUND "head beat waits past the stall bound";
    end;

    -- output beat
    sent_last := send;
    if send then
      alias b: beat_table[0] do
        assert b.first = head_position "beat out of stream order";
        for l: lane_t do
          if l < b.mask then
            assert lanes[0][l].position = b.first + l "lane holds another block";
          else
            assert !lanes[0][l].full "block in a masked lane";
          end;
        end;
        tile_end := b.tile_end;
        head_position := b.first + b.mask;
      end;
      if tile_end then
        assert record_holds(0) "tile end without its record";
        assert records[0].exponent_sent "tile sent before its exponent";
        alias r: records[0] do
          r.busy := false;
          undefine r.tile;
          undefine r.count;
          undefine r.returned;
          undefine r.closed;
          undefine r.exponent_sent;
        end;
        head_position := 0;
      end;
      shift_beats();
      if tile_end then
        shift_tile();
      end;
    end;
  end;
end;


startstate
begin
  undefine pending;
  pending_count := 0;
  lookahead_position := 0;
  undefine lookahead_window;
  lookahead_count := 0;
  element_position := 0;
  element_beat := 0;
  undefine element_window;
  element_count := 0;
  for r: record_t do
    records[r].busy := false;
    undefine records[r].tile;
    undefine records[r].count;
    undefine records[r].closed;
    undefine records[r].returned;
    undefine records[r].exponent_sent;
  end;
  for s: slice_t do
    credits[s] := SCALE_QUEUE;
    undefine mirror[s];
    mirror_count[s] := 0;
    alias sl: slices[s] do
      for k := 0 to ELEMENT_STAGES - 1 do
        clear_read(sl.element[k]);
      end;
      for k := 0 to SCALE_STAGES - 1 do
        clear_read(sl.scale[k]);
      end;
      undefine sl.scale_queue;
      sl.scale_count := 0;
      clear_read(sl.scale_return);
      for r: record_t do
        sl.table[r].valid := false;
        undefine sl.table[r].tile;
      end;
      undefine sl.fifo;
      sl.fifo_count := 0;
      clear_read(sl.output);
    end;
  end;
  exponent_register.valid := false;
  undefine exponent_register.tile;
  exponent_input.valid := false;
  undefine exponent_input.tile;
  for t: table_t do
    beat_table[t].known := false;
    undefine beat_table[t].first;
    undefine beat_table[t].mask;
    undefine beat_table[t].complete;
    undefine beat_table[t].tile_end;
  end;
  for k: slot_t do
    for l: lane_t do
      lanes[k][l].full := false;
      undefine lanes[k][l].position;
    end;
  end;
  head_position := 0;
  sent_last := false;
  for k := 0 to 2 do
    write_stage[k].valid := false;
    undefine write_stage[k].slice;
    undefine write_stage[k].bank;
  end;
  write_ready := true;
  starve[0] := 0;
  starve[1] := 0;
  stall := 0;
end;


invariant "scale credits agree with the queue and the reads in flight"
  FAULT = 7 |
  forall s: slice_t do
    credits[s] + slices[s].scale_count
      + (slices[s].scale[0].valid ? 1 : 0) + (slices[s].scale[1].valid ? 1 : 0)
      + (slices[s].scale[2].valid ? 1 : 0) + (slices[s].scale[3].valid ? 1 : 0)
    = SCALE_QUEUE
      + (slices[s].element[0].valid ? 1 : 0) + (slices[s].element[1].valid ? 1 : 0)
      + (slices[s].element[2].valid ? 1 : 0) + (slices[s].element[3].valid ? 1 : 0)
  end;
