-- Culion-L2 protocol at message level: one bank, one set of one way, two lines

const
  INPUT_ENTRIES: 2;
  HOLD_DEPTH: 2;
  REQUESTS: 2;

  -- Rules of the specification. Setting one false gives its counterexample
  -- in the protocol models document.
  SNOOP_AFTER_FILL_BEAT: true;
  FILL_AFTER_SNOOP_RESPONSE: true;
  SNOOP_ANSWERED_FROM_STARTED_FILL: true;
  SNOOP_ANSWERED_FROM_EVICTION_BUFFER: true;
  EVICTION_BUFFER_ANSWERS_ONCE: true;
  SNOOP_RESPONSES_OWN_CLASS: true;
  STALE_WRITE_BACK_DROPPED: true;

type
  Line: scalarset(2);
  Value: scalarset(2);
  FillIndex: scalarset(2);
  EvictIndex: scalarset(2);
  RequestIndex: 0..REQUESTS - 1;
  RequestCount: 0..REQUESTS;
  SnoopIndex: 0..1;
  SnoopCount: 0..2;

  Mesi: enum { INVALID, SHARED, EXCLUSIVE, MODIFIED };
  CoreOp: enum { READ, WRITE, HINT };
  ReadOp: enum { READ_SHARED, READ_UNIQUE };
  SnoopOp: enum { SNP_SHARED, SNP_INVALID };
  FillPhase: enum { FILL_FREE, FILL_REQUESTED, FILL_SENT, FILL_STARTED, FILL_ARRIVED };
  EvictPhase: enum { EVICT_FREE, EVICT_SENT, EVICT_ACKED };
  HomePhase: enum { HOME_IDLE, HOME_SNOOPING, HOME_ANSWERED };

  Way: record
    state: Mesi;
    line: Line;
    data: Value;
  end;

  Request: record
    op: CoreOp;
    line: Line;
    data: Value;
    held: boolean;
  end;

  -- With one outbound class for everything, ahead[l] marks a memory request
  -- that was queued before the snoop response for line l. beatsHeld is the
  -- memory side's choice to keep the later beats back.
  FillBuffer: record
    phase: FillPhase;
    line: Line;
    op: ReadOp;
    excl: boolean;
    dropped: boolean;
    beatsHeld: boolean;
    data: Value;
    ahead: array [Line] of boolean;
  end;

  EvictBuffer: record
    phase: EvictPhase;
    line: Line;
    data: Value;
    snooped: boolean;
    ahead: array [Line] of boolean;
  end;

  Snoop: record
    op: SnoopOp;
    line: Line;
  end;

  -- the memory side and every other cache, per line
  Home: record
    memory: Value;
    other: Mesi;
    otherData: Value;
    phase: HomePhase;
    want: SnoopOp;
    hit: boolean;
    dirty: boolean;
    response: Value;
    dropWriteBack: boolean;
  end;

var
  way: Way;
  requests: array [RequestIndex] of Request;
  requestCount: RequestCount;
  fills: array [FillIndex] of FillBuffer;
  evicts: array [EvictIndex] of EvictBuffer;
  snoops: array [SnoopIndex] of Snoop;
  snoopCount: SnoopCount;
  home: array [Line] of Home;
  memoryReady: boolean;
  latest: array [Line] of Value;

-- queries

function HeldCount(): RequestCount;
var count: RequestCount;
begin
  count := 0;
  for i: RequestIndex do
    if i < requestCount then
      if requests[i].held then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function FillNames(l: Line): boolean;
begin
  return exists f: FillIndex do fills[f].phase != FILL_FREE & fills[f].line = l endexists;
end;

function Started(f: FillIndex): boolean;
begin
  return fills[f].phase = FILL_STARTED | fills[f].phase = FILL_ARRIVED;
end;

function StartedFillNames(l: Line): boolean;
begin
  return exists f: FillIndex do Started(f) & fills[f].line = l endexists;
end;

function EvictNames(l: Line): boolean;
begin
  return exists e: EvictIndex do evicts[e].phase != EVICT_FREE & evicts[e].line = l endexists;
end;

function FreeFill(): boolean;
begin
  return exists f: FillIndex do fills[f].phase = FILL_FREE endexists;
end;

function FreeEvict(): boolean;
begin
  return exists e: EvictIndex do evicts[e].phase = EVICT_FREE endexists;
end;

function SnoopResponseBehindRequest(l: Line): boolean;
begin
  return (exists f: FillIndex do fills[f].phase = FILL_REQUESTED & fills[f].ahead[l] endexists)
    | (exists e: EvictIndex do evicts[e].phase = EVICT_SENT & evicts[e].ahead[l] endexists);
end;

function OlderHeld(i: RequestIndex): boolean;
begin
  for j: RequestIndex do
    if j < i then
      if requests[j].held & requests[j].line = requests[i].line then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function Hits(l: Line): boolean;
begin
  return way.state != INVALID & way.line = l;
end;

-- A hit is served at once. A miss, or a WRITE to an S line, needs a fill buffer.
function Serves(i: RequestIndex): boolean;
begin
  if requests[i].op = READ then
    return Hits(requests[i].line);
  endif;
  return Hits(requests[i].line) & way.state != SHARED;
end;

function OwnedHere(l: Line): boolean;
begin
  return Hits(l) & (way.state = EXCLUSIVE | way.state = MODIFIED);
end;

function Quiet(): boolean;
begin
  return requestCount = 0
    & snoopCount = 0
    & (forall f: FillIndex do fills[f].phase = FILL_FREE endforall)
    & (forall e: EvictIndex do evicts[e].phase = EVICT_FREE endforall)
    & (forall l: Line do home[l].phase = HOME_IDLE endforall);
end;

-- request queue, oldest first, held entries ahead of input entries

procedure RemoveRequest(i: RequestIndex);
begin
  for j: RequestIndex do
    if j >= i & j + 1 < requestCount then
      requests[j] := requests[j + 1];
    endif;
  endfor;
  requestCount := requestCount - 1;
  undefine requests[requestCount];
end;

procedure Serve(i: RequestIndex);
var r: Request;
begin
  r := requests[i];
  for j: RequestIndex do
    if j < i then
      assert requests[j].line != r.line "request served ahead of an older one to its line";
    endif;
  endfor;

  if r.op = READ then
    assert way.data = latest[r.line] "READ returned a stale line";
  else
    way.data := r.data;
    way.state := MODIFIED;
    latest[r.line] := r.data;
  endif;
  RemoveRequest(i);
end;

procedure RequestFill(i: RequestIndex);
var l: Line;
var done: boolean;
begin
  l := requests[i].line;
  done := false;
  for f: FillIndex do
    if fills[f].phase = FILL_FREE & !done then
      done := true;
      fills[f].phase := FILL_REQUESTED;
      fills[f].line := l;
      if requests[i].op = READ then
        fills[f].op := READ_SHARED;
      else
        fills[f].op := READ_UNIQUE;
      endif;
      for m: Line do
        fills[f].ahead[m] := false;
      endfor;
    endif;
  endfor;
  requests[i].held := true;
end;

procedure ReleaseEvict(e: EvictIndex);
begin
  evicts[e].phase := EVICT_FREE;
  undefine evicts[e].line;
  undefine evicts[e].data;
  undefine evicts[e].snooped;
  undefine evicts[e].ahead;
end;

-- start

ruleset v: Value do
  startstate "reset"
  begin
    way.state := INVALID;
    undefine way.line;
    undefine way.data;
    undefine requests;
    requestCount := 0;
    for f: FillIndex do
      fills[f].phase := FILL_FREE;
      undefine fills[f].line;
      undefine fills[f].op;
      undefine fills[f].excl;
      undefine fills[f].dropped;
      undefine fills[f].beatsHeld;
      undefine fills[f].data;
      undefine fills[f].ahead;
    endfor;
    for e: EvictIndex do
      ReleaseEvict(e);
    endfor;
    undefine snoops;
    snoopCount := 0;
    for l: Line do
      home[l].memory := v;
      home[l].other := INVALID;
      undefine home[l].otherData;
      home[l].phase := HOME_IDLE;
      undefine home[l].want;
      undefine home[l].hit;
      undefine home[l].dirty;
      undefine home[l].response;
      home[l].dropWriteBack := false;
      latest[l] := v;
    endfor;
    memoryReady := true;
  end;
endruleset;

-- core requests reach the bank in one order

ruleset op: CoreOp; l: Line do
  rule "core request"
    op != WRITE & requestCount < REQUESTS & requestCount - HeldCount() < INPUT_ENTRIES
  ==>
  begin
    requests[requestCount].op := op;
    requests[requestCount].line := l;
    requests[requestCount].held := false;
    requestCount := requestCount + 1;
  end;
endruleset;

ruleset l: Line; v: Value do
  rule "core write"
    requestCount < REQUESTS & requestCount - HeldCount() < INPUT_ENTRIES
  ==>
  begin
    requests[requestCount].op := WRITE;
    requests[requestCount].line := l;
    requests[requestCount].data := v;
    requests[requestCount].held := false;
    requestCount := requestCount + 1;
  end;
endruleset;

-- placing the oldest input entry

rule "place hint"
  requestCount > HeldCount() & requests[HeldCount()].op = HINT
==>
begin
  RemoveRequest(HeldCount());
end;

rule "place behind a held request or a line buffer"
  requestCount > HeldCount()
  & HeldCount() < HOLD_DEPTH
  & requests[HeldCount()].op != HINT
  & (OlderHeld(HeldCount()) | FillNames(requests[HeldCount()].line) | EvictNames(requests[HeldCount()].line))
==>
begin
  requests[HeldCount()].held := true;
end;

rule "place and look up"
  requestCount > HeldCount()
  & requests[HeldCount()].op != HINT
  & !(OlderHeld(HeldCount()) | FillNames(requests[HeldCount()].line) | EvictNames(requests[HeldCount()].line))
  & (Serves(HeldCount()) | (HeldCount() < HOLD_DEPTH & FreeFill()))
==>
var i: RequestIndex;
begin
  i := HeldCount();
  if Serves(i) then
    Serve(i);
  else
    RequestFill(i);
  endif;
end;

-- replays, oldest first per line

ruleset i: RequestIndex do
  rule "replay"
    i < requestCount
    & requests[i].held
    & !OlderHeld(i)
    & !FillNames(requests[i].line)
    & !EvictNames(requests[i].line)
    & (Serves(i) | FreeFill())
  ==>
  begin
    if Serves(i) then
      Serve(i);
    else
      RequestFill(i);
    endif;
  end;
endruleset;

-- fills

ruleset f: FillIndex do
  rule "memory answers a read"
    fills[f].phase = FILL_REQUESTED
    & memoryReady
    & (home[fills[f].line].phase = HOME_IDLE | !FILL_AFTER_SNOOP_RESPONSE)
  ==>
  var l: Line;
  begin
    l := fills[f].line;
    home[l].dropWriteBack := false;
    undefine fills[f].ahead;
    if home[l].other = MODIFIED then
      home[l].memory := home[l].otherData;
    endif;
    if fills[f].op = READ_UNIQUE | home[l].other != SHARED then
      home[l].other := INVALID;
      undefine home[l].otherData;
    endif;
    fills[f].excl := home[l].other = INVALID;
    fills[f].data := home[l].memory;
    fills[f].phase := FILL_SENT;
  end;

  rule "memory answers a read, other copies kept shared"
    fills[f].phase = FILL_REQUESTED
    & memoryReady
    & fills[f].op = READ_SHARED
    & home[fills[f].line].other != INVALID
    & (home[fills[f].line].phase = HOME_IDLE | !FILL_AFTER_SNOOP_RESPONSE)
  ==>
  var l: Line;
  begin
    l := fills[f].line;
    home[l].dropWriteBack := false;
    undefine fills[f].ahead;
    if home[l].other = MODIFIED then
      home[l].memory := home[l].otherData;
    endif;
    home[l].other := SHARED;
    fills[f].excl := false;
    fills[f].data := home[l].memory;
    fills[f].phase := FILL_SENT;
  end;

  -- A read taken off a shared outbound link may wait at the memory side for
  -- its snoop response. With a class of its own it can wait in the link.
  rule "memory takes a read and answers later"
    !SNOOP_RESPONSES_OWN_CLASS
    & fills[f].phase = FILL_REQUESTED
    & memoryReady
    & exists l: Line do fills[f].ahead[l] endexists
  ==>
  begin
    for l: Line do
      fills[f].ahead[l] := false;
    endfor;
  end;

  rule "first fill beat arrives"
    fills[f].phase = FILL_SENT
  ==>
  begin
    if fills[f].op = READ_UNIQUE & !fills[f].excl then
      error "READ_UNIQUE fill without excl";
    endif;
    fills[f].phase := FILL_STARTED;
    fills[f].dropped := false;
    fills[f].beatsHeld := false;
  end;

  -- Nothing makes the rest of a fill independent of snoop responses, so the
  -- memory side may keep the later beats until it has the answer to every
  -- snoop of the line.
  rule "memory holds the later fill beats"
    fills[f].phase = FILL_STARTED
    & !fills[f].beatsHeld
    & home[fills[f].line].phase != HOME_IDLE
  ==>
  begin
    fills[f].beatsHeld := true;
  end;

  rule "later fill beats arrive"
    fills[f].phase = FILL_STARTED
    & !fills[f].beatsHeld
  ==>
  begin
    fills[f].phase := FILL_ARRIVED;
    undefine fills[f].beatsHeld;
  end;

  rule "install fill"
    fills[f].phase = FILL_ARRIVED
    & (Hits(fills[f].line) | way.state != MODIFIED | FreeEvict())
  ==>
  var l: Line;
  var done: boolean;
  begin
    l := fills[f].line;
    if Hits(l) then
      if way.state != SHARED | fills[f].op != READ_UNIQUE then
        error "fill for a line that the cache already holds";
      endif;
    elsif way.state = MODIFIED then
      done := false;
      for e: EvictIndex do
        if evicts[e].phase = EVICT_FREE & !done then
          evicts[e].phase := EVICT_SENT;
          evicts[e].line := way.line;
          evicts[e].data := way.data;
          evicts[e].snooped := false;
          for m: Line do
            evicts[e].ahead[m] := false;
          endfor;
          done := true;
        endif;
      endfor;
    endif;

    way.line := l;
    way.data := fills[f].data;
    if fills[f].dropped then
      way.state := INVALID;
      undefine way.line;
      undefine way.data;
    elsif fills[f].excl then
      way.state := EXCLUSIVE;
    else
      way.state := SHARED;
    endif;

    fills[f].phase := FILL_FREE;
    undefine fills[f].line;
    undefine fills[f].op;
    undefine fills[f].excl;
    undefine fills[f].dropped;
    undefine fills[f].data;
    undefine fills[f].ahead;
  end;
endruleset;

-- write-backs

-- A WRITE_BACK that arrives after a dirty snoop response for its line, and
-- before a later fill, carries data that the response already delivered.
-- The memory side acknowledges it and drops the data, because another cache
-- may have written the line since. The flag is kept only while such a
-- WRITE_BACK is on its way, since no other can come before the next fill.
ruleset e: EvictIndex do
  rule "memory takes a write-back"
    evicts[e].phase = EVICT_SENT
    & memoryReady
  ==>
  var l: Line;
  begin
    l := evicts[e].line;
    if !(STALE_WRITE_BACK_DROPPED & home[l].dropWriteBack) then
      assert evicts[e].data = latest[l] "stale write-back";
      home[l].memory := evicts[e].data;
    endif;
    home[l].dropWriteBack := false;
    evicts[e].phase := EVICT_ACKED;
    undefine evicts[e].ahead;
  end;

  rule "write-back acknowledge arrives"
    evicts[e].phase = EVICT_ACKED
  ==>
  begin
    ReleaseEvict(e);
  end;
endruleset;

-- the other caches

ruleset l: Line; op: SnoopOp do
  rule "other cache asks, memory snoops"
    home[l].phase = HOME_IDLE
    & snoopCount < 2
    & (op = SNP_SHARED -> home[l].other = INVALID)
    & (op = SNP_INVALID -> (home[l].other = INVALID | home[l].other = SHARED))
    & !(SNOOP_AFTER_FILL_BEAT & exists f: FillIndex do fills[f].phase = FILL_SENT & fills[f].line = l endexists)
  ==>
  begin
    snoops[snoopCount].op := op;
    snoops[snoopCount].line := l;
    snoopCount := snoopCount + 1;
    home[l].phase := HOME_SNOOPING;
    home[l].want := op;
  end;
endruleset;

-- The memory side is a coherence point. It may refuse memory requests from
-- the moment it has a snoop unanswered until every snoop is answered.
rule "memory holds mem_req_ready low"
  memoryReady
  & exists l: Line do home[l].phase != HOME_IDLE endexists
==>
begin
  memoryReady := false;
end;

ruleset l: Line do
  rule "memory takes the snoop response"
    home[l].phase = HOME_ANSWERED
    & !SnoopResponseBehindRequest(l)
  ==>
  begin
    if home[l].dirty then
      assert home[l].response = latest[l] "snoop returned a stale line";
      home[l].memory := home[l].response;
      if exists e: EvictIndex do evicts[e].phase = EVICT_SENT & evicts[e].line = l endexists then
        home[l].dropWriteBack := true;
      endif;
    endif;
    assert home[l].memory = latest[l] "other cache given a stale line";

    if home[l].want = SNP_SHARED & home[l].hit then
      home[l].other := SHARED;
    else
      home[l].other := EXCLUSIVE;
    endif;
    home[l].otherData := home[l].memory;
    home[l].phase := HOME_IDLE;
    for f: FillIndex do
      if fills[f].phase = FILL_STARTED & fills[f].line = l then
        fills[f].beatsHeld := false;
      endif;
    endfor;
    undefine home[l].want;
    undefine home[l].hit;
    undefine home[l].dirty;
    undefine home[l].response;
    if forall m: Line do home[m].phase = HOME_IDLE endforall then
      memoryReady := true;
    endif;
  end;

  ruleset v: Value do
    rule "other cache writes"
      home[l].other = EXCLUSIVE | home[l].other = MODIFIED
    ==>
    begin
      home[l].other := MODIFIED;
      home[l].otherData := v;
      latest[l] := v;
    end;
  endruleset;

  rule "other cache evicts"
    home[l].other != INVALID & home[l].phase = HOME_IDLE
  ==>
  begin
    if home[l].other = MODIFIED then
      home[l].memory := home[l].otherData;
    endif;
    home[l].other := INVALID;
    undefine home[l].otherData;
  end;
endruleset;

-- snoops, answered in arrival order

rule "answer snoop"
  snoopCount > 0
  & (SNOOP_ANSWERED_FROM_STARTED_FILL | !StartedFillNames(snoops[0].line))
  & (SNOOP_ANSWERED_FROM_EVICTION_BUFFER | !EvictNames(snoops[0].line))
==>
var l: Line;
begin
  l := snoops[0].line;
  if home[l].phase != HOME_SNOOPING then
    error "snoop response that the memory side does not expect";
  endif;

  home[l].hit := Hits(l);
  home[l].dirty := Hits(l) & way.state = MODIFIED;
  if home[l].dirty then
    home[l].response := way.data;
  endif;
  if Hits(l) then
    if snoops[0].op = SNP_INVALID then
      way.state := INVALID;
      undefine way.line;
      undefine way.data;
    else
      way.state := SHARED;
    endif;
  endif;

  -- A fill with its first beat in answers clean for the line that it will
  -- install, and the install takes the downgrade or the invalidation.
  for f: FillIndex do
    if Started(f) & fills[f].line = l & !fills[f].dropped then
      home[l].hit := true;
      fills[f].excl := false;
      if snoops[0].op = SNP_INVALID then
        fills[f].dropped := true;
      endif;
    endif;
  endfor;

  -- the victim answers from its eviction buffer
  for e: EvictIndex do
    if evicts[e].phase != EVICT_FREE & evicts[e].line = l then
      assert !Hits(l) "line both in the way and in an eviction buffer";
      if !(EVICTION_BUFFER_ANSWERS_ONCE & evicts[e].snooped) then
        home[l].hit := true;
        home[l].dirty := true;
        home[l].response := evicts[e].data;
        evicts[e].snooped := true;
      endif;
    endif;
  endfor;

  -- one outbound class: the response queues behind the memory requests
  if !SNOOP_RESPONSES_OWN_CLASS then
    for f: FillIndex do
      if fills[f].phase = FILL_REQUESTED then
        fills[f].ahead[l] := true;
      endif;
    endfor;
    for e: EvictIndex do
      if evicts[e].phase = EVICT_SENT then
        evicts[e].ahead[l] := true;
      endif;
    endfor;
  endif;
  home[l].phase := HOME_ANSWERED;

  snoops[0] := snoops[1];
  undefine snoops[1];
  snoopCount := snoopCount - 1;
end;

-- properties

invariant "one owner per line"
  forall l: Line do
    !(OwnedHere(l) & (home[l].other = EXCLUSIVE | home[l].other = MODIFIED))
  endforall;

invariant "valid copies hold the last written value"
  (way.state != INVALID -> way.data = latest[way.line])
  & forall l: Line do
      home[l].other != INVALID -> home[l].otherData = latest[l]
    endforall;

invariant "held requests ahead of input entries"
  forall i: RequestIndex do
    forall j: RequestIndex do
      (i < j & j < requestCount & requests[j].held) -> requests[i].held
    endforall
  endforall;

invariant "one fill per line"
  forall l: Line do
    !exists f: FillIndex do
      exists g: FillIndex do
        f != g & fills[f].phase != FILL_FREE & fills[g].phase != FILL_FREE
        & fills[f].line = l & fills[g].line = l
      endexists
    endexists
  endforall;

liveness "every request, fill, write-back and snoop can finish"
  Quiet();
