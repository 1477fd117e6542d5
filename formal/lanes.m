-- spm_cache lookup lanes, cycle by cycle: one set of two ways in tag half 0

const
  PER_PORT: 3;
  STALL_LIMIT: 40;
  FILL_CYCLES: 3;
  INSTALL_BOUND: 8;
  DESC_BOUND: 8;

type
  Way: 0..1;
  Mshr: 0..1;
  Port: 0..1;
  Slot: 0..PER_PORT-1;
  Count: 0..PER_PORT;
  Line: enum { LINE_A, LINE_B, LINE_C };
  Pair: 0..1;
  Gen: 0..7;
  Stage: 0..6;
  Timer: 0..STALL_LIMIT;

  -- request kinds: port 0 sends STORE_A0, PARTIAL_A0 or LOAD_C0, port 1
  -- sends LOAD_A0, STORE_A0 or STORE_A1
  Kind: enum { LOAD_A0, LOAD_C0, STORE_A0, STORE_A1, PARTIAL_A0 };
  Choice: enum { NONE, LOAD_A0_, LOAD_C0_, STORE_A0_, STORE_A1_, PARTIAL_A0_ };

  Phase: enum { EMPTY, QUEUED, PIPE, FILL, UNCACHED, DONE };

  Lookup: record
    phase: Phase;
    stage: Stage;
    collided: boolean;
    missedWrite: boolean;
    dirtyOnly: array [Way] of boolean;
    way: Way;
    tagWrite: boolean;
    readGen: Gen;
    timer: 0..FILL_CYCLES;
  end;

  Request: record
    kind: Kind;
    lookup: Lookup;
  end;

  PortState: record
    request: array [Slot] of Request;
    accepted: Count;
    answered: Count;
    gap: boolean;
    stall: Timer;
  end;

  DescPhase: enum { D_IDLE, D_QUEUED, D_PIPE, D_DONE };
  DescState: record
    phase: DescPhase;
    line: Line;
    lookup: Lookup;
    snapshotDirty: boolean;
    wait: 0..DESC_BOUND;
  end;

  Entry: record
    valid: boolean;
    tag: Line;
    dirty: boolean;
    lock: boolean;
  end;

  MshrState: record
    busy: boolean;
    line: Line;
    way: Way;
    port: Port;
    slot: Slot;
    captured: boolean;
    timer: 0..FILL_CYCLES;
    wait: 0..INSTALL_BOUND;
  end;

  WriteKind: enum { NO_WRITE, DIRTY_ONLY, FULL };

var
  port: array [Port] of PortState;
  desc: DescState;
  tags: array [Way] of Entry;
  plru: Way;
  mshr: array [Mshr] of MshrState;
  lastGrant: Port;

  -- data generations: the newest store, the banks and memory
  newest: array [Line] of array [Pair] of Gen;
  bank: array [Way] of array [Pair] of Gen;
  memory: array [Line] of array [Pair] of Gen;

-- request kinds

function KindLine(k: Kind): Line;
begin
  switch k
  case LOAD_C0: return LINE_C;
  else return LINE_A;
  endswitch;
end;

function KindPair(k: Kind): Pair;
begin
  if k = STORE_A1 then
    return 1;
  endif;
  return 0;
end;

function IsStore(k: Kind): boolean;
begin
  return k = STORE_A0 | k = STORE_A1 | k = PARTIAL_A0;
end;

function ChoiceKind(c: Choice): Kind;
begin
  switch c
  case LOAD_A0_: return LOAD_A0;
  case LOAD_C0_: return LOAD_C0;
  case STORE_A0_: return STORE_A0;
  case STORE_A1_: return STORE_A1;
  else return PARTIAL_A0;
  endswitch;
end;

-- table queries

function Present(l: Line): boolean;
begin
  return exists w: Way do tags[w].valid & tags[w].tag = l endexists;
end;

function WayOf(l: Line): Way;
begin
  for w: Way do
    if tags[w].valid & tags[w].tag = l then
      return w;
    endif;
  endfor;
  error "WayOf on an absent line";
end;

function Reserved(w: Way): boolean;
begin
  return exists m: Mshr do mshr[m].busy & mshr[m].way = w endexists;
end;

function Fetching(l: Line): boolean;
begin
  return exists m: Mshr do mshr[m].busy & mshr[m].line = l endexists;
end;

function FreeWay(w: Way): boolean;
begin
  return !tags[w].lock & !Reserved(w);
end;

function PortWaiting(p: Port): boolean;
begin
  return exists s: Slot do
    port[p].request[s].lookup.phase = FILL | port[p].request[s].lookup.phase = UNCACHED
  endexists;
end;

function OldestQueued(p: Port): Count;
begin
  for s: Slot do
    if port[p].request[s].lookup.phase = QUEUED then
      return s;
    endif;
  endfor;
  return PER_PORT;
end;

-- A partial store in cycle 3 writes its pair in cycle 6, which is the
-- cycle 4 of whatever is granted now.
function MergeWriteAhead(pair: Pair; full: boolean): boolean;
begin
  return exists p: Port do exists s: Slot do
    port[p].request[s].lookup.phase = PIPE
    & port[p].request[s].lookup.stage = 3
    & port[p].request[s].kind = PARTIAL_A0
    & (full | KindPair(port[p].request[s].kind) = pair)
  endexists endexists;
end;

function Eligible(p: Port): boolean;
var s: Count;
    k: Kind;
begin
  s := OldestQueued(p);
  if s = PER_PORT | PortWaiting(p) then
    return false;
  endif;
  k := port[p].request[s].kind;
  return !MergeWriteAhead(KindPair(k), k = STORE_A0 | k = STORE_A1);
end;

function InstallDue(): boolean;
begin
  return exists m: Mshr do mshr[m].busy & mshr[m].wait = INSTALL_BOUND endexists;
end;

-- lookup bookkeeping

procedure ClearLookup(var x: Lookup; phase: Phase);
begin
  x.phase := phase;
  x.stage := 0;
  x.collided := false;
  x.missedWrite := false;
  x.dirtyOnly[0] := false;
  x.dirtyOnly[1] := false;
  x.tagWrite := false;
  undefine x.way;
  undefine x.readGen;
  x.timer := 0;
end;

procedure Grant(var x: Lookup);
begin
  x.phase := PIPE;
  x.stage := 1;
end;

procedure NoteWrite(var x: Lookup; w: Way; kind: WriteKind);
begin
  if kind != NO_WRITE & x.phase = PIPE & x.stage >= 1 & x.stage <= 3 then
    if x.stage = 1 then
      x.collided := true;
    endif;
    if kind = DIRTY_ONLY then
      x.dirtyOnly[w] := true;
    else
      x.missedWrite := true;
    endif;
  endif;
end;

-- Port loads and stores may ignore a dirty-only write to the way they hit.
-- Any other lookup, and any read that met a write in its read cycle,
-- replays.
function MustReplay(x: Lookup; exempt: boolean; hit: boolean; w: Way): boolean;
begin
  if x.collided | x.missedWrite then
    return true;
  endif;
  return exists u: Way do
    x.dirtyOnly[u] & !(exempt & hit & u = w)
  endexists;
end;

procedure Squash(p: Port; older: Slot);
begin
  for s: Slot do
    if s > older & port[p].request[s].lookup.phase = PIPE then
      ClearLookup(port[p].request[s].lookup, QUEUED);
    endif;
  endfor;
end;

procedure Respond(p: Port; s: Slot);
begin
  assert port[p].answered = s "response out of request order";
  port[p].answered := port[p].answered + 1;
  port[p].stall := 0;
  ClearLookup(port[p].request[s].lookup, DONE);
end;

procedure Store(l: Line; pair: Pair; w: Way);
begin
  newest[l][pair] := newest[l][pair] + 1;
  bank[w][pair] := newest[l][pair];
end;

-- compare (cycle 3) of a port request

procedure Compare(p: Port; s: Slot);
var k: Kind;
    l: Line;
    pair: Pair;
    w: Way;
    v: Way;
    hit: boolean;
    snapshotDirty: boolean;
    blocked: boolean;
begin
  k := port[p].request[s].kind;
  l := KindLine(k);
  pair := KindPair(k);
  hit := Present(l);
  if hit then
    w := WayOf(l);
  else
    w := 0;
  endif;

  -- tag writes the read could not see
  if MustReplay(port[p].request[s].lookup, true, hit, w) then
    ClearLookup(port[p].request[s].lookup, QUEUED);
    Squash(p, s);
    return;
  endif;
  assert !port[p].request[s].lookup.collided "compare used a tag word read while it was written";

  -- bank hazard against an older partial store
  blocked := exists q: Port do exists t: Slot do
    port[q].request[t].lookup.phase = PIPE
    & (port[q].request[t].lookup.stage = 4 | port[q].request[t].lookup.stage = 5)
    & port[q].request[t].kind = PARTIAL_A0
    & KindLine(port[q].request[t].kind) = l
    & KindPair(port[q].request[t].kind) = pair
  endexists endexists;

  -- a reserved victim or a line in flight waits for its MSHR
  if hit then
    blocked := blocked | Reserved(w);
  else
    blocked := blocked | Fetching(l);
  endif;

  if blocked then
    ClearLookup(port[p].request[s].lookup, QUEUED);
    Squash(p, s);
    return;
  endif;

  if hit then
    snapshotDirty := tags[w].dirty & !port[p].request[s].lookup.dirtyOnly[w];
    port[p].request[s].lookup.way := w;
    port[p].request[s].lookup.tagWrite := IsStore(k) & !snapshotDirty;
    plru := 1 - w;
    return;
  endif;

  -- miss
  if !(exists u: Way do FreeWay(u) endexists) then
    if IsStore(k) then
      newest[l][pair] := newest[l][pair] + 1;
      memory[l][pair] := newest[l][pair];
    else
      assert memory[l][pair] = newest[l][pair] "uncached load read stale memory";
    endif;
    ClearLookup(port[p].request[s].lookup, UNCACHED);
    port[p].request[s].lookup.timer := FILL_CYCLES;
    Squash(p, s);
    return;
  endif;

  if !(exists m: Mshr do !mshr[m].busy endexists) then
    ClearLookup(port[p].request[s].lookup, QUEUED);
    Squash(p, s);
    return;
  endif;

  -- victim: first invalid free way, else the PLRU way if free
  if FreeWay(0) & !tags[0].valid then
    v := 0;
  elsif FreeWay(1) & !tags[1].valid then
    v := 1;
  elsif FreeWay(plru) then
    v := plru;
  else
    v := 1 - plru;
  endif;

  for m: Mshr do
    if !mshr[m].busy & !Fetching(l) then
      mshr[m].busy := true;
      mshr[m].line := l;
      mshr[m].way := v;
      mshr[m].port := p;
      mshr[m].slot := s;
      mshr[m].captured := !(tags[v].valid & tags[v].dirty);
      mshr[m].timer := FILL_CYCLES;
      mshr[m].wait := 0;
    endif;
  endfor;
  ClearLookup(port[p].request[s].lookup, FILL);
  Squash(p, s);
end;

-- compare of the descriptor lock

procedure DescCompare();
var w: Way;
    hit: boolean;
begin
  hit := Present(desc.line);
  if hit then
    w := WayOf(desc.line);
  else
    w := 0;
  endif;

  if MustReplay(desc.lookup, false, hit, w) then
    ClearLookup(desc.lookup, QUEUED);
    desc.phase := D_QUEUED;
    return;
  endif;
  assert !desc.lookup.collided "compare used a tag word read while it was written";

  if !hit then
    -- lock of an absent line is not modelled past its lookup
    ClearLookup(desc.lookup, DONE);
    desc.phase := D_DONE;
    return;
  endif;

  if Reserved(w) then
    ClearLookup(desc.lookup, QUEUED);
    desc.phase := D_QUEUED;
    return;
  endif;

  desc.lookup.way := w;
  desc.lookup.tagWrite := true;
  desc.snapshotDirty := tags[w].dirty & !desc.lookup.dirtyOnly[w];
end;

-- one clock cycle

-- A port starts at any cycle, then sends a request every cycle with at
-- most one idle cycle between two of them.
function MayIdle(p: Port): boolean;
begin
  return port[p].accepted = 0 | port[p].accepted = PER_PORT | port[p].gap;
end;

ruleset c0: Choice; c1: Choice; startLock: boolean do
  rule "clock"
    (c0 = NONE | c0 = STORE_A0_ | c0 = PARTIAL_A0_ | c0 = LOAD_C0_)
    & (c1 = NONE | c1 = LOAD_A0_ | c1 = STORE_A0_ | c1 = STORE_A1_)
    & (c0 = NONE -> MayIdle(0))
    & (c1 = NONE -> MayIdle(1))
    & (c0 != NONE -> port[0].accepted < PER_PORT)
    & (c1 != NONE -> port[1].accepted < PER_PORT)
    & (!startLock | desc.phase = D_IDLE)
  ==>
  var writeKind: array [Way] of WriteKind;
      portWrites: 0..3;
      pairUse: array [Pair] of 0..3;
      install: 0..2;
      capture: 0..2;
      s: Count;
      g: 0..2;
      w: Way;
      k: Kind;
  begin
    -- tag writes presented this cycle
    for u: Way do
      writeKind[u] := NO_WRITE;
    endfor;
    pairUse[0] := 0;
    pairUse[1] := 0;
    portWrites := 0;
    for p: Port do
      for t: Slot do
        alias x: port[p].request[t].lookup do
          if x.phase = PIPE & x.stage = 4 then
            pairUse[KindPair(port[p].request[t].kind)] := pairUse[KindPair(port[p].request[t].kind)] + 1;
            if port[p].request[t].kind != PARTIAL_A0 & IsStore(port[p].request[t].kind) then
              portWrites := portWrites + 1;
            endif;
            if x.tagWrite then
              writeKind[x.way] := DIRTY_ONLY;
            endif;
          endif;
          if x.phase = PIPE & x.stage = 6 & port[p].request[t].kind = PARTIAL_A0 then
            pairUse[KindPair(port[p].request[t].kind)] := pairUse[KindPair(port[p].request[t].kind)] + 1;
            portWrites := portWrites + 1;
          endif;
        endalias;
      endfor;
    endfor;
    if desc.phase = D_PIPE & desc.lookup.stage = 4 & desc.lookup.tagWrite then
      writeKind[desc.lookup.way] := FULL;
    endif;

    assert portWrites <= 1 "two stores on the port write bus of one half";
    assert pairUse[0] <= 1 & pairUse[1] <= 1 "two accesses to one bank pair";

    -- A dirty victim is read out in a cycle with both pairs free and goes
    -- to memory. The install then needs the tag write port and both pairs.
    install := 2;
    capture := 2;
    if pairUse[0] = 0 & pairUse[1] = 0 then
      for m: Mshr do
        if capture = 2 & mshr[m].busy & !mshr[m].captured then
          capture := m;
        endif;
      endfor;
    endif;
    if capture = 2 & writeKind[0] = NO_WRITE & writeKind[1] = NO_WRITE & pairUse[0] = 0 & pairUse[1] = 0 then
      for m: Mshr do
        if install = 2 & mshr[m].busy & mshr[m].captured & mshr[m].timer = 0 then
          install := m;
          writeKind[mshr[m].way] := FULL;
        endif;
      endfor;
    endif;

    -- lookup arbiter
    g := 2;
    if !InstallDue() then
      if Eligible(0) & Eligible(1) then
        g := 1 - lastGrant;
      elsif Eligible(0) then
        g := 0;
      elsif Eligible(1) then
        g := 1;
      endif;
    endif;
    if desc.phase = D_QUEUED & (g = 2 | desc.wait = DESC_BOUND) & !InstallDue() then
      Grant(desc.lookup);
      desc.phase := D_PIPE;
      desc.wait := 0;
    elsif g != 2 then
      s := OldestQueued(g);
      Grant(port[g].request[s].lookup);
      lastGrant := g;
    endif;
    if desc.phase = D_QUEUED & desc.wait < DESC_BOUND then
      desc.wait := desc.wait + 1;
    endif;

    -- tag writes seen by lookups in cycles 1 to 3
    for u: Way do
      for p: Port do
        for t: Slot do
          NoteWrite(port[p].request[t].lookup, u, writeKind[u]);
        endfor;
      endfor;
      NoteWrite(desc.lookup, u, writeKind[u]);
    endfor;

    -- cycle 6: merge write and response
    for p: Port do
      for t: Slot do
        if port[p].request[t].lookup.phase = PIPE & port[p].request[t].lookup.stage = 6 then
          k := port[p].request[t].kind;
          w := port[p].request[t].lookup.way;
          if k = PARTIAL_A0 then
            assert tags[w].valid & tags[w].tag = KindLine(k) "merge write into a way that changed line";
            assert bank[w][KindPair(k)] = port[p].request[t].lookup.readGen "store lost between a partial store's read and write";
            Store(KindLine(k), KindPair(k), w);
          endif;
          Respond(p, t);
        endif;
      endfor;
    endfor;

    -- cycle 4: bank access and tag write
    for p: Port do
      for t: Slot do
        if port[p].request[t].lookup.phase = PIPE & port[p].request[t].lookup.stage = 4 then
          k := port[p].request[t].kind;
          w := port[p].request[t].lookup.way;
          assert tags[w].valid & tags[w].tag = KindLine(k) "hit on a way that no longer holds the line";
          if k = PARTIAL_A0 then
            port[p].request[t].lookup.readGen := bank[w][KindPair(k)];
          elsif IsStore(k) then
            Store(KindLine(k), KindPair(k), w);
          else
            assert bank[w][KindPair(k)] = newest[KindLine(k)][KindPair(k)] "load returned stale data";
          endif;
          if port[p].request[t].lookup.tagWrite then
            tags[w].dirty := true;
          endif;
        endif;
      endfor;
    endfor;
    if desc.phase = D_PIPE & desc.lookup.stage = 4 then
      -- the lock rewrites the whole entry from its registered copy
      tags[desc.lookup.way].dirty := desc.snapshotDirty;
      tags[desc.lookup.way].lock := true;
      ClearLookup(desc.lookup, DONE);
      desc.phase := D_DONE;
    endif;

    if capture != 2 then
      w := mshr[capture].way;
      for pair: Pair do
        memory[tags[w].tag][pair] := bank[w][pair];
      endfor;
      mshr[capture].captured := true;
    endif;

    -- install: line in clean, waiting request replays
    if install != 2 then
      alias m: mshr[install] do
        w := m.way;
        tags[w].valid := true;
        tags[w].tag := m.line;
        tags[w].dirty := false;
        tags[w].lock := false;

        -- The installed way becomes most recent. Without this the other
        -- port's next miss can take it before the waiting request replays.
        plru := 1 - w;
        for pair: Pair do
          bank[w][pair] := memory[m.line][pair];
        endfor;
        assert port[m.port].request[m.slot].lookup.phase = FILL "install for a request that is not waiting";
        ClearLookup(port[m.port].request[m.slot].lookup, QUEUED);
        m.busy := false;
        undefine m.line;
        undefine m.way;
        undefine m.port;
        undefine m.slot;
        m.timer := 0;
        m.wait := 0;
        undefine m.captured;
      endalias;
    endif;

    -- cycle 3: compare
    for p: Port do
      for t: Slot do
        if port[p].request[t].lookup.phase = PIPE & port[p].request[t].lookup.stage = 3 then
          Compare(p, t);
        endif;
      endfor;
    endfor;
    if desc.phase = D_PIPE & desc.lookup.stage = 3 then
      DescCompare();
    endif;

    -- advance
    for p: Port do
      for t: Slot do
        alias x: port[p].request[t].lookup do
          if x.phase = PIPE then
            x.stage := x.stage + 1;
          elsif x.phase = UNCACHED then
            if x.timer = 0 then
              Respond(p, t);
            else
              x.timer := x.timer - 1;
            endif;
          endif;
        endalias;
      endfor;
    endfor;
    if desc.phase = D_PIPE then
      desc.lookup.stage := desc.lookup.stage + 1;
    endif;

    for m: Mshr do
      if mshr[m].busy then
        if mshr[m].timer > 0 then
          mshr[m].timer := mshr[m].timer - 1;
        else
          assert mshr[m].wait < INSTALL_BOUND + 6 "install waited too long";
          if mshr[m].wait < INSTALL_BOUND then
            mshr[m].wait := mshr[m].wait + 1;
          endif;
        endif;
      endif;
    endfor;

    for p: Port do
      if port[p].answered < port[p].accepted then
        assert port[p].stall < STALL_LIMIT "port waited too long for a response";
        port[p].stall := port[p].stall + 1;
      endif;
    endfor;

    -- cycle 0: accept
    for p: Port do
      if 0 < port[p].accepted & port[p].accepted < PER_PORT then
        if (p = 0 & c0 = NONE) | (p = 1 & c1 = NONE) then
          port[p].gap := false;
        endif;
      endif;
    endfor;
    if c0 != NONE then
      port[0].request[port[0].accepted].kind := ChoiceKind(c0);
      ClearLookup(port[0].request[port[0].accepted].lookup, QUEUED);
      port[0].accepted := port[0].accepted + 1;
    endif;
    if c1 != NONE then
      port[1].request[port[1].accepted].kind := ChoiceKind(c1);
      ClearLookup(port[1].request[port[1].accepted].lookup, QUEUED);
      port[1].accepted := port[1].accepted + 1;
    endif;
    if startLock then
      desc.phase := D_QUEUED;
      desc.line := LINE_A;
      ClearLookup(desc.lookup, QUEUED);
      desc.wait := 0;
    endif;
  end;
endruleset;

startstate
begin
  for p: Port do
    for s: Slot do
      undefine port[p].request[s].kind;
      ClearLookup(port[p].request[s].lookup, EMPTY);
    endfor;
    port[p].accepted := 0;
    port[p].answered := 0;
    port[p].stall := 0;
    port[p].gap := true;
  endfor;

  desc.phase := D_IDLE;
  ClearLookup(desc.lookup, EMPTY);
  desc.wait := 0;
  desc.snapshotDirty := false;

  tags[0].valid := true;
  tags[0].tag := LINE_A;
  tags[0].dirty := false;
  tags[0].lock := false;
  tags[1].valid := true;
  tags[1].tag := LINE_B;
  tags[1].dirty := true;
  tags[1].lock := false;
  plru := 0;
  lastGrant := 1;

  for m: Mshr do
    mshr[m].busy := false;
    mshr[m].timer := 0;
    mshr[m].wait := 0;
  endfor;

  for l: Line do
    for pair: Pair do
      newest[l][pair] := 0;
      memory[l][pair] := 0;
    endfor;
  endfor;
  for w: Way do
    for pair: Pair do
      bank[w][pair] := 0;
    endfor;
  endfor;

  -- line B starts dirty, so a miss can pick a dirty victim
  for pair: Pair do
    newest[LINE_B][pair] := 1;
    bank[1][pair] := 1;
  endfor;
end;

-- no lost store: data newer than memory is always marked dirty
invariant "a line with unwritten stores is dirty"
  forall w: Way do
    (tags[w].valid & !tags[w].dirty)
      -> forall pair: Pair do bank[w][pair] = memory[tags[w].tag][pair] endforall
  endforall;

invariant "a cached line holds its newest data"
  forall w: Way do
    tags[w].valid
      -> forall pair: Pair do bank[w][pair] = newest[tags[w].tag][pair] endforall
  endforall;

invariant "an absent line is current in memory"
  forall l: Line do
    !(exists w: Way do tags[w].valid & tags[w].tag = l endexists)
      -> forall pair: Pair do memory[l][pair] = newest[l][pair] endforall
  endforall;

invariant "a line is in at most one way"
  tags[0].valid & tags[1].valid -> tags[0].tag != tags[1].tag;

invariant "two MSHRs never hold one line or one way"
  (mshr[0].busy & mshr[1].busy)
    -> (mshr[0].line != mshr[1].line & mshr[0].way != mshr[1].way);

cover "all six requests answered"
  port[0].answered = PER_PORT & port[1].answered = PER_PORT;

cover "lock after a store to its line"
  desc.phase = D_DONE & tags[0].lock & tags[0].dirty;

cover "tag read met a tag write in its read cycle"
  exists p: Port do exists t: Slot do
    port[p].request[t].lookup.phase = PIPE & port[p].request[t].lookup.collided
  endexists endexists;

cover "full store held back behind a merge write"
  MergeWriteAhead(1, true)
  & exists t: Slot do
    port[1].request[t].lookup.phase = QUEUED & port[1].request[t].kind = STORE_A1
  endexists;

cover "dirty victim waiting for capture"
  exists m: Mshr do mshr[m].busy & !mshr[m].captured endexists;

cover "hit on a reserved victim"
  exists p: Port do exists t: Slot do
    port[p].request[t].lookup.phase = PIPE & port[p].request[t].lookup.stage = 3
    & Present(KindLine(port[p].request[t].kind))
    & Reserved(WayOf(KindLine(port[p].request[t].kind)))
  endexists endexists;
