-- Time-ordered merge of two or three links, one message at a time

const
  -- size
  LINKS: 3;
  DEPTH: 1;
  TIME_MOD: 8;
  HALF: 4;

  -- A camera word is at most LAG behind the present, and a horizon can age
  -- once it is AGE_MIN behind, so every word sent after aging is later.
  LAG: 1;
  AGE_MIN: 2;
  NOW: 0;

  -- stalls, disables, enables and delay steps in one run
  DISTURBANCES: 2;
  STALLS_ONLY: false;

  TRACKING: true;
  DRAIN_STEPS: 48;

  -- Rule 4 alone, without the heartbeat detail, lets a node send a heartbeat
  -- past an input that holds the merge back without a horizon.
  WRITTEN_HEARTBEAT: false;

type
  Time: 0..TIME_MOD-1;
  Distance: 0..TIME_MOD-1;
  Link: 0..LINKS-1;
  Disturbed: 0..1;
  Node: 0..LINKS-2;
  Side: 0..1;
  Slot: 0..2;
  QueueIndex: 0..2*LINKS-3;
  AnyQueue: 0..3;
  Kind: enum {TRIGGER, HEARTBEAT};

  Word: record
    kind: Kind;
    time: Time;
    link: Link;
    tracked: boolean;
  end;

  Queue: record
    count: 0..DEPTH;
    word: array [0..DEPTH-1] of Word;
  end;

  -- slots 0 and 1 are inputs A and B, slot 2 the output
  Horizon: record
    valid: boolean;
    time: Time;
  end;

  Camera: record
    enabled: boolean;
    stalled: boolean;
    sent: boolean;
    last: Time;
    excused: boolean;
  end;

  State: record
    camera: array [Link] of Camera;
    queue: array [QueueIndex] of Queue;
    horizon: array [Node] of array [Slot] of Horizon;
    tracking: boolean;
    disturbances: 0..DISTURBANCES;
    previousValid: boolean;
    previous: Time;
  end;

var
  s: State;


-- Rumur copies a record argument at every call, so the state is passed by
-- reference to every function, also where it is only read.

-- Time arithmetic

function Behind(a: Time; b: Time): Distance;
begin
  return (b + TIME_MOD - a) % TIME_MOD;
end;

function Earlier(a: Time; b: Time): boolean;
begin
  return Behind(a, b) >= 1 & Behind(a, b) <= HALF - 1;
end;


-- Topology

-- Links 0 and 1 meet in node 0. With three links, node 1 merges the
-- output register of node 0 (queue 3, input A) with link 2.
function Root(): Node;
begin
  return LINKS - 2;
end;

function InputQueue(n: Node; side: Side): QueueIndex;
var
  q: AnyQueue;
begin
  if n = 0 then
    q := side;
  elsif side = 0 then
    q := 3;
  else
    q := 2;
  end;
  return q;
end;

function LinkBelow(n: Node; side: Side; l: Link): boolean;
begin
  if n = 0 then
    return l = side;
  elsif side = 0 then
    return l <= 1;
  else
    return l = 2;
  end;
end;

function Capacity(q: QueueIndex): 0..DEPTH;
begin
  if q >= LINKS then
    return 1;
  else
    return DEPTH;
  end;
end;

function LinkFree(var st: State; l: Link): boolean;
begin
  return !st.camera[l].enabled | st.camera[l].stalled;
end;

function SubtreeEmpty(var st: State; n: Node): boolean;
begin
  if n = Root() then
    return forall q: QueueIndex do st.queue[q].count = 0 end;
  end;
  return forall q: QueueIndex do (q = 2 | st.queue[q].count = 0) end;
end;

-- An input with a word waiting is judged by that word even when its link is
-- disabled, so words already past the delay adder are never overtaken.
function InputFree(var st: State; n: Node; side: Side): boolean;
begin
  if n = 1 & side = 0 then
    return LinkFree(st, 0) & LinkFree(st, 1) & SubtreeEmpty(st, 0);
  end;
  return LinkFree(st, InputQueue(n, side)) & st.queue[InputQueue(n, side)].count = 0;
end;


-- Queues

procedure Push(var st: State; q: QueueIndex; w: Word);
begin
  if st.queue[q].count >= Capacity(q) then
    error "word sent to a full queue";
  end;
  st.queue[q].word[st.queue[q].count] := w;
  st.queue[q].count := st.queue[q].count + 1;
end;

procedure Pop(var st: State; q: QueueIndex);
begin
  if st.queue[q].count = 0 then
    error "word taken from an empty queue";
  end;
  for i: 0..DEPTH-1 do
    if i + 1 < st.queue[q].count then
      st.queue[q].word[i] := st.queue[q].word[i + 1];
    end;
  end;
  st.queue[q].count := st.queue[q].count - 1;
  undefine st.queue[q].word[st.queue[q].count];
end;


-- Horizons

procedure WriteHorizon(var st: State; n: Node; k: Slot; t: Time);
begin
  st.horizon[n][k].valid := true;
  st.horizon[n][k].time := t;
end;

procedure AgeHorizon(var st: State; n: Node; k: Slot);
begin
  st.horizon[n][k].valid := false;
  undefine st.horizon[n][k].time;
end;

-- A horizon earlier than the output horizon was written before it, and the
-- node's horizons share one age tick, so the output horizon never ages first.
function MayAge(var st: State; n: Node; k: Slot): boolean;
begin
  if k != 2 then
    return true;
  end;
  return forall side: Side do
    st.horizon[n][side].valid -> !Earlier(st.horizon[n][side].time, st.horizon[n][2].time)
  end;
end;

-- Merge rules

function HasBound(var st: State; n: Node; side: Side): boolean;
begin
  return st.queue[InputQueue(n, side)].count > 0 | st.horizon[n][side].valid;
end;

function Bound(var st: State; n: Node; side: Side): Time;
begin
  if st.queue[InputQueue(n, side)].count > 0 then
    return st.queue[InputQueue(n, side)].word[0].time;
  end;
  return st.horizon[n][side].time;
end;

function Late(var st: State; n: Node; t: Time): boolean;
begin
  return st.horizon[n][2].valid & Earlier(t, st.horizon[n][2].time);
end;

function HeadLate(var st: State; n: Node; side: Side): boolean;
begin
  return st.queue[InputQueue(n, side)].count > 0
       & Late(st, n, st.queue[InputQueue(n, side)].word[0].time);
end;

function HeadHeartbeat(var st: State; n: Node; side: Side): boolean;
begin
  return st.queue[InputQueue(n, side)].count > 0
       & st.queue[InputQueue(n, side)].word[0].kind = HEARTBEAT
       & !HeadLate(st, n, side);
end;

function MayPass(var st: State; n: Node; side: Side): boolean;
var
  other: Side;
begin
  if st.queue[InputQueue(n, side)].count = 0 then
    return false;
  end;
  alias head: st.queue[InputQueue(n, side)].word[0] do
    if head.kind != TRIGGER | Late(st, n, head.time) then
      return false;
    end;
    other := 1 - side;
    if InputFree(st, n, other) then
      return true;
    end;
    return HasBound(st, n, other) & !Earlier(Bound(st, n, other), head.time);
  end;
end;

function OutputRoom(var st: State; n: Node): boolean;
begin
  return n = Root() | st.queue[LINKS].count = 0;
end;

function Passes(var st: State; n: Node; side: Side): boolean;
var
  other: Side;
  mine: Time;
  theirs: Time;
begin
  if !MayPass(st, n, side) | !OutputRoom(st, n) then
    return false;
  end;
  other := 1 - side;
  if !MayPass(st, n, other) then
    return true;
  end;
  mine := st.queue[InputQueue(n, side)].word[0].time;
  theirs := st.queue[InputQueue(n, other)].word[0].time;
  return !(Earlier(theirs, mine) | (theirs = mine & other = 0));
end;

procedure HeartbeatCandidate(var st: State; n: Node; var found: boolean; var value: Time);
begin
  found := false;
  for side: Side do
    if !InputFree(st, n, side) then
      if WRITTEN_HEARTBEAT then
        if st.horizon[n][side].valid then
          if !found | Earlier(st.horizon[n][side].time, value) then
            value := st.horizon[n][side].time;
          end;
          found := true;
        end;
      else
        if !HasBound(st, n, side) then
          found := false;
          return;
        end;
        if !found | Earlier(Bound(st, n, side), value) then
          value := Bound(st, n, side);
        end;
        found := true;
      end;
    end;
  end;
end;

function HeartbeatDue(var st: State; n: Node): boolean;
var
  found: boolean;
  value: Time;
begin
  if MayPass(st, n, 0) | MayPass(st, n, 1) | !OutputRoom(st, n) then
    return false;
  end;
  HeartbeatCandidate(st, n, found, value);
  return found & (!st.horizon[n][2].valid | Earlier(st.horizon[n][2].time, value));
end;


-- Node actions

procedure Emit(var st: State; n: Node; w: Word);
begin
  WriteHorizon(st, n, 2, w.time);
  if n != Root() then
    Push(st, LINKS, w);
    return;
  end;

  if st.previousValid & Earlier(w.time, st.previous) then
    error "merged stream went backwards";
  end;
  st.previousValid := true;
  st.previous := w.time;
  if w.tracked then
    if !st.tracking then
      error "tracked trigger output twice";
    end;
    st.tracking := false;
  end;
end;

procedure DropLate(var st: State; n: Node; side: Side);
var
  w: Word;
  excused: boolean;
begin
  w := st.queue[InputQueue(n, side)].word[0];
  if isundefined(w.link) then
    excused := exists l: Link do
      LinkBelow(n, side, l) & st.camera[l].excused
    end;
    if !excused then
      error "node heartbeat dropped as late";
    end;
  elsif !st.camera[w.link].excused then
    error "word of a live link dropped as late";
  end;
  if w.tracked then
    st.tracking := false;
  end;
  Pop(st, InputQueue(n, side));
end;

procedure TakeHeartbeat(var st: State; n: Node; side: Side);
begin
  WriteHorizon(st, n, side, st.queue[InputQueue(n, side)].word[0].time);
  Pop(st, InputQueue(n, side));
end;

procedure PassTrigger(var st: State; n: Node; side: Side);
var
  w: Word;
begin
  w := st.queue[InputQueue(n, side)].word[0];
  Pop(st, InputQueue(n, side));
  WriteHorizon(st, n, side, w.time);
  Emit(st, n, w);
end;

procedure SendHeartbeat(var st: State; n: Node);
var
  found: boolean;
  w: Word;
begin
  undefine w;
  w.kind := HEARTBEAT;
  w.tracked := false;
  HeartbeatCandidate(st, n, found, w.time);
  Emit(st, n, w);
end;


-- Cameras

procedure CameraSend(var st: State; l: Link; kind: Kind; t: Time; tracked: boolean);
var
  w: Word;
begin
  w.kind := kind;
  w.time := t;
  w.link := l;
  w.tracked := tracked;
  Push(st, l, w);
  st.camera[l].stalled := false;
  st.camera[l].sent := true;
  st.camera[l].last := t;
  if tracked then
    st.tracking := true;
  end;
end;


-- Time

function InRange(t: Time): boolean;
begin
  return Behind(t, NOW) <= HALF - 1;
end;

function CanTick(var st: State): boolean;
begin
  for n: Node do
    for k: Slot do
      if st.horizon[n][k].valid then
        if Behind(st.horizon[n][k].time, NOW) >= HALF - 1 then
          return false;
        end;
      end;
    end;
  end;
  for q: QueueIndex do
    for i: 0..DEPTH-1 do
      if i < st.queue[q].count then
        if Behind(st.queue[q].word[i].time, NOW) >= HALF - 1 then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function Older(t: Time): Time;
begin
  return (t + TIME_MOD - 1) % TIME_MOD;
end;

-- Times are kept relative to the present, so a tick moves every stored time
-- one step back instead of moving the present forward.
procedure Tick(var st: State);
begin
  for n: Node do
    for k: Slot do
      if st.horizon[n][k].valid then
        st.horizon[n][k].time := Older(st.horizon[n][k].time);
      end;
    end;
  end;
  for q: QueueIndex do
    for i: 0..DEPTH-1 do
      if i < st.queue[q].count then
        st.queue[q].word[i].time := Older(st.queue[q].word[i].time);
      end;
    end;
  end;
  for l: Link do
    if st.camera[l].sent then
      st.camera[l].last := Older(st.camera[l].last);
      if Behind(st.camera[l].last, NOW) > LAG then
        st.camera[l].sent := false;
        undefine st.camera[l].last;
      end;
    end;
  end;
  if st.previousValid then
    st.previous := Older(st.previous);
    if Behind(st.previous, NOW) >= HALF - 1 then
      st.previousValid := false;
      undefine st.previous;
    end;
  end;
end;


-- Deadlock check

procedure NodeStep(var st: State; n: Node; var moved: boolean);
begin
  moved := true;
  for side: Side do
    if HeadLate(st, n, side) then
      DropLate(st, n, side);
      return;
    end;
  end;
  for side: Side do
    if HeadHeartbeat(st, n, side) then
      TakeHeartbeat(st, n, side);
      return;
    end;
  end;
  for side: Side do
    if Passes(st, n, side) then
      PassTrigger(st, n, side);
      return;
    end;
  end;
  if HeartbeatDue(st, n) then
    SendHeartbeat(st, n);
    return;
  end;
  moved := false;
end;

function NodeIdle(var st: State; n: Node): boolean;
begin
  return forall side: Side do
      !HeadLate(st, n, side) & !HeadHeartbeat(st, n, side) & !Passes(st, n, side)
    end
    & !HeartbeatDue(st, n);
end;

function NodesIdle(var st: State): boolean;
begin
  return forall n: Node do NodeIdle(st, n) end;
end;

function TriggersLeft(var st: State): boolean;
begin
  return exists q: QueueIndex do exists i: 0..DEPTH-1 do
    i < st.queue[q].count & st.queue[q].word[i].kind = TRIGGER
  end end;
end;

-- Every enabled camera that has not stalled sends a heartbeat at the present
-- time, as it will within 200 ns. The merge must then empty of triggers.
function Drains(var st: State): boolean;
var
  copy: State;
  moved: boolean;
  any: boolean;
begin
  if !TriggersLeft(st) then
    return true;
  end;
  copy := st;
  for step: 1..DRAIN_STEPS do
    any := false;
    for l: Link do
      if copy.camera[l].enabled & !copy.camera[l].stalled & copy.queue[l].count < DEPTH then
        if !copy.camera[l].sent | copy.camera[l].last != NOW then
          CameraSend(copy, l, HEARTBEAT, NOW, false);
          any := true;
        end;
      end;
    end;
    for n: Node do
      NodeStep(copy, n, moved);
      if moved then
        any := true;
      end;
    end;
    if !any then
      return !TriggersLeft(copy);
    end;
  end;
  return false;
end;

function TrackedCount(var st: State): 0..8;
var
  count: 0..8;
begin
  count := 0;
  for q: QueueIndex do
    for i: 0..DEPTH-1 do
      if i < st.queue[q].count then
        if st.queue[q].word[i].tracked then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;


-- Start

startstate "reset"
  for l: Link do
    s.camera[l].enabled := true;
    s.camera[l].stalled := false;
    s.camera[l].sent := false;
    undefine s.camera[l].last;
    s.camera[l].excused := false;
  end;
  for q: QueueIndex do
    s.queue[q].count := 0;
    undefine s.queue[q].word;
  end;
  for n: Node do
    for k: Slot do
      s.horizon[n][k].valid := false;
      undefine s.horizon[n][k].time;
    end;
  end;
  s.tracking := false;
  s.disturbances := 0;
  s.previousValid := false;
  undefine s.previous;
end;


-- Cameras and registers

ruleset l: Link; kind: Kind; back: 0..LAG; tracked: boolean do
  rule "camera sends"
    s.camera[l].enabled
    & s.queue[l].count < DEPTH
    & (tracked -> (TRACKING & kind = TRIGGER & !s.tracking))
    & (!s.camera[l].sent | !Earlier((NOW + TIME_MOD - back) % TIME_MOD, s.camera[l].last))
  ==>
    CameraSend(s, l, kind, (NOW + TIME_MOD - back) % TIME_MOD, tracked);
  end;
end;

-- Only links 0 and 1 stall, change or go away, so with three links the
-- second node always has one live input.

-- A lowered pointing delay moves the corrected times of the link back.
ruleset l: Disturbed; kind: Kind; back: 0..LAG do
  rule "pointing delay lowered"
    !STALLS_ONLY
    & s.disturbances < DISTURBANCES
    & s.camera[l].enabled
    & s.queue[l].count < DEPTH
    & s.camera[l].sent
    & Earlier((NOW + TIME_MOD - back) % TIME_MOD, s.camera[l].last)
  ==>
    s.disturbances := s.disturbances + 1;
    s.camera[l].excused := true;
    CameraSend(s, l, kind, (NOW + TIME_MOD - back) % TIME_MOD, false);
  end;
end;

ruleset l: Disturbed do
  rule "stall timeout"
    s.disturbances < DISTURBANCES
    & s.camera[l].enabled
    & !s.camera[l].stalled
    & s.queue[l].count = 0
  ==>
    s.disturbances := s.disturbances + 1;
    s.camera[l].stalled := true;
    s.camera[l].excused := true;
  end;

  rule "link disabled"
    !STALLS_ONLY
    & s.disturbances < DISTURBANCES
    & s.camera[l].enabled
  ==>
    s.disturbances := s.disturbances + 1;
    s.camera[l].enabled := false;
    s.camera[l].stalled := false;
    s.camera[l].excused := true;
  end;

  rule "link enabled"
    !STALLS_ONLY
    & s.disturbances < DISTURBANCES
    & !s.camera[l].enabled
  ==>
    s.disturbances := s.disturbances + 1;
    s.camera[l].enabled := true;
  end;
end;

-- A node acts within a cycle, far sooner than time moves on in this model,
-- so time and age move only while every node is idle.
rule "time advances"
  NodesIdle(s) & CanTick(s)
==>
  Tick(s);
end;

ruleset n: Node; k: Slot do
  rule "horizon ages"
    s.horizon[n][k].valid
    & MayAge(s, n, k)
    & NodesIdle(s)
    & Behind(s.horizon[n][k].time, NOW) >= AGE_MIN
  ==>
    AgeHorizon(s, n, k);
  end;
end;


-- Merge nodes

ruleset n: Node; side: Side do
  rule "late word dropped"
    HeadLate(s, n, side)
  ==>
    DropLate(s, n, side);
  end;

  rule "heartbeat taken"
    HeadHeartbeat(s, n, side)
  ==>
    TakeHeartbeat(s, n, side);
  end;

  rule "trigger passes"
    Passes(s, n, side)
  ==>
    PassTrigger(s, n, side);
  end;
end;

ruleset n: Node do
  rule "heartbeat sent"
    HeartbeatDue(s, n)
  ==>
    SendHeartbeat(s, n);
  end;
end;


-- Properties

invariant "tracked trigger neither lost nor duplicated"
  TrackedCount(s) = (s.tracking ? 1 : 0);

invariant "times within half the range"
  (forall n: Node do forall k: Slot do
     s.horizon[n][k].valid -> InRange(s.horizon[n][k].time)
   end end)
  & (forall q: QueueIndex do forall i: 0..DEPTH-1 do
     i < s.queue[q].count -> InRange(s.queue[q].word[i].time)
   end end);

-- Node actions alone always lead to a state with every node idle, so the
-- drain is tried from those states only.
invariant "merge drains once live links send a heartbeat"
  NodesIdle(s) -> Drains(s);
