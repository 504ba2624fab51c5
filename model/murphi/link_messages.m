-- Host link message model

const
  REQUESTS   : 4;     -- three stores and one load
  SEQ_SPACE  : 4;
  FIFO_DEPTH : 2;     -- ingress FIFO frames, the credit grant
  CHANNEL    : 2;     -- frames in flight each way
  BAD_LIMIT  : 2;     -- consecutive bad frames before a retrain, 8 in the RTL
  PROGRESS   : true;  -- false leaves safety and stuck states only

  -- 0 is the design. Each other value breaks one rule on purpose:
  -- 1 link checks requests against the core's taken number
  -- 2 link reset leaves the core side of the ingress FIFO unflushed
  -- 3 core grants one credit more than the FIFO holds
  -- 4 host accepts a load response without checking its number
  -- 5 link ignores the training pattern while it is up
  -- 6 host has no timeout and waits for a replay request
  -- 7 link counts a request as received when it sees its number, also one
  --   it drops for a gap
  BROKEN : 0;

type
  Count     : 0..REQUESTS;
  Wire      : 0..SEQ_SPACE-1;
  Limit     : 0..REQUESTS+FIFO_DEPTH+1;
  Responses : 0..2;

  -- training frames stand for the training words and the control frame
  -- with TRAINING set that follows them
  UpKind   : enum { Request, HostControl, HostTraining, BadUp };
  DownKind : enum { DeviceControl, Response, DeviceTraining };

  UpFrame : record
    kind   : UpKind;
    number : Wire;      -- request number or next expected response
  end;

  DownFrame : record
    kind   : DownKind;
    number : Wire;      -- acknowledged number or response number
    limit  : Wire;      -- credit limit
    nak    : boolean;
    from   : Wire;      -- replay-from number
    received : Wire;    -- requests that reached the link whole
  end;

var
  load_at : Count;
  faults  : boolean;

  -- host
  host_state     : enum { HostUp, HostTrain };
  host_next      : Count;
  host_sent      : Count;
  host_acked     : Count;
  host_received  : Count;
  host_limit     : Limit;
  host_responses : Responses;
  host_control   : boolean;

  -- wire in both directions
  up_count   : 0..CHANNEL;
  up         : array [0..CHANNEL-1] of UpFrame;
  down_count : 0..CHANNEL;
  down       : array [0..CHANNEL-1] of DownFrame;

  -- device link domain
  link_state    : enum { LinkUp, LinkTraining, LinkExchange };
  link_expected : Count;
  link_received : Count;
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

-- wire queues
procedure SendUp(kind : UpKind; number : Wire);
begin
  assert up_count < CHANNEL "upstream overflow";
  up[up_count].kind := kind;
  up[up_count].number := number;
  if kind = HostTraining then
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

procedure SendDown(kind : DownKind; number : Wire; nak : boolean; from : Wire);
begin
  assert down_count < CHANNEL "downstream overflow";
  undefine down[down_count];
  down[down_count].kind := kind;
  if kind = DeviceControl then
    down[down_count].number := WireOf(core_taken);
    down[down_count].limit := WireOf(core_taken + CreditGrant());
    if link_state = LinkUp then
      down[down_count].received := WireOf(link_received);
    else
      down[down_count].received := WireOf(core_taken);
    end;
    down[down_count].nak := nak;
    if nak then
      down[down_count].from := from;
    end;
  elsif kind = Response then
    down[down_count].number := number;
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
-- Training repeats until it is answered, so back-to-back training frames
-- merge into one. Starting to train discards every queued frame but the
-- oldest, which is already on the wire.
procedure StartDeviceTraining();
begin
  while down_count > CHANNEL - 1 do
    down_count := down_count - 1;
    undefine down[down_count];
  end;
  if down_count = 0 | down[down_count - 1].kind != DeviceTraining then
    SendDown(DeviceTraining, 0, false, 0);
  end;
end;

procedure StartHostTraining();
begin
  host_state := HostTrain;
  host_control := false;
  while up_count > CHANNEL - 1 do
    up_count := up_count - 1;
    undefine up[up_count];
  end;
  if up_count = 0 | up[up_count - 1].kind != HostTraining then
    SendUp(HostTraining, 0);
  end;
end;

-- make room for a control frame
-- The newest queued frame has not left the transmitter and is dropped.
procedure RoomDown();
begin
  if down_count = CHANNEL then
    down_count := down_count - 1;
    undefine down[down_count];
  end;
end;

procedure RoomUp();
begin
  if up_count = CHANNEL then
    up_count := up_count - 1;
    undefine up[up_count];
  end;
end;

-- link reset from any cause
procedure LinkReset();
begin
  cover "link reset with frames in the ingress FIFO" fifo_count > 0;
  link_state := LinkTraining;
  undefine link_expected;
  undefine link_received;
  link_bad_run := 0;
  replay_armed := true;
  replay_due := false;
  control_due := false;
  if BROKEN != 2 then
    fifo_count := 0;
    undefine fifo;
  end;
  StartDeviceTraining();
end;

procedure RequestReplay();
begin
  if replay_armed then
    replay_due := true;
    replay_armed := false;
  end;
end;

-- release or resend the held response from the host's number
procedure ResponseFrom(number : Wire; resend : boolean);
begin
  if response_held then
    if Distance(number, response_number) = 0 then
      if resend then
        response_unsent := true;
      end;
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
    if link_received < link_expected then
      link_received := link_expected;
    end;
    replay_armed := true;
  elsif distance >= SEQ_SPACE - FIFO_DEPTH then
    -- old number: drop and acknowledge again
    cover "old request dropped" true;
    control_due := true;
  else
    cover "gap answered by a replay request" replay_armed;
    RequestReplay();
    if BROKEN = 7 & link_expected + distance + 1 <= REQUESTS then
      link_received := link_expected + distance + 1;
    end;
  end;
end;

procedure DeviceReceive(frame : UpFrame);
begin
  switch link_state
  case LinkUp:
    switch frame.kind
    case Request:
      DeviceRequest(frame.number);
    case HostControl:
      link_bad_run := 0;
      ResponseFrom(frame.number, false);
    case HostTraining:
      cover "retrain on the training pattern" true;
      if BROKEN != 5 then
        LinkReset();
      end;
    case BadUp:
      link_bad_run := link_bad_run + 1;
      if link_bad_run = BAD_LIMIT then
        cover "retrain after consecutive bad frames" true;
        LinkReset();
      else
        RequestReplay();
      end;
    end;

  case LinkTraining:
    switch frame.kind
    case Request, HostControl, BadUp:
      -- the receiver aligns only on the training pattern
    case HostTraining:
      link_state := LinkExchange;
      link_expected := core_taken;
      link_received := core_taken;
      RoomDown();
      SendDown(DeviceControl, 0, false, 0);
    end;

  case LinkExchange:
    switch frame.kind
    case Request:
      -- sent by a host whose exchange answer was lost
      cover "request dropped during the exchange" true;
    case HostControl:
      cover "exchange ends with a response held" response_held;
      link_state := LinkUp;
      ResponseFrom(frame.number, true);
    case HostTraining:
      -- host pattern crossed our exchange frame
    case BadUp:
      -- the exchange repeats, and its timeout resets the link
    end;
  end;
end;

-- host takes an exchange frame and resumes from its numbers
procedure HostResume(frame : DownFrame);
var ack : Count;
begin
  ack := host_acked + Distance(frame.number, WireOf(host_acked));
  assert ack <= host_sent "exchange acknowledges frames never sent";
  host_acked := ack;
  host_received := ack;
  host_limit := ack + Distance(frame.limit, frame.number);
  host_next := ack;
  host_state := HostUp;
  host_control := false;
  RoomUp();
  SendUp(HostControl, WireOf(host_responses));
end;

-- host receive
procedure HostReceive(frame : DownFrame);
var ack : Count;
    target : Count;
begin
  switch host_state
  case HostUp:
    switch frame.kind
    case DeviceControl:
      ack := host_acked + Distance(frame.number, WireOf(host_acked));
      assert ack <= host_sent "acknowledgement beyond the frames sent";
      host_acked := ack;
      host_limit := ack + Distance(frame.limit, frame.number);
      if host_next < host_acked then
        host_next := host_acked;
      end;
      target := ack + Distance(frame.received, frame.number);
      assert target <= host_sent "received number beyond the frames sent";
      host_received := target;
      if frame.nak then
        target := host_acked + Distance(frame.from, WireOf(host_acked));
        assert target <= host_sent "replay request beyond the frames sent";
        host_next := target;
      end;
    case Response:
      cover "duplicate response dropped by the host"
        Distance(frame.number, WireOf(host_responses)) != 0;
      if BROKEN = 4 | Distance(frame.number, WireOf(host_responses)) = 0 then
        assert host_responses = 0 "duplicate load response";
        host_responses := host_responses + 1;
      end;
      host_control := true;
    case DeviceTraining:
      StartHostTraining();
    end;

  case HostTrain:
    switch frame.kind
    case DeviceControl:
      cover "host resumes from a control frame sent before the retrain"
        link_state != LinkExchange;
      HostResume(frame);
    case Response:
      -- sent before the device saw the retrain
    case DeviceTraining:
      StartHostTraining();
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
    host_received := 0;
    host_limit := FIFO_DEPTH;
    host_responses := 0;
    host_control := false;

    up_count := 0;
    undefine up;
    down_count := 0;
    undefine down;

    link_state := LinkUp;
    link_expected := 0;
    link_received := 0;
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

-- host transmit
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

rule "host sends control"
  host_state = HostUp & host_control & up_count < CHANNEL
==>
begin
  SendUp(HostControl, WireOf(host_responses));
  host_control := false;
end;

-- Go back to the received number when nothing comes back. The timer runs
-- only while a request sent is beyond that number, so requests that the
-- device holds never time out.
rule "host timeout"
  BROKEN != 6
  & host_state = HostUp & host_received < host_sent & host_next != host_received & Quiet()
==>
begin
  host_next := host_received;
end;

rule "host training repeats"
  host_state = HostTrain & Quiet()
==>
begin
  SendUp(HostTraining, 0);
end;

-- upstream wire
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
  faults & up_count > 0 & up[0].kind != HostTraining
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

-- downstream wire
-- The host drops a frame that fails its CRC, so corruption downstream is
-- the same as loss.
rule "host receives"
  down_count > 0
==>
var frame : DownFrame;
begin
  frame := down[0];
  PopDown();
  HostReceive(frame);
end;

-- The device sends a control frame at a fixed interval when it sends nothing
-- else, so a lost control frame is followed by another with the numbers of
-- the moment. The host's timer is held while the device has received every
-- request, and only this frame recovers a lost acknowledgement or credit
-- limit. The model sends it only after a loss, which keeps the state space
-- small.
rule "downstream frame lost or corrupted"
  faults & down_count > 0
==>
begin
  if down[0].kind = DeviceControl & link_state = LinkUp then
    control_due := true;
  end;
  PopDown();
end;

-- host clock stops and returns
-- Frames on the upstream wire are lost, the clock monitor resets the link
-- domains, and the host trains when its clock runs again.
rule "host clock lost"
  faults
==>
begin
  up_count := 0;
  undefine up;
  LinkReset();
  StartHostTraining();
end;

-- host retrains on its own, with the clock running
rule "host retrains"
  faults & host_state = HostUp
==>
begin
  StartHostTraining();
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
  link_state = LinkUp & (control_due | replay_due) & down_count < CHANNEL
==>
begin
  SendDown(DeviceControl, 0, replay_due, WireOf(link_expected));
  control_due := false;
  replay_due := false;
end;

rule "device sends response"
  link_state = LinkUp & response_held & response_unsent & down_count < CHANNEL
==>
begin
  SendDown(Response, response_number, false, 0);
  response_unsent := false;
end;

rule "device response timeout"
  link_state = LinkUp & response_held & !response_unsent & Quiet()
==>
begin
  response_unsent := true;
end;

rule "device training repeats"
  link_state = LinkTraining & Quiet()
==>
begin
  StartDeviceTraining();
end;

rule "device exchange repeats"
  link_state = LinkExchange & Quiet()
==>
begin
  SendDown(DeviceControl, 0, false, 0);
end;

rule "device exchange timeout"
  link_state = LinkExchange & Quiet()
==>
begin
  LinkReset();
end;

-- stop injecting faults
-- Progress is judged only after this rule, so a clock loss or a bad frame
-- cannot rescue a state that the protocol itself would leave stuck.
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
  & !host_control & Quiet() & link_state = LinkUp & !response_held
==>
begin
end;

-- properties
invariant "acknowledged requests were taken"
  host_acked <= core_taken;

invariant "credits within the FIFO"
  host_limit <= core_taken + FIFO_DEPTH
  & fifo_count <= FIFO_DEPTH;

invariant "FIFO holds the link's accepted frames"
  link_state != LinkUp | link_expected = core_taken + fifo_count;

liveness "host sees every request acknowledged once faults stop"
  !PROGRESS | faults
  | host_acked = REQUESTS & host_responses = 1 & host_state = HostUp;
