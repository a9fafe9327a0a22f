-- Culion-L2 bank pipeline, cycle by cycle, on one set of one way

-- make model also runs one line with REQUESTS 4 and BEATS 4, which fills
-- the hold queue and both input entries. Two requests on two lines take
-- over five minutes, so this run has one.
const
  LINES: 2;
  INPUT_ENTRIES: 2;
  SNOOP_ENTRIES: 2;
  HOLD_DEPTH: 2;
  FILL_BUFFERS: 2;
  REQUESTS: 1;
  BEATS: 2;
  WAKE_TIME: 1;
  IGNORE_CYCLES: 2;

  -- T0 picks only while T1 is empty. False overlaps T0 with T1, which gives
  -- the counterexamples in the protocol models document.
  ONE_REQUEST_IN_T0_T1: true;

  -- A snoop of a line in the eviction buffer answers from it. False makes
  -- the snoop wait for the write-back's acknowledge.
  SNOOP_ANSWERED_FROM_EVICTION_BUFFER: true;

  -- A snoop of a line whose fill has its first beat in answers at once.
  -- False makes it wait for the install.
  SNOOP_ANSWERED_FROM_STARTED_FILL: true;

type
  Line: scalarset(LINES);
  Value: scalarset(2);
  FillIndex: 0..FILL_BUFFERS - 1;
  RequestIndex: 0..REQUESTS - 1;
  RequestCount: 0..REQUESTS;
  SnoopIndex: 0..SNOOP_ENTRIES - 1;
  SnoopCount: 0..SNOOP_ENTRIES;
  DataCount: 0..2 * BEATS;

  Mesi: enum { INVALID, SHARED, EXCLUSIVE, MODIFIED };
  CoreOp: enum { READ, WRITE, HINT };
  ReadOp: enum { READ_SHARED, READ_UNIQUE };
  SnoopOp: enum { SNP_SHARED, SNP_INVALID };
  FillPhase: enum { FILL_FREE, FILL_REQUESTED, FILL_SENT, FILL_STARTED, FILL_ARRIVED };
  EvictPhase: enum { EVICT_FREE, EVICT_SENT, EVICT_ACKED };
  HomePhase: enum { HOME_IDLE, HOME_SNOOPING, HOME_ANSWERED };
  Power: enum { AWAKE, SLEEPING, WAKING };
  Pick: enum { PICK_FILL, PICK_REPLAY, PICK_SNOOP, PICK_CORE };

  TagWord: record
    state: Mesi;
    line: Line;
  end;

  Request: record
    op: CoreOp;
    line: Line;
    data: Value;
    held: boolean;
  end;

  FillBuffer: record
    phase: FillPhase;
    line: Line;
    op: ReadOp;
    excl: boolean;
    dropped: boolean;
    beatsHeld: boolean;
    data: Value;
  end;

  EvictBuffer: record
    phase: EvictPhase;
    line: Line;
    data: Value;
    snooped: boolean;
  end;

  Snoop: record
    op: SnoopOp;
    line: Line;
  end;

  Stage1: record
    valid: boolean;
    pick: Pick;
    fill: FillIndex;
    request: RequestIndex;
    matched: boolean;
    tag: TagWord;
  end;

  Stage2: record
    valid: boolean;
    tag: TagWord;
  end;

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
  -- tag macro and data subarray of the way
  tag: TagWord;
  data: Value;

  -- input buffers and hold queue, oldest first, held entries ahead
  requests: array [RequestIndex] of Request;
  requestCount: RequestCount;
  snoops: array [SnoopIndex] of Snoop;
  snoopCount: SnoopCount;

  -- line buffers
  fills: array [FillIndex] of FillBuffer;
  evict: EvictBuffer;

  -- pipeline
  t1: Stage1;
  t2: Stage2;
  dataBusy: DataCount;
  dataFromBuffer: boolean;

  -- sleep controller and wake token
  power: Power;
  wakeCount: 0..WAKE_TIME;
  hintWait: boolean;
  wakeRequest: boolean;
  schedulerInput: boolean;
  schedulerIgnore: 0..IGNORE_CYCLES;
  grant: boolean;

  -- memory side and the other caches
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

function InputHead(): RequestIndex;
begin
  return HeldCount();
end;

function FillNames(l: Line): boolean;
begin
  return exists f: FillIndex do fills[f].phase != FILL_FREE & fills[f].line = l endexists;
end;

function Started(f: FillIndex): boolean;
begin
  return fills[f].phase = FILL_STARTED | fills[f].phase = FILL_ARRIVED;
end;

function FillHasBeat(l: Line): boolean;
begin
  return exists f: FillIndex do Started(f) & fills[f].line = l endexists;
end;

function EvictNames(l: Line): boolean;
begin
  return evict.phase != EVICT_FREE & evict.line = l;
end;

function FreeFill(): boolean;
begin
  return exists f: FillIndex do fills[f].phase = FILL_FREE endexists;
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

function Blocked(l: Line): boolean;
begin
  return FillNames(l) | EvictNames(l);
end;

function ReplayReady(i: RequestIndex): boolean;
begin
  return i < requestCount & requests[i].held & !OlderHeld(i) & !Blocked(requests[i].line);
end;

function TagHits(word: TagWord; l: Line): boolean;
begin
  return word.state != INVALID & word.line = l;
end;

function SnoopReady(s: SnoopIndex): boolean;
begin
  return s < snoopCount
    & (SNOOP_ANSWERED_FROM_STARTED_FILL | !FillHasBeat(snoops[s].line))
    & (SNOOP_ANSWERED_FROM_EVICTION_BUFFER | !EvictNames(snoops[s].line));
end;

function AnswersFromBuffer(l: Line): boolean;
begin
  return EvictNames(l) & !evict.snooped;
end;

function Quiet(): boolean;
begin
  return requestCount = 0
    & snoopCount = 0
    & !t1.valid
    & (forall f: FillIndex do fills[f].phase = FILL_FREE endforall)
    & evict.phase = EVICT_FREE
    & (forall l: Line do home[l].phase = HOME_IDLE endforall);
end;

-- the line that the request in T1 works on
function T1Line(): Line;
begin
  switch t1.pick
  case PICK_FILL:
    return fills[t1.fill].line;
  case PICK_SNOOP:
    return snoops[0].line;
  else
    return requests[t1.request].line;
  endswitch;
end;

-- Every user of the data subarray passes the wake check.
function T1UsesSubarray(): boolean;
var l: Line;
var r: Request;
begin
  l := T1Line();
  switch t1.pick
  case PICK_FILL:
    return true;
  case PICK_SNOOP:
    return TagHits(t1.tag, l) & t1.tag.state = MODIFIED;
  else
    r := requests[t1.request];
    if r.op = HINT | (t1.pick = PICK_CORE & t1.matched) then
      return false;
    elsif r.op = READ then
      return TagHits(t1.tag, l);
    else
      return TagHits(t1.tag, l) & t1.tag.state != SHARED;
    endif;
  endswitch;
end;

-- A snoop answered from the eviction buffer needs the data stage but not
-- the subarray.
function T1Stalls(): boolean;
var fromBuffer: boolean;
begin
  if !t1.valid then
    return false;
  endif;
  fromBuffer := t1.pick = PICK_SNOOP & AnswersFromBuffer(T1Line());
  if T1UsesSubarray() then
    return power != AWAKE | dataBusy > 1;
  endif;
  return fromBuffer & dataBusy > 1;
end;

-- request queue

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

procedure PopSnoop();
begin
  for s: SnoopIndex do
    if s + 1 < snoopCount then
      snoops[s] := snoops[s + 1];
    endif;
  endfor;
  snoopCount := snoopCount - 1;
  undefine snoops[snoopCount];
end;

procedure AllocateFill(i: RequestIndex);
var done: boolean;
begin
  done := false;
  for f: FillIndex do
    if fills[f].phase = FILL_FREE & !done then
      done := true;
      fills[f].phase := FILL_REQUESTED;
      fills[f].line := requests[i].line;
      if requests[i].op = READ then
        fills[f].op := READ_SHARED;
      else
        fills[f].op := READ_UNIQUE;
      endif;
    endif;
  endfor;
  requests[i].held := true;
end;

procedure ReleaseFill(f: FillIndex);
begin
  fills[f].phase := FILL_FREE;
  undefine fills[f].line;
  undefine fills[f].op;
  undefine fills[f].excl;
  undefine fills[f].dropped;
  undefine fills[f].data;
end;

procedure WriteTag(state: Mesi; l: Line);
begin
  t2.valid := true;
  t2.tag.state := state;
  if state = INVALID then
    undefine t2.tag.line;
  else
    t2.tag.line := l;
  endif;
end;

-- T1 for a core request or a replay. A request that finds the hold queue
-- full, or no free fill buffer, stays where it is and is picked again.
procedure CoreStep(i: RequestIndex; var removed: boolean);
var r: Request;
begin
  r := requests[i];
  removed := false;

  if r.op = HINT then
    if TagHits(t1.tag, r.line) & power = SLEEPING then
      hintWait := true;
    endif;
    RemoveRequest(i);
    removed := true;
    return;
  endif;

  if t1.pick = PICK_CORE & t1.matched then
    if HeldCount() < HOLD_DEPTH then
      requests[i].held := true;
    endif;
    return;
  endif;

  if TagHits(t1.tag, r.line) & (r.op = READ | t1.tag.state != SHARED) then
    for j: RequestIndex do
      if j < i then
        assert requests[j].line != r.line "request served ahead of an older one to its line";
      endif;
    endfor;
    if r.op = READ then
      assert data = latest[r.line] "READ returned a stale line";
    else
      data := r.data;
      latest[r.line] := r.data;
      if t1.tag.state = EXCLUSIVE then
        WriteTag(MODIFIED, r.line);
      endif;
    endif;
    dataBusy := BEATS;
    dataFromBuffer := false;
    RemoveRequest(i);
    removed := true;
    return;
  endif;

  if FreeFill() & (t1.pick = PICK_REPLAY | HeldCount() < HOLD_DEPTH) then
    AllocateFill(i);
  endif;
end;

procedure InstallStep(f: FillIndex);
var l: Line;
begin
  l := fills[f].line;
  if TagHits(t1.tag, l) then
    if t1.tag.state != SHARED | fills[f].op != READ_UNIQUE then
      error "fill for a line that the bank already holds";
    endif;
    dataBusy := BEATS;
  elsif t1.tag.state = MODIFIED then
    evict.phase := EVICT_SENT;
    evict.line := t1.tag.line;
    evict.data := data;
    evict.snooped := false;
    dataBusy := 2 * BEATS;
  else
    dataBusy := BEATS;
  endif;
  dataFromBuffer := false;

  data := fills[f].data;
  if fills[f].dropped then
    WriteTag(INVALID, l);
  elsif fills[f].excl then
    WriteTag(EXCLUSIVE, l);
  else
    WriteTag(SHARED, l);
  endif;
  ReleaseFill(f);
end;

procedure SnoopStep();
var l: Line;
begin
  l := snoops[0].line;
  if home[l].phase != HOME_SNOOPING then
    error "snoop response that the memory side does not expect";
  endif;

  home[l].hit := TagHits(t1.tag, l);
  home[l].dirty := TagHits(t1.tag, l) & t1.tag.state = MODIFIED;
  if home[l].dirty then
    home[l].response := data;
    dataBusy := BEATS;
    dataFromBuffer := false;
  endif;
  if TagHits(t1.tag, l) then
    if snoops[0].op = SNP_INVALID then
      WriteTag(INVALID, l);
    elsif t1.tag.state != SHARED then
      WriteTag(SHARED, l);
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

  -- the victim answers once from the eviction buffer, later snoops miss
  if AnswersFromBuffer(l) then
    assert !TagHits(t1.tag, l) "line both in the way and in the eviction buffer";
    home[l].hit := true;
    home[l].dirty := true;
    home[l].response := evict.data;
    evict.snooped := true;
    dataBusy := BEATS;
    dataFromBuffer := true;
  endif;
  home[l].phase := HOME_ANSWERED;

  PopSnoop();
end;

-- start

ruleset v: Value do
  startstate "reset"
  begin
    tag.state := INVALID;
    undefine tag.line;
    undefine data;
    undefine requests;
    requestCount := 0;
    undefine snoops;
    snoopCount := 0;
    for f: FillIndex do
      fills[f].phase := FILL_FREE;
      undefine fills[f].line;
      undefine fills[f].op;
      undefine fills[f].excl;
      undefine fills[f].dropped;
      undefine fills[f].beatsHeld;
      undefine fills[f].data;
    endfor;
    evict.phase := EVICT_FREE;
    undefine evict.line;
    undefine evict.data;
    undefine evict.snooped;

    t1.valid := false;
    undefine t1.pick;
    undefine t1.fill;
    undefine t1.request;
    undefine t1.matched;
    undefine t1.tag;
    t2.valid := false;
    undefine t2.tag;
    dataBusy := 0;
    dataFromBuffer := false;

    power := AWAKE;
    wakeCount := 0;
    hintWait := false;
    wakeRequest := false;
    schedulerInput := false;
    schedulerIgnore := 0;
    grant := false;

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

-- One clock edge of the bank. The wake scheduler may grant in any cycle in
-- which it sees the request, and the decay count of an idle subarray may
-- expire at any edge.

ruleset grantNow: boolean; decay: boolean do
rule "clock"
  (grantNow -> (schedulerInput & schedulerIgnore = 0))
  & (decay -> (power = AWAKE & !t1.valid & dataBusy = 0))
==>
var stall: boolean;
var tagWrite: boolean;
var overlap: boolean;
var next: Stage1;
var removed: boolean;
var removedIndex: RequestIndex;
var demand: boolean;
var candidate: 0..REQUESTS + 1;
begin
  stall := T1Stalls();
  tagWrite := t2.valid;
  overlap := t1.valid & !ONE_REQUEST_IN_T0_T1;

  -- T0 picks from the state before this edge: fill installs, replays,
  -- snoops, then new core requests. The tag macro has one port, so T0
  -- reads nothing while T2 writes.
  undefine next;
  next.valid := false;
  if !stall & !tagWrite & (!t1.valid | overlap) then
    for f: FillIndex do
      if !next.valid & fills[f].phase = FILL_ARRIVED
         & !(overlap & t1.pick = PICK_FILL & t1.fill = f) then
        next.valid := true;
        next.pick := PICK_FILL;
        next.fill := f;
      endif;
    endfor;
    for i: RequestIndex do
      if !next.valid & ReplayReady(i)
         & !(overlap & t1.pick = PICK_REPLAY & t1.request = i) then
        next.valid := true;
        next.pick := PICK_REPLAY;
        next.request := i;
      endif;
    endfor;
    if !next.valid then
      if overlap & t1.pick = PICK_SNOOP then
        if SnoopReady(1) then
          next.valid := true;
          next.pick := PICK_SNOOP;
        endif;
      elsif SnoopReady(0) then
        next.valid := true;
        next.pick := PICK_SNOOP;
      endif;
    endif;
    if !next.valid then
      candidate := InputHead();
      if overlap & t1.pick = PICK_CORE then
        candidate := InputHead() + 1;
      endif;
      if candidate < requestCount then
        next.valid := true;
        next.pick := PICK_CORE;
        next.request := candidate;
        next.matched := OlderHeld(candidate) | Blocked(requests[candidate].line);
      endif;
    endif;
    if next.valid then
      next.tag := tag;
    endif;
  endif;

  -- data stage, one beat a cycle
  if dataBusy > 0 then
    dataBusy := dataBusy - 1;
  endif;
  if dataBusy = 0 then
    dataFromBuffer := false;
  endif;

  -- T2 tag write
  if tagWrite then
    tag := t2.tag;
  endif;
  t2.valid := false;
  undefine t2.tag;

  -- T1: act, or stall and re-read the set
  demand := false;
  removed := false;
  if t1.valid & stall then
    demand := power = SLEEPING & T1UsesSubarray();
    if !tagWrite then
      t1.tag := tag;
    endif;
  else
    if t1.valid then
      switch t1.pick
      case PICK_FILL:
        -- a dirty victim needs the eviction buffer, else the fill is picked again
        if TagHits(t1.tag, fills[t1.fill].line) | t1.tag.state != MODIFIED | evict.phase = EVICT_FREE then
          InstallStep(t1.fill);
        endif;
      case PICK_SNOOP:
        SnoopStep();
      case PICK_REPLAY, PICK_CORE:
        removedIndex := t1.request;
        CoreStep(t1.request, removed);
      endswitch;
    endif;

    if next.valid & removed & (next.pick = PICK_REPLAY | next.pick = PICK_CORE) then
      if next.request > removedIndex then
        next.request := next.request - 1;
      endif;
    endif;
    t1 := next;
    if !next.valid then
      undefine t1;
      t1.valid := false;
    endif;
  endif;

  -- sleep controller: the decay count may expire at any edge
  if decay then
    power := SLEEPING;
  endif;
  if power = WAKING then
    if wakeCount <= 1 then
      power := AWAKE;
      wakeCount := 0;
    else
      wakeCount := wakeCount - 1;
    endif;
  endif;

  -- Wake token. The bank takes a grant at this edge and its request
  -- register already sees it, so only two stale cycles reach the scheduler.
  if grant then
    if power = SLEEPING then
      power := WAKING;
      wakeCount := WAKE_TIME;
      hintWait := false;
    else
      error "wake grant with no sleeping subarray";
    endif;
  endif;
  schedulerInput := wakeRequest;
  wakeRequest := power = SLEEPING & (demand | hintWait);
  grant := grantNow;
  if grantNow then
    schedulerIgnore := IGNORE_CYCLES;
  elsif schedulerIgnore > 0 then
    schedulerIgnore := schedulerIgnore - 1;
  endif;
end;
endruleset;

-- core requests, one input entry each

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

-- Memory side. It answers a read only after the snoop response for its line,
-- and as a coherence point it may refuse memory requests while a snoop is
-- unanswered.

rule "memory holds mem_req_ready low"
  memoryReady
  & exists l: Line do home[l].phase != HOME_IDLE endexists
==>
begin
  memoryReady := false;
end;

ruleset f: FillIndex do
  rule "memory answers a read"
    fills[f].phase = FILL_REQUESTED
    & memoryReady & home[fills[f].line].phase = HOME_IDLE
  ==>
  var l: Line;
  begin
    l := fills[f].line;
    home[l].dropWriteBack := false;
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
    & home[fills[f].line].phase = HOME_IDLE
  ==>
  var l: Line;
  begin
    l := fills[f].line;
    home[l].dropWriteBack := false;
    if home[l].other = MODIFIED then
      home[l].memory := home[l].otherData;
    endif;
    home[l].other := SHARED;
    fills[f].excl := false;
    fills[f].data := home[l].memory;
    fills[f].phase := FILL_SENT;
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

  -- The later beats may wait until memory has the answer to every snoop of
  -- the line.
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
endruleset;

-- A WRITE_BACK that follows a dirty snoop response for its line is
-- acknowledged and its data dropped. The flag is kept only while such a
-- WRITE_BACK is on its way.
rule "memory takes a write-back"
  evict.phase = EVICT_SENT
  & memoryReady
==>
begin
  if !home[evict.line].dropWriteBack then
    assert evict.data = latest[evict.line] "stale write-back";
    home[evict.line].memory := evict.data;
  endif;
  home[evict.line].dropWriteBack := false;
  evict.phase := EVICT_ACKED;
end;

rule "write-back acknowledge arrives"
  evict.phase = EVICT_ACKED
==>
begin
  evict.phase := EVICT_FREE;
  undefine evict.line;
  undefine evict.data;
  undefine evict.snooped;
end;

-- the other caches, snooped only after the first beat of a fill already sent

ruleset l: Line; op: SnoopOp do
  rule "other cache asks, memory snoops"
    home[l].phase = HOME_IDLE
    & snoopCount < SNOOP_ENTRIES
    & (op = SNP_SHARED -> home[l].other = INVALID)
    & (op = SNP_INVALID -> (home[l].other = INVALID | home[l].other = SHARED))
    & !exists f: FillIndex do fills[f].phase = FILL_SENT & fills[f].line = l endexists
  ==>
  begin
    snoops[snoopCount].op := op;
    snoops[snoopCount].line := l;
    snoopCount := snoopCount + 1;
    home[l].phase := HOME_SNOOPING;
    home[l].want := op;
  end;
endruleset;

-- The other cache writes only when it gains the line.
ruleset l: Line; v: Value do
  rule "memory takes the snoop response"
    home[l].phase = HOME_ANSWERED
  ==>
  begin
    if home[l].dirty then
      assert home[l].response = latest[l] "snoop returned a stale line";
      home[l].memory := home[l].response;
      if evict.phase = EVICT_SENT & evict.line = l then
        home[l].dropWriteBack := true;
      endif;
    endif;
    assert home[l].memory = latest[l] "other cache given a stale line";

    if home[l].want = SNP_SHARED then
      home[l].other := SHARED;
      home[l].otherData := home[l].memory;
    else
      home[l].other := MODIFIED;
      home[l].otherData := v;
      latest[l] := v;
    endif;
    home[l].phase := HOME_IDLE;
    undefine home[l].want;
    undefine home[l].hit;
    undefine home[l].dirty;
    undefine home[l].response;
    for f: FillIndex do
      if fills[f].phase = FILL_STARTED & fills[f].line = l then
        fills[f].beatsHeld := false;
      endif;
    endfor;
    if forall m: Line do home[m].phase = HOME_IDLE endforall then
      memoryReady := true;
    endif;
  end;
endruleset;

-- properties

-- A T2 write has been decided at T1 and lands at the next edge, before any
-- response leaves the bank, so the properties read it in place of the tag.
function Settled(): TagWord;
begin
  if t2.valid then
    return t2.tag;
  endif;
  return tag;
end;

function OwnedHere(l: Line): boolean;
var word: TagWord;
begin
  word := Settled();
  return TagHits(word, l) & (word.state = EXCLUSIVE | word.state = MODIFIED);
end;

function CopyCurrent(): boolean;
var word: TagWord;
begin
  word := Settled();
  return word.state != INVALID -> data = latest[word.line];
end;

invariant "one owner per line"
  forall l: Line do
    !(OwnedHere(l) & (home[l].other = EXCLUSIVE | home[l].other = MODIFIED))
  endforall;

invariant "valid copies hold the last written value"
  CopyCurrent()
  & forall l: Line do
      home[l].other != INVALID -> home[l].otherData = latest[l]
    endforall;

invariant "data stage only on an awake subarray"
  (dataBusy > 0 & !dataFromBuffer) -> power = AWAKE;

invariant "one fill per line"
  forall f: FillIndex do
    forall g: FillIndex do
      (f != g & fills[f].phase != FILL_FREE & fills[g].phase != FILL_FREE) -> fills[f].line != fills[g].line
    endforall
  endforall;

invariant "held requests ahead of input entries"
  forall i: RequestIndex do
    forall j: RequestIndex do
      (i < j & j < requestCount & requests[j].held) -> requests[i].held
    endforall
  endforall;

liveness "every request, fill, write-back and snoop can finish"
  Quiet();
