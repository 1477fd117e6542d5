-- spm_cache message model: one set of two ways, three lines, two MSHRs

const
  LINES: 3;
  WAYS: 2;
  MSHRS: 2;
  HOLD_LIMIT: 1;
  DESCRIPTOR: 2;
  WB_ID: 3;
  UNCACHED_ID: 4;

type
  Line: scalarset(LINES);
  Way: scalarset(WAYS);
  Mshr: 0..MSHRS-1;
  Port: 0..1;
  Requester: 0..2;
  Data: 0..1;
  AxiId: 0..5;

  Entry: record
    valid: boolean;
    dirty: boolean;
    lock: boolean;
    pin: boolean;
    tag: Line;
    data: Data;
  end;

  VictimPhase: enum { V_NONE, V_PENDING, V_CAPTURED };
  FillPhase: enum { F_WAIT, F_DATA, F_ERROR };
  MshrReg: record
    busy: boolean;
    line: Line;
    way: Way;
    requester: Requester;
    victim: VictimPhase;
    fill: FillPhase;
    data: Data;
  end;

  WbReg: record
    busy: boolean;
    line: Line;
  end;

  AxiPhase: enum { AXI_IDLE, AXI_READ, AXI_WRITE };
  AxiSlot: record
    phase: AxiPhase;
    line: Line;
    data: Data;
  end;

  PortPhase: enum { P_IDLE, P_LOOKUP, P_WAIT_FILL, P_UNCACHED };
  PortReg: record
    phase: PortPhase;
    write: boolean;
    line: Line;
    data: Data;
    mshr: Mshr;
    allowed: array [Data] of boolean;
  end;

  DescOp: enum { FETCH, LOCK, PIN, RELEASE };
  DescPhase: enum { D_IDLE, D_LOOKUP, D_WAIT_FILL };
  DescReg: record
    phase: DescPhase;
    op: DescOp;
    line: Line;
    mshr: Mshr;
  end;

var
  cache: array [Way] of Entry;
  mshr: array [Mshr] of MshrReg;
  wb: WbReg;
  axi: array [AxiId] of AxiSlot;
  port: array [Port] of PortReg;
  desc: DescReg;
  mem: array [Line] of Data;

  -- reference state, not part of the design
  ref: array [Line] of Data;
  backing: array [Line] of Data;
  writeOpen: array [Line] of boolean;
  lost: array [Line] of boolean;

-- table queries

function Present(l: Line): boolean;
begin
  return exists w: Way do cache[w].valid & cache[w].tag = l endexists;
end;

function WayOf(l: Line): Way;
begin
  for w: Way do
    if cache[w].valid & cache[w].tag = l then
      return w;
    endif;
  endfor;
  error "WayOf on an absent line";
end;

function Reserved(w: Way): boolean;
begin
  return exists k: Mshr do mshr[k].busy & mshr[k].way = w endexists;
end;

function Fetching(l: Line): boolean;
begin
  return exists k: Mshr do mshr[k].busy & mshr[k].line = l endexists;
end;

function FreeWay(w: Way): boolean;
begin
  return !cache[w].lock & !cache[w].pin & !Reserved(w);
end;

function AnyFreeWay(): boolean;
begin
  return exists w: Way do FreeWay(w) endexists;
end;

-- An invalid free way wins. Among valid free ways any choice is allowed,
-- which covers every PLRU state.
function VictimOK(v: Way): boolean;
begin
  if !FreeWay(v) then
    return false;
  endif;
  return !cache[v].valid | !exists u: Way do FreeWay(u) & !cache[u].valid endexists;
end;

function AnyVictim(): boolean;
begin
  return exists u: Way do VictimOK(u) endexists;
end;

function AnyFreeMshr(): boolean;
begin
  return exists k: Mshr do !mshr[k].busy endexists;
end;

function FirstFreeMshr(): Mshr;
begin
  for k: Mshr do
    if !mshr[k].busy then
      return k;
    endif;
  endfor;
  error "no free MSHR";
end;

function HeldCount(): 0..WAYS;
var count: 0..WAYS;
begin
  count := 0;
  for w: Way do
    if cache[w].lock | cache[w].pin then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function WriteInFlight(l: Line): boolean;
begin
  if wb.busy & wb.line = l then
    return true;
  endif;
  return exists p: Port do
    port[p].phase = P_UNCACHED & port[p].write & port[p].line = l
  endexists;
end;

-- reference updates

procedure SetRef(l: Line; v: Data);
begin
  ref[l] := v;
  for p: Port do
    if port[p].phase != P_IDLE & !port[p].write & port[p].line = l then
      port[p].allowed[v] := true;
    endif;
  endfor;
end;

-- A failed writeback loses its data. The reference falls back to memory
-- once no copy of the line is left in the cache.
procedure LoseWriteback(l: Line);
begin
  if Present(l) then
    if cache[WayOf(l)].pin then
      backing[l] := mem[l];
    else
      lost[l] := true;
    endif;
  else
    SetRef(l, mem[l]);
  endif;
end;

procedure DropEntry(w: Way);
begin
  if cache[w].valid then
    if lost[cache[w].tag] then
      SetRef(cache[w].tag, mem[cache[w].tag]);
      lost[cache[w].tag] := false;
    endif;
  endif;
end;

procedure ClearEntry(w: Way);
begin
  DropEntry(w);
  cache[w].valid := false;
  cache[w].dirty := false;
  cache[w].lock := false;
  cache[w].pin := false;
  undefine cache[w].tag;
  undefine cache[w].data;
end;

-- misses

procedure StartWriteback(w: Way);
var l: Line;
begin
  l := cache[w].tag;
  assert !writeOpen[l] "second write of a line";
  writeOpen[l] := true;
  wb.busy := true;
  wb.line := l;
  axi[WB_ID].phase := AXI_WRITE;
  axi[WB_ID].line := l;
  axi[WB_ID].data := cache[w].data;
end;

procedure Allocate(l: Line; v: Way; r: Requester);
var k: Mshr;
begin
  k := FirstFreeMshr();
  assert !writeOpen[l] "fill read issued while a write of the line is open";
  assert axi[k].phase = AXI_IDLE "second transaction on an MSHR id";

  mshr[k].busy := true;
  mshr[k].line := l;
  mshr[k].way := v;
  mshr[k].requester := r;
  mshr[k].fill := F_WAIT;
  if cache[v].valid & cache[v].dirty then
    mshr[k].victim := V_PENDING;
  else
    mshr[k].victim := V_NONE;
  endif;

  axi[k].phase := AXI_READ;
  axi[k].line := l;

  if r = DESCRIPTOR then
    desc.phase := D_WAIT_FILL;
    desc.mshr := k;
  else
    port[r].phase := P_WAIT_FILL;
    port[r].mshr := k;
  endif;
end;

procedure IssueUncached(p: Port);
var id: AxiId;
    l: Line;
begin
  id := UNCACHED_ID + p;
  l := port[p].line;
  assert !writeOpen[l] "uncached access issued while a write of the line is open";
  assert axi[id].phase = AXI_IDLE "second transaction on an uncached id";

  axi[id].line := l;
  if port[p].write then
    axi[id].phase := AXI_WRITE;
    axi[id].data := port[p].data;
    writeOpen[l] := true;
  else
    axi[id].phase := AXI_READ;
  endif;
  port[p].phase := P_UNCACHED;
end;

procedure PortDone(p: Port; failed: boolean; data: Data);
begin
  if !port[p].write & !failed then
    assert port[p].allowed[data] "load returned a value that was never current during the request";
  endif;
  port[p].phase := P_IDLE;
  undefine port[p].write;
  undefine port[p].line;
  undefine port[p].data;
  undefine port[p].mshr;
  undefine port[p].allowed;
end;

procedure DescriptorDone();
begin
  desc.phase := D_IDLE;
  undefine desc.op;
  undefine desc.line;
  undefine desc.mshr;
end;

-- Accept and first lookup are one step, and a response leaves with the
-- step that produces it. Only waits are separate states.
procedure PortLookup(p: Port; v: Way);
var l: Line;
    w: Way;
begin
  l := port[p].line;
  if Present(l) then
    w := WayOf(l);
    if Reserved(w) then
      -- hit on a victim waits for its MSHR
      port[p].phase := P_LOOKUP;
    elsif port[p].write then
      cache[w].data := port[p].data;
      if !cache[w].pin then
        cache[w].dirty := true;
      endif;
      SetRef(l, port[p].data);
      PortDone(p, false, 0);
    else
      PortDone(p, false, cache[w].data);
    endif;
  elsif Fetching(l) | WriteInFlight(l) then
    port[p].phase := P_LOOKUP;
  elsif AnyFreeWay() then
    if AnyFreeMshr() & VictimOK(v) then
      Allocate(l, v, p);
    else
      port[p].phase := P_LOOKUP;
    endif;
  else
    IssueUncached(p);
  endif;
end;

procedure DescriptorLookup(v: Way);
var l: Line;
    w: Way;
begin
  l := desc.line;
  desc.phase := D_LOOKUP;
  if Fetching(l) | WriteInFlight(l) then
    -- wait
  elsif Present(l) then
    w := WayOf(l);
    if Reserved(w) then
      -- wait for the MSHR that holds this way as its victim
    else
      switch desc.op
      case FETCH:
        DescriptorDone();
      case LOCK:
        if !cache[w].lock & !cache[w].pin & HeldCount() = HOLD_LIMIT then
          -- holding limit
          DescriptorDone();
        else
          cache[w].lock := true;
          DescriptorDone();
        endif;
      case PIN:
        if cache[w].pin then
          DescriptorDone();
        elsif !cache[w].lock & HeldCount() = HOLD_LIMIT then
          DescriptorDone();
        elsif cache[w].dirty then
          -- Capture and pin in one tag update, so that no store can set
          -- dirty again between the writeback and the pin.
          if !wb.busy then
            StartWriteback(w);
            cache[w].dirty := false;
            cache[w].pin := true;
            backing[l] := cache[w].data;
            DescriptorDone();
          endif;
        else
          cache[w].pin := true;
          backing[l] := cache[w].data;
          DescriptorDone();
        endif;
      case RELEASE:
        cache[w].lock := false;
        if cache[w].pin then
          SetRef(l, backing[l]);
          undefine backing[l];
          ClearEntry(w);
        endif;
        DescriptorDone();
      endswitch;
    endif;
  else
    switch desc.op
    case FETCH, LOCK:
      if desc.op = LOCK & HeldCount() = HOLD_LIMIT then
        DescriptorDone();
      elsif AnyFreeWay() & AnyFreeMshr() & VictimOK(v) then
        Allocate(l, v, DESCRIPTOR);
      endif;
    case PIN:
      if HeldCount() = HOLD_LIMIT then
        DescriptorDone();
      elsif AnyFreeWay() & VictimOK(v) then
        if !(cache[v].valid & cache[v].dirty) then
          DropEntry(v);
          backing[l] := ref[l];
          SetRef(l, 0);
          cache[v].valid := true;
          cache[v].dirty := false;
          cache[v].lock := false;
          cache[v].pin := true;
          cache[v].tag := l;
          cache[v].data := 0;
          DescriptorDone();
        elsif !wb.busy then
          -- dirty victim leaves first, the pin replays behind it
          StartWriteback(v);
          ClearEntry(v);
        endif;
      endif;
    case RELEASE:
      DescriptorDone();
    endswitch;
  endif;
end;

-- port requests

-- A store writes the complement of the current value, so a lost store
-- always leaves a value that differs from the reference.
ruleset p: Port; write: boolean; l: Line; v: Way do
  rule "port request"
    port[p].phase = P_IDLE & (VictimOK(v) | !AnyVictim())
  ==>
  begin
    port[p].write := write;
    port[p].line := l;
    if write then
      port[p].data := 1 - ref[l];
    else
      port[p].allowed[0] := false;
      port[p].allowed[1] := false;
      port[p].allowed[ref[l]] := true;
    endif;
    PortLookup(p, v);
  end;
endruleset;

ruleset p: Port; v: Way do
  rule "port replay"
    port[p].phase = P_LOOKUP & (VictimOK(v) | !AnyVictim())
  ==>
  begin
    PortLookup(p, v);
  end;
endruleset;

-- descriptor engine, one line a descriptor

-- Fetch is left out, since lock walks the same fill path first.
ruleset op: DescOp; l: Line; v: Way do
  rule "descriptor request"
    desc.phase = D_IDLE & op != FETCH & (VictimOK(v) | !AnyVictim())
  ==>
  begin
    desc.op := op;
    desc.line := l;
    DescriptorLookup(v);
  end;
endruleset;

ruleset v: Way do
  rule "descriptor replay"
    desc.phase = D_LOOKUP & (VictimOK(v) | !AnyVictim())
  ==>
  begin
    DescriptorLookup(v);
  end;
endruleset;

-- MSHR steps

procedure Install(k: Mshr);
var w: Way;
    r: Requester;
    failed: boolean;
begin
  w := mshr[k].way;
  r := mshr[k].requester;
  failed := mshr[k].fill = F_ERROR;
  if failed then
    ClearEntry(w);
  else
    DropEntry(w);
    cache[w].valid := true;
    cache[w].dirty := false;
    cache[w].lock := false;
    cache[w].pin := false;
    cache[w].tag := mshr[k].line;
    cache[w].data := mshr[k].data;
  endif;

  mshr[k].busy := false;
  undefine mshr[k].line;
  undefine mshr[k].way;
  undefine mshr[k].requester;
  undefine mshr[k].victim;
  undefine mshr[k].fill;
  undefine mshr[k].data;

  if r = DESCRIPTOR then
    if !(desc.phase = D_WAIT_FILL & desc.mshr = k) then
      error "fill completion for a descriptor that is not waiting";
    endif;
    if failed then
      -- bus error (status 3)
      DescriptorDone();
    else
      desc.phase := D_LOOKUP;
      undefine desc.mshr;
    endif;
  else
    if !(port[r].phase = P_WAIT_FILL & port[r].mshr = k) then
      error "fill completion for a port that is not waiting";
    endif;
    if failed then
      PortDone(r, true, 0);
    else
      port[r].phase := P_LOOKUP;
      undefine port[r].mshr;
    endif;
  endif;
end;

-- The fill writes the banks once the victim is out, so whichever of the
-- capture and the R comes last installs the line.
ruleset k: Mshr do
  rule "victim capture"
    mshr[k].busy & mshr[k].victim = V_PENDING & !wb.busy
  ==>
  begin
    StartWriteback(mshr[k].way);
    mshr[k].victim := V_CAPTURED;
    if mshr[k].fill != F_WAIT then
      Install(k);
    endif;
  end;
endruleset;

-- AXI subordinate, any order across ids. Only fills and writebacks are
-- answered with an error, since an uncached error just ends its request.

ruleset id: AxiId; failed: boolean do
  rule "AXI read"
    axi[id].phase = AXI_READ & (!failed | id < MSHRS)
  ==>
  var l: Line;
      p: Port;
  begin
    l := axi[id].line;
    axi[id].phase := AXI_IDLE;
    undefine axi[id].line;
    if id < MSHRS then
      if !(mshr[id].busy & mshr[id].fill = F_WAIT & mshr[id].line = l) then
        error "R for an MSHR that is not waiting";
      endif;
      if failed then
        mshr[id].fill := F_ERROR;
      else
        mshr[id].fill := F_DATA;
        mshr[id].data := mem[l];
      endif;
      if mshr[id].victim != V_PENDING then
        Install(id);
      endif;
    elsif id >= UNCACHED_ID then
      p := id - UNCACHED_ID;
      if !(port[p].phase = P_UNCACHED & !port[p].write & port[p].line = l) then
        error "R for a port with no uncached load";
      endif;
      PortDone(p, failed, mem[l]);
    else
      error "R on the writeback id";
    endif;
  end;

  -- A write lands and its B returns in one step, which can come after any
  -- number of other steps.
  rule "AXI write"
    axi[id].phase = AXI_WRITE & (!failed | id = WB_ID)
  ==>
  var l: Line;
      p: Port;
  begin
    l := axi[id].line;
    if !failed then
      mem[l] := axi[id].data;
      if id != WB_ID then
        SetRef(l, axi[id].data);
      endif;
    endif;
    axi[id].phase := AXI_IDLE;
    undefine axi[id].line;
    undefine axi[id].data;
    writeOpen[l] := false;

    if id = WB_ID then
      if !(wb.busy & wb.line = l) then
        error "B with no writeback in flight";
      endif;
      wb.busy := false;
      undefine wb.line;
      if failed then
        LoseWriteback(l);
      endif;
    elsif id >= UNCACHED_ID then
      p := id - UNCACHED_ID;
      if !(port[p].phase = P_UNCACHED & port[p].write & port[p].line = l) then
        error "B for a port with no uncached store";
      endif;
      PortDone(p, failed, 0);
    else
      error "B on an MSHR id";
    endif;
  end;
endruleset;

startstate
begin
  for w: Way do
    cache[w].valid := false;
    cache[w].dirty := false;
    cache[w].lock := false;
    cache[w].pin := false;
  endfor;
  for k: Mshr do
    mshr[k].busy := false;
  endfor;
  wb.busy := false;
  for id: AxiId do
    axi[id].phase := AXI_IDLE;
  endfor;
  for p: Port do
    port[p].phase := P_IDLE;
  endfor;
  desc.phase := D_IDLE;
  for l: Line do
    mem[l] := 0;
    ref[l] := 0;
    writeOpen[l] := false;
    lost[l] := false;
  endfor;
end;

-- ownership

invariant "two MSHRs never hold one line or one way"
  forall j: Mshr do forall k: Mshr do
    (j != k & mshr[j].busy & mshr[k].busy)
      -> (mshr[j].line != mshr[k].line & mshr[j].way != mshr[k].way)
  endforall endforall;

invariant "a line is in at most one way"
  forall u: Way do forall w: Way do
    (u != w & cache[u].valid & cache[w].valid) -> cache[u].tag != cache[w].tag
  endforall endforall;

invariant "a reserved way is never held"
  forall k: Mshr do
    mshr[k].busy -> (!cache[mshr[k].way].lock & !cache[mshr[k].way].pin)
  endforall;

invariant "holding limit"
  HeldCount() <= HOLD_LIMIT;

-- data, last write wins

invariant "a cached copy holds the newest value"
  forall w: Way do
    cache[w].valid -> cache[w].data = ref[cache[w].tag]
  endforall;

invariant "a clean copy matches memory"
  forall w: Way do
    (cache[w].valid & !cache[w].dirty & !cache[w].pin)
      -> mem[cache[w].tag] = ref[cache[w].tag]
  endforall;

invariant "an absent line is current in memory"
  forall l: Line do
    (!Present(l) & !writeOpen[l]) -> mem[l] = ref[l]
  endforall;

invariant "memory under a pinned line is untouched"
  forall w: Way do
    (cache[w].valid & cache[w].pin & !writeOpen[cache[w].tag])
      -> mem[cache[w].tag] = backing[cache[w].tag]
  endforall;

-- reachability of the colliding cases

cover "store to a line whose writeback is in flight"
  exists p: Port do
    port[p].phase = P_LOOKUP & port[p].write & wb.busy & wb.line = port[p].line
  endexists;

cover "uncached store in flight"
  exists p: Port do port[p].phase = P_UNCACHED & port[p].write endexists;

cover "two fills in flight"
  forall k: Mshr do mshr[k].busy & mshr[k].fill = F_WAIT endforall;

cover "failed fill waiting for its dirty victim"
  exists k: Mshr do
    mshr[k].busy & mshr[k].fill = F_ERROR & mshr[k].victim = V_PENDING
  endexists;

cover "pinned line written back"
  wb.busy & Present(wb.line) & cache[WayOf(wb.line)].pin;

cover "hit on a reserved victim"
  exists p: Port do
    port[p].phase = P_LOOKUP & Present(port[p].line)
    & Reserved(WayOf(port[p].line))
  endexists;
