-- Bael-NPU write-back messages

-- Variants
-- VARIANT 0 is the scheduler as specified, with layer-1 results held while
-- a write-back job is due or running. Make builds the others to show that
-- each check fires: 1 writes the row cache before reading its corner, 2
-- never holds the results, 3 lets a stop free the tile buffer of the tile in
-- flight, 4 holds the layer-2 write-back until the next tile starts, 5 holds
-- the results only while the write-back unit runs a job.
const
  VARIANT : 0;

-- Sizes
-- A tag is the age of the tile whose pixels a word holds: 0 is the tile that
-- the input began last. Every tile that begins ages all tags by one, so the
-- state does not depend on a running tile number.
const
  GROUPS : 2;
  WIDTH_MAX : 2;
  FETCH_DEPTH : 4;
  REPORT_DEPTH : 2;
  READER_AGE_MAX : 5;
  OLD_TAG : 9;
  ZERO_TAG : 10;
  NO_SLOT : 2;

-- Types
type
  Tag : 0..ZERO_TAG;
  Buffer : 0..1;
  Slot : 0..1;
  SlotOrNone : 0..NO_SLOT;
  Column : 0..WIDTH_MAX - 1;
  Width : 1..WIDTH_MAX;
  Layer : 1..2;
  Group : 0..GROUPS - 1;
  Count : 0..GROUPS;

  -- tile buffer and result buffer: word read by every group, edge word
  Half : enum { BODY, EDGE };
  -- row cache: columns 0 to 13, corner columns 14 and 15
  Span : enum { MIDDLE, CORNER };
  -- column cache: rows -2 and -1, rows 0 to 15
  Band : enum { TOP, SIDE };

  Tile : record
    tag : Tag;
    column : Column;
    first_row : boolean;
    width : Width;
    buffer : Buffer;
  end;

  BufferState : enum { FREE, STARTED };
  WritebackState : enum { WB_WAITING, WB_RUNNING, WB_DONE };

  Entry : record
    active : boolean;
    tile : Tile;
    issued : array [Layer] of Count;
    done : array [Layer] of Count;
    results : Count;
    writeback : array [Layer] of WritebackState;
  end;

  JobState : enum { JOB_IDLE, JOB_READING, JOB_WRITING };

  Job : record
    state : JobState;
    slot : Slot;
    corner : Tag;
  end;

  Completion : record
    slot : Slot;
    layer : Layer;
    group : Group;
  end;

  Report : record
    slot : Slot;
    layer : Layer;
  end;

-- Memories
var
  tile_buffer : array [Buffer] of array [Half] of Tag;
  result_buffer : array [Half] of Tag;
  row_cache : array [Layer] of array [Column] of array [Span] of Tag;
  column_cache : array [Layer] of array [Band] of Tag;

-- Input unit
var
  run : boolean;
  input_waiting : boolean;
  input_owned : array [Buffer] of boolean;
  input_filling : boolean;
  input_tile : Tile;
  next_column : Column;
  next_first_row : boolean;
  frame_width : Width;

-- Links
-- Every link between two units keeps its order, as the hardware does. The
-- write-back start links carry a slot number, or NO_SLOT when empty.
var
  tile_full : array [0..1] of Tile;
  tile_full_count : 0..2;
  buffer_free : array [Buffer] of boolean;
  fetch : array [0..FETCH_DEPTH - 1] of Completion;
  fetch_count : 0..FETCH_DEPTH;
  start_job : array [Layer] of SlotOrNone;
  report : array [0..REPORT_DEPTH - 1] of Report;
  report_count : 0..REPORT_DEPTH;

-- Scheduler
var
  buffer_state : array [Buffer] of BufferState;
  entry : array [Slot] of Entry;
  newest : SlotOrNone;

-- Write-back unit
var
  job : array [Layer] of Job;

-- Host
-- After its one stop, the host either sets run again at once or waits
-- until the engine is idle. In the second case an engine that cannot finish
-- its tiles without further input ends in a deadlock.
var
  stops_left : 0..1;
  host_waits : boolean;

-- Tag arithmetic
function older(value : Tag; amount : 0..3) : Tag;
begin
  if value = ZERO_TAG then
    return ZERO_TAG;
  elsif value + amount >= OLD_TAG then
    return OLD_TAG;
  endif;
  return value + amount;
end;

procedure age(var value : Tag);
begin
  value := older(value, 1);
end;

procedure age_all();
begin
  for b : Buffer do
    for h : Half do
      age(tile_buffer[b][h]);
    endfor;
  endfor;
  for h : Half do
    age(result_buffer[h]);
  endfor;
  for l : Layer do
    for c : Column do
      for p : Span do
        age(row_cache[l][c][p]);
      endfor;
    endfor;
    for b : Band do
      age(column_cache[l][b]);
    endfor;
    if job[l].state != JOB_IDLE then
      age(job[l].corner);
    endif;
  endfor;
  for i : 0..1 do
    if i < tile_full_count then
      age(tile_full[i].tag);
    endif;
  endfor;
  for s : Slot do
    if entry[s].active then
      age(entry[s].tile.tag);
    endif;
  endfor;
end;

-- Data checks
-- Reads that the geometry forces to zero are not compared.
procedure check_reader(t : Tile);
begin
  assert t.tag <= READER_AGE_MAX "model: reader tag out of range";
end;

procedure check_own(t : Tile; value : Tag);
begin
  check_reader(t);
  assert value = t.tag "data: buffer read returned another tile";
end;

procedure check_row_cache(t : Tile; value : Tag);
begin
  check_reader(t);
  if !t.first_row then
    assert value = older(t.tag, t.width) "data: row cache read returned the wrong tile";
  endif;
end;

procedure check_side(t : Tile; value : Tag);
begin
  check_reader(t);
  if t.column != 0 then
    assert value = older(t.tag, 1) "data: column cache read returned the wrong tile";
  endif;
end;

procedure check_top(t : Tile; value : Tag);
begin
  check_reader(t);
  if t.column != 0 then
    if t.first_row then
      assert value = ZERO_TAG "data: column cache corner is not zero in the first tile row";
    else
      assert value = older(t.tag, 1 + t.width) "data: column cache corner returned the wrong tile";
    endif;
  endif;
end;

-- Group footprint
function group_half(g : Group) : Half;
begin
  return (g = 0) ? BODY : EDGE;
end;

function reads_half(g : Group; h : Half) : boolean;
begin
  return h = BODY | g = GROUPS - 1;
end;

function reads_band(g : Group; b : Band) : boolean;
begin
  return b = SIDE | g = 0;
end;

function in_flight(s : Slot; l : Layer; g : Group) : boolean;
begin
  return entry[s].active & entry[s].done[l] <= g & g < entry[s].issued[l];
end;

-- Reads in flight
function tile_buffer_busy(b : Buffer; h : Half) : boolean;
begin
  if job[1].state = JOB_READING & h = EDGE then
    if entry[job[1].slot].tile.buffer = b then
      return true;
    endif;
  endif;
  return exists s : Slot do exists g : Group do
    in_flight(s, 1, g) & entry[s].tile.buffer = b & reads_half(g, h)
  endexists endexists;
end;

function result_buffer_busy(h : Half) : boolean;
begin
  if job[2].state = JOB_READING & h = EDGE then
    return true;
  endif;
  return exists s : Slot do exists g : Group do
    in_flight(s, 2, g) & reads_half(g, h)
  endexists endexists;
end;

function row_cache_busy(l : Layer; c : Column; p : Span) : boolean;
begin
  if job[l].state = JOB_READING & p = CORNER then
    if entry[job[l].slot].tile.column = c then
      return true;
    endif;
  endif;
  return exists s : Slot do
    in_flight(s, l, 0) & entry[s].tile.column = c
  endexists;
end;

function column_cache_busy(l : Layer; b : Band) : boolean;
begin
  return exists s : Slot do exists g : Group do
    in_flight(s, l, g) & reads_band(g, b)
  endexists endexists;
end;

-- Ownership
-- A tile holds its buffer until its layer-1 write-back has finished.
function buffer_held(b : Buffer) : boolean;
begin
  return exists s : Slot do
    entry[s].active & entry[s].tile.buffer = b & entry[s].writeback[1] != WB_DONE
  endexists;
end;

-- Scheduler helpers
function mac_busy() : boolean;
begin
  if newest = NO_SLOT then
    return false;
  endif;
  return entry[newest].issued[2] < GROUPS;
end;

procedure write_result(h : Half; value : Tag);
begin
  assert !result_buffer_busy(h) "order: result buffer written while a read of the word is in flight";
  result_buffer[h] := value;
end;

procedure write_row_cache(l : Layer; c : Column; p : Span; value : Tag);
begin
  assert !row_cache_busy(l, c, p) "order: row cache written while a read of the word is in flight";
  row_cache[l][c][p] := value;
end;

procedure write_column_cache(l : Layer; b : Band; value : Tag);
begin
  assert !column_cache_busy(l, b) "order: column cache written while a read of the word is in flight";
  column_cache[l][b] := value;
end;

procedure send_report(s : Slot; l : Layer);
begin
  report[report_count].slot := s;
  report[report_count].layer := l;
  report_count := report_count + 1;
end;

procedure clear_entry(s : Slot);
begin
  undefine entry[s];
  entry[s].active := false;
end;

procedure clear_job(l : Layer);
begin
  undefine job[l];
  job[l].state := JOB_IDLE;
end;

-- Power-up
-- The memories hold nothing that any tile may use. A core reset returns
-- every table to this state and leaves the memories stale, so the start
-- state also stands for every reset.
startstate "power-up"
begin
  for b : Buffer do
    for h : Half do
      tile_buffer[b][h] := OLD_TAG;
    endfor;
    input_owned[b] := true;
    buffer_free[b] := false;
    buffer_state[b] := FREE;
  endfor;
  for h : Half do
    result_buffer[h] := OLD_TAG;
  endfor;
  for l : Layer do
    for c : Column do
      for p : Span do
        row_cache[l][c][p] := OLD_TAG;
      endfor;
    endfor;
    for b : Band do
      column_cache[l][b] := OLD_TAG;
    endfor;
    start_job[l] := NO_SLOT;
    clear_job(l);
  endfor;

  run := false;
  input_waiting := true;
  input_filling := false;
  undefine input_tile;
  undefine next_column;
  undefine next_first_row;
  undefine frame_width;

  undefine tile_full;
  tile_full_count := 0;
  undefine fetch;
  fetch_count := 0;
  undefine report;
  report_count := 0;

  for s : Slot do
    clear_entry(s);
  endfor;
  newest := NO_SLOT;
  stops_left := 1;
  host_waits := false;
end;

-- Run control
function idle() : boolean;
begin
  return newest = NO_SLOT & fetch_count = 0 & report_count = 0;
end;

rule "run set"
  !run & (host_waits -> idle())
==>
begin
  run := true;
  host_waits := false;
end;

ruleset waits : boolean do
  rule "run cleared"
    run & stops_left > 0
  ==>
  begin
    run := false;
    stops_left := 0;
    host_waits := waits;

    -- drop the tile being received
    input_filling := false;
    undefine input_tile;
    input_waiting := true;
    undefine next_column;
    undefine next_first_row;
    undefine frame_width;

    -- discard tiles that have not started
    for i : 0..1 do
      if i < tile_full_count then
        input_owned[tile_full[i].buffer] := true;
      endif;
    endfor;
    undefine tile_full;
    tile_full_count := 0;

    if VARIANT = 3 then
      for b : Buffer do
        buffer_state[b] := FREE;
        input_owned[b] := true;
      endfor;
    endif;
  end;
end;

-- Input stream
ruleset w : Width do
  rule "frame start"
    run & input_waiting
  ==>
  begin
    input_waiting := false;
    frame_width := w;
    next_column := 0;
    next_first_row := true;
  end;
end;

-- The first half of a tile is written when it begins, the second half
-- when it completes.
ruleset b : Buffer do
  rule "tile begins"
    run & !input_waiting & !input_filling & input_owned[b]
  ==>
  begin
    age_all();
    input_filling := true;
    input_tile.tag := 0;
    input_tile.column := next_column;
    input_tile.first_row := next_first_row;
    input_tile.width := frame_width;
    input_tile.buffer := b;

    assert !buffer_held(b) "ownership: input overwrites a tile buffer still being read";
    assert !tile_buffer_busy(b, BODY) "order: tile buffer written while a read of the word is in flight";
    tile_buffer[b][BODY] := 0;
  end;
end;

ruleset frame_ends : boolean do
  rule "tile complete"
    input_filling & tile_full_count < 2
    & (frame_ends -> (!next_first_row & next_column = frame_width - 1))
  ==>
  begin
    assert input_owned[input_tile.buffer] "ownership: input writes a buffer it does not own";
    assert !buffer_held(input_tile.buffer) "ownership: input overwrites a tile buffer still being read";
    assert !tile_buffer_busy(input_tile.buffer, EDGE) "order: tile buffer written while a read of the word is in flight";
    tile_buffer[input_tile.buffer][EDGE] := input_tile.tag;

    tile_full[tile_full_count] := input_tile;
    tile_full_count := tile_full_count + 1;
    input_owned[input_tile.buffer] := false;
    input_filling := false;
    undefine input_tile;

    -- step to the next tile position
    if frame_ends then
      input_waiting := true;
      undefine next_column;
      undefine next_first_row;
      undefine frame_width;
    elsif next_column = frame_width - 1 then
      next_column := 0;
      next_first_row := false;
    else
      next_column := next_column + 1;
    endif;
  end;
end;

ruleset b : Buffer do
  rule "buffer free arrives"
    buffer_free[b]
  ==>
  begin
    assert !input_owned[b] "message: buffer-free for a buffer the input owns";
    input_owned[b] := true;
    buffer_free[b] := false;
  end;
end;

-- Scheduler
-- The scheduler takes a tile-full message when it can start the tile.
rule "layer 1 starts"
  tile_full_count > 0 & !mac_busy()
  & (newest = NO_SLOT | entry[newest].writeback[1] = WB_DONE)
==>
var
  s : Slot;
begin
  assert buffer_state[tile_full[0].buffer] = FREE "message: tile-full for a buffer in use";

  -- take the slot that the previous tile does not use
  s := (newest = 0) ? 1 : 0;
  assert !entry[s].active "tile table overflow";

  entry[s].active := true;
  entry[s].tile := tile_full[0];
  for l : Layer do
    entry[s].issued[l] := 0;
    entry[s].done[l] := 0;
    entry[s].writeback[l] := WB_WAITING;
  endfor;
  entry[s].results := 0;
  buffer_state[tile_full[0].buffer] := STARTED;
  newest := s;

  if tile_full_count = 2 then
    tile_full[0] := tile_full[1];
  endif;
  undefine tile_full[tile_full_count - 1];
  tile_full_count := tile_full_count - 1;
end;

-- Layer 1 groups
rule "layer 1 group issues"
  mac_busy() & fetch_count < FETCH_DEPTH
  & entry[newest].issued[1] < GROUPS
==>
var
  g : Group;
begin
  alias e : entry[newest]; t : entry[newest].tile do
    g := e.issued[1];

    -- read the window
    check_own(t, tile_buffer[t.buffer][BODY]);
    if g = GROUPS - 1 then
      check_own(t, tile_buffer[t.buffer][EDGE]);
    endif;
    if g = 0 then
      check_row_cache(t, row_cache[1][t.column][MIDDLE]);
      check_row_cache(t, row_cache[1][t.column][CORNER]);
      check_top(t, column_cache[1][TOP]);
    endif;
    check_side(t, column_cache[1][SIDE]);

    fetch[fetch_count].slot := newest;
    fetch[fetch_count].layer := 1;
    fetch[fetch_count].group := g;
    fetch_count := fetch_count + 1;
    e.issued[1] := g + 1;
  endalias;
end;

-- Layer 2 groups
rule "layer 2 group issues"
  mac_busy() & fetch_count < FETCH_DEPTH
  & entry[newest].issued[1] = GROUPS
  & entry[newest].results > entry[newest].issued[2]
  & !entry[1 - newest].active
==>
var
  g : Group;
begin
  alias e : entry[newest]; t : entry[newest].tile do
    g := e.issued[2];

    -- read the window
    check_own(t, result_buffer[BODY]);
    if g = GROUPS - 1 then
      check_own(t, result_buffer[EDGE]);
    endif;
    if g = 0 then
      check_row_cache(t, row_cache[2][t.column][MIDDLE]);
      check_row_cache(t, row_cache[2][t.column][CORNER]);
      check_top(t, column_cache[2][TOP]);
    endif;
    check_side(t, column_cache[2][SIDE]);

    fetch[fetch_count].slot := newest;
    fetch[fetch_count].layer := 2;
    fetch[fetch_count].group := g;
    fetch_count := fetch_count + 1;
    e.issued[2] := g + 1;
  endalias;
end;

rule "read completes"
  fetch_count > 0
==>
begin
  alias d : fetch[0]; e : entry[fetch[0].slot] do
    assert e.active "message: read completion for a finished tile";
    assert e.done[d.layer] = d.group & d.group < e.issued[d.layer] "message: read completion out of order";
    e.done[d.layer] := d.group + 1;

    -- start the write-back once every read of the layer is done
    if e.done[d.layer] = GROUPS then
      assert start_job[d.layer] = NO_SLOT "message: write-back start overrun";
      assert e.writeback[d.layer] = WB_WAITING "message: write-back started twice";
      start_job[d.layer] := d.slot;
      e.writeback[d.layer] := WB_RUNNING;
    endif;
  endalias;

  for i : 0..FETCH_DEPTH - 2 do
    if i + 1 < fetch_count then
      fetch[i] := fetch[i + 1];
    endif;
  endfor;
  undefine fetch[fetch_count - 1];
  fetch_count := fetch_count - 1;
end;

-- Layer-1 results
-- A group's results reach the result buffer after its reads are done. They
-- wait while a write-back job is due, which the scheduler knows from the
-- completion of a layer's last read, or running, so that the next tile's
-- results never overwrite words that a layer-2 job has still to copy.
function results_held() : boolean;
begin
  if VARIANT = 2 then
    return false;
  elsif VARIANT = 5 then
    return job[1].state != JOB_IDLE | job[2].state != JOB_IDLE;
  endif;
  return exists i : Slot do exists k : Layer do
    entry[i].active & entry[i].writeback[k] = WB_RUNNING
  endexists endexists;
end;

ruleset s : Slot do
  rule "layer 1 result written"
    entry[s].active & entry[s].results < entry[s].done[1] & !results_held()
  ==>
  begin
    write_result(group_half(entry[s].results), entry[s].tile.tag);
    entry[s].results := entry[s].results + 1;
  end;
end;

rule "write-back done arrives"
  report_count > 0
==>
begin
  alias r : report[0]; e : entry[report[0].slot] do
    assert e.active & e.writeback[r.layer] = WB_RUNNING "message: unexpected write-back done";
    e.writeback[r.layer] := WB_DONE;

    -- release the tile buffer after the layer-1 job
    if r.layer = 1 & (VARIANT != 3 | buffer_state[e.tile.buffer] = STARTED) then
      assert buffer_state[e.tile.buffer] = STARTED "message: buffer released twice";
      assert !buffer_free[e.tile.buffer] "message: buffer-free overrun";
      buffer_state[e.tile.buffer] := FREE;
      buffer_free[e.tile.buffer] := true;
    endif;

    -- retire the tile
    if e.writeback[1] = WB_DONE & e.writeback[2] = WB_DONE then
      if newest = r.slot then
        newest := NO_SLOT;
      endif;
      clear_entry(r.slot);
    endif;
  endalias;

  for i : 0..REPORT_DEPTH - 2 do
    if i + 1 < report_count then
      report[i] := report[i + 1];
    endif;
  endfor;
  undefine report[report_count - 1];
  report_count := report_count - 1;
end;

-- Write-back unit
-- A job reads its sources when its start message arrives. The corner of the
-- row cache is read before the row cache is written, because it is the only
-- copy of the pixels above and left of the next tile. The two layers' jobs
-- may overlap here, since they write different words.
ruleset l : Layer do
  rule "write-back starts"
    start_job[l] != NO_SLOT
    & (VARIANT = 4 & l = 2 -> newest != start_job[l])
  ==>
  begin
    assert job[l].state = JOB_IDLE "message: write-back start while busy";
    alias t : entry[start_job[l]].tile do
      if VARIANT = 1 & l = 1 then
        write_row_cache(l, t.column, CORNER, t.tag);
      endif;
    endalias;
    job[l].state := JOB_READING;
    job[l].slot := start_job[l];
    start_job[l] := NO_SLOT;

    alias t : entry[job[l].slot].tile do
      if l = 1 then
        check_own(t, tile_buffer[t.buffer][EDGE]);
      else
        check_own(t, result_buffer[EDGE]);
      endif;
      check_row_cache(t, row_cache[l][t.column][CORNER]);
      if t.first_row then
        job[l].corner := ZERO_TAG;
      else
        job[l].corner := row_cache[l][t.column][CORNER];
      endif;
    endalias;
  end;

  rule "write-back reads complete"
    job[l].state = JOB_READING
  ==>
  begin
    job[l].state := JOB_WRITING;
  end;

  rule "write-back writes"
    job[l].state = JOB_WRITING & report_count < REPORT_DEPTH
  ==>
  begin
    alias t : entry[job[l].slot].tile do
      write_column_cache(l, TOP, job[l].corner);
      write_row_cache(l, t.column, MIDDLE, t.tag);
      write_row_cache(l, t.column, CORNER, t.tag);
      write_column_cache(l, SIDE, t.tag);
    endalias;
    send_report(job[l].slot, l);
    clear_job(l);
  end;
end;

-- Invariants
invariant "tile table: only the newest tile is in the MAC"
  forall s : Slot do
    (entry[s].active & entry[s].issued[2] < GROUPS) -> newest = s
  endforall;

invariant "tile table: a started buffer belongs to its tile"
  forall b : Buffer do
    buffer_state[b] = STARTED -> buffer_held(b)
  endforall;

