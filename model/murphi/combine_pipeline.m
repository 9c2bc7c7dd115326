-- Combine pipeline of rdm

const
  BANKS   : 1;
  ROWS    : 2;
  ENTRIES : 2;
  FLOOR   : -2;
  CEILING : 1;

  -- Select a seeded fault for the self-check in scripts/run_models.sh. Zero
  -- is the pipeline as specified, and every other value must fail.
  --   1  forwarding from stage 5 only, without the previous write
  --   2  no write-back priority, a read is granted beside a due write
  --   3  block joins the formatter queue when its last request is granted
  --   4  scoreboard checks free entries only, not rows
  --   5  formatter read without the clear
  FAULT   : 0;

type
  bank_t  : 0..BANKS-1;
  row_t   : 0..ROWS-1;
  entry_t : 0..ENTRIES-1;
  value_t : FLOOR..CEILING;
  sum_t   : FLOOR-1..CEILING+1;
  llr_t   : -1..1;
  stage_t : 0..5;
  wait_t  : 0..1;

  request_t : record
    valid  : boolean;
    entry  : entry_t;
    bank   : bank_t;
    row    : row_t;
    llr    : llr_t;
    last   : boolean;
    fresh  : boolean;
    before : value_t;
    data   : value_t;
  end;

  clear_t : record
    valid : boolean;
    bank  : bank_t;
    row   : row_t;
  end;

  phase_t : enum { FREE, COMBINING, QUEUED, DRAINING };

  block_t : record
    phase : phase_t;
    rows  : array[row_t] of boolean;
  end;

  formatter_t : record
    active     : boolean;
    entry      : entry_t;
    bank       : bank_t;
    row        : row_t;
    reads_done : boolean;
    wait       : wait_t;
  end;

var
  pipe         : array[stage_t] of request_t;
  clearing     : array[3..5] of clear_t;
  last_write   : request_t;
  memory       : array[bank_t] of array[row_t] of value_t;
  ghost        : array[bank_t] of array[row_t] of value_t;
  owner        : array[bank_t] of array[row_t] of entry_t;
  blocks       : array[entry_t] of block_t;
  queue        : array[entry_t] of entry_t;
  queue_length : 0..ENTRIES;
  input_active : boolean;
  input_entry  : entry_t;
  formatter    : formatter_t;

-- Saturating add
function saturate(value : sum_t) : value_t;
begin
  if value > CEILING then
    return CEILING;
  elsif value < FLOOR then
    return FLOOR;
  else
    return value;
  endif;
end;

-- Empty a pipeline stage
procedure empty_request(var request : request_t);
begin
  undefine request;
  request.valid := false;
end;

-- Empty a clear stage
procedure empty_clear(var stage : clear_t);
begin
  undefine stage;
  stage.valid := false;
end;

-- Same word test
function same_word(request : request_t; bank : bank_t; row : row_t) : boolean;
begin
  return request.valid & request.bank = bank & request.row = row;
end;

-- Write due on a bank this cycle
function write_due(bank : bank_t) : boolean;
begin
  return (pipe[5].valid & pipe[5].bank = bank) | (clearing[5].valid & clearing[5].bank = bank);
end;

-- Combiner read stalled by a write-back
function combiner_stall() : boolean;
begin
  if FAULT = 2 then
    return false;
  endif;
  return pipe[2].valid & write_due(pipe[2].bank);
end;

-- Clear pending on a word
function clear_pending(bank : bank_t; row : row_t) : boolean;
begin
  return exists s : 3..5 do
    clearing[s].valid & clearing[s].bank = bank & clearing[s].row = row
  endexists;
end;

-- Rows of two blocks overlap
function overlaps(entry : entry_t; row0 : boolean; row1 : boolean) : boolean;
begin
  return blocks[entry].phase != FREE & ((row0 & blocks[entry].rows[0]) | (row1 & blocks[entry].rows[1]));
end;

-- Scoreboard admits a block
function admits(row0 : boolean; row1 : boolean) : boolean;
begin
  if !exists e : entry_t do blocks[e].phase = FREE endexists then
    return false;
  endif;
  if FAULT = 4 then
    return true;
  endif;
  return !exists e : entry_t do overlaps(e, row0, row1) endexists;
end;

-- Append a block to the formatter queue
procedure join_queue(entry : entry_t);
begin
  blocks[entry].phase := QUEUED;
  queue[queue_length] := entry;
  queue_length := queue_length + 1;
end;

-- First row of a block
function first_row(entry : entry_t) : row_t;
begin
  if blocks[entry].rows[0] then
    return 0;
  endif;
  return 1;
end;

startstate "after the bank clear"
begin
  for s : stage_t do
    empty_request(pipe[s]);
  endfor;
  for s : 3..5 do
    empty_clear(clearing[s]);
  endfor;
  empty_request(last_write);
  for b : bank_t do
    for r : row_t do
      memory[b][r] := 0;
      ghost[b][r] := 0;
      undefine owner[b][r];
    endfor;
  endfor;
  for e : entry_t do
    undefine blocks[e];
    blocks[e].phase := FREE;
  endfor;
  undefine queue;
  queue_length := 0;
  input_active := false;
  undefine input_entry;
  undefine formatter;
  formatter.active := false;
end;

-- One clk cycle with every choice of the input, formatter and decoder.
-- Action 0 idles the input, 1 offers a block on the chosen rows, and 2
-- sends a request for word (bank, row).
ruleset action : 0..2; bank : bank_t; row : row_t; row0 : boolean; row1 : boolean;
        positive : boolean; last : boolean; read : boolean; take : boolean do
rule "clock"
  (action = 0 & bank = 0 & row = 0 & !row0 & !row1 & !positive & !last)
  | (action = 1 & bank = 0 & row = 0 & (row0 | row1) & !positive & !last
     & !input_active & admits(row0, row1))
  | (action = 2 & !row0 & !row1 & input_active & !combiner_stall()
     & blocks[input_entry].rows[row])
==>
var
  stall         : boolean;
  granted       : boolean;
  read_bank     : bank_t;
  read_row      : row_t;
  operand       : value_t;
  sum           : value_t;
  next_pipe     : array[stage_t] of request_t;
  next_clear    : clear_t;
  free_entry    : entry_t;
  draining      : boolean;
begin
  -- Check single-port banks
  for b : bank_t do
    assert !(pipe[5].valid & pipe[5].bank = b & clearing[5].valid & clearing[5].bank = b)
      "two writes on one bank in one cycle";
    assert !(write_due(b) & pipe[2].valid & pipe[2].bank = b & !combiner_stall())
      "read granted on a bank with a write due";
  endfor;

  -- Note a drain already under way, as its wait starts next cycle
  draining := formatter.active;
  if draining then
    draining := formatter.reads_done;
  endif;

  -- Start the formatter on the queue head
  if !formatter.active & queue_length > 0 then
    formatter.active := true;
    formatter.entry := queue[0];
    formatter.bank := 0;
    formatter.row := first_row(queue[0]);
    formatter.reads_done := false;
    formatter.wait := 0;
    blocks[queue[0]].phase := DRAINING;
    for i : entry_t do
      if i + 1 < queue_length then
        queue[i] := queue[i + 1];
      endif;
    endfor;
    queue_length := queue_length - 1;
    undefine queue[queue_length];
  endif;

  -- Grant the combiner read
  stall := combiner_stall();
  next_pipe[3] := pipe[2];
  if stall then
    empty_request(next_pipe[3]);
  elsif pipe[2].valid then
    if pipe[2].fresh then
      assert memory[pipe[2].bank][pipe[2].row] = 0 & !clear_pending(pipe[2].bank, pipe[2].row)
        "word not cleared before a new block reads it";
    endif;
    next_pipe[3].data := memory[pipe[2].bank][pipe[2].row];
  endif;

  -- Grant the formatter read, which yields to the combiner and to writes
  granted := false;
  empty_clear(next_clear);
  if formatter.active & !formatter.reads_done & read then
    read_bank := formatter.bank;
    read_row := formatter.row;
    granted := !write_due(read_bank) & !(pipe[2].valid & pipe[2].bank = read_bank);
  endif;
  if granted then
    for s : stage_t do
      assert !same_word(pipe[s], read_bank, read_row)
        "formatter read before the last write-back of the word";
    endfor;
    assert memory[read_bank][read_row] = ghost[read_bank][read_row]
      "formatter read differs from the sum in acceptance order";
    ghost[read_bank][read_row] := 0;
    if FAULT != 5 then
      next_clear.valid := true;
      next_clear.bank := read_bank;
      next_clear.row := read_row;
    endif;

    -- Step to the next word, bank first
    if formatter.bank < BANKS - 1 then
      formatter.bank := formatter.bank + 1;
    elsif formatter.row = 0 & blocks[formatter.entry].rows[1] then
      formatter.bank := 0;
      formatter.row := 1;
    else
      formatter.reads_done := true;
      formatter.wait := 1;
      undefine formatter.bank;
      undefine formatter.row;
    endif;
  endif;

  -- Forward and add
  next_pipe[5] := pipe[4];
  if pipe[4].valid then
    if same_word(pipe[5], pipe[4].bank, pipe[4].row) then
      operand := pipe[5].data;
    elsif FAULT != 1 & same_word(last_write, pipe[4].bank, pipe[4].row) then
      operand := last_write.data;
    else
      operand := pipe[4].data;
    endif;
    assert operand = pipe[4].before "combiner operand differs from acceptance order";
    sum := saturate(operand + pipe[4].llr);
    next_pipe[5].data := sum;
  endif;
  next_pipe[4] := pipe[3];

  -- Write back
  if pipe[5].valid then
    memory[pipe[5].bank][pipe[5].row] := pipe[5].data;
    if pipe[5].last & FAULT != 3 then
      join_queue(pipe[5].entry);
    endif;
  endif;
  last_write := pipe[5];

  -- Land the clear
  if clearing[5].valid then
    memory[clearing[5].bank][clearing[5].row] := 0;
  endif;

  -- Join early for the seeded fault
  if FAULT = 3 & next_pipe[3].valid then
    if next_pipe[3].last then
      join_queue(next_pipe[3].entry);
    endif;
  endif;

  -- Shift the front stages
  if stall then
    next_pipe[2] := pipe[2];
    next_pipe[1] := pipe[1];
    next_pipe[0] := pipe[0];
  else
    next_pipe[2] := pipe[1];
    next_pipe[1] := pipe[0];
    empty_request(next_pipe[0]);
  endif;

  -- Accept a block
  if action = 1 then
    free_entry := 0;
    while blocks[free_entry].phase != FREE do
      free_entry := free_entry + 1;
    endwhile;
    blocks[free_entry].phase := COMBINING;
    blocks[free_entry].rows[0] := row0;
    blocks[free_entry].rows[1] := row1;
    input_active := true;
    input_entry := free_entry;
  endif;

  -- Accept a request in acceptance order
  if action = 2 then
    next_pipe[0].fresh := isundefined(owner[bank][row]);
    if next_pipe[0].fresh then
      owner[bank][row] := input_entry;
    endif;
    assert owner[bank][row] = input_entry "word owned by another block in flight";
    next_pipe[0].valid := true;
    next_pipe[0].entry := input_entry;
    next_pipe[0].bank := bank;
    next_pipe[0].row := row;
    if positive then
      next_pipe[0].llr := 1;
    else
      next_pipe[0].llr := -1;
    endif;
    next_pipe[0].last := last;
    next_pipe[0].before := ghost[bank][row];
    ghost[bank][row] := saturate(ghost[bank][row] + next_pipe[0].llr);
    undefine next_pipe[0].data;
    if last then
      input_active := false;
      undefine input_entry;
    endif;
  endif;

  -- Leave when the decoder takes the last beat
  if draining then
    if formatter.wait > 0 then
      formatter.wait := formatter.wait - 1;
    elsif take then
      for b : bank_t do
        for r : row_t do
          if !isundefined(owner[b][r]) then
            if owner[b][r] = formatter.entry then
              undefine owner[b][r];
            endif;
          endif;
        endfor;
      endfor;
      undefine blocks[formatter.entry];
      blocks[formatter.entry].phase := FREE;
      undefine formatter;
      formatter.active := false;
    endif;
  endif;

  -- Register the stages
  pipe := next_pipe;
  clearing[5] := clearing[4];
  clearing[4] := clearing[3];
  clearing[3] := next_clear;
end;
end;

-- Check the queue
invariant "queue holds queued blocks"
  forall i : entry_t do
    i < queue_length -> blocks[queue[i]].phase = QUEUED
  endforall;
