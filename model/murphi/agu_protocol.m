-- Bootes-AGU top and slice message protocol

-- Positions, beats and tiles are kept relative to the head: every beat sent shifts the
-- beat numbers down by one and every tile sent shifts positions down by TILE. The design's
-- tags, BSNs and tile indexes are taken modulo their widths from these relative numbers,
-- which gives the same equalities because every shift is a multiple of the tile size.

const
  SLICES: 2;
  LANES: 2;
  TILE: 4;
  RECORDS: 4;
  ISSUE_TILES: 2;
  BEATS: 2;
  BEAT_LIMIT: 4;
  BSN_MOD: 8;
  DEPTH: 2;
  SCALE_QUEUE: 4;
  WINDOW: 2;
  ENTRY_QUEUE: 2;
  RETURNS: 1;

  -- planted fault, 0 for the design as specified:
  --  1 one expander feeds both windows
  --  2 the lookahead starts a tile whose record is in use
  --  3 element reads issue out of order in a slice, scales found by search
  --  4 the element expander ignores the beat limit
  --  5 the scale queue holds one block less than a tile
  --  6 element reads issue before the tile exponent is sent
  --  7 scale credits return with the scale instead of at the element read
  --  8 element reads issue out of order in a slice
  --  9 the slice's drain window is one beat wider than the beat buffer
  FAULT: 0;

  TAGS: RECORDS * TILE;
  SPAN: 2 * TAGS;
  TILE_SPAN: SPAN / TILE;
  STALE: TILE_SPAN;
  BEAT_SPAN: 2 * BSN_MOD;

type
  position_t: 0..SPAN - 1;
  tile_t: 0..TILE_SPAN;
  beat_t: 0..BEAT_SPAN - 1;
  slice_t: scalarset(SLICES);
  lane_t: 0..LANES - 1;
  record_t: 0..RECORDS - 1;
  slot_t: 0..BEATS - 1;
  table_t: 0..BEAT_LIMIT - 1;

  block_t: record
    position: position_t;
    beat: beat_t;
  end;

  pending_t: record
    slice: slice_t;
    last: boolean;
  end;

  entry_t: record
    position: position_t;
    beat: beat_t;
    slice: slice_t;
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

  slice_state_t: record
    scale_queue: array [0..SCALE_QUEUE - 1] of position_t;
    scale_count: 0..SCALE_QUEUE;
    exponent_valid: array [record_t] of boolean;
    exponent_tile: array [record_t] of tile_t;
    fifo: array [0..DEPTH - 1] of block_t;
    fifo_count: 0..DEPTH;
    head_late: boolean;
    returns: array [0..RETURNS - 1] of position_t;
    return_count: 0..RETURNS;
  end;

var
  -- entry queue between the two expanders, one block per entry
  pending: array [0..ENTRY_QUEUE - 1] of pending_t;
  pending_count: 0..ENTRY_QUEUE;

  lookahead_position: position_t;
  lookahead_window: window_t;
  lookahead_count: 0..WINDOW;

  element_position: position_t;
  element_beat: beat_t;
  element_window: window_t;
  element_count: 0..WINDOW;

  records: array [record_t] of tile_record_t;
  credits: array [slice_t] of 0..SCALE_QUEUE;
  slots: array [slice_t] of 0..DEPTH;

  beat_table: array [table_t] of beat_entry_t;
  lanes: array [slot_t] of array [lane_t] of lane_entry_t;
  head_position: position_t;

  slices: array [slice_t] of slice_state_t;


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
  if !records[tile % RECORDS].busy then
    return false;
  end;
  return records[tile % RECORDS].tile = tile;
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


-- Slice side of each message

procedure scale_read_arrives(s: slice_t; position: position_t);
begin
  alias sl: slices[s] do
    assert sl.scale_count < SCALE_QUEUE "scale read with the scale queue full";
    assert sl.return_count < RETURNS "scale return register busy";
    sl.scale_queue[sl.scale_count] := position;
    sl.scale_count := sl.scale_count + 1;
    sl.returns[sl.return_count] := position;
    sl.return_count := sl.return_count + 1;
  end;
end;

procedure element_read_arrives(s: slice_t; position: position_t; beat: beat_t);
var
  tile: tile_t;
  found: 0..SCALE_QUEUE;
begin
  alias sl: slices[s] do
    assert sl.scale_count > 0 "element read with the scale queue empty";
    found := 0;
    if FAULT = 3 then
      -- the fault pairs by searching the queue, so that only the slot loop can fail
      found := SCALE_QUEUE;
      for i := 0 to SCALE_QUEUE - 1 do
        if i < sl.scale_count & found = SCALE_QUEUE then
          if sl.scale_queue[i] = position then
            found := i;
          end;
        end;
      end;
      assert found < SCALE_QUEUE "element read without its scale";
    end;
    assert tag_of(sl.scale_queue[found]) = tag_of(position) "scale queue tag mismatch";
    assert sl.scale_queue[found] = position "scale paired with another block";
    tile := tile_of(position);
    assert sl.exponent_valid[tile % RECORDS] "element read before its tile exponent";
    assert sl.exponent_tile[tile % RECORDS] = tile "element read with another tile's exponent";
    assert sl.fifo_count < DEPTH "element read with the reorder FIFO full";
    for i := 0 to SCALE_QUEUE - 1 do
      if i >= found & i + 1 < sl.scale_count then
        sl.scale_queue[i] := sl.scale_queue[i + 1];
      end;
    end;
    undefine sl.scale_queue[sl.scale_count - 1];
    sl.scale_count := sl.scale_count - 1;
    sl.fifo[sl.fifo_count].position := position;
    sl.fifo[sl.fifo_count].beat := beat;
    sl.fifo_count := sl.fifo_count + 1;
  end;
end;

procedure exponent_arrives(s: slice_t; tile: tile_t);
begin
  alias sl: slices[s] do
    for i := 0 to SCALE_QUEUE - 1 do
      if i < sl.scale_count then
        if tile_of(sl.scale_queue[i]) % RECORDS = tile % RECORDS
           & tile_of(sl.scale_queue[i]) != tile then
          error "tile exponent overwritten while its blocks wait";
        end;
      end;
    end;
    sl.exponent_valid[tile % RECORDS] := true;
    sl.exponent_tile[tile % RECORDS] := tile;
  end;
end;


-- Token input and lookahead expander

ruleset s: slice_t; last: boolean do
  rule "lookahead expands a block"
    pending_count < ENTRY_QUEUE & lookahead_count < WINDOW
    & lookahead_position + TILE < SPAN
    & (FAULT != 1 | (element_count < WINDOW & element_beat < BEAT_LIMIT))
    & (lookahead_position % TILE != 0 | !records[tile_of(lookahead_position) % RECORDS].busy
       | FAULT = 2)
  ==>
  var
    tile: tile_t;
  begin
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
      if last | lookahead_position % TILE = TILE - 1 then
        r.closed := true;
      end;
    end;
    lookahead_window[lookahead_count].position := lookahead_position;
    lookahead_window[lookahead_count].slice := s;
    undefine lookahead_window[lookahead_count].beat;
    lookahead_count := lookahead_count + 1;

    if FAULT = 1 then
      -- one expander feeds both windows
      element_window[element_count].position := lookahead_position;
      element_window[element_count].slice := s;
      element_window[element_count].beat := element_beat;
      element_count := element_count + 1;
      add_to_beat(beat_table[element_beat], lookahead_position, last);
      if beat_table[element_beat].complete then
        element_beat := element_beat + 1;
      end;
    else
      pending[pending_count].slice := s;
      pending[pending_count].last := last;
      pending_count := pending_count + 1;
    end;
    lookahead_position := next_position(lookahead_position, last);
  end;
end;


-- Element expander

rule "element expander emits a block"
  FAULT != 1 & pending_count > 0 & element_count < WINDOW
  & (element_beat < BEAT_LIMIT | FAULT = 4)
==>
var
  last: boolean;
begin
  last := pending[0].last;
  element_window[element_count].position := element_position;
  element_window[element_count].slice := pending[0].slice;
  element_window[element_count].beat := element_beat;
  element_count := element_count + 1;
  for i := 0 to ENTRY_QUEUE - 1 do
    if i + 1 < pending_count then
      pending[i] := pending[i + 1];
    end;
  end;
  undefine pending[pending_count - 1];
  pending_count := pending_count - 1;

  add_to_beat(beat_table[element_beat % BEAT_LIMIT], element_position, last);
  if beat_table[element_beat % BEAT_LIMIT].complete then
    element_beat := element_beat + 1;
  end;
  element_position := next_position(element_position, last);
end;


-- Scale lookahead issue, oldest first in each slice

ruleset s: slice_t do
  rule "scale read issues"
    oldest_of_slice(lookahead_window, lookahead_count, s) < WINDOW
    & credits[s] > 0 & slices[s].return_count < RETURNS
  ==>
  var
    index: 0..WINDOW - 1;
  begin
    index := oldest_of_slice(lookahead_window, lookahead_count, s);
    scale_read_arrives(s, lookahead_window[index].position);
    credits[s] := credits[s] - 1;
    remove_entry(lookahead_window, lookahead_count, index);
  end;
end;


-- Element issue, strictly oldest first in each slice

function element_candidate(s: slice_t; index: 0..WINDOW - 1): boolean;
var
  tile: tile_t;
begin
  if index >= element_count then
    return false;
  end;
  if element_window[index].slice != s then
    return false;
  end;
  if FAULT != 3 & FAULT != 8 & index != oldest_of_slice(element_window, element_count, s) then
    return false;
  end;
  tile := tile_of(element_window[index].position);
  if tile >= ISSUE_TILES then
    return false;
  end;
  if !record_holds(tile) then
    return false;
  end;
  return (records[tile % RECORDS].exponent_sent | FAULT = 6) & slots[s] < DEPTH;
end;

ruleset s: slice_t; index: 0..WINDOW - 1 do
  rule "element read issues"
    element_candidate(s, index)
  ==>
  begin
    element_read_arrives(s, element_window[index].position, element_window[index].beat);
    slots[s] := slots[s] + 1;
    if FAULT != 7 then
      credits[s] := credits[s] + 1;
    end;
    remove_entry(element_window, element_count, index);
  end;
end;


-- Reducer broadcasts a complete tile

ruleset r: record_t do
  rule "tile exponent broadcast"
    records[r].busy
    & (records[r].closed & !records[r].exponent_sent & records[r].returned = records[r].count)
  ==>
  begin
    for s: slice_t do
      exponent_arrives(s, records[r].tile);
    end;
    records[r].exponent_sent := true;
  end;
end;


-- Top takes a scale return

ruleset s: slice_t do
  rule "reducer takes a scale"
    slices[s].return_count > 0
  ==>
  var
    position: position_t;
  begin
    position := slices[s].returns[0];
    for i := 0 to RETURNS - 1 do
      if i + 1 < slices[s].return_count then
        slices[s].returns[i] := slices[s].returns[i + 1];
      end;
    end;
    undefine slices[s].returns[slices[s].return_count - 1];
    slices[s].return_count := slices[s].return_count - 1;
    assert record_holds(tile_of(position)) "scale return for a tile not in flight";
    alias r: records[tile_of(position) % RECORDS] do
      assert !r.exponent_sent & r.returned < r.count "scale return not expected";
      r.returned := r.returned + 1;
    end;
    if FAULT = 7 then
      credits[s] := credits[s] + 1;
    end;
  end;
end;


-- Slice samples dr_head

ruleset s: slice_t do
  rule "slice samples dr_head"
    slices[s].head_late
  ==>
  begin
    slices[s].head_late := false;
  end;
end;


-- Slice drains its FIFO head into the top's lane; the slot mirror frees the slot with it

ruleset s: slice_t do
  rule "slice drains a block"
    slices[s].fifo_count > 0
    & (slices[s].fifo[0].beat + (slices[s].head_late ? 1 : 0)) % BSN_MOD
      < BEATS + (FAULT = 9 ? 1 : 0)
  ==>
  var
    beat: beat_t;
    lane: lane_t;
  begin
    alias sl: slices[s] do
        beat := sl.fifo[0].beat;
        lane := sl.fifo[0].position % LANES;
        assert beat < BEATS "drained block outside the beat buffer";
        assert !lanes[beat][lane].full "lane overwritten before it was sent";
        lanes[beat][lane].full := true;
        lanes[beat][lane].position := sl.fifo[0].position;
        for i := 0 to DEPTH - 1 do
          if i + 1 < sl.fifo_count then
            sl.fifo[i] := sl.fifo[i + 1];
          end;
        end;
        undefine sl.fifo[sl.fifo_count - 1];
        sl.fifo_count := sl.fifo_count - 1;
        slots[s] := slots[s] - 1;
    end;
  end;
end;


-- Output beat, whenever tile_ready is high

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
    for i := 0 to DEPTH - 1 do
      if i < slices[s].fifo_count then
        assert slices[s].fifo[i].beat > 0 "block of a sent beat still in a slice";
        slices[s].fifo[i].beat := slices[s].fifo[i].beat - 1;
      end;
    end;
    slices[s].head_late := true;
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

procedure shift_tile();
var
  spare: tile_record_t;
  spare_valid: boolean;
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

  for s: slice_t do
    alias sl: slices[s] do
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
      for i := 0 to RETURNS - 1 do
        if i < sl.return_count then
          shift_position(sl.returns[i]);
        end;
      end;
      -- the sent tile's exponent stays behind as a stale entry
      spare_valid := sl.exponent_valid[0];
      for r := 0 to RECORDS - 1 do
        if r + 1 < RECORDS then
          sl.exponent_valid[r] := sl.exponent_valid[r + 1];
          if sl.exponent_valid[r + 1] then
            if sl.exponent_tile[r + 1] = STALE then
              sl.exponent_tile[r] := STALE;
            else
              sl.exponent_tile[r] := sl.exponent_tile[r + 1] - 1;
            end;
          else
            undefine sl.exponent_tile[r];
          end;
        else
          sl.exponent_valid[r] := spare_valid;
          if spare_valid then
            sl.exponent_tile[r] := STALE;
          else
            undefine sl.exponent_tile[r];
          end;
        end;
      end;
    end;
  end;
end;

rule "beat sent"
  head_beat_full() & forall s: slice_t do !slices[s].head_late end
==>
var
  tile_end: boolean;
begin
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
    if FAULT = 5 then
      credits[s] := TILE - 1;
    end;
    slots[s] := 0;
    undefine slices[s].scale_queue;
    slices[s].scale_count := 0;
    for r: record_t do
      slices[s].exponent_valid[r] := false;
      undefine slices[s].exponent_tile[r];
    end;
    undefine slices[s].fifo;
    slices[s].fifo_count := 0;
    slices[s].head_late := false;
    undefine slices[s].returns;
    slices[s].return_count := 0;
  end;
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
end;


-- Credits count the free scale queue entries, slots the blocks issued and not drained
invariant "scale credits agree with the scale queue"
  FAULT = 5 | FAULT = 7 |
  forall s: slice_t do credits[s] + slices[s].scale_count = SCALE_QUEUE end;

invariant "slot mirror agrees with the slice"
  forall s: slice_t do slots[s] = slices[s].fifo_count end;
