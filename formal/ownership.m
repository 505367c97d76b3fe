-- Tile buffer ownership between ingress and drain

const
  NBUF: 2;
  NGROUP: 2;
  NROW: 2;
  NBEAT: 4;
  NTILE: 3;
  QUEUE: 2;
  FLIGHT: 2;
  FORWARD: 2;
  BACKWARD: 2;

type
  buffer_t: 0..NBUF-1;
  group_t: 0..NGROUP-1;
  beat_t: 0..NBEAT-1;
  tile_t: 0..NTILE-1;
  slice_t: 1..2;
  operation_t: enum { SPILL, REDUCE };
  shape_t: enum { ONE_SPILL, SPILL_REDUCE, SPILL_SPILL };

  beat_record: record
    buffer: buffer_t;
    tile: tile_t;
    op: operation_t;
    last: boolean;
    beat: beat_t;
    slice: slice_t;
  end;

  element_t: record
    tile: tile_t;
    slices: slice_t;
  end;

  fill_t: record
    open: boolean;
    tile: tile_t;
    op: operation_t;
    last: boolean;
    count: 0..NBEAT;
    map: array [beat_t] of boolean;
  end;

  ingress_context_t: record
    open: boolean;
    tile: tile_t;
    lastop: operation_t;
    closed: boolean;
    landed: array [group_t] of 0..NROW;
    read: 0..NGROUP;
  end;

  held_context_t: record
    open: boolean;
    tile: tile_t;
    landed: array [group_t] of 0..NROW;
  end;

  drain_context_t: record
    open: boolean;
    tile: tile_t;
    closed: boolean;
    ready: array [group_t] of boolean;
    read: 0..NGROUP;
    early: boolean;
  end;

  held_report_t: record
    ready: boolean;
    tile: tile_t;
  end;

  forward_kind_t: enum { OPEN, CLOSE, READY, HELD, ABORT };
  forward_message: record
    kind: forward_kind_t;
    buffer: buffer_t;
    tile: tile_t;
    groups: array [group_t] of boolean;
  end;

  backward_kind_t: enum { RELEASE, DONE, ABORTED };
  backward_message: record
    kind: backward_kind_t;
    buffer: buffer_t;
    group: group_t;
  end;

  source_t: record
    active: boolean;
    tile: tile_t;
    shape: shape_t;
    slice: slice_t;
    sent: array [beat_t] of boolean;
  end;

var
  -- traffic source and the shape of every tile
  source: array [buffer_t] of source_t;
  started: 0..NTILE;
  aborts_left: 0..1;
  tile_shape: array [tile_t] of shape_t;

  -- fragment queue
  queue: array [0..QUEUE-1] of beat_record;
  queue_count: 0..QUEUE;

  -- issue point
  fill: array [buffer_t] of fill_t;
  ingress_context: array [buffer_t] of ingress_context_t;
  held_context: array [buffer_t] of held_context_t;
  abort_state: array [buffer_t] of enum { IDLE, REQUESTED, SENT };

  -- operations between issue and write, in order
  flight: array [0..FLIGHT-1] of beat_record;
  flight_count: 0..FLIGHT;

  -- tile buffers and the tile whose last slice holds each row group
  memory: array [buffer_t] of array [beat_t] of element_t;
  holder: array [buffer_t] of array [group_t] of tile_t;

  -- links between the issue point and the drain
  forward: array [0..FORWARD-1] of forward_message;
  forward_count: 0..FORWARD;
  backward: array [0..BACKWARD-1] of backward_message;
  backward_count: 0..BACKWARD;

  -- drain
  drain_context: array [buffer_t] of drain_context_t;
  held_report: array [buffer_t] of held_report_t;
  current: buffer_t;

  -- tiles of each buffer in the order they were opened, not yet drained, and the
  -- tiles that an abort discarded before the drain has seen it
  opened: array [buffer_t] of array [0..1] of tile_t;
  opened_count: array [buffer_t] of 0..2;
  discarded: array [buffer_t] of array [0..1] of tile_t;

-- Shape helpers

function slices_of(shape: shape_t): slice_t;
begin
  if shape = ONE_SPILL then return 1; endif;
  return 2;
end;

function lastop_of(shape: shape_t): operation_t;
begin
  if shape = SPILL_REDUCE then return REDUCE; endif;
  return SPILL;
end;

function group_of(beat: beat_t): group_t;
begin
  return beat / NROW;
end;

-- Queue and link helpers

procedure pop_queue();
begin
  for i: 0..QUEUE-2 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure send_forward(kind: forward_kind_t; buffer: buffer_t; tile: tile_t; groups: array [group_t] of boolean);
begin
  assert forward_count < FORWARD "forward link overflow";
  forward[forward_count].kind := kind;
  forward[forward_count].buffer := buffer;
  if kind = OPEN | kind = HELD then
    forward[forward_count].tile := tile;
  endif;
  if kind = OPEN | kind = READY then
    forward[forward_count].groups := groups;
  endif;
  forward_count := forward_count + 1;
end;

procedure send_plain(kind: forward_kind_t; buffer: buffer_t);
var
  none: array [group_t] of boolean;
begin
  undefine none;
  send_forward(kind, buffer, 0, none);
end;

procedure send_plain_tile(kind: forward_kind_t; buffer: buffer_t; tile: tile_t);
var
  none: array [group_t] of boolean;
begin
  undefine none;
  send_forward(kind, buffer, tile, none);
end;

procedure send_ready(buffer: buffer_t; group: group_t);
var
  groups: array [group_t] of boolean;
begin
  for g: group_t do
    groups[g] := g = group;
  endfor;
  send_forward(READY, buffer, 0, groups);
end;

procedure send_backward(kind: backward_kind_t; buffer: buffer_t; group: group_t);
begin
  assert backward_count < BACKWARD "backward link overflow";
  backward[backward_count].kind := kind;
  backward[backward_count].buffer := buffer;
  if kind = RELEASE then
    backward[backward_count].group := group;
  endif;
  backward_count := backward_count + 1;
end;

function queued_for(buffer: buffer_t): boolean;
begin
  for i: 0..QUEUE-1 do
    if i < queue_count & queue[i].buffer = buffer then
      return true;
    endif;
  endfor;
  return false;
end;

function in_flight_for(buffer: buffer_t): boolean;
begin
  for i: 0..FLIGHT-1 do
    if i < flight_count & flight[i].buffer = buffer then
      return true;
    endif;
  endfor;
  return false;
end;

function in_flight_group(buffer: buffer_t; group: group_t): boolean;
begin
  for i: 0..FLIGHT-1 do
    if i < flight_count & flight[i].buffer = buffer & group_of(flight[i].beat) = group then
      return true;
    endif;
  endfor;
  return false;
end;

function abort_in_transit(buffer: buffer_t): boolean;
begin
  for i: 0..FORWARD-1 do
    if i < forward_count & forward[i].kind = ABORT & forward[i].buffer = buffer then
      return true;
    endif;
  endfor;
  return false;
end;

function reduce_in_flight(buffer: buffer_t): boolean;
begin
  for i: 0..FLIGHT-1 do
    if i < flight_count & flight[i].buffer = buffer & flight[i].op = REDUCE then
      return true;
    endif;
  endfor;
  return false;
end;

-- Issue point

-- Decide the head beat: 0 waits, 1 issues, 2 drops.
function decide(entry: beat_record): 0..2;
var
  buffer: buffer_t;
  group: group_t;
begin
  buffer := entry.buffer;
  group := group_of(entry.beat);
  if abort_state[buffer] = REQUESTED then
    return 0;
  endif;
  if ingress_context[buffer].open & ingress_context[buffer].closed
     & group >= ingress_context[buffer].read then
    return 0;
  endif;
  if !fill[buffer].open then
    if entry.op = SPILL then return 1; endif;
    return 2;
  endif;
  if fill[buffer].tile != entry.tile then
    return 2;
  endif;
  if fill[buffer].map[entry.beat] then
    return 2;
  endif;
  if fill[buffer].count > 0 & (fill[buffer].op != entry.op | fill[buffer].last != entry.last) then
    return 2;
  endif;

  -- hold the closing beat until its own tile holds the drain context
  if fill[buffer].count = NBEAT - 1 then
    if fill[buffer].last & held_context[buffer].open then
      return 0;
    endif;
  endif;
  return 1;
end;

procedure open_drain_context(buffer: buffer_t; tile: tile_t; lastop: operation_t);
var
  groups: array [group_t] of boolean;
begin
  -- hold the context of a tile that starts while its predecessor drains
  if ingress_context[buffer].open then
    assert !held_context[buffer].open & lastop = SPILL & ingress_context[buffer].closed
      "third drain context in one buffer";
    held_context[buffer].open := true;
    held_context[buffer].tile := tile;
    for g: group_t do
      held_context[buffer].landed[g] := 0;
    endfor;
  else
    ingress_context[buffer].open := true;
    ingress_context[buffer].tile := tile;
    ingress_context[buffer].lastop := lastop;
    ingress_context[buffer].closed := false;
    for g: group_t do
      ingress_context[buffer].landed[g] := 0;
    endfor;
    ingress_context[buffer].read := 0;
    for g: group_t do
      groups[g] := false;
    endfor;
    send_forward(OPEN, buffer, tile, groups);
  endif;
end;

procedure mark_reduced_ready(buffer: buffer_t);
var
  complete: boolean;
  groups: array [group_t] of boolean;
begin
  complete := true;
  for g: group_t do
    if ingress_context[buffer].landed[g] < NROW then
      complete := false;
    endif;
    groups[g] := true;
  endfor;
  if complete then
    send_forward(READY, buffer, 0, groups);
  endif;
end;

procedure issue(entry: beat_record);
var
  buffer: buffer_t;
begin
  buffer := entry.buffer;

  -- open a tile
  if !fill[buffer].open then
    fill[buffer].open := true;
    fill[buffer].tile := entry.tile;
    fill[buffer].count := 0;
    for k: beat_t do
      fill[buffer].map[k] := false;
    endfor;
    assert opened_count[buffer] < 2 "third undrained tile in one buffer";
    opened[buffer][opened_count[buffer]] := entry.tile;
    opened_count[buffer] := opened_count[buffer] + 1;
  endif;

  -- take the slice's operation from its first beat
  if fill[buffer].count = 0 then
    fill[buffer].op := entry.op;
    fill[buffer].last := entry.last;
    if entry.last then
      open_drain_context(buffer, entry.tile, entry.op);
    endif;
  endif;

  fill[buffer].map[entry.beat] := true;
  fill[buffer].count := fill[buffer].count + 1;

  -- send the operation down the pipeline
  assert flight_count < FLIGHT "pipeline overflow";
  flight[flight_count] := entry;
  flight_count := flight_count + 1;

  -- end the slice, and the tile with its last slice
  if fill[buffer].count = NBEAT then
    if fill[buffer].last then
      undefine fill[buffer];
      fill[buffer].open := false;
      assert !held_context[buffer].open & ingress_context[buffer].open
             & ingress_context[buffer].tile = entry.tile
        "tile closed without its drain context";
      ingress_context[buffer].closed := true;
      send_plain(CLOSE, buffer);
      if ingress_context[buffer].lastop = REDUCE then
        mark_reduced_ready(buffer);
      endif;
    else
      fill[buffer].count := 0;
      undefine fill[buffer].op;
      undefine fill[buffer].last;
      for k: beat_t do
        fill[buffer].map[k] := false;
      endfor;
    endif;
  endif;
end;

rule "issue point takes the queue head"
  queue_count > 0 & decide(queue[0]) != 0 & flight_count < FLIGHT & forward_count < FORWARD
==>
var
  entry: beat_record;
begin
  entry := queue[0];
  if decide(entry) = 2 then
    error "a beat of well-formed traffic was dropped";
  endif;
  issue(entry);
  pop_queue();
end;

-- Write stage

-- The drain sees an abort a cycle after it takes effect, before any write issued after it
-- can land, so a write of the buffer waits here while the abort is on its way.
rule "write lands"
  flight_count > 0 & forward_count < FORWARD & !abort_in_transit(flight[0].buffer)
==>
var
  operation: beat_record;
  buffer: buffer_t;
  group: group_t;
begin
  operation := flight[0];
  buffer := operation.buffer;
  group := group_of(operation.beat);

  -- check ownership of the row group
  assert isundefined(holder[buffer][group]) | holder[buffer][group] = operation.tile
    "write into a row group that an earlier tile still holds";

  -- apply the element once and in slice order
  if operation.slice = 1 then
    assert isundefined(memory[buffer][operation.beat].tile)
           | memory[buffer][operation.beat].tile != operation.tile
      "first slice applied twice";
  else
    assert !isundefined(memory[buffer][operation.beat].tile)
           & memory[buffer][operation.beat].tile = operation.tile
           & memory[buffer][operation.beat].slices = 1
      "second slice applied out of order";
  endif;
  memory[buffer][operation.beat].tile := operation.tile;
  memory[buffer][operation.beat].slices := operation.slice;

  -- count the last slice's writes, for the held context once the row group is released
  if operation.last then
    holder[buffer][group] := operation.tile;
    if held_context[buffer].open
       & (!ingress_context[buffer].open | group < ingress_context[buffer].read) then
      assert held_context[buffer].tile = operation.tile
        "last-slice write into a released row group of another tile";
      held_context[buffer].landed[group] := held_context[buffer].landed[group] + 1;
      if group = 0 & held_context[buffer].landed[group] = NROW then
        send_plain_tile(HELD, buffer, operation.tile);
      endif;
    else
      assert ingress_context[buffer].open & ingress_context[buffer].tile = operation.tile
        "last-slice write without its drain context";
      ingress_context[buffer].landed[group] := ingress_context[buffer].landed[group] + 1;
      if ingress_context[buffer].lastop = SPILL then
        if ingress_context[buffer].landed[group] = NROW then
          send_ready(buffer, group);
        endif;
      elsif ingress_context[buffer].closed then
        mark_reduced_ready(buffer);
      endif;
    endif;
  endif;

  for i: 0..FLIGHT-2 do
    if i + 1 < flight_count then
      flight[i] := flight[i + 1];
    endif;
  endfor;
  flight_count := flight_count - 1;
  undefine flight[flight_count];
end;

-- Abort

ruleset buffer: buffer_t do
  rule "abort takes effect"
    abort_state[buffer] = REQUESTED & !in_flight_for(buffer) & forward_count < FORWARD
  ==>
  begin
    undefine fill[buffer];
    fill[buffer].open := false;
    undefine ingress_context[buffer];
    ingress_context[buffer].open := false;
    undefine held_context[buffer];
    held_context[buffer].open := false;
    undefine holder[buffer];
    abort_state[buffer] := SENT;
    send_plain(ABORT, buffer);

    -- move the buffer's tiles out of the order observer
    discarded[buffer] := opened[buffer];
    undefine opened[buffer];
    opened_count[buffer] := 0;
  end;
end;

-- Messages from the drain

-- Open the held context in the step in which the previous one closes, with the row
-- groups that are already complete.
procedure open_held_context(buffer: buffer_t);
var
  groups: array [group_t] of boolean;
begin
  ingress_context[buffer].open := true;
  ingress_context[buffer].tile := held_context[buffer].tile;
  ingress_context[buffer].lastop := SPILL;
  ingress_context[buffer].closed := false;
  ingress_context[buffer].read := 0;
  for g: group_t do
    ingress_context[buffer].landed[g] := held_context[buffer].landed[g];
    groups[g] := held_context[buffer].landed[g] = NROW;
  endfor;
  send_forward(OPEN, buffer, held_context[buffer].tile, groups);
  undefine held_context[buffer];
  held_context[buffer].open := false;
end;

rule "issue point takes a drain message"
  backward_count > 0 & (forward_count < FORWARD | backward[0].kind != DONE)
==>
var
  message: backward_message;
  buffer: buffer_t;
begin
  message := backward[0];
  buffer := message.buffer;

  -- ignore the reports of a discarded context until the drain has seen the abort
  if message.kind = ABORTED then
    if abort_state[buffer] != SENT then
      error "unexpected abort acknowledge";
    endif;
    abort_state[buffer] := IDLE;
  elsif abort_state[buffer] = SENT then
  elsif message.kind = RELEASE then
    if !ingress_context[buffer].open | ingress_context[buffer].read != message.group then
      error "unexpected row-group release";
    endif;
    ingress_context[buffer].read := ingress_context[buffer].read + 1;
  else
    if !ingress_context[buffer].open | !ingress_context[buffer].closed
       | ingress_context[buffer].read != NGROUP - 1 then
      error "unexpected drain done";
    endif;
    undefine ingress_context[buffer];
    ingress_context[buffer].open := false;
    if held_context[buffer].open then
      open_held_context(buffer);
    endif;
  endif;

  for i: 0..BACKWARD-2 do
    if i + 1 < backward_count then
      backward[i] := backward[i + 1];
    endif;
  endfor;
  backward_count := backward_count - 1;
  undefine backward[backward_count];
end;

-- Drain

rule "drain takes an issue-point message"
  forward_count > 0
==>
var
  message: forward_message;
  buffer: buffer_t;
begin
  message := forward[0];
  buffer := message.buffer;
  switch message.kind
  case OPEN:
    if drain_context[buffer].open then
      -- a held tile that the drain started early gets the rest of its row groups
      if !drain_context[buffer].early | drain_context[buffer].tile != message.tile then
        error "drain context opened twice";
      endif;
      for g: group_t do
        if g >= drain_context[buffer].read & message.groups[g] then
          drain_context[buffer].ready[g] := true;
        endif;
      endfor;
      drain_context[buffer].early := false;
    else
      drain_context[buffer].open := true;
      drain_context[buffer].tile := message.tile;
      drain_context[buffer].closed := false;
      drain_context[buffer].ready := message.groups;
      drain_context[buffer].read := 0;
      drain_context[buffer].early := false;
    endif;
  case HELD:
    -- keep the report only while the tile before it is still being read
    if drain_context[buffer].open & drain_context[buffer].closed then
      if held_report[buffer].ready then
        error "held row group reported twice";
      endif;
      held_report[buffer].ready := true;
      held_report[buffer].tile := message.tile;
    endif;
  case CLOSE:
    if !drain_context[buffer].open | drain_context[buffer].closed then
      error "unexpected tile close";
    endif;
    drain_context[buffer].closed := true;
  case READY:
    if !drain_context[buffer].open then
      error "row-group ready without a drain context";
    endif;
    for g: group_t do
      if message.groups[g] then
        if drain_context[buffer].ready[g] | g < drain_context[buffer].read then
          error "unexpected row-group ready";
        endif;
        drain_context[buffer].ready[g] := true;
      endif;
    endfor;
  case ABORT:
    undefine drain_context[buffer];
    drain_context[buffer].open := false;
    undefine held_report[buffer];
    held_report[buffer].ready := false;
    send_backward(ABORTED, buffer, 0);

    -- forget the discarded tiles, whose elements now belong to no tile
    undefine memory[buffer];
    undefine discarded[buffer];
  endswitch;

  for i: 0..FORWARD-2 do
    if i + 1 < forward_count then
      forward[i] := forward[i + 1];
    endif;
  endfor;
  forward_count := forward_count - 1;
  undefine forward[forward_count];
end;

function next_ready(buffer: buffer_t): boolean;
begin
  return drain_context[buffer].open
         & drain_context[buffer].read < NGROUP
         & drain_context[buffer].ready[drain_context[buffer].read];
end;

function closed_ready(buffer: buffer_t): boolean;
begin
  return next_ready(buffer) & drain_context[buffer].closed;
end;

-- Choose a buffer by the drain order rule, or NBUF for none.
function drain_choice(): 0..NBUF;
var
  other: buffer_t;
begin
  other := 1 - current;
  if closed_ready(current) then return current; endif;
  if closed_ready(other) then return other; endif;
  if next_ready(current) then return current; endif;
  if next_ready(other) then return other; endif;
  return NBUF;
end;

-- Read one row group at a row-group boundary. The drain waits until its last report
-- has been taken, and keeps the second backward slot for an abort acknowledge.
rule "drain reads a row group"
  drain_choice() != NBUF & backward_count = 0
==>
var
  buffer: buffer_t;
  group: group_t;
  tile: tile_t;
begin
  buffer := drain_choice();
  current := buffer;
  group := drain_context[buffer].read;
  tile := drain_context[buffer].tile;

  -- check data, also for a tile that an abort discarded before the drain has seen it
  for r: 0..NROW-1 do
    assert !isundefined(memory[buffer][group * NROW + r].tile)
           & memory[buffer][group * NROW + r].tile = tile
           & memory[buffer][group * NROW + r].slices = slices_of(tile_shape[tile])
      "drain read before the last slice's write landed";
  endfor;

  -- check ownership and order of a tile that is still live
  if !(exists i: 0..1 do !isundefined(discarded[buffer][i]) & discarded[buffer][i] = tile endexists) then
    assert !in_flight_group(buffer, group) "drain and fill of one row group at once";
    assert !reduce_in_flight(buffer) "drain read meets a reduce at the macro's read port";
    if lastop_of(tile_shape[tile]) = REDUCE then
      assert !fill[buffer].open | fill[buffer].tile != tile "reduced tile drained while its last slice is open";
    endif;
    assert opened_count[buffer] > 0 & opened[buffer][0] = tile "tile drained out of order";
  endif;

  -- release the row group, whose elements the check needs no more, or finish the tile
  undefine holder[buffer][group];
  for r: 0..NROW-1 do
    undefine memory[buffer][group * NROW + r];
  endfor;
  drain_context[buffer].read := group + 1;
  if group = NGROUP - 1 then
    send_backward(DONE, buffer, 0);
    undefine drain_context[buffer];
    drain_context[buffer].open := false;

    -- start the held tile at once when its row group 0 has been reported ready
    if held_report[buffer].ready then
      drain_context[buffer].open := true;
      drain_context[buffer].tile := held_report[buffer].tile;
      drain_context[buffer].closed := false;
      for g: group_t do
        drain_context[buffer].ready[g] := g = 0;
      endfor;
      drain_context[buffer].read := 0;
      drain_context[buffer].early := true;
      undefine held_report[buffer];
      held_report[buffer].ready := false;
    endif;
    if opened_count[buffer] > 0 & opened[buffer][0] = tile then
      if opened_count[buffer] = 2 then
        opened[buffer][0] := opened[buffer][1];
      else
        undefine opened[buffer][0];
      endif;
      undefine opened[buffer][1];
      opened_count[buffer] := opened_count[buffer] - 1;
    endif;
  else
    send_backward(RELEASE, buffer, group);
  endif;
end;

-- Traffic source

procedure offer(buffer: buffer_t; beat: beat_t);
var
  entry: beat_record;
begin
  entry.buffer := buffer;
  entry.tile := source[buffer].tile;
  entry.beat := beat;
  entry.slice := source[buffer].slice;
  entry.last := source[buffer].slice = slices_of(source[buffer].shape);
  if source[buffer].slice = 1 then
    entry.op := SPILL;
  else
    entry.op := lastop_of(source[buffer].shape);
  endif;
  assert queue_count < QUEUE "queue overflow";
  queue[queue_count] := entry;
  queue_count := queue_count + 1;
end;

-- Send a slice a row group at a time, in any order of row groups and in index order
-- within one, since only the row groups' order matters.
function in_group_order(buffer: buffer_t; beat: beat_t): boolean;
begin
  if beat % NROW != 0 then
    return source[buffer].sent[beat - 1];
  endif;
  for g: group_t do
    if source[buffer].sent[g * NROW] & !source[buffer].sent[g * NROW + NROW - 1] then
      return false;
    endif;
  endfor;
  return true;
end;

procedure advance(buffer: buffer_t; beat: beat_t);
var
  complete: boolean;
begin
  source[buffer].sent[beat] := true;
  complete := true;
  for k: beat_t do
    if !source[buffer].sent[k] then complete := false; endif;
  endfor;
  if complete then
    if source[buffer].slice < slices_of(source[buffer].shape) then
      source[buffer].slice := source[buffer].slice + 1;
      for k: beat_t do
        source[buffer].sent[k] := false;
      endfor;
    else
      undefine source[buffer];
      source[buffer].active := false;
    endif;
  endif;
end;

ruleset buffer: buffer_t; shape: shape_t; beat: beat_t do
  rule "source starts a tile"
    !source[buffer].active & started < NTILE & queue_count < QUEUE & beat % NROW = 0
  ==>
  begin
    source[buffer].active := true;
    source[buffer].tile := started;
    source[buffer].shape := shape;
    source[buffer].slice := 1;
    for k: beat_t do
      source[buffer].sent[k] := false;
    endfor;
    tile_shape[started] := shape;
    started := started + 1;
    offer(buffer, beat);
    advance(buffer, beat);
  end;
end;

ruleset buffer: buffer_t; beat: beat_t do
  rule "source sends a beat"
    source[buffer].active & !source[buffer].sent[beat] & queue_count < QUEUE
    & in_group_order(buffer, beat)
  ==>
  begin
    offer(buffer, beat);
    advance(buffer, beat);
  end;
end;

-- Abandon the buffer's tile and abort, once the queue holds no beat of the buffer. Only
-- buffer A is aborted, since the buffers differ only in the drain's first choice.
ruleset buffer: buffer_t do
  rule "software aborts a buffer"
    buffer = 0 & aborts_left > 0 & !queued_for(buffer) & abort_state[buffer] = IDLE
    & (source[buffer].active | fill[buffer].open | ingress_context[buffer].open)
  ==>
  begin
    aborts_left := 0;
    if source[buffer].active then
      undefine source[buffer];
      source[buffer].active := false;
    endif;
    abort_state[buffer] := REQUESTED;
  end;
end;

-- End of traffic

function quiescent(): boolean;
begin
  return !source[0].active & !source[1].active
         & queue_count = 0 & flight_count = 0
         & forward_count = 0 & backward_count = 0
         & abort_state[0] = IDLE & abort_state[1] = IDLE
         & !ingress_context[0].open & !ingress_context[1].open
         & !drain_context[0].open & !drain_context[1].open;
end;

-- Stay in the final state, so that a state with no enabled rule is a deadlock.
rule "traffic has ended"
  quiescent()
==>
begin
end;

startstate
begin
  for b: buffer_t do
    undefine source[b];
    source[b].active := false;
    undefine fill[b];
    fill[b].open := false;
    undefine ingress_context[b];
    ingress_context[b].open := false;
    undefine held_context[b];
    held_context[b].open := false;
    abort_state[b] := IDLE;
    undefine drain_context[b];
    drain_context[b].open := false;
    undefine held_report[b];
    held_report[b].ready := false;
    undefine memory[b];
    undefine holder[b];
    undefine opened[b];
    opened_count[b] := 0;
    undefine discarded[b];
  endfor;
  started := 0;
  aborts_left := 1;
  undefine tile_shape;
  undefine queue;
  queue_count := 0;
  undefine flight;
  flight_count := 0;
  undefine forward;
  forward_count := 0;
  undefine backward;
  backward_count := 0;
  current := 0;
end;

-- Cases the run must reach

cover "a row group is released to the next tile in the same buffer"
  held_context[0].open | held_context[1].open;

cover "the drain overlaps a spilled tile"
  exists b: buffer_t do
    drain_context[b].open & !drain_context[b].closed & drain_context[b].read > 0
  endexists;

cover "the queue head waits while the drain overlaps the other buffer"
  queue_count > 0 & abort_state[queue[0].buffer] = IDLE & decide(queue[0]) = 0
  & drain_context[1 - queue[0].buffer].open & !drain_context[1 - queue[0].buffer].closed;

cover "a reduced tile drains"
  exists b: buffer_t do
    drain_context[b].open & drain_context[b].read > 0
    & tile_shape[drain_context[b].tile] = SPILL_REDUCE
  endexists;

cover "the drain reads a held tile before its context has opened"
  exists b: buffer_t do
    drain_context[b].open & drain_context[b].early & drain_context[b].read > 0
  endexists;

cover "a beat issues before the drain has seen the abort of its buffer"
  exists b: buffer_t do
    abort_state[b] = SENT & fill[b].open
  endexists;

cover "a buffer is aborted while it drains"
  exists b: buffer_t do
    abort_state[b] = SENT & drain_context[b].open & drain_context[b].read > 0
  endexists;
