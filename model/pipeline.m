-- ----------------------------------------------------------------------------
-- pipeline.m : hazard scheduler and context pipeline, cycle by cycle
-- ----------------------------------------------------------------------------

const
  SLOTS         : 4;
  KEYS          : 3;
  COUNT_MODULUS : 4;
  SPACING       : 5;
  HISTORY       : SPACING - 1;
  STAGES        : 6;
  STAGE_R       : 1;
  STAGE_W       : STAGES;

  -- Fault injected for a counterexample run, 0 for the design:
  --   1 newcomer not compared with the descriptor issuing in its advance
  --   2 issuing descriptor compared as if it stayed queued
  --   3 shadow bypass left out
  --   4 W bypass left out
  --   5 key compare left out
  --   6 wake given to the youngest waiting descriptor
  --   7 oldest descriptor issues whether ready or not
  --   8 countdown after an earlier issue one advance too long
  --   9 advance ignores the output stage
  --  10 slot taken without a check that it is free
  FAULT : 0;

  -- Checks on the scheduler state, off to let a fault reach the data
  SCHEDULER_CHECKS : true;

type
  Slot     : scalarset(SLOTS);
  Position : 1..SLOTS;
  Depth    : 0..SLOTS;
  Key      : 0..KEYS - 1;
  Index    : 0..1;
  Count    : 0..COUNT_MODULUS - 1;
  Remain   : 0..SPACING;
  StageId  : 1..STAGES;
  Age      : 1..HISTORY;
  Wait     : enum { READY, WAITING, COUNTING };

  Descriptor : record
    slot      : Slot;
    index     : Index;
    wait      : Wait;
    remaining : Remain;
  end;

  Context : record
    valid : boolean;
    key   : Key;
    count : Count;
  end;

  Vector : record
    key    : Key;
    expect : Count;
  end;

  -- R holds the count its vector must see, C to W the count written back
  Stage : record
    valid  : boolean;
    key    : Key;
    expect : Count;
    count  : Count;
  end;

  Issued : record
    valid : boolean;
    index : Index;
  end;

var
  queue        : array [Position] of Descriptor;
  queued       : Depth;
  buffer       : array [Slot] of Vector;
  stage        : array [StageId] of Stage;
  read_data    : Context;
  shadow_valid : boolean;
  shadow_index : Index;
  shadow       : Context;
  memory       : array [Index] of Context;
  reference    : array [Index] of Context;
  history      : array [Age] of Issued;
  output_full  : boolean;
  skid_full    : boolean;
  advance      : boolean;

-- ----------------------------------------------------------------------------
-- Keys, slots and stages
-- ----------------------------------------------------------------------------

-- Keys 0 and 1 share index 0 (the hash collision), key 2 owns index 1
function IndexOf(key : Key) : Index;
begin
  if key = KEYS - 1 then
    return 1;
  end;
  return 0;
end;

function SlotFree(slot : Slot) : boolean;
begin
  return isundefined(buffer[slot].key);
end;

procedure ClearContext(var context : Context);
begin
  context.valid := false;
  undefine context.key;
  undefine context.count;
end;

procedure ClearStage(var entry : Stage);
begin
  entry.valid := false;
  undefine entry.key;
  undefine entry.expect;
  undefine entry.count;
end;

function Occupied() : Depth;
var
  total : Depth;
begin
  total := 0;
  for s : Slot do
    if !SlotFree(s) then
      total := total + 1;
    end;
  end;
  return total;
end;

function Drained() : boolean;
begin
  return queued = 0
       & !output_full
       & forall s : StageId do !stage[s].valid end;
end;

-- ----------------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------------

startstate "after the reset sweep"
begin
  for p : Position do
    undefine queue[p];
  end;
  queued := 0;
  for s : Slot do
    undefine buffer[s];
  end;
  for s : StageId do
    ClearStage(stage[s]);
  end;
  undefine read_data;
  shadow_valid := false;
  undefine shadow_index;
  undefine shadow;
  for i : Index do
    ClearContext(memory[i]);
    ClearContext(reference[i]);
  end;
  for a : Age do
    history[a].valid := false;
    undefine history[a].index;
  end;
  output_full := false;
  skid_full := false;
  advance := true;
end;

-- ----------------------------------------------------------------------------
-- One core_clk cycle
-- ----------------------------------------------------------------------------

-- arrival = KEYS means no vector arrives in this cycle
ruleset arrival : 0..KEYS; sink_ready : boolean do
rule "cycle"
  arrival = KEYS | exists s : Slot do SlotFree(s) end
==>
var
  issue_position : Depth;
  issuing        : boolean;
  issue_index    : Index;
  issue_slot     : Slot;
  write_valid    : boolean;
  write_index    : Index;
  written        : Context;
  context        : Context;
  seen           : Count;
  entering       : Stage;
  newcomer       : Descriptor;
  new_slot       : Slot;
  new_key        : Key;
  new_index      : Index;
  found          : boolean;
  woken          : boolean;
  wake_position  : Position;
  expect         : Count;
begin
  -- Oldest ready descriptor
  issuing := false;
  issue_position := 0;
  if advance then
    for p : Position do
      if !issuing & p <= queued then
        if queue[p].wait = READY | FAULT = 7 then
          issuing := true;
          issue_position := p;
          issue_index := queue[p].index;
          issue_slot := queue[p].slot;
        end;
      end;
    end;
  end;

  -- Newcomer, classified against the state before this edge
  undefine newcomer;
  if arrival < KEYS then
    new_key := arrival;
    new_index := IndexOf(new_key);
    found := false;
    for s : Slot do
      if !found & (SlotFree(s) | FAULT = 10) then
        found := true;
        new_slot := s;
      end;
    end;

    if reference[new_index].valid & reference[new_index].key = new_key then
      expect := reference[new_index].count;
    else
      expect := 0;
    end;
    reference[new_index].valid := true;
    reference[new_index].key := new_key;
    reference[new_index].count := (expect + 1) % COUNT_MODULUS;
    buffer[new_slot].key := new_key;
    buffer[new_slot].expect := expect;

    newcomer.slot := new_slot;
    newcomer.index := new_index;
    newcomer.wait := READY;

    -- Older descriptor of the index that stays queued
    for p : Position do
      if p <= queued & p != issue_position then
        if queue[p].index = new_index then
          newcomer.wait := WAITING;
        end;
      end;
    end;

    -- Descriptor of the index issuing in this advance
    if newcomer.wait = READY & issuing & issue_index = new_index then
      if FAULT = 2 then
        newcomer.wait := WAITING;
      elsif FAULT != 1 then
        newcomer.wait := COUNTING;
        newcomer.remaining := SPACING;
      end;
    end;

    -- Indices issued in the four advances before, most recent first
    if newcomer.wait = READY then
      for a : Age do
        if newcomer.wait = READY & history[a].valid then
          if history[a].index = new_index then
            newcomer.wait := COUNTING;
            newcomer.remaining := SPACING - a + (FAULT = 8 ? 1 : 0);
          end;
        end;
      end;
    end;
  end;

  -- Next stage takes the output register
  if sink_ready & output_full then
    output_full := skid_full;
    skid_full := false;
  end;

  if advance then
    -- W: context written at the end of the stage
    write_valid := stage[STAGE_W].valid;
    if write_valid then
      write_index := IndexOf(stage[STAGE_W].key);
      written.valid := true;
      written.key := stage[STAGE_W].key;
      written.count := stage[STAGE_W].count;
    end;

    -- R: bypass youngest first, then key compare and update
    ClearStage(entering);
    if stage[STAGE_R].valid then
      if write_valid & write_index = IndexOf(stage[STAGE_R].key) & FAULT != 4 then
        context := written;
      elsif shadow_valid & shadow_index = IndexOf(stage[STAGE_R].key) & FAULT != 3 then
        context := shadow;
      else
        if isundefined(read_data.valid) then
          error "R used a context read on the edge that wrote its row";
        end;
        context := read_data;
      end;

      if context.valid & (context.key = stage[STAGE_R].key | FAULT = 5) then
        seen := context.count;
      else
        seen := 0;
      end;
      assert seen = stage[STAGE_R].expect
        "vector saw a count other than the number of earlier vectors of its flow";

      entering.valid := true;
      entering.key := stage[STAGE_R].key;
      entering.count := (seen + 1) % COUNT_MODULUS;
    end;

    if write_valid then
      memory[write_index] := written;
      shadow_valid := true;
      shadow_index := write_index;
      shadow := written;
    end;

    -- W into the output register or its skid entry
    if write_valid then
      if !output_full then
        output_full := true;
      elsif !skid_full then
        skid_full := true;
      else
        error "output overflow";
      end;
    end;

    -- Stage registers
    for s := STAGE_W to STAGE_R + 2 by -1 do
      stage[s] := stage[s - 1];
    end;
    stage[STAGE_R + 1] := entering;

    -- IS: issue into R
    ClearStage(stage[STAGE_R]);
    undefine read_data;
    if issuing then
      for p : Position do
        if p < issue_position then
          assert queue[p].index != issue_index "index issued out of arrival order";
        end;
      end;

      stage[STAGE_R].valid := true;
      stage[STAGE_R].key := buffer[issue_slot].key;
      stage[STAGE_R].expect := buffer[issue_slot].expect;
      if write_valid & write_index = issue_index then
        undefine read_data;
      else
        read_data := memory[issue_index];
      end;
      undefine buffer[issue_slot];

      -- Remove the issued entry and wake the oldest waiting one of its index
      for p : Position do
        if p >= issue_position & p < queued then
          queue[p] := queue[p + 1];
        end;
      end;
      undefine queue[queued];
      queued := queued - 1;
      woken := false;
      for p : Position do
        if (!woken | FAULT = 6) & p <= queued then
          if queue[p].wait = WAITING & queue[p].index = issue_index then
            if woken then
              queue[wake_position].wait := WAITING;
              undefine queue[wake_position].remaining;
            end;
            woken := true;
            wake_position := p;
            queue[p].wait := COUNTING;
            queue[p].remaining := SPACING;
          end;
        end;
      end;
    end;

    for a := HISTORY to 2 by -1 do
      history[a] := history[a - 1];
    end;
    history[1].valid := issuing;
    if issuing then
      history[1].index := issue_index;
    else
      undefine history[1].index;
    end;
  end;

  -- Descriptor enters behind the queue
  if arrival < KEYS then
    queued := queued + 1;
    queue[queued] := newcomer;
  end;

  -- Countdowns move on advances only
  if advance then
    for p : Position do
      if p <= queued then
        if queue[p].wait = COUNTING then
          queue[p].remaining := queue[p].remaining - 1;
        end;
      end;
    end;
  end;
  for p : Position do
    if p <= queued then
      if queue[p].wait = COUNTING & queue[p].remaining = 0 then
        queue[p].wait := READY;
      end;
      if queue[p].wait != COUNTING then
        undefine queue[p].remaining;
      end;
    end;
  end;

  advance := !(output_full & skid_full) | FAULT = 9;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one index at most once in any five stages of R..W"
  !SCHEDULER_CHECKS | forall s : StageId do
    forall t : StageId do
      (s < t & stage[s].valid & stage[t].valid
         & IndexOf(stage[s].key) = IndexOf(stage[t].key))
      -> t - s >= SPACING
    end
  end;

invariant "a waiting descriptor has an older one of its index queued"
  !SCHEDULER_CHECKS | forall p : Position do
    (p <= queued & queue[p].wait = WAITING)
    -> exists q : Position do q < p & queue[q].index = queue[p].index end
  end;

invariant "a countdown ends five advances after its index last issued"
  !SCHEDULER_CHECKS | forall p : Position do
    (p <= queued & queue[p].wait = COUNTING)
    -> (queue[p].remaining < SPACING
        & history[SPACING - queue[p].remaining].valid
        & history[SPACING - queue[p].remaining].index = queue[p].index)
  end;

invariant "a ready descriptor has no older one of its index and no recent issue"
  !SCHEDULER_CHECKS | forall p : Position do
    (p <= queued & queue[p].wait = READY)
    -> ((forall q : Position do q < p -> queue[q].index != queue[p].index end)
        & (forall a : Age do history[a].valid -> history[a].index != queue[p].index end))
  end;

invariant "every queued descriptor owns one buffer slot"
  Occupied() = queued;

liveness "every accepted vector can leave" Drained();
