-- Read-add-write pipeline of one bank slice

const
  OPERATIONS: 5;

type
  buffer_t: scalarset(2);
  address_t: scalarset(2);
  id_t: 0..OPERATIONS;
  operation_t: enum { SPILL, REDUCE };
  select_t: enum { MACRO, WRITE, FIRST_HISTORY, SECOND_HISTORY };

  stage_t: record
    valid: boolean;
    op: operation_t;
    buffer: buffer_t;
    address: address_t;
    id: id_t;
    previous: id_t;
    select: select_t;
    read_data: id_t;
    value: id_t;
  end;

  history_t: record
    valid: boolean;
    buffer: buffer_t;
    address: address_t;
  end;

  hits_t: array [1..6] of boolean;

var
  -- queue head, cycle -3, with its registered comparison against the issue history
  head: stage_t;
  head_hits: hits_t;

  -- issue point's record of the last six issue cycles, 1 to 6 cycles ago
  issued_history: array [1..6] of history_t;

  -- slice registers by cycle: -2, -1, 0, 1, 2 to 4, 5 and the written values in 6 and 7
  crossbar: stage_t;
  operand: stage_t;
  macro_read: stage_t;
  read_register: stage_t;
  adder: array [2..4] of stage_t;
  write_register: stage_t;
  first_history: stage_t;
  second_history: stage_t;

  -- a word holds the id of the last operation applied to it, 0 for its initial value
  memory: array [buffer_t] of array [address_t] of id_t;

  -- reference order: the last operation issued on each word
  last_issued: array [buffer_t] of array [address_t] of id_t;
  issued: id_t;

procedure empty(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

-- Cycles from the youngest earlier operation on the head's word, or 7 for none within six
function gap(): 1..7;
begin
  for d: 1..6 do
    if head_hits[d] then
      return d;
    endif;
  endfor;
  return 7;
end;

function head_issues(): boolean;
begin
  return head.valid & (head.op = SPILL | gap() >= 4);
end;

function same_word(entry: history_t; buffer: buffer_t; address: address_t): boolean;
begin
  return entry.valid & entry.buffer = buffer & entry.address = address;
end;

-- True if the stage holds a value of the given word
function holds(stage: stage_t; buffer: buffer_t; address: address_t): boolean;
begin
  return stage.valid & stage.buffer = buffer & stage.address = address;
end;

-- Advance one clock edge; a new beat enters the head if entering is set.
procedure clock_edge(entering: boolean; op: operation_t; buffer: buffer_t; address: address_t);
var
  next_crossbar: stage_t;
  next_macro_read: stage_t;
  next_adder: stage_t;
  next_history: array [1..6] of history_t;
  selected: id_t;
  issue: boolean;
  d: 1..7;
begin
  -- decide the head beat from its registered comparison
  issue := false;
  empty(next_crossbar);
  if head.valid then
    d := gap();
    if head_issues() then
      issue := true;
      next_crossbar := head;
      issued := issued + 1;
      next_crossbar.id := issued;
      next_crossbar.previous := last_issued[head.buffer][head.address];
      last_issued[head.buffer][head.address] := issued;
      if head.op = REDUCE then
        switch d
        case 4: next_crossbar.select := WRITE;
        case 5: next_crossbar.select := FIRST_HISTORY;
        case 6: next_crossbar.select := SECOND_HISTORY;
        else next_crossbar.select := MACRO;
        endswitch;
      endif;
    endif;
  endif;

  -- select the operand in cycle 1 and pass it to the adder
  empty(next_adder);
  if read_register.valid then
    next_adder := read_register;
    undefine next_adder.read_data;
    if read_register.op = REDUCE then
      switch read_register.select
      case MACRO: selected := read_register.read_data;
      case WRITE:
        assert holds(write_register, read_register.buffer, read_register.address)
          "write register holds another word";
        selected := write_register.value;
      case FIRST_HISTORY:
        assert holds(first_history, read_register.buffer, read_register.address)
          "first history register holds another word";
        selected := first_history.value;
      case SECOND_HISTORY:
        assert holds(second_history, read_register.buffer, read_register.address)
          "second history register holds another word";
        selected := second_history.value;
      endswitch;
      assert selected = read_register.previous "add applied to a stale value";
    endif;
    next_adder.value := read_register.id;
  endif;

  -- read the macro at the read issue edge; a write at the same edge is not yet seen
  next_macro_read := operand;
  if operand.valid & operand.op = REDUCE then
    next_macro_read.read_data := memory[operand.buffer][operand.address];
  endif;

  -- write the macro at the edge that ends cycle 5, in issue order
  if write_register.valid then
    assert memory[write_register.buffer][write_register.address] = write_register.previous
      "write out of order";
    memory[write_register.buffer][write_register.address] := write_register.value;
  endif;

  -- shift the slice registers
  second_history := first_history;
  first_history := write_register;
  write_register := adder[4];
  adder[4] := adder[3];
  adder[3] := adder[2];
  adder[2] := next_adder;
  read_register := macro_read;
  macro_read := next_macro_read;
  operand := crossbar;
  crossbar := next_crossbar;

  -- shift the issue history
  for i := 6 to 2 by -1 do
    next_history[i] := issued_history[i - 1];
  endfor;
  undefine next_history[1];
  next_history[1].valid := issue;
  if issue then
    next_history[1].buffer := head.buffer;
    next_history[1].address := head.address;
  endif;
  issued_history := next_history;

  -- compare an entering beat with the history of the next cycle, or age a waiting head's results
  if issue | !head.valid then
    empty(head);
    undefine head_hits;
    if entering then
      head.valid := true;
      head.op := op;
      head.buffer := buffer;
      head.address := address;
      for i: 1..6 do
        head_hits[i] := same_word(next_history[i], buffer, address);
      endfor;
    endif;
  else
    assert !entering "a beat entered a waiting head";
    for i := 6 to 2 by -1 do
      head_hits[i] := head_hits[i - 1];
    endfor;
    head_hits[1] := false;
  endif;
end;

rule "clock edge, no new beat"
  true
==>
var
  op: operation_t;
  buffer: buffer_t;
  address: address_t;
begin
  undefine op;
  undefine buffer;
  undefine address;
  clock_edge(false, op, buffer, address);
end;

-- A beat enters the head at an edge at which the head is empty or issues.
ruleset op: operation_t; buffer: buffer_t; address: address_t do
  rule "clock edge, a beat enters the queue head"
    (!head.valid | head_issues()) & issued + (head.valid ? 1 : 0) < OPERATIONS
  ==>
  begin
    clock_edge(true, op, buffer, address);
  end;
end;

startstate
begin
  empty(head);
  undefine head_hits;
  for i: 1..6 do
    undefine issued_history[i];
    issued_history[i].valid := false;
  endfor;
  empty(crossbar);
  empty(operand);
  empty(macro_read);
  empty(read_register);
  for i: 2..4 do
    empty(adder[i]);
  endfor;
  empty(write_register);
  empty(first_history);
  empty(second_history);
  for b: buffer_t do
    for a: address_t do
      memory[b][a] := 0;
      last_issued[b][a] := 0;
    endfor;
  endfor;
  issued := 0;
end;

-- Properties

invariant "every word ends with its last operation"
  (!head.valid & !crossbar.valid & !operand.valid & !macro_read.valid & !read_register.valid
   & !adder[2].valid & !adder[3].valid & !adder[4].valid & !write_register.valid)
  -> forall b: buffer_t do forall a: address_t do memory[b][a] = last_issued[b][a] endforall endforall;

liveness "a waiting beat issues"
  !head.valid;

cover "a reduce forwards from the write register"
  read_register.valid & read_register.op = REDUCE & read_register.select = WRITE;

cover "a reduce forwards from the first history register"
  read_register.valid & read_register.op = REDUCE & read_register.select = FIRST_HISTORY;

cover "a reduce forwards from the second history register"
  read_register.valid & read_register.op = REDUCE & read_register.select = SECOND_HISTORY;

cover "a reduce reads an earlier result from the macro"
  read_register.valid & read_register.op = REDUCE & read_register.select = MACRO
  & read_register.previous != 0;

cover "a spill follows a reduce of its word by one cycle"
  operand.valid & operand.op = SPILL & macro_read.valid & macro_read.op = REDUCE
  & operand.buffer = macro_read.buffer & operand.address = macro_read.address;
