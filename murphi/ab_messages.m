-- The source sends session 0 numbers 0..2, then session 1 numbers 0..1, so the old
-- session's tail lies above the first numbers of the new one. A head register sits in
-- front of each feed FIFO. Time is counted in ticks, and the gap window is WINDOW ticks.

const
  NSRC: 5;
  OLD_COUNT: 3;
  DEPTH: 1;
  WINDOW: 2;
  MAXSEQ: 3;

type
  FeedId: 0..1;
  MsgId: 0..NSRC-1;
  Pos: 0..NSRC;
  SeqT: 0..MAXSEQ;
  SessT: 0..1;
  Count: 0..DEPTH;
  Slot: 0..DEPTH-1;
  Tick: 0..WINDOW;

  FeedState: record
    pos: Pos;
    fifo: array[Slot] of MsgId;
    count: Count;
    head: MsgId;
    down: boolean;
    excluded: boolean;
    silent: boolean;
  end;

var
  feed: array[FeedId] of FeedState;
  started: boolean;
  session: SessT;
  known: boolean;
  expected: SeqT;
  waiting: boolean;
  wait_feed: FeedId;
  timer: Tick;
  history: array[1..2] of SeqT;
  last_passed: MsgId;

-- source stream

function SessionOf(m: MsgId): SessT;
begin
  if m < OLD_COUNT then return 0; else return 1; endif;
end;

function SeqOf(m: MsgId): SeqT;
begin
  if m < OLD_COUNT then return m; else return m - OLD_COUNT; endif;
end;

function Payload(m: MsgId): 0..15;
begin
  return (m * 7 + 3) % 16;
end;

function SourceIndex(s: SessT; n: SeqT): MsgId;
begin
  if s = 0 then return n; else return n + OLD_COUNT; endif;
end;

function InSource(s: SessT; n: SeqT): boolean;
begin
  if s = 0 then return n < OLD_COUNT; else return n < NSRC - OLD_COUNT; endif;
end;

-- feed queries

function Other(f: FeedId): FeedId;
begin
  return 1 - f;
end;

function HasHead(f: FeedId): boolean;
begin
  return !isundefined(feed[f].head);
end;

-- nothing in the head register and nothing committed behind it
function Empty(f: FeedId): boolean;
begin
  return isundefined(feed[f].head) & feed[f].count = 0;
end;

function Holds(f: FeedId; m: MsgId): boolean;
begin
  if HasHead(f) then
    if feed[f].head = m then return true; endif;
  endif;
  for i: Slot do
    if i < feed[f].count then
      if feed[f].fifo[i] = m then return true; endif;
    endif;
  endfor;
  return false;
end;

function HeadOlder(f: FeedId): boolean;
begin
  return HasHead(f) & started & SessionOf(feed[f].head) < session;
end;

function HeadNewer(f: FeedId): boolean;
begin
  if !HasHead(f) then return false; endif;
  return !started | SessionOf(feed[f].head) > session;
end;

function HeadCurrent(f: FeedId): boolean;
begin
  return HasHead(f) & started & SessionOf(feed[f].head) = session;
end;

-- head in the current session at or above expected (any number while expected is unknown)
function HeadAhead(f: FeedId): boolean;
begin
  if !HeadCurrent(f) then return false; endif;
  return !known | SeqOf(feed[f].head) > expected;
end;

function SameSeq(a: SeqT; b: SeqT): boolean;
begin
  if isundefined(a) | isundefined(b) then
    return isundefined(a) & isundefined(b);
  endif;
  return a = b;
end;

function HistoryBehind(): boolean;
var now: SeqT;
begin
  if !started then return false; endif;
  if known then now := expected; else undefine now; endif;
  return !SameSeq(history[1], now) | !SameSeq(history[2], history[1]);
end;

-- state helpers

procedure ClearWait();
begin
  waiting := false;
  undefine wait_feed;
  undefine timer;
end;

procedure Rejoin(f: FeedId; m: MsgId);
begin
  if feed[f].excluded & SessionOf(m) = session & !isundefined(history[2]) then
    if SeqOf(m) >= history[2] then
      cover "excluded feed rejoins with a duplicate" known & SeqOf(m) < expected;
      feed[f].excluded := false;
    endif;
  endif;
end;

procedure PopHead(f: FeedId);
begin
  undefine feed[f].head;
end;

-- a number is skipped only when neither feed holds it
procedure SkipTo(n: SeqT);
begin
  for k: SeqT do
    if (!known | k >= expected) & k < n & InSource(session, k) then
      for g: FeedId do
        assert !Holds(g, SourceIndex(session, k)) "number skipped while a feed holds it";
      endfor;
    endif;
  endfor;
  expected := n;
  known := true;
  ClearWait();
end;

procedure Pass(f: FeedId);
var m: MsgId;
begin
  m := feed[f].head;
  assert SessionOf(m) = session & SeqOf(m) = expected "passed message is not the expected number";
  assert Payload(m) = Payload(SourceIndex(session, expected)) "passed data differs from the source";
  if !isundefined(last_passed) then
    if SessionOf(last_passed) = session then
      assert SeqOf(m) > SeqOf(last_passed) "number passed twice or out of order";
    endif;
  endif;
  cover "new session passed after a restart" SessionOf(m) = 1;
  last_passed := m;
  Rejoin(f, m);
  PopHead(f);
  expected := expected + 1;
  ClearWait();
end;

startstate
begin
  for f: FeedId do
    feed[f].pos := 0;
    undefine feed[f].fifo;
    feed[f].count := 0;
    undefine feed[f].head;
    feed[f].down := false;
    feed[f].excluded := false;
    feed[f].silent := false;
  endfor;
  started := false;
  undefine session;
  known := false;
  undefine expected;
  ClearWait();
  undefine history;
  undefine last_passed;
end;

-- feeds

ruleset f: FeedId do

  rule "deliver"
    !feed[f].down & feed[f].pos < NSRC & feed[f].count < DEPTH
  ==>
  begin
    feed[f].fifo[feed[f].count] := feed[f].pos;
    feed[f].count := feed[f].count + 1;
    feed[f].pos := feed[f].pos + 1;
    feed[f].silent := false;
  end;

  rule "lose"
    feed[f].pos < NSRC
  ==>
  begin
    feed[f].pos := feed[f].pos + 1;
  end;

  rule "duplicate"
    !feed[f].down & feed[f].pos > 0 & feed[f].count < DEPTH
  ==>
  begin
    feed[f].fifo[feed[f].count] := feed[f].pos - 1;
    feed[f].count := feed[f].count + 1;
    feed[f].silent := false;
  end;

  rule "load head"
    !HasHead(f) & feed[f].count > 0
  ==>
  begin
    feed[f].head := feed[f].fifo[0];
    for i: Slot do
      if i + 1 < feed[f].count then
        feed[f].fifo[i] := feed[f].fifo[i + 1];
      endif;
    endfor;
    feed[f].count := feed[f].count - 1;
    undefine feed[f].fifo[feed[f].count];
  end;

  rule "link down"
    !feed[f].down
  ==>
  begin
    feed[f].down := true;
  end;

  -- a lost receive clock holds both sides of the feed FIFO in reset
  rule "receive clock lost"
    !feed[f].down
  ==>
  begin
    feed[f].down := true;
    feed[f].count := 0;
    undefine feed[f].fifo;
  end;

  rule "link up"
    feed[f].down
  ==>
  begin
    feed[f].down := false;
  end;

endruleset;

-- arbiter

ruleset f: FeedId do

  rule "drop older session"
    HeadOlder(f)
  ==>
  begin
    PopHead(f);
  end;

  -- expected stays unknown until both feeds have shown the new session or the wait ends
  rule "restart session"
    HeadNewer(f)
  ==>
  begin
    if started then
      assert SessionOf(feed[f].head) > session "restart to an older session";
    endif;
    started := true;
    session := SessionOf(feed[f].head);
    known := false;
    undefine expected;
    undefine history;
    undefine last_passed;
    ClearWait();
  end;

  rule "pass or drop duplicate"
    HeadCurrent(f) & known & !HeadAhead(f)
  ==>
  begin
    if SeqOf(feed[f].head) < expected then
      Rejoin(f, feed[f].head);
      PopHead(f);
    elsif SeqOf(feed[f].head) = expected then
      Pass(f);
    else
      error "head above expected taken as a duplicate";
    endif;
  end;

  rule "gap on both feeds"
    HeadAhead(f) & HeadAhead(Other(f))
  ==>
  begin
    if SeqOf(feed[f].head) <= SeqOf(feed[Other(f)].head) then
      SkipTo(SeqOf(feed[f].head));
    else
      SkipTo(SeqOf(feed[Other(f)].head));
    endif;
  end;

  rule "gap on one feed"
    HeadAhead(f) & Empty(Other(f)) & !waiting
  ==>
  begin
    if feed[Other(f)].down | feed[Other(f)].excluded then
      cover "gap decided at once for an excluded feed" feed[Other(f)].excluded & !feed[Other(f)].down;
      SkipTo(SeqOf(feed[f].head));
    else
      assert !feed[Other(f)].silent "waiting again for a feed that stayed silent since its timeout";
      waiting := true;
      wait_feed := Other(f);
      timer := 0;
    endif;
  end;

  rule "end of wait"
    HeadAhead(f) & Empty(Other(f)) & waiting & (feed[Other(f)].down | timer = WINDOW)
  ==>
  begin
    if wait_feed != Other(f) then
      error "waiting for the feed that holds the head";
    endif;
    if feed[Other(f)].down then
      SkipTo(SeqOf(feed[f].head));
    else
      feed[Other(f)].excluded := true;
      feed[Other(f)].silent := true;
      SkipTo(SeqOf(feed[f].head));
    endif;
  end;

endruleset;

-- the window timer and the expected-number history advance together
rule "tick"
  (waiting & timer < WINDOW) | HistoryBehind()
==>
begin
  if isundefined(history[1]) then undefine history[2]; else history[2] := history[1]; endif;
  if known then history[1] := expected; else undefine history[1]; endif;
  if waiting then timer := timer + 1; endif;
end;

rule "finished"
  forall f: FeedId do feed[f].pos = NSRC & Empty(f) endforall & !waiting
==>
begin
end;

invariant "a wait has a head to decide"
  waiting -> exists f: FeedId do HeadAhead(f) & wait_feed = Other(f) endexists;

liveness "drains"
  forall f: FeedId do feed[f].pos = NSRC & Empty(f) endforall & !waiting;

cover "timeout" exists f: FeedId do feed[f].excluded endexists;
