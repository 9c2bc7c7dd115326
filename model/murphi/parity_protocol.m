-- Armed bits, slot parities and HARQ turns of rdm

const
  SLOT_NAMES : 4;
  MAX_BLOCKS : 2;
  IN_FLIGHT  : 2;

  -- Select a seeded fault for the self-check in scripts/run_models.sh. Zero
  -- is the protocol as specified, and every other value must fail.
  --   1  descriptor read when the first beat arrives, before the parity opens
  --   2  no block count, a parity stays open while it is armed
  --   3  tables take writes to an armed parity
  --   4  armed bit clears when the counted blocks have been accepted
  --   5  no HARQ turn, a formatter starts the head of its queue
  FAULT      : 0;

type
  parity_t : 0..1;
  slot_t   : 0..SLOT_NAMES-1;
  index_t  : 0..MAX_BLOCKS-1;
  count_t  : 0..MAX_BLOCKS;
  flight_t : 0..IN_FLIGHT-1;
  size_t   : 0..IN_FLIGHT;
  code_t   : enum { LDPC, TURBO };

  descriptor_t : record
    slot  : slot_t;
    code  : code_t;
    prior : boolean;
    save  : boolean;
  end;

  parity_state_t : record
    armed    : boolean;
    count    : count_t;
    accepted : count_t;
    left     : count_t;
    table    : array[index_t] of descriptor_t;
  end;

  phase_t : enum { COMBINING, QUEUED, STARTED };

  block_t : record
    parity     : parity_t;
    index      : index_t;
    slot       : slot_t;
    descriptor : descriptor_t;
    phase      : phase_t;
    prior_sent : boolean;
  end;

  software_phase_t : enum { PREPARE, WRITING, ARMING };
  access_kind_t    : enum { WRITE_DESCRIPTOR, WRITE_ARM };

  access_t : record
    valid      : boolean;
    kind       : access_kind_t;
    parity     : parity_t;
    index      : index_t;
    descriptor : descriptor_t;
    count      : count_t;
    expected   : boolean;
  end;

  response_t : record
    valid    : boolean;
    refused  : boolean;
    expected : boolean;
    parity   : parity_t;
  end;

  input_phase_t : enum { WAITING, FETCHED };

  load_t : record
    valid  : boolean;
    parity : parity_t;
    index  : index_t;
    slot   : slot_t;
  end;

var
  tables          : array[parity_t] of parity_state_t;
  parity_done     : array[parity_t] of boolean;
  flight          : array[flight_t] of block_t;
  flight_count    : size_t;
  software_slot   : slot_t;
  software_index  : count_t;
  software_phase  : software_phase_t;
  software_armed  : array[parity_t] of boolean;
  access          : access_t;
  response        : response_t;
  demapper_slot   : slot_t;
  demapper_index  : index_t;
  input_phase     : input_phase_t;
  input_fetched   : descriptor_t;
  load            : load_t;
  save_busy       : boolean;

-- Blocks in a slot
function slot_count(slot : slot_t) : count_t;
begin
  if slot < 2 then
    return 2;
  endif;
  return 1;
end;

-- Parity of a slot
function slot_parity(slot : slot_t) : parity_t;
begin
  return slot % 2;
end;

-- Parity open for first beats
function parity_open(parity : parity_t) : boolean;
begin
  if FAULT = 2 then
    return tables[parity].armed;
  endif;
  return tables[parity].armed & tables[parity].accepted < tables[parity].count;
end;

-- Older block in flight using one of the same HARQ streams
function waits_for_turn(k : flight_t) : boolean;
begin
  return exists j : flight_t do
    j < k
    & ((flight[j].descriptor.prior & flight[k].descriptor.prior)
       | (flight[j].descriptor.save & flight[k].descriptor.save))
  endexists;
end;

-- First block of its code in flight
function head_of_code(k : flight_t) : boolean;
begin
  return k < flight_count
    & !exists j : flight_t do
        j < k & flight[j].descriptor.code = flight[k].descriptor.code
      endexists;
end;

-- Blocks of a parity in flight
function in_flight(parity : parity_t) : boolean;
begin
  return exists k : flight_t do k < flight_count & flight[k].parity = parity endexists;
end;

startstate "after both resets"
begin
  for p : parity_t do
    undefine tables[p];
    tables[p].armed := false;
    tables[p].count := 0;
    tables[p].accepted := 0;
    tables[p].left := 0;
    parity_done[p] := false;
    software_armed[p] := false;
  endfor;
  undefine flight;
  flight_count := 0;
  software_slot := 0;
  software_index := 0;
  software_phase := PREPARE;
  undefine access;
  access.valid := false;
  undefine response;
  response.valid := false;
  demapper_slot := 0;
  demapper_index := 0;
  input_phase := WAITING;
  undefine input_fetched;
  undefine load;
  load.valid := false;
  save_busy := false;
end;

-- Software

-- Take a parity_done interrupt. The handler runs only between accesses, so
-- an interrupt that comes before the ARM response waits for it.
ruleset p : parity_t do
rule "software takes parity_done"
  parity_done[p] & software_phase != ARMING
==>
begin
  if !software_armed[p] then
    error "parity_done for a parity that software did not arm";
  endif;
  software_armed[p] := false;
  parity_done[p] := false;
end;
end;

-- Start the next slot once its parity is free
rule "software prepares a slot"
  software_phase = PREPARE & !access.valid & !response.valid
  & !software_armed[slot_parity(software_slot)]
==>
begin
  software_phase := WRITING;
  software_index := 0;
end;

-- Write one descriptor of the slot
ruleset code : code_t; prior : boolean; save : boolean do
rule "software writes a descriptor"
  software_phase = WRITING & !access.valid & !response.valid
  & software_index < slot_count(software_slot)
==>
begin
  access.valid := true;
  access.kind := WRITE_DESCRIPTOR;
  access.parity := slot_parity(software_slot);
  access.index := software_index;
  access.descriptor.slot := software_slot;
  access.descriptor.code := code;
  access.descriptor.prior := prior;
  access.descriptor.save := save;
  undefine access.count;
  access.expected := true;
  software_index := software_index + 1;
end;
end;

-- Arm the parity with the block count
rule "software arms"
  software_phase = WRITING & !access.valid & !response.valid
  & software_index = slot_count(software_slot)
==>
begin
  access.valid := true;
  access.kind := WRITE_ARM;
  access.parity := slot_parity(software_slot);
  undefine access.index;
  undefine access.descriptor;
  access.count := slot_count(software_slot);
  access.expected := true;
  software_phase := ARMING;
end;

-- Write a stale descriptor to the armed parity, which must be refused
ruleset p : parity_t do
rule "software writes an armed parity"
  software_phase = PREPARE & !access.valid & !response.valid
  & software_armed[p] & !parity_done[p]
==>
begin
  access.valid := true;
  access.kind := WRITE_DESCRIPTOR;
  access.parity := p;
  access.index := 0;
  access.descriptor.slot := (software_slot + 1) % SLOT_NAMES;
  access.descriptor.code := LDPC;
  access.descriptor.prior := false;
  access.descriptor.save := false;
  undefine access.count;
  access.expected := false;
end;
end;

-- Take the response
rule "software takes the response"
  response.valid
==>
begin
  if response.expected & response.refused then
    error "write to a parity that is not armed refused";
  endif;
  -- Allow a stale write to land when the parity finished while it crossed
  if !response.expected & !response.refused
     & software_armed[response.parity] & !parity_done[response.parity] then
    error "write to an armed parity taken";
  endif;
  if software_phase = ARMING then
    software_armed[slot_parity(software_slot)] := true;
    software_slot := (software_slot + 1) % SLOT_NAMES;
    software_index := 0;
    software_phase := PREPARE;
  endif;
  undefine response;
  response.valid := false;
end;

-- Core tables

-- Answer a register write
rule "tables take a write"
  access.valid & !response.valid
==>
var
  refused : boolean;
begin
  refused := tables[access.parity].armed & FAULT != 3;
  if !refused then
    if access.kind = WRITE_DESCRIPTOR then
      tables[access.parity].table[access.index] := access.descriptor;
    else
      tables[access.parity].armed := true;
      tables[access.parity].count := access.count;
      tables[access.parity].accepted := 0;
      tables[access.parity].left := 0;
    endif;
  endif;
  response.valid := true;
  response.refused := refused;
  response.expected := access.expected;
  response.parity := access.parity;
  undefine access;
  access.valid := false;
end;

-- Input stage

-- Read the descriptor of the waiting first beat
rule "input reads the descriptor"
  input_phase = WAITING
  & (FAULT = 1 | parity_open(slot_parity(demapper_slot)))
==>
begin
  input_fetched := tables[slot_parity(demapper_slot)].table[demapper_index];
  input_phase := FETCHED;
end;

-- Accept the block
rule "input accepts a block"
  input_phase = FETCHED & flight_count < IN_FLIGHT
  & parity_open(slot_parity(demapper_slot))
==>
var
  parity : parity_t;
begin
  parity := slot_parity(demapper_slot);
  assert !isundefined(input_fetched.slot) "descriptor never written";
  assert input_fetched.slot = demapper_slot "block accepted with a descriptor of another slot";
  tables[parity].accepted := tables[parity].accepted + 1;
  flight[flight_count].parity := parity;
  flight[flight_count].index := demapper_index;
  flight[flight_count].slot := demapper_slot;
  flight[flight_count].descriptor := input_fetched;
  flight[flight_count].phase := COMBINING;
  flight[flight_count].prior_sent := false;
  flight_count := flight_count + 1;

  -- Armed bit clearing early for the seeded fault
  if FAULT = 4 & tables[parity].accepted = tables[parity].count then
    tables[parity].armed := false;
    parity_done[parity] := true;
  endif;

  -- Step the demapper to the next first beat
  if demapper_index + 1 < slot_count(demapper_slot) then
    demapper_index := demapper_index + 1;
  else
    demapper_index := 0;
    demapper_slot := (demapper_slot + 1) % SLOT_NAMES;
  endif;
  input_phase := WAITING;
  undefine input_fetched;
end;

-- Combiner and formatters

-- Finish the last write-back of the oldest combining block
ruleset k : flight_t do
rule "block joins its formatter queue"
  k < flight_count & flight[k].phase = COMBINING
  & !exists j : flight_t do j < k & flight[j].phase = COMBINING endexists
==>
begin
  flight[k].phase := QUEUED;
end;
end;

-- Start a block when it holds the HARQ turn
ruleset k : flight_t do
rule "formatter starts a block"
  head_of_code(k) & flight[k].phase = QUEUED
  & (FAULT = 5 | !waits_for_turn(k))
  & !(flight[k].descriptor.save & save_busy & FAULT = 5)
==>
begin
  if flight[k].descriptor.save then
    assert !save_busy "save stream held by another block at the turn";
    save_busy := true;
  endif;
  flight[k].phase := STARTED;
end;
end;

-- Send priors in acceptance order
ruleset k : flight_t do
rule "HARQ source sends a prior"
  !load.valid & k < flight_count
  & flight[k].descriptor.prior & !flight[k].prior_sent
  & !exists j : flight_t do
      j < k & flight[j].descriptor.prior & !flight[j].prior_sent
    endexists
==>
begin
  load.valid := true;
  load.parity := flight[k].parity;
  load.index := flight[k].index;
  load.slot := flight[k].slot;
  flight[k].prior_sent := true;
end;
end;

-- Send the block to its decoder and leave
ruleset k : flight_t do
rule "block leaves"
  k < flight_count & flight[k].phase = STARTED
  & (!flight[k].descriptor.prior | load.valid)
==>
var
  parity : parity_t;
begin
  parity := flight[k].parity;

  -- Check the prior tag
  if flight[k].descriptor.prior then
    if load.parity != parity | load.index != flight[k].index | load.slot != flight[k].slot then
      error "prior of another block taken";
    endif;
    undefine load;
    load.valid := false;
  endif;

  -- Check the order on both streams and the decoder port
  if flight[k].descriptor.save then
    assert !exists j : flight_t do j < k & flight[j].descriptor.save endexists
      "save stream out of acceptance order";
    save_busy := false;
  endif;
  assert head_of_code(k) "decoder port out of acceptance order";

  -- Count the leaving block and clear the armed bit after the last one
  tables[parity].left := tables[parity].left + 1;
  if FAULT = 2 then
    if tables[parity].armed & tables[parity].left = tables[parity].accepted
       & !exists j : flight_t do j < flight_count & j != k & flight[j].parity = parity endexists then
      tables[parity].armed := false;
      parity_done[parity] := true;
    endif;
  elsif FAULT != 4 & tables[parity].left = tables[parity].count then
    assert !parity_done[parity] "parity_done raised twice";
    tables[parity].armed := false;
    parity_done[parity] := true;
  endif;

  -- Remove the block, keeping acceptance order
  for j : flight_t do
    if j >= k & j + 1 < flight_count then
      flight[j] := flight[j + 1];
    endif;
  endfor;
  flight_count := flight_count - 1;
  undefine flight[flight_count];
end;
end;

-- Check the armed bits
invariant "armed bit clears only after the counted blocks have left"
  forall p : parity_t do
    !tables[p].armed -> !in_flight(p)
  endforall;
