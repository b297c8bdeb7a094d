-- Bael-NPU scheduler pipeline

-- Variants
-- VARIANT 0 is the scheduler as specified, with layer-1 results held while
-- a write-back job is due or running. Make builds the others: 1 returns a
-- tile buffer to the input when layer 1 has issued its last slot, 3 lets a
-- stop free the tile buffer of the tile in flight, and 4 holds the layer-2
-- write-back until the next tile starts, so each must fail. 2 never holds
-- the results and 5 holds them only while a job runs. Both must pass,
-- because at this timing the next tile's results come too late to meet the
-- layer-2 job.
const
  VARIANT : 0;

-- Timing
-- A group is four issue slots, and a layer is two groups. A read is done
-- seven cycles after its slot, and a write-back job starts seven cycles after
-- the last slot of its layer, which is eight after the layer's last read.
-- Results of a layer-1 group are ready eight cycles after its last slot. The
-- write-back unit has its own read register, so its reads return after two
-- cycles.
const
  GROUPS : 2;
  GROUP_CYCLES : 4;
  WINDOW : 7;
  RESULT_DELAY : 8;
  WRITEBACK_READ_DELAY : 2;
  JOB_STEPS : 6;

-- Tags
-- A tag is the age of the tile whose pixels a word holds: 0 is the tile that
-- the input began last.
const
  READER_AGE_MAX : 5;
  OLD_TAG : 9;
  ZERO_TAG : 10;

-- Words
-- Word numbers: tile buffer 0 to 3 (buffer, half), result buffer 4 and 5,
-- row caches 6 to 13 (layer, tile column, span), column cache 14 to 17
-- (layer, band). Half, span and band are 0 for the word read by every
-- group and 1 for the edge, corner or top word.
const
  WIDTH_MAX : 2;
  BODY : 0;
  EDGE : 1;
  MIDDLE : 0;
  CORNER : 1;
  SIDE : 0;
  TOP : 1;
  WORDS : 18;
  NO_WORD : WORDS;
  NO_SLOT : 2;

-- Macros
const
  MACRO_TB0 : 0;
  MACRO_TB1 : 1;
  MACRO_L1R : 2;
  MACRO_RC1 : 3;
  MACRO_RC2 : 4;
  MACRO_CC : 5;

-- Types
type
  Tag : 0..ZERO_TAG;
  Word : 0..WORDS - 1;
  WordOrNone : 0..NO_WORD;
  Macro : 0..5;
  Bit : 0..1;
  Buffer : 0..1;
  Slot : 0..1;
  SlotOrNone : 0..NO_SLOT;
  Column : 0..WIDTH_MAX - 1;
  Width : 1..WIDTH_MAX;
  Layer : 1..2;
  Group : 0..GROUPS - 1;
  Count : 0..GROUPS;
  GroupCycle : 0..GROUP_CYCLES - 1;

  Tile : record
    tag : Tag;
    column : Column;
    first_row : boolean;
    width : Width;
    buffer : Buffer;
  end;

  BufferState : enum { FREE, FILLING, FULL, STARTED };
  WritebackState : enum { WB_WAITING, WB_QUEUED, WB_RUNNING, WB_DONE };

  Entry : record
    active : boolean;
    tile : Tile;
    issued : array [Layer] of Count;
    window : array [Layer] of 0..WINDOW;
    results : Count;
    result_timer : array [Group] of 0..RESULT_DELAY;
    writeback : array [Layer] of WritebackState;
  end;

  Job : record
    layer : Layer;
    slot : Slot;
  end;

  PortUse : record
    reads : array [Macro] of 0..3;
    writes : array [Macro] of 0..3;
    column_read : WordOrNone;
    column_write : WordOrNone;
  end;

-- Memories
-- pending counts the cycles until the last read of a word is done.
var
  memory : array [Word] of Tag;
  pending : array [Word] of 0..WINDOW;

-- Input unit
var
  run : boolean;
  input_waiting : boolean;
  input_filling : boolean;
  input_tile : Tile;
  next_column : Column;
  next_first_row : boolean;
  frame_width : Width;

-- Scheduler tables
var
  buffer_state : array [Buffer] of BufferState;
  ready : array [0..1] of Tile;
  ready_count : 0..2;
  entry : array [Slot] of Entry;
  newest : SlotOrNone;
  in_group : boolean;
  group_layer : Layer;
  group_index : Group;
  group_cycle : GroupCycle;

-- Write-back unit
var
  queue : array [0..1] of Job;
  queue_count : 0..2;
  job_active : boolean;
  job : Job;
  job_step : 0..JOB_STEPS - 1;
  job_corner : Tag;

-- Host
-- After its one stop, the host either sets run again at once or waits
-- until the engine is idle. In the second case an engine that cannot finish
-- its tiles without further input ends in a deadlock.
var
  stops_left : 0..1;
  host_waits : boolean;

-- Word numbers
function tile_buffer_word(b : Buffer; h : Bit) : Word;
begin
  return 2 * b + h;
end;

function result_word(h : Bit) : Word;
begin
  return 4 + h;
end;

function row_cache_word(l : Layer; c : Column; p : Bit) : Word;
begin
  return 6 + 4 * (l - 1) + 2 * c + p;
end;

function column_cache_word(l : Layer; band : Bit) : Word;
begin
  return 14 + 2 * (l - 1) + band;
end;

function macro_of(w : Word) : Macro;
begin
  if w < 2 then
    return MACRO_TB0;
  elsif w < 4 then
    return MACRO_TB1;
  elsif w < 6 then
    return MACRO_L1R;
  elsif w < 10 then
    return MACRO_RC1;
  elsif w < 14 then
    return MACRO_RC2;
  endif;
  return MACRO_CC;
end;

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
  for w : Word do
    age(memory[w]);
  endfor;
  for i : 0..1 do
    if i < ready_count then
      age(ready[i].tag);
    endif;
  endfor;
  for s : Slot do
    if entry[s].active then
      age(entry[s].tile.tag);
    endif;
  endfor;
  if !isundefined(job_corner) then
    age(job_corner);
  endif;
end;

-- Data checks
-- Reads that the geometry forces to zero are not compared.
procedure check_read(t : Tile; w : Word);
var
  value : Tag;
begin
  assert t.tag <= READER_AGE_MAX "model: reader tag out of range";
  value := memory[w];
  if w < 6 then
    assert value = t.tag "data: buffer read returned another tile";
  elsif w < 14 then
    if !t.first_row then
      assert value = older(t.tag, t.width) "data: row cache read returned the wrong tile";
    endif;
  elsif t.column != 0 then
    if (w - 14) % 2 = SIDE then
      assert value = older(t.tag, 1) "data: column cache read returned the wrong tile";
    elsif t.first_row then
      assert value = ZERO_TAG "data: column cache corner is not zero in the first tile row";
    else
      assert value = older(t.tag, 1 + t.width) "data: column cache corner returned the wrong tile";
    endif;
  endif;
end;

-- Port use
procedure use_read(w : Word; delay : 0..WINDOW; var use : PortUse);
begin
  use.reads[macro_of(w)] := use.reads[macro_of(w)] + 1;
  if macro_of(w) = MACRO_CC then
    use.column_read := w;
  endif;
  if pending[w] < delay then
    pending[w] := delay;
  endif;
end;

procedure write_word(w : Word; value : Tag; var use : PortUse);
begin
  assert pending[w] = 0 "order: word written while a read of it is in flight";
  use.writes[macro_of(w)] := use.writes[macro_of(w)] + 1;
  if macro_of(w) = MACRO_CC then
    use.column_write := w;
  endif;
  memory[w] := value;
end;

procedure check_ports(use : PortUse);
begin
  for m : Macro do
    if m = MACRO_CC then
      assert use.reads[m] <= 1 & use.writes[m] <= 1 "port: column cache used twice in a cycle";
    else
      assert use.reads[m] + use.writes[m] <= 1 "port: single-port memory used twice in a cycle";
    endif;
  endfor;
  if use.column_read != NO_WORD then
    assert use.column_read != use.column_write "port: column cache word read and written in one cycle";
  endif;
end;

-- Group footprint
-- Slot by slot, the word that a group reads, or NO_WORD for an idle slot.
function group_word(l : Layer; g : Group; c : GroupCycle; t : Tile) : WordOrNone;
var
  own : Word;
begin
  if l = 1 then
    own := tile_buffer_word(t.buffer, (g = 0 | c = 1) ? BODY : EDGE);
  else
    own := result_word((g = 0 | c = 1) ? BODY : EDGE);
  endif;
  if g = 0 then
    switch c
      case 0: return row_cache_word(l, t.column, MIDDLE);
      case 1: return row_cache_word(l, t.column, CORNER);
      case 2: return column_cache_word(l, TOP);
      case 3: return own;
    endswitch;
  else
    switch c
      case 0: return column_cache_word(l, SIDE);
      case 1: return own;
      case 2: return own;
      case 3: return NO_WORD;
    endswitch;
  endif;
  return NO_WORD;
end;

-- Ownership
function buffer_held(b : Buffer) : boolean;
begin
  return exists s : Slot do
    entry[s].active & entry[s].tile.buffer = b & entry[s].writeback[1] != WB_DONE
  endexists;
end;

-- Table helpers
function mac_free() : boolean;
begin
  return newest = NO_SLOT | entry[newest].issued[2] = GROUPS;
end;

function idle() : boolean;
begin
  return newest = NO_SLOT & !job_active & queue_count = 0;
end;

function group_may_start(l : Layer; g : Group; room : boolean) : boolean;
begin
  if l = 1 then
    return true;
  endif;
  return room & entry[newest].results > g & !entry[1 - newest].active;
end;

-- Layer-1 results wait while a write-back job is due or running.
function results_held() : boolean;
begin
  if VARIANT = 2 then
    return false;
  elsif VARIANT = 5 then
    return job_active;
  endif;
  return job_active | queue_count > 0 | exists i : Slot do exists k : Layer do
    entry[i].active & !isundefined(entry[i].window[k])
  endexists endexists;
end;

procedure clear_entry(s : Slot);
begin
  undefine entry[s];
  entry[s].active := false;
end;

procedure start_tile();
var
  s : Slot;
begin
  s := (newest = 0) ? 1 : 0;
  assert !entry[s].active "tile table overflow";
  entry[s].active := true;
  entry[s].tile := ready[0];
  for l : Layer do
    entry[s].issued[l] := 0;
    entry[s].writeback[l] := WB_WAITING;
  endfor;
  entry[s].results := 0;
  buffer_state[ready[0].buffer] := STARTED;
  newest := s;

  if ready_count = 2 then
    ready[0] := ready[1];
  endif;
  undefine ready[ready_count - 1];
  ready_count := ready_count - 1;
end;

-- Power-up
-- The memories hold nothing that any tile may use. A core reset returns
-- every table to this state and leaves the memories stale, so the start
-- state also stands for every reset.
startstate "power-up"
begin
  for w : Word do
    memory[w] := OLD_TAG;
    pending[w] := 0;
  endfor;

  run := false;
  input_waiting := true;
  input_filling := false;
  undefine input_tile;
  undefine next_column;
  undefine next_first_row;
  undefine frame_width;

  for b : Buffer do
    buffer_state[b] := FREE;
  endfor;
  undefine ready;
  ready_count := 0;
  for s : Slot do
    clear_entry(s);
  endfor;
  newest := NO_SLOT;
  in_group := false;
  undefine group_layer;
  undefine group_index;
  undefine group_cycle;

  undefine queue;
  queue_count := 0;
  job_active := false;
  undefine job;
  undefine job_step;
  undefine job_corner;

  stops_left := 1;
  host_waits := false;
end;

-- Run control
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
    if input_filling then
      buffer_state[input_tile.buffer] := FREE;
      input_filling := false;
      undefine input_tile;
    endif;
    input_waiting := true;
    undefine next_column;
    undefine next_first_row;
    undefine frame_width;

    -- discard tiles that have not started
    for i : 0..1 do
      if i < ready_count then
        buffer_state[ready[i].buffer] := FREE;
      endif;
    endfor;
    undefine ready;
    ready_count := 0;

    if VARIANT = 3 then
      for b : Buffer do
        buffer_state[b] := FREE;
      endfor;
    endif;
  end;
end;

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

-- Environment choices
-- A choice is offered only in a cycle where it can change the outcome. The
-- input is offered a beat even with both buffers in use, because the
-- write-back unit can free one earlier in the same cycle.
function input_can_take() : boolean;
begin
  return run & !input_waiting;
end;

function output_matters() : boolean;
begin
  return !in_group & newest != NO_SLOT & entry[newest].issued[1] = GROUPS
    & entry[newest].issued[2] < GROUPS;
end;

function frame_can_end() : boolean;
begin
  return input_can_take() & input_filling & !next_first_row
    & next_column = frame_width - 1;
end;

-- One core clock cycle
-- beat: the input stream delivers a word in this cycle. room: the output
-- FIFO has room for a layer-2 group. frame_ends: the tile that completes in
-- this cycle is the last of its frame.
ruleset beat : boolean; room : boolean; frame_ends : boolean do
  rule "cycle"
    (beat -> input_can_take())
    & (!room -> output_matters())
    & (frame_ends -> frame_can_end())
  ==>
  var
    use : PortUse;
    w : WordOrNone;
    s : Slot;
    l : Layer;
  begin
    for m : Macro do
      use.reads[m] := 0;
      use.writes[m] := 0;
    endfor;
    use.column_read := NO_WORD;
    use.column_write := NO_WORD;

    -- count down windows and timers
    for v : Word do
      if pending[v] > 0 then
        pending[v] := pending[v] - 1;
      endif;
    endfor;
    for i : Slot do
      if entry[i].active then
        for k : Layer do
          if !isundefined(entry[i].window[k]) then
            entry[i].window[k] := entry[i].window[k] - 1;
            if entry[i].window[k] = 0 then
              -- queue the write-back once the layer's reads are done
              undefine entry[i].window[k];
              entry[i].writeback[k] := WB_QUEUED;
              assert queue_count < 2 "write-back queue overflow";
              queue[queue_count].layer := k;
              queue[queue_count].slot := i;
              queue_count := queue_count + 1;
            endif;
          endif;
        endfor;
        for g : Group do
          if !isundefined(entry[i].result_timer[g]) then
            if entry[i].result_timer[g] > 0 then
              entry[i].result_timer[g] := entry[i].result_timer[g] - 1;
            endif;
          endif;
        endfor;
      endif;
    endfor;

    -- start a group between groups only
    if !in_group & newest != NO_SLOT then
      if !mac_free() then
        l := (entry[newest].issued[1] < GROUPS) ? 1 : 2;
        if group_may_start(l, entry[newest].issued[l], room) then
          in_group := true;
          group_layer := l;
          group_index := entry[newest].issued[l];
          group_cycle := 0;
        endif;
      endif;
    endif;
    if !in_group & ready_count > 0 & mac_free() then
      if newest = NO_SLOT | entry[newest].writeback[1] = WB_DONE then
        start_tile();
        in_group := true;
        group_layer := 1;
        group_index := 0;
        group_cycle := 0;
      endif;
    endif;

    -- issue one slot of the running group
    if in_group then
      alias e : entry[newest] do
        w := group_word(group_layer, group_index, group_cycle, e.tile);
        if w != NO_WORD then
          check_read(e.tile, w);
          use_read(w, WINDOW, use);
        endif;
        if group_cycle = GROUP_CYCLES - 1 then
          if group_layer = 1 then
            e.result_timer[group_index] := RESULT_DELAY;
          endif;
          e.issued[group_layer] := group_index + 1;
          if group_index = GROUPS - 1 then
            e.window[group_layer] := WINDOW;
            if VARIANT = 1 & group_layer = 1 then
              buffer_state[e.tile.buffer] := FREE;
            endif;
          endif;
          in_group := false;
          undefine group_layer;
          undefine group_index;
          undefine group_cycle;
        else
          group_cycle := group_cycle + 1;
        endif;
      endalias;
    endif;

    -- run the write-back unit
    if !job_active & queue_count > 0
       & !(VARIANT = 4 & queue[0].layer = 2 & queue[0].slot = newest) then
      job_active := true;
      job := queue[0];
      job_step := 0;
      if queue_count = 2 then
        queue[0] := queue[1];
      endif;
      undefine queue[queue_count - 1];
      queue_count := queue_count - 1;
      entry[job.slot].writeback[job.layer] := WB_RUNNING;
    endif;
    if job_active then
      alias e : entry[job.slot]; t : entry[job.slot].tile; k : job.layer do
        switch job_step
          case 0:
            -- read the corner before the row cache is written
            w := row_cache_word(k, t.column, CORNER);
            check_read(t, w);
            use_read(w, WRITEBACK_READ_DELAY, use);
            job_corner := t.first_row ? ZERO_TAG : memory[w];
          case 1:
            w := (k = 1) ? tile_buffer_word(t.buffer, EDGE) : result_word(EDGE);
            check_read(t, w);
            use_read(w, WRITEBACK_READ_DELAY, use);
          case 2:
            write_word(column_cache_word(k, TOP), job_corner, use);
          case 3:
            write_word(row_cache_word(k, t.column, MIDDLE), t.tag, use);
          case 4:
            write_word(row_cache_word(k, t.column, CORNER), t.tag, use);
          case 5:
            write_word(column_cache_word(k, SIDE), t.tag, use);
            e.writeback[k] := WB_DONE;

            -- release the tile buffer after the layer-1 job
            if k = 1 & buffer_state[t.buffer] = STARTED then
              buffer_state[t.buffer] := FREE;
            elsif k = 1 then
              assert VARIANT = 1 | VARIANT = 3 "tile table: buffer released twice";
            endif;
        endswitch;
      endalias;

      if job_step = JOB_STEPS - 1 then
        s := job.slot;
        job_active := false;
        undefine job;
        undefine job_step;
        undefine job_corner;

        -- retire the tile
        if entry[s].writeback[1] = WB_DONE & entry[s].writeback[2] = WB_DONE then
          if newest = s then
            newest := NO_SLOT;
          endif;
          clear_entry(s);
        endif;
      else
        job_step := job_step + 1;
      endif;
    endif;

    -- write a layer-1 result in a slot that no read uses
    for i : Slot do
      if entry[i].active & use.reads[MACRO_L1R] = 0 & entry[i].results < GROUPS & !results_held() then
        if !isundefined(entry[i].result_timer[entry[i].results]) then
          if entry[i].result_timer[entry[i].results] = 0 then
            write_word(result_word((entry[i].results = 0) ? BODY : EDGE), entry[i].tile.tag, use);
            undefine entry[i].result_timer[entry[i].results];
            entry[i].results := entry[i].results + 1;
          endif;
        endif;
      endif;
    endfor;

    -- take an input beat
    if beat & run & !input_waiting then
      if input_filling then
        alias t : input_tile do
          assert buffer_state[t.buffer] = FILLING & !buffer_held(t.buffer) "ownership: input writes a buffer in use";
          write_word(tile_buffer_word(t.buffer, EDGE), t.tag, use);
          buffer_state[t.buffer] := FULL;
          ready[ready_count] := t;
          ready_count := ready_count + 1;
        endalias;
        input_filling := false;
        undefine input_tile;

        -- step to the next tile position
        if frame_ends & !next_first_row & next_column = frame_width - 1 then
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
      elsif exists b : Buffer do buffer_state[b] = FREE endexists then
        age_all();
        input_filling := true;
        input_tile.tag := 0;
        input_tile.column := next_column;
        input_tile.first_row := next_first_row;
        input_tile.width := frame_width;
        input_tile.buffer := (buffer_state[0] = FREE) ? 0 : 1;
        write_word(tile_buffer_word(input_tile.buffer, BODY), 0, use);
        assert !buffer_held(input_tile.buffer) "ownership: input writes a buffer in use";
        buffer_state[input_tile.buffer] := FILLING;
      endif;
    endif;

    check_ports(use);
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
