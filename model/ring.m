-- ----------------------------------------------------------------------------
-- ring.m : configuration ring, crossing and both resets
-- ----------------------------------------------------------------------------

const
  NODES      : 2;
  TARGET     : NODES;
  TAGS       : 3;
  LIVE_LIMIT : 2;
  SKID       : 2;

  -- Fault injected for a counterexample run, 0 for the design:
  --   1 start byte inside a request taken as its data
  --   2 byte taken with the skid full
  --   3 ring_in_ready high during the ring reset
  --   4 request kept while the core is seen in reset
  --   5 crossing registers read when the access is made
  --   6 previous request and its synchronizer reset to 0, capture in the sweep
  --   7 acknowledge not awaited low after a ring reset
  --   8 capture in the sweep
  --   9 acknowledge raised for a withdrawn request
  --  10 crossing data registers cleared by the ring reset
  --  11 result registers cleared by the core reset
  --  12 request raised during an access taken as seen
  --  13 previous request cleared when an access completes
  --  14 pending response kept through the ring reset
  --  15 bytes without start passed on outside a frame
  FAULT : 0;

type
  NodeId   : 1..NODES;
  Tag      : scalarset(TAGS);
  Fill     : 0..SKID;
  Entry    : 1..SKID;
  Kind     : enum { REQUEST, RESPONSE, ENUMERATE };
  Status   : enum { OK, BUSY, RESET };
  Life     : enum { FREE, LIVE, ENDED };
  Framing  : enum { OUTSIDE, PASSING, TAKING };
  Exchange : enum { CFG_IDLE, CFG_ISSUE, CFG_WAIT, CFG_SEND_HEAD, CFG_SEND_TAIL };
  Agent    : enum { AGENT_IDLE, AGENT_BUSY, AGENT_ACK };
  Master   : enum { MASTER_IDLE, MASTER_SENDING, MASTER_WAITING };

  -- A frame travels as a head (start set, the first two bytes) and a tail
  -- (the data bytes). The tail carries the tag of the frame whose data it is.
  Piece : record
    start  : boolean;
    kind   : Kind;
    node   : NodeId;
    tag    : Tag;
    status : Status;
  end;

  Channel : record
    fill  : Fill;
    piece : array [Entry] of Piece;
  end;

  Node : record
    -- Ring side
    in_reset      : boolean;
    numbered      : boolean;
    out           : Channel;
    framing       : Framing;
    frame_tag     : Tag;
    busy          : boolean;
    exchange      : Exchange;
    request_tag   : Tag;
    request_data  : Tag;
    status        : Status;
    -- Crossing, cfg side
    cross_request : boolean;
    cross_tag     : Tag;
    cross_data    : Tag;
    ack_sync      : boolean;
    core_up_sync  : boolean;
    -- Crossing, core side
    core_reset    : boolean;
    sweep         : boolean;
    request_sync  : boolean;
    request_seen  : boolean;
    agent         : Agent;
    captured_tag  : Tag;
    captured_data : Tag;
    acknowledge   : boolean;
    result_tag    : Tag;
  end;

  -- Bookkeeping per frame, not hardware
  FrameRecord : record
    life           : Life;
    performed      : boolean;
    kept           : boolean;
    answered_reset : boolean;
  end;

var
  node         : array [NodeId] of Node;
  frames       : array [Tag] of FrameRecord;
  master       : Master;
  master_tag   : Tag;
  master_out   : Channel;
  master_frame : boolean;
  master_head  : Piece;
  enumerated   : boolean;
  completed    : boolean;
  quiet        : boolean;

-- ----------------------------------------------------------------------------
-- Channels and frame bookkeeping
-- ----------------------------------------------------------------------------

procedure Push(var channel : Channel; piece : Piece);
begin
  channel.fill := channel.fill + 1;
  channel.piece[channel.fill] := piece;
end;

procedure Pop(var channel : Channel);
begin
  for e : Entry do
    if e < channel.fill then
      channel.piece[e] := channel.piece[e + 1];
    end;
  end;
  undefine channel.piece[channel.fill];
  channel.fill := channel.fill - 1;
end;

function InChannel(channel : Channel; tag : Tag) : boolean;
begin
  return exists e : Entry do
    e <= channel.fill & channel.piece[e].tag = tag
  end;
end;

-- Something on the ring can still complete or answer the frame
function OnRing(tag : Tag) : boolean;
begin
  if InChannel(master_out, tag) then
    return true;
  end;
  if master_frame & master_head.tag = tag then
    return true;
  end;
  return exists n : NodeId do
       InChannel(node[n].out, tag)
     | (node[n].framing != OUTSIDE & node[n].frame_tag = tag)
     | (node[n].exchange != CFG_IDLE & node[n].request_tag = tag)
  end;
end;

function Held(tag : Tag) : boolean;
begin
  if OnRing(tag) then
    return true;
  end;
  if master != MASTER_IDLE & master_tag = tag then
    return true;
  end;
  return exists n : NodeId do
       (!isundefined(node[n].request_data) & node[n].request_data = tag)
     | (!isundefined(node[n].cross_tag) & node[n].cross_tag = tag)
     | (!isundefined(node[n].cross_data) & node[n].cross_data = tag)
     | (!isundefined(node[n].captured_tag) & node[n].captured_tag = tag)
     | (!isundefined(node[n].captured_data) & node[n].captured_data = tag)
     | (!isundefined(node[n].result_tag) & node[n].result_tag = tag)
  end;
end;

function LiveFrames() : 0..TAGS;
var
  total : 0..TAGS;
begin
  total := 0;
  for t : Tag do
    if frames[t].life = LIVE then
      total := total + 1;
    end;
  end;
  return total;
end;

procedure Cut(tag : Tag);
begin
  if frames[tag].life = LIVE then
    frames[tag].life := ENDED;
  end;
end;

-- Free what nothing refers to, so that equal states compare equal
procedure Tidy();
begin
  for n : NodeId do
    if !node[n].cross_request & !node[n].request_sync & !node[n].core_reset
       & FAULT != 5 then
      undefine node[n].cross_tag;
      undefine node[n].cross_data;
    end;
    if node[n].agent = AGENT_IDLE & !node[n].request_sync & !node[n].core_reset then
      undefine node[n].result_tag;
    end;
  end;
  for t : Tag do
    if frames[t].life = ENDED & !Held(t) then
      frames[t].life := FREE;
      undefine frames[t].performed;
      undefine frames[t].kept;
      undefine frames[t].answered_reset;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Ring node
-- ----------------------------------------------------------------------------

procedure Forward(n : NodeId; piece : Piece);
begin
  if node[n].out.fill < SKID then
    Push(node[n].out, piece);
  end;
end;

procedure EndFrame(n : NodeId);
begin
  node[n].framing := OUTSIDE;
  undefine node[n].frame_tag;
end;

procedure TakeRequest(n : NodeId; data : Tag);
begin
  node[n].busy := true;
  node[n].exchange := CFG_ISSUE;
  node[n].request_tag := node[n].frame_tag;
  node[n].request_data := data;
  EndFrame(n);
end;

procedure Receive(n : NodeId; piece : Piece);
var
  busy_piece : Piece;
begin
  if piece.start then
    if FAULT = 1 & node[n].framing = TAKING then
      TakeRequest(n, piece.tag);
      return;
    end;

    -- A start byte drops whatever frame was incomplete
    EndFrame(n);
    node[n].frame_tag := piece.tag;
    -- Only the addressed node keeps its number, the others need none
    if piece.kind = ENUMERATE then
      node[n].numbered := n = TARGET;
      node[n].framing := PASSING;
      Forward(n, piece);
    elsif piece.kind = REQUEST & piece.node = n & node[n].numbered then
      -- A request to a busy node goes on as a BUSY response
      if node[n].busy then
        busy_piece := piece;
        busy_piece.kind := RESPONSE;
        busy_piece.status := BUSY;
        undefine busy_piece.node;
        node[n].framing := PASSING;
        Forward(n, busy_piece);
      else
        node[n].framing := TAKING;
      end;
    else
      node[n].framing := PASSING;
      Forward(n, piece);
    end;
  else
    switch node[n].framing
    case OUTSIDE:
      if FAULT = 15 then
        Forward(n, piece);
      end;
    case PASSING:
      Forward(n, piece);
      EndFrame(n);
    case TAKING:
      TakeRequest(n, piece.tag);
    end;
  end;
end;

function Ready(n : NodeId) : boolean;
begin
  if node[n].in_reset then
    return FAULT = 3;
  end;
  if node[n].framing = OUTSIDE
     & (node[n].exchange = CFG_SEND_HEAD | node[n].exchange = CFG_SEND_TAIL) then
    return false;
  end;
  return node[n].out.fill < SKID | FAULT = 2;
end;

-- The core sees every level of cross_request while it is out of reset,
-- because core_clk is more than eight times faster than cfg_clk. The cfg
-- side therefore changes the request only once the core has caught up.
function CoreSettled(n : NodeId) : boolean;
begin
  return node[n].core_reset | node[n].request_sync = node[n].cross_request;
end;

procedure AnswerReset(n : NodeId);
var
  tag : Tag;
begin
  tag := node[n].request_tag;
  frames[tag].answered_reset := true;
  node[n].status := RESET;
  node[n].exchange := CFG_SEND_HEAD;
end;

-- ----------------------------------------------------------------------------
-- Core side of the crossing
-- ----------------------------------------------------------------------------

procedure Perform(n : NodeId);
var
  tag : Tag;
begin
  tag := node[n].captured_tag;
  if FAULT = 5 then
    node[n].captured_data := node[n].cross_data;
  end;
  assert node[n].captured_data = tag "write made with the data of another frame";
  assert !frames[tag].performed "write made twice for one frame";
  frames[tag].performed := true;
  frames[tag].kept := true;
end;

procedure React(n : NodeId);
begin
  if !node[n].sweep | FAULT = 6 | FAULT = 8 then
    switch node[n].agent
    case AGENT_IDLE:
      if node[n].request_sync & !node[n].request_seen then
        if isundefined(node[n].cross_tag) then
          error "write made with crossing registers that hold no request";
        end;
        node[n].captured_tag := node[n].cross_tag;
        node[n].captured_data := node[n].cross_data;
        node[n].agent := AGENT_BUSY;
        node[n].request_seen := true;
      else
        node[n].request_seen := node[n].request_sync;
      end;
    case AGENT_BUSY:
      if !node[n].request_sync then
        node[n].request_seen := false;
      end;
    case AGENT_ACK:
      if !node[n].request_sync then
        node[n].acknowledge := false;
        node[n].agent := AGENT_IDLE;
        node[n].request_seen := false;
      end;
    end;
  else
    -- During the sweep a high request is taken as seen and never performed
    node[n].request_seen := node[n].request_sync;
  end;
end;

-- ----------------------------------------------------------------------------
-- Power-up state
-- ----------------------------------------------------------------------------

startstate "both sides out of reset, nodes not yet numbered"
begin
  for n : NodeId do
    undefine node[n];
    node[n].in_reset := false;
    node[n].numbered := false;
    node[n].out.fill := 0;
    node[n].framing := OUTSIDE;
    node[n].busy := false;
    node[n].exchange := CFG_IDLE;
    node[n].cross_request := false;
    node[n].ack_sync := false;
    node[n].core_up_sync := true;
    node[n].core_reset := false;
    node[n].sweep := false;
    node[n].request_sync := false;
    node[n].request_seen := false;
    node[n].agent := AGENT_IDLE;
    node[n].acknowledge := false;
  end;
  for t : Tag do
    undefine frames[t];
    frames[t].life := FREE;
  end;
  master := MASTER_IDLE;
  undefine master_tag;
  undefine master_out;
  master_out.fill := 0;
  master_frame := false;
  undefine master_head;
  enumerated := false;
  completed := false;
  quiet := false;
end;

-- ----------------------------------------------------------------------------
-- Ring master
-- ----------------------------------------------------------------------------

ruleset tag : Tag do
rule "master sends a head"
  master = MASTER_IDLE
  & frames[tag].life = FREE
  & LiveFrames() < LIVE_LIMIT
  & master_out.fill = 0
==>
var
  piece : Piece;
begin
  undefine piece;
  piece.start := true;
  piece.tag := tag;
  if enumerated then
    piece.kind := REQUEST;
    piece.node := TARGET;
  else
    piece.kind := ENUMERATE;
  end;
  Push(master_out, piece);
  frames[tag].life := LIVE;
  frames[tag].performed := false;
  frames[tag].kept := false;
  frames[tag].answered_reset := false;
  master := MASTER_SENDING;
  master_tag := tag;
  completed := false;
  Tidy();
end;
end;

rule "master sends the tail"
  master = MASTER_SENDING & master_out.fill = 0
==>
var
  piece : Piece;
begin
  undefine piece;
  piece.start := false;
  piece.tag := master_tag;
  Push(master_out, piece);
  master := MASTER_WAITING;
  Tidy();
end;

-- The time-out may come before the answer, which makes BUSY reachable
rule "master times out"
  master = MASTER_WAITING
==>
begin
  master := MASTER_IDLE;
  undefine master_tag;
  Tidy();
end;

rule "master receives"
  node[NODES].out.fill > 0
==>
var
  piece : Piece;
  tag   : Tag;
begin
  piece := node[NODES].out.piece[1];
  Pop(node[NODES].out);
  if piece.start then
    master_frame := true;
    master_head := piece;
  else
    if !master_frame then
      error "piece without start reached the master";
    end;
    tag := master_head.tag;
    if frames[tag].life != LIVE then
      error "response to a frame that is not waiting for one";
    end;
    frames[tag].life := ENDED;
    switch master_head.kind
    case RESPONSE:
      if master_head.status = OK & quiet then
        completed := true;
      end;
    case REQUEST:
      enumerated := false;
    case ENUMERATE:
      enumerated := true;
    end;
    if master != MASTER_IDLE & master_tag = tag then
      master := MASTER_IDLE;
      undefine master_tag;
    end;
    master_frame := false;
    undefine master_head;
  end;
  Tidy();
end;

-- ----------------------------------------------------------------------------
-- Ring node and cfg side of the crossing
-- ----------------------------------------------------------------------------

ruleset n : NodeId do

rule "node takes a piece"
  Ready(n) & (n = 1 ? master_out.fill > 0 : node[n - 1].out.fill > 0)
==>
var
  piece : Piece;
begin
  if n = 1 then
    piece := master_out.piece[1];
    Pop(master_out);
  else
    piece := node[n - 1].out.piece[1];
    Pop(node[n - 1].out);
  end;
  if !node[n].in_reset then
    Receive(n, piece);
  end;
  Tidy();
end;

rule "node sends the head of its response"
  !node[n].in_reset
  & node[n].exchange = CFG_SEND_HEAD
  & node[n].framing = OUTSIDE
  & node[n].out.fill < SKID
==>
var
  piece : Piece;
begin
  undefine piece;
  piece.start := true;
  piece.kind := RESPONSE;
  piece.tag := node[n].request_tag;
  piece.status := node[n].status;
  Push(node[n].out, piece);
  node[n].exchange := CFG_SEND_TAIL;
  Tidy();
end;

rule "node sends the tail of its response"
  !node[n].in_reset
  & node[n].exchange = CFG_SEND_TAIL
  & node[n].out.fill < SKID
==>
var
  piece : Piece;
begin
  undefine piece;
  piece.start := false;
  piece.tag := node[n].request_tag;
  Push(node[n].out, piece);
  node[n].exchange := CFG_IDLE;
  node[n].busy := false;
  undefine node[n].request_tag;
  undefine node[n].request_data;
  undefine node[n].status;
  Tidy();
end;

rule "cfg side answers RESET before raising"
  !node[n].in_reset
  & node[n].exchange = CFG_ISSUE
  & !node[n].core_up_sync
==>
begin
  AnswerReset(n);
  Tidy();
end;

rule "cfg side raises cross_request"
  !node[n].in_reset
  & node[n].exchange = CFG_ISSUE
  & node[n].core_up_sync
  & !node[n].ack_sync
  & CoreSettled(n)
==>
begin
  node[n].cross_request := true;
  node[n].cross_tag := node[n].request_tag;
  node[n].cross_data := node[n].request_data;
  node[n].exchange := CFG_WAIT;
  Tidy();
end;

rule "cfg side takes the acknowledge"
  !node[n].in_reset
  & node[n].exchange = CFG_WAIT
  & node[n].ack_sync
  & CoreSettled(n)
==>
var
  tag : Tag;
begin
  tag := node[n].request_tag;
  if isundefined(node[n].result_tag) | node[n].result_tag != tag
     | !frames[tag].performed then
    error "acknowledge does not carry the result of this request";
  end;
  node[n].cross_request := false;
  node[n].status := OK;
  node[n].exchange := CFG_SEND_HEAD;
  Tidy();
end;

rule "cfg side samples cross_acknowledge"
  !node[n].in_reset & node[n].ack_sync != node[n].acknowledge
==>
begin
  node[n].ack_sync := node[n].acknowledge;
  Tidy();
end;

-- The core stays down for the 128-cycle sweep, long enough for the cfg
-- side to see core_up low and drop its request before the core is up again.
rule "cfg side samples core_up"
  !node[n].in_reset
  & node[n].core_up_sync != (!node[n].core_reset & !node[n].sweep)
  & (node[n].exchange != CFG_WAIT | !node[n].core_up_sync | CoreSettled(n))
==>
begin
  node[n].core_up_sync := !node[n].core_up_sync;
  if !node[n].core_up_sync & node[n].exchange = CFG_WAIT & FAULT != 4 then
    node[n].cross_request := false;
    AnswerReset(n);
  end;
  Tidy();
end;

rule "cfg reset asserted"
  !quiet & !node[n].in_reset & CoreSettled(n)
==>
begin
  for e : Entry do
    if e <= node[n].out.fill then
      Cut(node[n].out.piece[e].tag);
    end;
  end;
  undefine node[n].out;
  node[n].out.fill := 0;
  if node[n].framing != OUTSIDE then
    Cut(node[n].frame_tag);
  end;
  EndFrame(n);
  if node[n].exchange != CFG_IDLE then
    Cut(node[n].request_tag);
  end;
  if FAULT = 14 & node[n].exchange = CFG_SEND_HEAD then
    node[n].busy := true;
  else
    node[n].exchange := CFG_IDLE;
    node[n].busy := false;
    undefine node[n].request_tag;
    undefine node[n].request_data;
    undefine node[n].status;
  end;
  node[n].numbered := false;
  node[n].cross_request := false;
  -- The crossing data registers keep their value, because the core can
  -- still capture them after the reset
  if FAULT = 10 then
    undefine node[n].cross_tag;
    undefine node[n].cross_data;
  end;
  node[n].ack_sync := FAULT != 7;
  node[n].core_up_sync := false;
  node[n].in_reset := true;
  Tidy();
end;

rule "cfg reset released"
  node[n].in_reset
==>
begin
  node[n].in_reset := false;
  Tidy();
end;

-- ----------------------------------------------------------------------------
-- Core side of the crossing
-- ----------------------------------------------------------------------------

rule "core samples cross_request"
  !node[n].core_reset & node[n].request_sync != node[n].cross_request
==>
begin
  node[n].request_sync := node[n].cross_request;
  React(n);
  Tidy();
end;

-- The access waits for an empty pipeline, which can take any time
rule "core completes its access"
  !node[n].core_reset & node[n].agent = AGENT_BUSY
==>
begin
  Perform(n);
  -- A request withdrawn during the access is completed but not acknowledged
  if node[n].request_seen | FAULT = 9 then
    node[n].agent := AGENT_ACK;
    node[n].acknowledge := true;
    node[n].result_tag := node[n].captured_tag;
  elsif FAULT = 12 then
    node[n].agent := AGENT_IDLE;
    node[n].request_seen := node[n].request_sync;
  else
    node[n].agent := AGENT_IDLE;
  end;
  if FAULT = 13 then
    node[n].agent := AGENT_IDLE;
    node[n].acknowledge := false;
    node[n].request_seen := false;
  end;
  undefine node[n].captured_tag;
  undefine node[n].captured_data;
  React(n);
  Tidy();
end;

rule "core reset asserted"
  !quiet & n = TARGET & !node[n].core_reset
==>
begin
  node[n].core_reset := true;
  node[n].sweep := false;
  node[n].agent := AGENT_IDLE;
  node[n].acknowledge := false;
  undefine node[n].captured_tag;
  undefine node[n].captured_data;
  -- Status and read data keep their value, because the cfg side can take an
  -- acknowledge that it synchronized before the reset
  if FAULT = 11 then
    undefine node[n].result_tag;
  end;
  node[n].request_seen := FAULT != 6;
  node[n].request_sync := FAULT != 6;
  for t : Tag do
    if frames[t].life != FREE then
      frames[t].kept := false;
    end;
  end;
  Tidy();
end;

rule "core reset released"
  node[n].core_reset
==>
begin
  node[n].core_reset := false;
  node[n].sweep := true;
  Tidy();
end;

rule "core sweep ends"
  node[n].sweep & !node[n].core_reset & !node[n].core_up_sync
==>
begin
  node[n].sweep := false;
  React(n);
  Tidy();
end;

end;

-- ----------------------------------------------------------------------------
-- Resets stop, so that progress can be checked
-- ----------------------------------------------------------------------------

rule "resets stop"
  !quiet
==>
begin
  quiet := true;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "frame lost other than by a reset of a node holding it"
  forall t : Tag do
    frames[t].life = LIVE -> OnRing(t)
  end;

-- A write made before the core reset is cleared by it, so only a write
-- made since the last core reset is kept
invariant "no write kept for a request answered RESET"
  forall t : Tag do
    frames[t].life != FREE -> !(frames[t].answered_reset & frames[t].kept)
  end;

liveness "master can complete a write once resets stop"
  quiet & completed;
