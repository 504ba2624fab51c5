-- Host link message model

const
  REQUESTS   : 4;     -- three stores and one load
  SEQ_SPACE  : 4;
  FIFO_DEPTH : 2;     -- ingress FIFO frames, the credit grant
  CHANNEL    : 2;     -- frames in flight each way
  PROGRESS   : true;  -- false leaves safety and stuck states only
  BAD_LIMIT  : 2;     -- consecutive bad frames before a retrain, 8 in the RTL

  -- 0 is the design. Each other value breaks one rule on purpose:
  -- 1 link checks requests against the core's taken number
  -- 2 link reset leaves the core side of the ingress FIFO unflushed
  -- 3 core grants one credit more than the FIFO holds
  -- 4 host accepts a load response without checking its number
  -- 5 link ignores the training pattern while it is up
  BROKEN : 0;

type
  Count      : 0..REQUESTS;
  Wire       : 0..SEQ_SPACE-1;
  Limit      : 0..REQUESTS+FIFO_DEPTH+1;
  Responses  : 0..2;

  UpKind   : enum { Request, ResponseAck, TrainUp, ExchangeUp, BadUp };
  DownKind : enum { Control, Replay, Response, TrainDown, ExchangeDown };

  UpFrame : record
    kind   : UpKind;
    number : Wire;
  end;

  DownFrame : record
    kind   : DownKind;
    number : Wire;
    limit  : Wire;
  end;

var
  load_at : Count;
  faults  : boolean;

  -- host
  host_state     : enum { HostUp, HostTraining };
  host_next      : Count;
  host_sent      : Count;
  host_acked     : Count;
  host_limit     : Limit;
  host_responses : Responses;
  host_rack_due  : boolean;

  -- link in both directions
  up_count   : 0..CHANNEL;
  up         : array [0..CHANNEL-1] of UpFrame;
  down_count : 0..CHANNEL;
  down       : array [0..CHANNEL-1] of DownFrame;

  -- device link domain
  link_state    : enum { LinkUp, LinkTraining, LinkExchange };
  link_expected : Count;
  link_bad_run  : 0..BAD_LIMIT;
  replay_armed  : boolean;
  replay_due    : boolean;
  control_due   : boolean;

  -- ingress FIFO
  fifo_count : 0..FIFO_DEPTH+1;
  fifo       : array [0..FIFO_DEPTH] of Count;

  -- device core domain
  core_taken      : Count;
  core_responses  : Responses;
  response_held   : boolean;
  response_number : Wire;
  response_unsent : boolean;

-- sequence arithmetic
function Distance(a : Wire; b : Wire) : Wire;
begin
  return (a + SEQ_SPACE - b) % SEQ_SPACE;
end;

function WireOf(n : Limit) : Wire;
begin
  return n % SEQ_SPACE;
end;

function Quiet() : boolean;
begin
  return up_count = 0 & down_count = 0;
end;

function CreditGrant() : Limit;
begin
  if BROKEN = 3 then
    return FIFO_DEPTH + 1;
  end;
  return FIFO_DEPTH;
end;

-- channel queues
procedure SendUp(kind : UpKind; number : Wire);
begin
  assert up_count < CHANNEL "upstream channel overflow";
  up[up_count].kind := kind;
  up[up_count].number := number;
  if kind = TrainUp | kind = BadUp then
    undefine up[up_count].number;
  end;
  up_count := up_count + 1;
end;

procedure PopUp();
begin
  for i := 0 to CHANNEL - 2 do
    if i + 1 < up_count then
      up[i] := up[i + 1];
    end;
  end;
  up_count := up_count - 1;
  undefine up[up_count];
end;

procedure SendDown(kind : DownKind; number : Wire; limit : Wire);
begin
  assert down_count < CHANNEL "downstream channel overflow";
  down[down_count].kind := kind;
  down[down_count].number := number;
  down[down_count].limit := limit;
  if kind != Control & kind != ExchangeDown then
    undefine down[down_count].limit;
  end;
  if kind = TrainDown then
    undefine down[down_count].number;
  end;
  down_count := down_count + 1;
end;

procedure PopDown();
begin
  for i := 0 to CHANNEL - 2 do
    if i + 1 < down_count then
      down[i] := down[i + 1];
    end;
  end;
  down_count := down_count - 1;
  undefine down[down_count];
end;

-- training patterns
-- A training pattern is a line state, so back-to-back patterns merge into
-- one frame. Starting the pattern discards all queued frames but the oldest,
-- which is already on the wire.
procedure StartTrainDown();
begin
  while down_count > CHANNEL - 1 do
    down_count := down_count - 1;
    undefine down[down_count];
  end;
  if down_count = 0 | down[down_count - 1].kind != TrainDown then
    SendDown(TrainDown, 0, 0);
  end;
end;

procedure StartTrainUp();
begin
  while up_count > CHANNEL - 1 do
    up_count := up_count - 1;
    undefine up[up_count];
  end;
  if up_count = 0 | up[up_count - 1].kind != TrainUp then
    SendUp(TrainUp, 0);
  end;
end;

-- link reset from any cause
procedure LinkReset();
begin
  link_state := LinkTraining;
  undefine link_expected;
  link_bad_run := 0;
  replay_armed := true;
  replay_due := false;
  control_due := false;
  if BROKEN != 2 then
    fifo_count := 0;
    undefine fifo;
  end;
  StartTrainDown();
end;

procedure RequestReplay();
begin
  if replay_armed then
    replay_due := true;
    replay_armed := false;
  end;
end;

-- resume load responses from the host's expected number
procedure ResponseRestart(number : Wire);
begin
  if response_held then
    if Distance(number, response_number) = 0 then
      response_unsent := true;
    else
      response_held := false;
      response_unsent := false;
      undefine response_number;
    end;
  end;
end;

-- device receive
procedure DeviceRequest(number : Wire);
var reference : Count;
    distance : Wire;
begin
  if BROKEN = 1 then
    reference := core_taken;
  else
    reference := link_expected;
  end;
  distance := Distance(number, WireOf(reference));
  link_bad_run := 0;

  if distance = 0 then
    assert fifo_count < FIFO_DEPTH "credit overrun: ingress FIFO full";
    fifo[fifo_count] := number;
    fifo_count := fifo_count + 1;
    link_expected := link_expected + 1;
    replay_armed := true;
  elsif distance >= SEQ_SPACE - FIFO_DEPTH then
    -- old number: drop and acknowledge again
    control_due := true;
  else
    RequestReplay();
  end;
end;

procedure DeviceReceive(frame : UpFrame);
begin
  switch link_state
  case LinkUp:
    switch frame.kind
    case Request:
      DeviceRequest(frame.number);
    case ResponseAck:
      link_bad_run := 0;
      if response_held & Distance(frame.number, response_number) != 0 then
        response_held := false;
        response_unsent := false;
        undefine response_number;
      end;
    case TrainUp:
      if BROKEN != 5 then
        LinkReset();
      end;
    case ExchangeUp:
      -- answer to an earlier exchange that a corrupted pattern hid
      ResponseRestart(frame.number);
    case BadUp:
      link_bad_run := link_bad_run + 1;
      if link_bad_run = BAD_LIMIT then
        LinkReset();
      else
        RequestReplay();
      end;
    end;

  case LinkTraining:
    switch frame.kind
    case Request, ResponseAck, BadUp:
      -- left over from before the reset
    case TrainUp:
      link_state := LinkExchange;
      link_expected := core_taken;
      if down_count = CHANNEL then
        down_count := down_count - 1;
        undefine down[down_count];
      end;
      SendDown(ExchangeDown, WireOf(core_taken), WireOf(core_taken + CreditGrant()));
    case ExchangeUp:
      -- answer to an exchange this reset discarded
    end;

  case LinkExchange:
    switch frame.kind
    case Request, ResponseAck:
      error "request before the exchange completed";
    case TrainUp:
      -- host pattern crossed ours
    case ExchangeUp:
      link_state := LinkUp;
      ResponseRestart(frame.number);
    case BadUp:
      LinkReset();
    end;
  end;
end;

-- host restarts from the device's numbers
procedure HostExchange(frame : DownFrame);
var ack : Count;
begin
  ack := host_acked + Distance(frame.number, WireOf(host_acked));
  assert ack <= host_sent "exchange acknowledges frames never sent";
  host_acked := ack;
  host_limit := ack + Distance(frame.limit, frame.number);
  host_next := ack;
  host_state := HostUp;
  host_rack_due := false;
  if up_count = CHANNEL then
    up_count := up_count - 1;
    undefine up[up_count];
  end;
  SendUp(ExchangeUp, WireOf(host_responses));
end;

-- host receive
procedure HostReceive(frame : DownFrame);
var ack : Count;
    limit : Limit;
    target : Count;
begin
  switch host_state
  case HostUp:
    switch frame.kind
    case Control:
      ack := host_acked + Distance(frame.number, WireOf(host_acked));
      assert ack <= host_sent "acknowledgement beyond the frames sent";
      limit := ack + Distance(frame.limit, frame.number);
      host_acked := ack;
      host_limit := limit;
      if host_next < host_acked then
        host_next := host_acked;
      end;
    case Replay:
      target := host_acked + Distance(frame.number, WireOf(host_acked));
      assert target <= host_sent "replay request beyond the frames sent";
      host_next := target;
    case Response:
      if BROKEN = 4 | Distance(frame.number, WireOf(host_responses)) = 0 then
        assert host_responses = 0 "duplicate load response";
        host_responses := host_responses + 1;
      end;
      host_rack_due := true;
    case TrainDown:
      host_state := HostTraining;
      host_rack_due := false;
      StartTrainUp();
    case ExchangeDown:
      -- the training pattern before it was corrupted
      HostExchange(frame);
    end;

  case HostTraining:
    switch frame.kind
    case Control, Replay, Response:
      -- sent before the device saw the retrain
    case TrainDown:
      StartTrainUp();
    case ExchangeDown:
      HostExchange(frame);
    end;
  end;
end;

-- start with the load at any position
ruleset position : 0..REQUESTS-1 do
  startstate "start"
  begin
    load_at := position;
    faults := true;

    host_state := HostUp;
    host_next := 0;
    host_sent := 0;
    host_acked := 0;
    host_limit := FIFO_DEPTH;
    host_responses := 0;
    host_rack_due := false;

    up_count := 0;
    undefine up;
    down_count := 0;
    undefine down;

    link_state := LinkUp;
    link_expected := 0;
    link_bad_run := 0;
    replay_armed := true;
    replay_due := false;
    control_due := false;

    fifo_count := 0;
    undefine fifo;

    core_taken := 0;
    core_responses := 0;
    response_held := false;
    undefine response_number;
    response_unsent := false;
  end;
end;

-- host sends the next request
rule "host sends request"
  host_state = HostUp & host_next < REQUESTS & host_next < host_limit
  & up_count < CHANNEL
==>
begin
  SendUp(Request, WireOf(host_next));
  host_next := host_next + 1;
  if host_sent < host_next then
    host_sent := host_next;
  end;
end;

-- host acknowledges load responses
rule "host sends response acknowledgement"
  host_state = HostUp & host_rack_due & up_count < CHANNEL
==>
begin
  SendUp(ResponseAck, WireOf(host_responses));
  host_rack_due := false;
end;

-- host replays from the acknowledged number
rule "host timeout"
  host_state = HostUp & host_acked < host_sent & host_next != host_acked & Quiet()
==>
begin
  host_next := host_acked;
end;

rule "host training timeout"
  host_state = HostTraining & Quiet()
==>
begin
  StartTrainUp();
end;

-- deliver, lose or corrupt the upstream head
rule "device receives"
  up_count > 0
==>
var frame : UpFrame;
begin
  frame := up[0];
  PopUp();
  DeviceReceive(frame);
end;

rule "upstream frame lost"
  faults & up_count > 0 & (up[0].kind = Request | up[0].kind = ResponseAck)
==>
begin
  PopUp();
end;

rule "upstream frame corrupted"
  faults & up_count > 0 & up[0].kind != BadUp
==>
begin
  up[0].kind := BadUp;
  undefine up[0].number;
end;

-- deliver or lose the downstream head
rule "host receives"
  down_count > 0
==>
var frame : DownFrame;
begin
  frame := down[0];
  PopDown();
  HostReceive(frame);
end;

-- The host drops a frame that fails its CRC, so corruption downstream is
-- the same as loss and also covers training and exchange frames.
rule "downstream frame lost or corrupted"
  faults & down_count > 0
==>
begin
  PopDown();
end;

-- host clock stops and returns
-- Frames on the upstream wire are lost, the clock monitor resets the link
-- domains, and the host starts training when its clock runs again.
rule "host clock lost"
  faults
==>
begin
  up_count := 0;
  undefine up;
  LinkReset();
  host_state := HostTraining;
  host_rack_due := false;
  StartTrainUp();
end;

-- host restarts its link without stopping the clock
rule "host retrains"
  faults & host_state = HostUp
==>
begin
  host_state := HostTraining;
  host_rack_due := false;
  StartTrainUp();
end;

-- core takes the ingress FIFO head
rule "core takes request"
  fifo_count > 0
==>
begin
  assert core_taken < REQUESTS & fifo[0] = core_taken
    "request taken out of order or twice";
  if core_taken = load_at then
    assert !response_held "second response while one is held";
    response_held := true;
    response_number := WireOf(core_responses);
    response_unsent := true;
    core_responses := core_responses + 1;
  end;
  core_taken := core_taken + 1;
  for i := 0 to FIFO_DEPTH - 1 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
  control_due := true;
end;

-- device transmit
rule "device sends control"
  link_state = LinkUp & control_due & down_count < CHANNEL
==>
begin
  SendDown(Control, WireOf(core_taken), WireOf(core_taken + CreditGrant()));
  control_due := false;
end;

rule "device sends replay request"
  link_state = LinkUp & replay_due & down_count < CHANNEL
==>
begin
  SendDown(Replay, WireOf(link_expected), 0);
  replay_due := false;
end;

rule "device sends response"
  link_state = LinkUp & response_held & response_unsent & down_count < CHANNEL
==>
begin
  SendDown(Response, response_number, 0);
  response_unsent := false;
end;

rule "device response timeout"
  link_state = LinkUp & response_held & !response_unsent & Quiet()
==>
begin
  response_unsent := true;
end;

rule "device training timeout"
  link_state = LinkTraining & Quiet()
==>
begin
  StartTrainDown();
end;

rule "device exchange timeout"
  link_state = LinkExchange & Quiet()
==>
begin
  LinkReset();
end;

-- stop injecting faults
-- Liveness is judged only after this rule, so a clock loss or a corrupted
-- frame cannot rescue a state that the protocol itself would leave stuck.
rule "faults stop"
  faults
==>
begin
  faults := false;
end;

-- stay in the finished state
-- Without this rule the finished state has no successor and the stuck-state
-- check would report it.
rule "finished"
  host_acked = REQUESTS & host_responses = 1 & host_state = HostUp
  & !host_rack_due & Quiet() & link_state = LinkUp & !response_held
==>
begin
end;

-- stores taken match the sequence
invariant "acknowledged stores were taken"
  host_acked <= core_taken;

invariant "credits within the FIFO"
  host_limit <= core_taken + FIFO_DEPTH
  & fifo_count <= FIFO_DEPTH;

invariant "FIFO holds the link's accepted frames"
  link_state != LinkUp | link_expected = core_taken + fifo_count;

liveness "host sees every request acknowledged once faults stop"
  !PROGRESS | faults | host_acked = REQUESTS & host_responses = 1 & host_state = HostUp;
