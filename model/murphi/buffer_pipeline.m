-- Combining buffer pipeline model

const
  CHUNKS        : 2;
  SLOTS         : 3;
  DIES          : 3;     -- one group: two data members and parity
  LINES_PER_DIE : 1;
  ACCUMULATORS  : 2;
  STORES        : 3;
  LOADS         : 1;
  FAILS         : 1;     -- data line program failures
  STRIPES       : STORES + FAILS;   -- enough row positions for every line

  -- 0 is the design. Each other value breaks one rule on purpose:
  -- 1 transfer starts with a store to the line still in the write or fold stage
  -- 2 version rule forgets lines waiting for program status
  -- 3 fill writes every chunk missing at fill start, over later stores
  -- 4 no next-page test at transfer
  -- 5 load snapshot without the write-stage bypass
  -- 6 load reads the map when its flash read starts
  -- 7 rebuild reads the accumulator with a fold in flight
  -- 8 a failed line waiting for its rebuild holds back the newer version
  -- 9 rebuild staged while the LLA has an open version
  -- 10 new version placed in a stripe older than its older version's
  -- 11 tag lookup misses the line allocated in the previous cycle
  BROKEN : 0;

type
  Lla      : scalarset(2);
  Chunk    : scalarset(CHUNKS);
  SlotId   : scalarset(SLOTS);
  Die      : 0..DIES-1;
  Stripe   : 0..STRIPES-1;
  Pages    : 0..STRIPES;
  Position : 0..1;
  Value    : 0..7;           -- store number, parity is their XOR
  Request  : enum { NoRequest, StoreRequest, LoadRequest };

  SlotState : enum { Free, Open, Closed, Filling, Programming };

  Slot : record
    state      : SlotState;
    lla        : Lla;
    stripe     : Stripe;
    position   : Position;
    valid      : array [Chunk] of boolean;
    data       : array [Chunk] of Value;
    source_die : Die;        -- fill read location
    source     : Stripe;
    missing    : array [Chunk] of boolean;
  end;

  StripeState : enum { Unused, Gathering, Sealed, ParitySent, Released };
  Member      : enum { Empty, Joined, Pad };

  StripeRecord : record
    state       : StripeState;
    member      : array [Position] of Member;
    accumulator : array [Chunk] of Value;
  end;

  PageState : enum { Blank, Sent, Queued, Passed, Failed };
  PageKind  : enum { DataPage, ParityPage, PadPage };

  Page : record
    state   : PageState;
    kind    : PageKind;
    lla     : Lla;
    data    : array [Chunk] of Value;
  end;

  Location : record
    valid    : boolean;
    die      : Die;
    stripe   : Stripe;
    degraded : boolean;
  end;

var
  -- host request stream and acknowledged data
  stores_issued : 0..STORES;
  loads_issued  : 0..LOADS;
  written       : array [Lla] of array [Chunk] of Value;

  -- pipeline registers
  tag_full  : boolean;
  tag_load  : boolean;
  tag_lla   : Lla;
  tag_chunk : Chunk;
  tag_value : Value;

  write_full  : boolean;
  write_slot  : SlotId;
  write_chunk : Chunk;
  write_value : Value;

  fold_full   : boolean;
  fold_slot   : SlotId;
  fold_stripe : Stripe;
  fold_chunk  : Chunk;
  fold_delta  : Value;

  -- buffer, stripes, map and dies
  slot        : array [SlotId] of Slot;
  stripe      : array [Stripe] of StripeRecord;
  next_stripe : Pages;
  map         : array [Lla] of Location;
  flash       : array [Die] of array [Stripe] of Page;
  die_next    : array [Die] of Pages;
  queue_count : array [Die] of 0..2;
  queue       : array [Die] of array [0..1] of Stripe;

  -- failed line waiting for its rebuild
  failed          : boolean;
  failed_lla      : Lla;
  failed_stripe   : Stripe;
  failed_position : Position;
  fails_used      : 0..FAILS;

  -- outstanding load
  load_waiting  : boolean;
  load_lla      : Lla;
  load_chunk    : Chunk;
  load_die      : Die;
  load_stripe   : Stripe;
  load_expected : Value;

  finished : boolean;
  allocated      : boolean;   -- used by variant 11 only
  allocated_slot : SlotId;

-- stripe geometry
function ParityDie(k : Stripe) : Die;
begin
  return k % DIES;
end;

function MemberDie(k : Stripe; m : Position) : Die;
begin
  if m >= ParityDie(k) then
    return m + 1;
  end;
  return m;
end;

function PositionOf(k : Stripe; d : Die) : Position;
begin
  if d < ParityDie(k) then
    return d;
  end;
  return d - 1;
end;

function SlotDie(s : SlotId) : Die;
begin
  return MemberDie(slot[s].stripe, slot[s].position);
end;

-- buffer queries
function OpenSlot(l : Lla; var found : SlotId) : boolean;
begin
  for s : SlotId do
    if slot[s].state = Open then
      if slot[s].lla = l then
        found := s;
        return true;
      end;
    end;
  end;
  return false;
end;

function OlderSlot(l : Lla; var found : SlotId) : boolean;
begin
  for s : SlotId do
    if slot[s].state != Free & slot[s].state != Open then
      if slot[s].lla = l then
        found := s;
        return true;
      end;
    end;
  end;
  return false;
end;

function HasOpen(l : Lla) : boolean;
var s : SlotId;
begin
  return OpenSlot(l, s);
end;

function HasOlder(l : Lla) : boolean;
var s : SlotId;
begin
  return OlderSlot(l, s);
end;

function Versions(l : Lla; open : boolean) : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : SlotId do
    if slot[s].state != Free & (slot[s].state = Open) = open then
      if slot[s].lla = l then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function MemberSlot(k : Stripe; m : Position; var found : SlotId) : boolean;
begin
  for s : SlotId do
    if slot[s].state != Free then
      if slot[s].stripe = k & slot[s].position = m then
        found := s;
        return true;
      end;
    end;
  end;
  return false;
end;

function Complete(s : SlotId) : boolean;
begin
  for c : Chunk do
    if !slot[s].valid[c] then
      return false;
    end;
  end;
  return true;
end;

function FillCount(s : SlotId) : 0..CHUNKS;
var n : 0..CHUNKS;
begin
  n := 0;
  for c : Chunk do
    if slot[s].valid[c] then
      n := n + 1;
    end;
  end;
  return n;
end;

function LinesOnDie(d : Die) : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : SlotId do
    if slot[s].state != Free then
      if SlotDie(s) = d then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function FreeSlot(var found : SlotId) : boolean;
begin
  for s : SlotId do
    if slot[s].state = Free then
      found := s;
      return true;
    end;
  end;
  return false;
end;

function AnyFree() : boolean;
var s : SlotId;
begin
  return FreeSlot(s);
end;

-- a page of this LLA is queued for program status
function ProgramPending(l : Lla) : boolean;
begin
  for d : Die do
    for i : 0..1 do
      if i < queue_count[d] then
        if flash[d][queue[d][i]].kind = DataPage then
          if flash[d][queue[d][i]].lla = l then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

-- an older version exists until its program passes
-- A failed line whose rebuild is not yet staged does not hold back the
-- newer version. Closing the newer version cancels that rebuild, and the
-- newer version's fill reads the failed copy by rebuild.
function OlderVersion(l : Lla) : boolean;
begin
  if HasOlder(l) then
    return true;
  end;
  if BROKEN = 2 then
    return false;
  end;
  if BROKEN = 8 & failed then
    if failed_lla = l then
      return true;
    end;
  end;
  return ProgramPending(l);
end;

function AccumulatorsHeld() : 0..STRIPES;
var n : 0..STRIPES;
begin
  n := 0;
  for k : Stripe do
    if stripe[k].state = Gathering | stripe[k].state = Sealed
       | stripe[k].state = ParitySent then
      n := n + 1;
    end;
  end;
  return n;
end;

function ChannelBusy(d : Die) : boolean;
begin
  for s : SlotId do
    if slot[s].state = Programming then
      if SlotDie(s) = d then
        return true;
      end;
    end;
  end;
  return false;
end;

function DieAccepts(d : Die; k : Stripe) : boolean;
begin
  if BROKEN = 4 then
    return queue_count[d] < 2 & !ChannelBusy(d);
  end;
  return die_next[d] = k & queue_count[d] < 2 & !ChannelBusy(d);
end;

function StoreInFlight(s : SlotId) : boolean;
begin
  if write_full then
    if write_slot = s then
      return true;
    end;
  end;
  if fold_full then
    if fold_slot = s then
      return true;
    end;
  end;
  return false;
end;

-- members of the stripe are closed and folded
function ParityReady(k : Stripe) : boolean;
var s : SlotId;
begin
  if stripe[k].state = Gathering then
    for m : Position do
      if stripe[k].member[m] != Joined then
        return false;
      end;
    end;
  elsif stripe[k].state != Sealed then
    return false;
  end;
  for m : Position do
    if MemberSlot(k, m, s) then
      if slot[s].state = Open | slot[s].state = Filling | StoreInFlight(s) then
        return false;
      end;
      if slot[s].state = Closed & !Complete(s) & map[slot[s].lla].valid then
        return false;
      end;
    end;
  end;
  return true;
end;

function Draining() : boolean;
begin
  for s : SlotId do
    if slot[s].state = Closed | slot[s].state = Filling | slot[s].state = Programming then
      return true;
    end;
  end;
  for k : Stripe do
    if stripe[k].state = ParitySent | ParityReady(k) then
      return true;
    end;
  end;
  return false;
end;

-- parity and rebuild
-- The logical accumulator includes the delta held in the fold stage.
function Accumulator(k : Stripe; c : Chunk; logical : boolean) : Value;
var v : Value;
begin
  if stripe[k].state = Released then
    return flash[ParityDie(k)][k].data[c];
  end;
  v := stripe[k].accumulator[c];
  if logical & fold_full then
    if fold_stripe = k & fold_chunk = c then
      v := v ^ fold_delta;
    end;
  end;
  return v;
end;

function MemberValue(k : Stripe; m : Position; c : Chunk) : Value;
var s : SlotId;
    d : Die;
begin
  if stripe[k].member[m] != Joined then
    return 0;
  end;
  if MemberSlot(k, m, s) then
    if slot[s].valid[c] then
      return slot[s].data[c];
    end;
    return 0;
  end;
  d := MemberDie(k, m);
  assert flash[d][k].state != Blank & flash[d][k].state != Failed
    "second member of a stripe lost";
  return flash[d][k].data[c];
end;

function Rebuild(k : Stripe; m : Position; c : Chunk; logical : boolean) : Value;
begin
  return Accumulator(k, c, logical) ^ MemberValue(k, 1 - m, c);
end;

function ReadFlash(d : Die; k : Stripe; c : Chunk; logical : boolean) : Value;
begin
  if flash[d][k].state = Failed then
    return Rebuild(k, PositionOf(k, d), c, logical);
  end;
  return flash[d][k].data[c];
end;

-- A rebuild reads the accumulator and the other member's slot together,
-- so it waits while the fold stage holds a delta for the stripe.
function RebuildWaits(d : Die; k : Stripe) : boolean;
begin
  return BROKEN != 7 & flash[d][k].state = Failed & fold_full & fold_stripe = k;
end;

-- what a load issued now would return
function ReadNow(l : Lla; c : Chunk) : Value;
var s : SlotId;
begin
  if OpenSlot(l, s) then
    if slot[s].valid[c] then
      return slot[s].data[c];
    end;
  end;
  if OlderSlot(l, s) then
    if slot[s].valid[c] then
      return slot[s].data[c];
    end;
  end;
  if map[l].valid then
    return ReadFlash(map[l].die, map[l].stripe, c, true);
  end;
  return 0;
end;

-- latest store to a chunk in request order, including the write stage
function Latest(l : Lla; c : Chunk) : Value;
begin
  if write_full then
    if slot[write_slot].lla = l & write_chunk = c then
      return write_value;
    end;
  end;
  return written[l][c];
end;

-- allocation
-- A line takes the lowest unreserved data position of the open stripes on
-- a die that can hold another line. A new stripe opens only when an
-- accumulator is free. A line never goes into a stripe older than that of
-- an older version of its LLA still in the buffer, because that version
-- programs first and its die would wait for the older stripe.
function Placeable(k : Stripe; m : Position; l : Lla) : boolean;
var d : Die;
    s : SlotId;
begin
  d := MemberDie(k, m);
  if BROKEN != 10 & OlderSlot(l, s) then
    if k < slot[s].stripe then
      return false;
    end;
  end;
  if stripe[k].state != Gathering then
    return false;
  end;
  if stripe[k].member[m] != Empty then
    return false;
  end;
  if LinesOnDie(d) >= LINES_PER_DIE then
    return false;
  end;
  if LINES_PER_DIE = 1 & die_next[d] != k then
    return false;
  end;
  return true;
end;

function NewStripePlaceable(m : Position) : boolean;
var d : Die;
begin
  if AccumulatorsHeld() >= ACCUMULATORS | next_stripe = STRIPES then
    return false;
  end;
  d := MemberDie(next_stripe, m);
  return LinesOnDie(d) < LINES_PER_DIE
         & (LINES_PER_DIE > 1 | die_next[d] = next_stripe);
end;

function CanPlace(l : Lla) : boolean;
begin
  if !AnyFree() then
    return false;
  end;
  for k : Stripe do
    for m : Position do
      if Placeable(k, m, l) then
        return true;
      end;
    end;
  end;
  return NewStripePlaceable(0) | NewStripePlaceable(1);
end;

procedure Place(s : SlotId; l : Lla);
var found : boolean;
begin
  found := false;
  for k : Stripe do
    for m : Position do
      if !found & Placeable(k, m, l) then
        found := true;
        slot[s].stripe := k;
        slot[s].position := m;
      end;
    end;
  end;
  if !found then
    assert next_stripe < STRIPES "no row position left";
    stripe[next_stripe].state := Gathering;
    for m : Position do
      stripe[next_stripe].member[m] := Empty;
    end;
    for c : Chunk do
      stripe[next_stripe].accumulator[c] := 0;
    end;
    next_stripe := next_stripe + 1;
    for m : Position do
      if !found & Placeable(next_stripe - 1, m, l) then
        found := true;
        slot[s].stripe := next_stripe - 1;
        slot[s].position := m;
      end;
    end;
  end;
  assert found "placement failed";
  stripe[slot[s].stripe].member[slot[s].position] := Joined;
  slot[s].lla := l;
end;

procedure ClearSlot(s : SlotId);
begin
  undefine slot[s];
  slot[s].state := Free;
end;

procedure ClearFailed();
begin
  failed := false;
  undefine failed_lla;
  undefine failed_stripe;
  undefine failed_position;
end;

-- close an open line at the tag stage
procedure CloseLine(s : SlotId);
begin
  if slot[s].state = Open then
    slot[s].state := Closed;
    if failed then
      if failed_lla = slot[s].lla then
        ClearFailed();
      end;
    end;
  end;
end;

-- selector
function Eligible(s : SlotId) : boolean;
begin
  return slot[s].state = Open & !OlderVersion(slot[s].lla);
end;

function StoreWaits() : boolean;
begin
  if tag_full & !tag_load then
    return !HasOpen(tag_lla) & !CanPlace(tag_lla);
  end;
  return false;
end;

function OldestGathering() : Pages;
begin
  for k : Stripe do
    if stripe[k].state = Gathering then
      return k;
    end;
  end;
  return STRIPES;
end;

-- line order for ties: older stripe first, then lower position
function Before(s : SlotId; t : SlotId) : boolean;
begin
  return slot[s].stripe < slot[t].stripe
         | slot[s].stripe = slot[t].stripe & slot[s].position < slot[t].position;
end;

-- priorities 1 and 3a, judged on the state at the start of the cycle
function SelectClose(var chosen : SlotId) : boolean;
var found : boolean;
begin
  found := false;
  for s : SlotId do
    if Eligible(s) & Complete(s) then
      if DieAccepts(SlotDie(s), slot[s].stripe) then
        if !found then
          found := true;
          chosen := s;
        elsif Before(s, chosen) then
          chosen := s;
        end;
      end;
    end;
  end;
  if found then
    return true;
  end;

  if StoreWaits() & !Draining() then
    for s : SlotId do
      if Eligible(s) then
        if !found then
          found := true;
          chosen := s;
        elsif slot[s].stripe < slot[chosen].stripe
              | slot[s].stripe = slot[chosen].stripe
                & (FillCount(s) > FillCount(chosen)
                   | FillCount(s) = FillCount(chosen) & Before(s, chosen)) then
          chosen := s;
        end;
      end;
    end;
  end;
  return found;
end;

-- one core_clk cycle
-- Every stage reads the registers as they were at the start of the cycle:
-- the tag stage and the snapshot before the write stage writes, and the
-- close after the tag stage has looked up the line.
procedure CoreCycle(request : Request; l : Lla; c : Chunk);
var close : SlotId;
    closing : boolean;
    s : SlotId;
    hit : boolean;
    value : Value;
    tag_done : boolean;
    next_write_full : boolean;
    next_write_slot : SlotId;
    next_write_chunk : Chunk;
    next_write_value : Value;
begin
  closing := SelectClose(close);

  -- tag stage
  tag_done := false;
  next_write_full := false;
  if tag_full & !tag_load then
    hit := OpenSlot(tag_lla, s);
    if BROKEN = 11 & hit & allocated then
      if allocated_slot = s then
        hit := false;
      end;
    end;
    if BROKEN = 11 then
      allocated := false;
      undefine allocated_slot;
    end;
    if !hit & CanPlace(tag_lla) then
      hit := FreeSlot(s);
      if BROKEN = 11 then
        allocated := true;
        allocated_slot := s;
      end;
      Place(s, tag_lla);
      slot[s].state := Open;
      for i : Chunk do
        slot[s].valid[i] := false;
        slot[s].data[i] := 0;
      end;
    end;
    if hit then
      tag_done := true;
      next_write_full := true;
      next_write_slot := s;
      next_write_chunk := tag_chunk;
      next_write_value := tag_value;
    end;
  elsif tag_full & tag_load & !load_waiting then
    tag_done := true;
    hit := false;
    if BROKEN != 5 & write_full then
      -- write-stage bypass
      if slot[write_slot].lla = tag_lla & write_chunk = tag_chunk then
        hit := true;
        value := write_value;
      end;
    end;
    if !hit then
      if OpenSlot(tag_lla, s) then
        if slot[s].valid[tag_chunk] then
          hit := true;
          value := slot[s].data[tag_chunk];
        end;
      end;
    end;
    if !hit then
      if OlderSlot(tag_lla, s) then
        if slot[s].valid[tag_chunk] then
          hit := true;
          value := slot[s].data[tag_chunk];
        end;
      end;
    end;
    if hit then
      assert value = tag_value "load from the buffer returned stale data";
    elsif !map[tag_lla].valid then
      assert tag_value = 0 "load of an unwritten line returned data";
    else
      load_waiting := true;
      load_lla := tag_lla;
      load_chunk := tag_chunk;
      load_die := map[tag_lla].die;
      load_stripe := map[tag_lla].stripe;
      load_expected := tag_value;
    end;
  end;

  -- fold stage
  if fold_full then
    stripe[fold_stripe].accumulator[fold_chunk] :=
      stripe[fold_stripe].accumulator[fold_chunk] ^ fold_delta;
  end;

  -- write stage: data, byte-valid bits, acknowledgement
  fold_full := write_full;
  if write_full then
    s := write_slot;
    assert slot[s].state != Free & slot[s].state != Programming
      "store written into a line that left the buffer";
    cover "store lands in a closed line" slot[s].state = Closed;
    cover "store lands in a line being filled" slot[s].state = Filling;
    fold_slot := s;
    fold_stripe := slot[s].stripe;
    fold_chunk := write_chunk;
    if slot[s].valid[write_chunk] then
      fold_delta := write_value ^ slot[s].data[write_chunk];
    else
      fold_delta := write_value;
    end;
    slot[s].data[write_chunk] := write_value;
    slot[s].valid[write_chunk] := true;
    written[slot[s].lla][write_chunk] := write_value;
  else
    undefine fold_slot;
    undefine fold_stripe;
    undefine fold_chunk;
    undefine fold_delta;
  end;

  write_full := next_write_full;
  if next_write_full then
    write_slot := next_write_slot;
    write_chunk := next_write_chunk;
    write_value := next_write_value;
  else
    undefine write_slot;
    undefine write_chunk;
    undefine write_value;
  end;

  -- close takes effect after this cycle's tag lookup
  if closing then
    CloseLine(close);
  end;

  -- next request enters the tag stage
  if tag_done | !tag_full then
    tag_full := false;
    undefine tag_load;
    undefine tag_lla;
    undefine tag_chunk;
    undefine tag_value;
    if request != NoRequest then
      tag_full := true;
      tag_load := request = LoadRequest;
      tag_lla := l;
      tag_chunk := c;
      if request = StoreRequest then
        stores_issued := stores_issued + 1;
        tag_value := stores_issued;
      else
        loads_issued := loads_issued + 1;
        tag_value := Latest(l, c);
      end;
    end;
  end;
end;

startstate
begin
  stores_issued := 0;
  loads_issued := 0;
  for l : Lla do
    for c : Chunk do
      written[l][c] := 0;
    end;
    undefine map[l];
    map[l].valid := false;
  end;

  tag_full := false;
  undefine tag_load;
  undefine tag_lla;
  undefine tag_chunk;
  undefine tag_value;
  write_full := false;
  undefine write_slot;
  undefine write_chunk;
  undefine write_value;
  fold_full := false;
  undefine fold_slot;
  undefine fold_stripe;
  undefine fold_chunk;
  undefine fold_delta;

  for s : SlotId do
    ClearSlot(s);
  end;
  for k : Stripe do
    undefine stripe[k];
    stripe[k].state := Unused;
  end;
  next_stripe := 0;
  for d : Die do
    for k : Stripe do
      undefine flash[d][k];
      flash[d][k].state := Blank;
    end;
    die_next[d] := 0;
    queue_count[d] := 0;
    undefine queue[d];
  end;

  ClearFailed();
  fails_used := 0;

  load_waiting := false;
  undefine load_lla;
  undefine load_chunk;
  undefine load_die;
  undefine load_stripe;
  undefine load_expected;

  finished := false;
  allocated := false;
  undefine allocated_slot;
end;

-- core cycles
rule "cycle without a request"
  true
==>
var once : boolean;
begin
  once := true;
  for l : Lla do
    for c : Chunk do
      if once then
        once := false;
        CoreCycle(NoRequest, l, c);
      end;
    end;
  end;
end;

ruleset l : Lla; c : Chunk do
  rule "cycle with a store"
    stores_issued < STORES
  ==>
  begin
    CoreCycle(StoreRequest, l, c);
  end;

  rule "cycle with a load"
    loads_issued < LOADS
  ==>
  begin
    CoreCycle(LoadRequest, l, c);
  end;
end;

-- selector timers, priorities 3b and 4
-- The last open member of the oldest stripe is closed after the idle
-- interval, and the stripe is sealed once it has no open member.
rule "idle interval"
  OldestGathering() != STRIPES
==>
var oldest : Pages;
    open_members : 0..SLOTS;
    last : SlotId;
begin
  oldest := OldestGathering();
  open_members := 0;
  for s : SlotId do
    if slot[s].state = Open then
      if slot[s].stripe = oldest then
        open_members := open_members + 1;
        last := s;
      end;
    end;
  end;
  if open_members = 1 then
    if Eligible(last) then
      CloseLine(last);
    end;
  elsif open_members = 0 then
    cover "stripe sealed with a pad position"
      stripe[oldest].member[0] = Empty | stripe[oldest].member[1] = Empty;
    stripe[oldest].state := Sealed;
    for m : Position do
      if stripe[oldest].member[m] = Empty then
        stripe[oldest].member[m] := Pad;
      end;
    end;
  end;
end;

-- A store waiting for a slot must not depend on the flush interval, so the
-- model never lets that interval end while one waits.
ruleset s : SlotId do
  rule "flush interval"
    Eligible(s) & !StoreWaits()
  ==>
  begin
    CloseLine(s);
  end;
end;

-- fill read of the old flash copy
ruleset s : SlotId do
  rule "fill starts"
    slot[s].state = Closed & !Complete(s) & map[slot[s].lla].valid
  ==>
  begin
    slot[s].state := Filling;
    slot[s].source_die := map[slot[s].lla].die;
    slot[s].source := map[slot[s].lla].stripe;
    if BROKEN = 3 then
      for c : Chunk do
        slot[s].missing[c] := !slot[s].valid[c];
      end;
    end;
  end;

  -- Only bytes still not valid are written, because stores that were past
  -- the tag stage at the close may have landed since the fill started.
  rule "fill returns"
    slot[s].state = Filling
    & flash[slot[s].source_die][slot[s].source].state != Sent
    & flash[slot[s].source_die][slot[s].source].state != Queued
    & !RebuildWaits(slot[s].source_die, slot[s].source)
  ==>
  var value : Value;
      fill : boolean;
  begin
    for c : Chunk do
      if BROKEN = 3 then
        fill := slot[s].missing[c];
      else
        fill := !slot[s].valid[c];
      end;
      if fill then
        value := ReadFlash(slot[s].source_die, slot[s].source, c, false);
        if slot[s].valid[c] then
          stripe[slot[s].stripe].accumulator[c] :=
            stripe[slot[s].stripe].accumulator[c] ^ value ^ slot[s].data[c];
        else
          stripe[slot[s].stripe].accumulator[c] :=
            stripe[slot[s].stripe].accumulator[c] ^ value;
        end;
        slot[s].data[c] := value;
        slot[s].valid[c] := true;
      end;
    end;
    slot[s].state := Closed;
    undefine slot[s].source_die;
    undefine slot[s].source;
    undefine slot[s].missing;
  end;

  -- transfer of a data line to its die
  -- Bytes still missing belong to a line never written and go out as zero.
  rule "transfer starts"
    slot[s].state = Closed
    & (Complete(s) | !map[slot[s].lla].valid)
    & (BROKEN = 1 | !StoreInFlight(s))
    & DieAccepts(SlotDie(s), slot[s].stripe)
  ==>
  var d : Die;
      k : Stripe;
      l : Lla;
  begin
    d := SlotDie(s);
    k := slot[s].stripe;
    l := slot[s].lla;
    assert k >= die_next[d] "die programs a page below its next page";
    assert !ProgramPending(l) & !(failed & failed_lla = l)
      "programs of one LLA out of order";
    die_next[d] := k + 1;
    flash[d][k].state := Sent;
    flash[d][k].kind := DataPage;
    flash[d][k].lla := l;
    for c : Chunk do
      if slot[s].valid[c] then
        flash[d][k].data[c] := slot[s].data[c];
      else
        flash[d][k].data[c] := 0;
      end;
    end;
    map[l].valid := true;
    map[l].die := d;
    map[l].stripe := k;
    map[l].degraded := false;
    slot[s].state := Programming;
  end;

  rule "transfer ends"
    slot[s].state = Programming
  ==>
  var d : Die;
      k : Stripe;
  begin
    d := SlotDie(s);
    k := slot[s].stripe;
    assert map[slot[s].lla].valid & map[slot[s].lla].die = d
      & map[slot[s].lla].stripe = k "slot freed before the map moved";
    queue[d][queue_count[d]] := k;
    queue_count[d] := queue_count[d] + 1;
    flash[d][k].state := Queued;
    ClearSlot(s);
  end;
end;

-- parity line and pad lines
ruleset k : Stripe do
  rule "parity transfers"
    ParityReady(k) & DieAccepts(ParityDie(k), k)
  ==>
  var d : Die;
  begin
    d := ParityDie(k);
    assert k >= die_next[d] "die programs a page below its next page";
    die_next[d] := k + 1;
    flash[d][k].state := Queued;
    flash[d][k].kind := ParityPage;
    for c : Chunk do
      flash[d][k].data[c] := stripe[k].accumulator[c];
    end;
    queue[d][queue_count[d]] := k;
    queue_count[d] := queue_count[d] + 1;
    stripe[k].state := ParitySent;
  end;

  ruleset m : Position do
    rule "pad transfers"
      stripe[k].state != Unused & stripe[k].state != Gathering
      & stripe[k].member[m] = Pad
      & flash[MemberDie(k, m)][k].state = Blank
      & DieAccepts(MemberDie(k, m), k)
    ==>
    var d : Die;
    begin
      d := MemberDie(k, m);
      assert k >= die_next[d] "die programs a page below its next page";
      die_next[d] := k + 1;
      flash[d][k].state := Queued;
      flash[d][k].kind := PadPage;
      for c : Chunk do
        flash[d][k].data[c] := 0;
      end;
      queue[d][queue_count[d]] := k;
      queue_count[d] := queue_count[d] + 1;
    end;
  end;
end;

-- die reports program status in program order
ruleset d : Die; pass : boolean do
  rule "program status"
    queue_count[d] > 0
    & (pass | flash[d][queue[d][0]].kind = DataPage & fails_used < FAILS)
  ==>
  var k : Stripe;
      l : Lla;
  begin
    k := queue[d][0];
    if queue_count[d] = 2 then
      queue[d][0] := queue[d][1];
    end;
    queue_count[d] := queue_count[d] - 1;
    undefine queue[d][queue_count[d]];

    if pass then
      flash[d][k].state := Passed;
      if flash[d][k].kind = ParityPage then
        stripe[k].state := Released;
        undefine stripe[k].accumulator;
      end;
      undefine flash[d][k].kind;
      undefine flash[d][k].lla;
    else
      fails_used := fails_used + 1;
      flash[d][k].state := Failed;
      l := flash[d][k].lla;
      assert map[l].valid & map[l].die = d & map[l].stripe = k
        "failed line is no longer the mapped copy";
      map[l].degraded := true;
      failed := true;
      failed_lla := l;
      failed_stripe := k;
      failed_position := PositionOf(k, d);
      undefine flash[d][k].kind;
      undefine flash[d][k].lla;
    end;
  end;
end;

-- stage the rebuilt line as the older version of its LLA
-- When the LLA has an open version, that version takes the rebuild's place
-- at its close instead, because a rebuilt line staged behind it in a newer
-- stripe would wait for the open version's stripe while holding it back.
rule "rebuild staged"
  failed & CanPlace(failed_lla)
  & (BROKEN = 9 | !HasOpen(failed_lla))
  & (BROKEN = 7 | !(fold_full & fold_stripe = failed_stripe))
==>
var s : SlotId;
    line : array [Chunk] of Value;
begin
  for c : Chunk do
    line[c] := Rebuild(failed_stripe, failed_position, c, false);
  end;
  if !FreeSlot(s) then
    error "rebuild staged without a free slot";
  end;
  Place(s, failed_lla);
  slot[s].state := Closed;
  for c : Chunk do
    slot[s].valid[c] := true;
    slot[s].data[c] := line[c];
    stripe[slot[s].stripe].accumulator[c] :=
      stripe[slot[s].stripe].accumulator[c] ^ line[c];
  end;
  ClearFailed();
end;

-- flash read for a load that missed the buffer
rule "load returns"
  load_waiting
  & flash[load_die][load_stripe].state != Sent
  & flash[load_die][load_stripe].state != Queued
  & !RebuildWaits(load_die, load_stripe)
==>
var value : Value;
begin
  if BROKEN = 6 then
    value := ReadFlash(map[load_lla].die, map[load_lla].stripe, load_chunk, false);
  else
    value := ReadFlash(load_die, load_stripe, load_chunk, false);
  end;
  assert value = load_expected "load from flash returned stale data";
  load_waiting := false;
  undefine load_lla;
  undefine load_chunk;
  undefine load_die;
  undefine load_stripe;
  undefine load_expected;
end;

-- keep the drained state from counting as stuck
rule "drained"
  stores_issued = STORES & loads_issued = LOADS
  & !tag_full & !write_full
  & !fold_full & !load_waiting & !failed
  & forall s : SlotId do slot[s].state = Free end
  & forall d : Die do queue_count[d] = 0 end
  & forall k : Stripe do stripe[k].state = Unused | stripe[k].state = Released end
==>
begin
  finished := !finished;
end;

-- scenarios the runs must reach
-- A scenario that a run's sizes rule out counts as reached.
cover "load takes the write-stage bypass"
  LOADS = 0
  | tag_full & tag_load & write_full
    & slot[write_slot].lla = tag_lla & write_chunk = tag_chunk;

cover "load served by a rebuild"
  LOADS = 0 | FAILS = 0
  | load_waiting & flash[load_die][load_stripe].state = Failed;

cover "open version takes the place of a rebuild"
  FAILS = 0
  | exists s : SlotId do
      slot[s].state = Filling & flash[slot[s].source_die][slot[s].source].state = Failed
    end;

cover "selector closes a line for a waiting store"
  LINES_PER_DIE > 1 | STORES < 3
  | StoreWaits() & !Draining() & exists s : SlotId do Eligible(s) end;

cover "line waits for an earlier page of its die"
  LINES_PER_DIE = 1
  | exists s : SlotId do
      slot[s].state = Closed & die_next[SlotDie(s)] < slot[s].stripe
    end;

cover "newer version open while the older one programs"
  exists s : SlotId do
    slot[s].state = Open & ProgramPending(slot[s].lla)
  end;

cover "rebuilt line waits in the buffer"
  FAILS = 0 | failed = false & exists s : SlotId do
    slot[s].state = Closed & map[slot[s].lla].valid & map[slot[s].lla].degraded
  end;

-- ownership
invariant "one open version and one older version at most"
  forall l : Lla do Versions(l, true) <= 1 & Versions(l, false) <= 1 end;

invariant "a stripe position holds one line"
  forall s : SlotId do forall t : SlotId do
    s = t | slot[s].state = Free | slot[t].state = Free
    | slot[s].stripe != slot[t].stripe | slot[s].position != slot[t].position
  end end;

invariant "lines per die within the buffer"
  forall d : Die do LinesOnDie(d) <= LINES_PER_DIE end;

invariant "accumulators within their count"
  AccumulatorsHeld() <= ACCUMULATORS;

-- data
invariant "every acknowledged store is readable"
  forall l : Lla do forall c : Chunk do
    ReadNow(l, c) = written[l][c]
  end end;
