-- Cycle-level tag pipeline T0 to T2 and bank stages B0 and B1, one rule per clock edge

const
  -- Fixes to the plan, which as first written had false and 0
  SPLIT_COMMIT_CONDITIONS: true;
  RESET_STRETCH: 8;

  -- The plan forwards the two previous T2 results into T2
  FORWARD_RESULTS: 2;

  -- The plan as first written has no bypass from B1 into the next B1
  BACK_POINTER_BYPASS: true;

  BANKS: 2;
  TAG_WAYS: 2;
  DATA_WAYS: 2;
  SLOTS: 2;
  QUEUE_DEPTH: 2;
  NOTE_DEPTH: 4;
  NOTE_BURST: 3;
  INGRESS_DEPTH: 2;
  NOTE_WAIT: 4;
  SWEEP_CYCLES: 1;
  PATIENCE: 8;

type
  Bank: 0..BANKS-1;
  Way: 0..TAG_WAYS-1;
  DataWay: 0..DATA_WAYS-1;
  FoundWay: 0..DATA_WAYS;
  Sector: enum {X, Y, Z};
  Count: 0..BANKS;

  CommandOp: enum {ReadLine, ReplaceRead, Invalidate};
  NoteKind: enum {Installed, Evicted, Invalidated};
  StageKind: enum {Empty, Request, Notice};

  Command: record
    valid: boolean;
    op: CommandOp;
    owner: Way;
  end;

  Note: record
    kind: NoteKind;
    owner: Way;
    first: boolean;
  end;

  SetState: record
    tag: array [Way] of record valid: boolean; sector: Sector; end;
    count: array [Way] of Count;
    lru: Way;
  end;

  Entry: record
    sector: Sector;
    bank: Bank;
    issued: boolean;
  end;

  Stage: record
    kind: StageKind;
    sector: Sector;
    bank: Bank;
    note: Note;
    readhit: boolean;
    hitok: boolean;
    missok: boolean;
  end;

  Slot: record
    way: Way;
    answered: array [Bank] of boolean;
  end;

  Pointer: record
    valid: boolean;
    owner: Way;
  end;

  BankState: record
    port: Command;
    queue: array [0..QUEUE_DEPTH-1] of Command;
    queuecount: 0..QUEUE_DEPTH;
    stage: Command;
    read: array [DataWay] of Pointer;
    pointer: array [DataWay] of Pointer;
    written: boolean;
    next: DataWay;
    credit: boolean;
    noteport: array [0..NOTE_BURST-1] of Note;
    noteportcount: 0..NOTE_BURST;
    reset: boolean;
    sweep: 0..SWEEP_CYCLES;
  end;

var
  -- Top
  topreset: boolean;
  stretch: 0..RESET_STRETCH;
  sweep: 0..SWEEP_CYCLES;
  ingress: array [0..INGRESS_DEPTH-1] of Entry;
  ingresscount: 0..INGRESS_DEPTH;
  parked: boolean;
  parkedmiss: boolean;
  t0: Stage;
  t1: Stage;
  t2: Stage;
  written: array [0..1] of boolean;
  macro: SetState;
  slot: array [0..SLOTS-1] of Slot;
  slotcount: 0..SLOTS;
  credits: array [Bank] of 0..QUEUE_DEPTH;
  notes: array [Bank] of record entry: array [0..NOTE_DEPTH-1] of Note; count: 0..NOTE_DEPTH; end;
  noteage: 0..NOTE_WAIT;
  notebank: Bank;

  bank: array [Bank] of BankState;

  -- Requester
  closed: boolean;
  stuck: 0..PATIENCE;

-- Set state as T2 sees it

function Hit(s: SetState; sector: Sector): FoundWay;
begin
  for w: Way do
    if s.tag[w].valid & s.tag[w].sector = sector then
      return w;
    endif;
  endfor;
  return TAG_WAYS;
end;

function Emptiest(s: SetState): Way;
begin
  if s.count[0] < s.count[1] then
    return 0;
  elsif s.count[1] < s.count[0] then
    return 1;
  endif;
  return s.lru;
end;

function Attribute(b: Bank; owner: Way): 0..SLOTS;
begin
  for i := 0 to SLOTS-1 do
    if i < slotcount then
      if slot[i].way = owner & !slot[i].answered[b] then
        return i;
      endif;
    endif;
  endfor;
  return SLOTS;
end;

procedure FreeSlot(n: 0..SLOTS-1);
begin
  for i := 1 to SLOTS-1 do
    if i > n then
      slot[i-1] := slot[i];
    endif;
  endfor;
  undefine slot[SLOTS-1];
  slotcount := slotcount - 1;
end;

function HitCondition(b: Bank; taken: array [Bank] of 0..1): boolean;
begin
  return credits[b] > taken[b];
end;

function MissCondition(taken: array [Bank] of 0..1; slottaken: 0..1): boolean;
begin
  return slotcount + slottaken < SLOTS & forall k: Bank do credits[k] > taken[k] endforall;
end;

procedure ClearStage(var s: Stage);
begin
  undefine s;
  s.kind := Empty;
end;

procedure ClearCommand(var c: Command);
begin
  undefine c;
  c.valid := false;
end;

function Quiescent(): boolean;
begin
  return !topreset & sweep = 0 & ingresscount = 0 & slotcount = 0
       & t0.kind = Empty & t1.kind = Empty & t2.kind = Empty
       & forall b: Bank do
           notes[b].count = 0 & credits[b] = QUEUE_DEPTH & !bank[b].reset & bank[b].sweep = 0
           & !bank[b].port.valid & bank[b].queuecount = 0 & !bank[b].stage.valid
           & !bank[b].credit & bank[b].noteportcount = 0
         endforall;
end;

function Held(w: Way): Count;
var n: Count;
begin
  n := 0;
  for b: Bank do
    for d: DataWay do
      if bank[b].pointer[d].valid & bank[b].pointer[d].owner = w then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

-- Reset values

procedure ResetTop();
begin
  undefine ingress;
  ingresscount := 0;
  parked := false;
  undefine parkedmiss;
  ClearStage(t0);
  ClearStage(t1);
  ClearStage(t2);
  for i := 0 to 1 do
    written[i] := false;
  endfor;
  undefine macro;
  for w: Way do
    macro.tag[w].valid := false;
    macro.count[w] := 0;
  endfor;
  macro.lru := 0;
  undefine slot;
  slotcount := 0;
  for b: Bank do
    credits[b] := QUEUE_DEPTH;
    undefine notes[b];
    notes[b].count := 0;
    ClearCommand(bank[b].port);
  endfor;
  noteage := 0;
  notebank := 0;
end;

procedure ResetBank(b: Bank);
begin
  alias k: bank[b] do
    undefine k.queue;
    k.queuecount := 0;
    ClearCommand(k.stage);
    undefine k.read;
    for d: DataWay do
      undefine k.pointer[d];
      k.pointer[d].valid := false;
    endfor;
    k.written := false;
    k.next := 0;
    k.credit := false;
    undefine k.noteport;
    k.noteportcount := 0;
  endalias;
end;

-- Bank B1: owner match on the back-pointers read in B0, then the write at
-- the end of the cycle. The macro returns the old word when the row is
-- written in the cycle of the read.

procedure PushNote(b: Bank; kind: NoteKind; owner: Way; first: boolean);
begin
  alias k: bank[b] do
    assert k.noteportcount < NOTE_BURST "note port overflow";
    k.noteport[k.noteportcount].kind := kind;
    k.noteport[k.noteportcount].owner := owner;
    k.noteport[k.noteportcount].first := first;
    k.noteportcount := k.noteportcount + 1;
  endalias;
end;

procedure BankB1(b: Bank; var progress: boolean);
var seen: array [DataWay] of Pointer;
    found: FoundWay;
    victim: DataWay;
begin
  alias k: bank[b] do
    if !k.stage.valid then
      k.written := false;
      return;
    endif;
    progress := true;

    -- The bypass hands over the previous B1 result, which is the current word
    if BACK_POINTER_BYPASS then
      seen := k.pointer;
    else
      seen := k.read;
      for d: DataWay do
        assert seen[d].valid = k.pointer[d].valid
             & (seen[d].valid -> seen[d].owner = k.pointer[d].owner) "B1 decides on a stale back-pointer word";
      endfor;
    endif;

    -- Invalidate part
    if k.stage.op != ReadLine then
      found := DATA_WAYS;
      for d: DataWay do
        if seen[d].valid & seen[d].owner = k.stage.owner then
          found := d;
        endif;
      endfor;
      if found != DATA_WAYS then
        undefine seen[found];
        seen[found].valid := false;
      endif;
      PushNote(b, Invalidated, k.stage.owner, false);
    endif;

    -- Allocate part
    if k.stage.op != Invalidate then
      found := DATA_WAYS;
      for d: DataWay do
        if seen[d].valid & seen[d].owner = k.stage.owner then
          found := d;
        endif;
      endfor;
      if found = DATA_WAYS then
        if !seen[0].valid then
          victim := 0;
        elsif !seen[1].valid then
          victim := 1;
        else
          victim := k.next;
          k.next := 1 - k.next;
          PushNote(b, Evicted, seen[victim].owner, false);
        endif;
        seen[victim].valid := true;
        seen[victim].owner := k.stage.owner;
        PushNote(b, Installed, k.stage.owner, k.stage.op = ReplaceRead);
      endif;
    endif;

    k.pointer := seen;
    k.written := true;
  endalias;
end;

-- Bank B0: the queue head, or the port straight into B0 when the queue is
-- empty. A command starts only with room for its notes at the top.

procedure BankB0(b: Bank; before: array [DataWay] of Pointer; arriving: 0..NOTE_BURST);
var room: boolean;
begin
  alias k: bank[b] do
    room := notes[b].count + arriving + k.noteportcount + NOTE_BURST <= NOTE_DEPTH;
    ClearCommand(k.stage);
    undefine k.read;
    k.credit := false;

    if room & k.queuecount > 0 then
      k.stage := k.queue[0];
      for i := 1 to QUEUE_DEPTH-1 do
        k.queue[i-1] := k.queue[i];
      endfor;
      undefine k.queue[QUEUE_DEPTH-1];
      k.queuecount := k.queuecount - 1;
      k.credit := true;
    elsif room & k.port.valid then
      k.stage := k.port;
      k.credit := true;
      ClearCommand(k.port);
    endif;

    if k.port.valid then
      assert k.queuecount < QUEUE_DEPTH "command queue overflow";
      k.queue[k.queuecount] := k.port;
      k.queuecount := k.queuecount + 1;
      ClearCommand(k.port);
    endif;

    if k.stage.valid & !BACK_POINTER_BYPASS then
      k.read := before;
    endif;
  endalias;
end;

-- T2: forwarding, replacement and commit of a request, or a note's update

procedure CommitRequest(view: SetState; var next: SetState; var wrote: boolean; var tagwrite: boolean; var progress: boolean);
var w: FoundWay;
    v: Way;
    ok: boolean;
    c: Command;
begin
  w := Hit(view, t2.sector);

  if SPLIT_COMMIT_CONDITIONS then
    ok := (w != TAG_WAYS) ? t2.hitok : t2.missok;
  else
    ok := t2.hitok;
  endif;

  -- Park: the request and every younger request go back to the ingress
  if !ok then
    parked := true;
    parkedmiss := w = TAG_WAYS;
    for i := 0 to INGRESS_DEPTH-1 do
      if i < ingresscount then
        ingress[i].issued := false;
      endif;
    endfor;
    if t1.kind = Request then
      ClearStage(t1);
    endif;
    if t0.kind = Request then
      ClearStage(t0);
    endif;
    return;
  endif;

  progress := true;
  wrote := true;
  undefine c;
  c.valid := true;

  if w != TAG_WAYS then
    assert credits[t2.bank] > 0 "command without a credit";
    credits[t2.bank] := credits[t2.bank] - 1;
    c.op := ReadLine;
    c.owner := w;
    bank[t2.bank].port := c;
    next.lru := 1 - w;
  else
    v := Emptiest(view);
    assert slotcount < SLOTS "sector miss without a free slot";
    slot[slotcount].way := v;
    for k: Bank do
      slot[slotcount].answered[k] := false;
    endfor;
    slotcount := slotcount + 1;

    for k: Bank do
      assert credits[k] > 0 "command without a credit";
      credits[k] := credits[k] - 1;
      c.op := (k = t2.bank) ? ReplaceRead : Invalidate;
      c.owner := v;
      bank[k].port := c;
    endfor;

    next.tag[v].valid := true;
    next.tag[v].sector := t2.sector;
    next.count[v] := 1;
    next.lru := 1 - v;
    tagwrite := true;
  endif;

  -- Retire the oldest ingress entry
  for i := 1 to INGRESS_DEPTH-1 do
    ingress[i-1] := ingress[i];
  endfor;
  undefine ingress[INGRESS_DEPTH-1];
  ingresscount := ingresscount - 1;
end;

procedure TakeNote(var next: SetState; var wrote: boolean; var progress: boolean);
var i: 0..SLOTS;
begin
  progress := true;
  i := Attribute(t2.bank, t2.note.owner);
  switch t2.note.kind
  case Installed:
    if i = SLOTS & !t2.note.first then
      assert next.count[t2.note.owner] < BANKS "line count overflow";
      next.count[t2.note.owner] := next.count[t2.note.owner] + 1;
      wrote := true;
    endif;
  case Evicted:
    if i = SLOTS then
      assert next.count[t2.note.owner] > 0 "line count underflow";
      next.count[t2.note.owner] := next.count[t2.note.owner] - 1;
      wrote := true;
    endif;
  case Invalidated:
    if i = SLOTS then
      error "invalidated note without a slot";
    endif;
    slot[i].answered[t2.bank] := true;
    if forall k: Bank do slot[i].answered[k] endforall then
      FreeSlot(i);
    endif;
  endswitch;
end;

-- T0: a note goes first once it has waited, or while a request is parked

function RequestReady(): boolean;
var n: 0..INGRESS_DEPTH;
begin
  n := INGRESS_DEPTH;
  for i := 0 to INGRESS_DEPTH-1 do
    if i < ingresscount & n = INGRESS_DEPTH then
      if !ingress[i].issued then
        n := i;
      endif;
    endif;
  endfor;
  if n = INGRESS_DEPTH then
    return false;
  endif;
  return !parked;
end;

function NoteReady(): boolean;
begin
  return exists b: Bank do notes[b].count > 0 endexists;
end;

procedure IssueT0();
var n: 0..INGRESS_DEPTH;
    b: Bank;
    z: array [Bank] of 0..1;
begin
  ClearStage(t0);

  -- A parked request leaves the ingress head when its resource is free
  for k: Bank do
    z[k] := 0;
  endfor;
  if parked then
    if parkedmiss then
      parked := !MissCondition(z, 0);
    else
      parked := !HitCondition(ingress[0].bank, z);
    endif;
  endif;

  if NoteReady() & (noteage = NOTE_WAIT | parked | !RequestReady()) then
    b := notebank;
    if notes[b].count = 0 then
      b := 1 - b;
    endif;
    notebank := 1 - b;
    t0.kind := Notice;
    t0.bank := b;
    t0.note := notes[b].entry[0];
    for i := 1 to NOTE_DEPTH-1 do
      notes[b].entry[i-1] := notes[b].entry[i];
    endfor;
    undefine notes[b].entry[NOTE_DEPTH-1];
    notes[b].count := notes[b].count - 1;
    noteage := 0;
    return;
  endif;

  if NoteReady() & noteage < NOTE_WAIT then
    noteage := noteage + 1;
  endif;

  if RequestReady() then
    n := INGRESS_DEPTH;
    for i := 0 to INGRESS_DEPTH-1 do
      if i < ingresscount & n = INGRESS_DEPTH then
        if !ingress[i].issued then
          n := i;
        endif;
      endif;
    endfor;
    ingress[n].issued := true;
    t0.kind := Request;
    t0.sector := ingress[n].sector;
    t0.bank := ingress[n].bank;
  endif;
end;

-- Offers 1 to 6 are X.0, X.1, Y.0, Y.1, Z.0 and Z.1. Lines Y.1 and Z.1
-- are left out, which keeps the state count within a few minutes.
function Offered(offer: 0..6): boolean;
begin
  return offer != 4 & offer != 6;
end;

startstate "reset"
begin
  topreset := false;
  stretch := 0;
  sweep := 0;
  ResetTop();
  for b: Bank do
    ResetBank(b);
    bank[b].reset := false;
    bank[b].sweep := 0;
  endfor;
  closed := false;
  stuck := 0;
end;

-- One clock edge. The requester offers a line or nothing, and rst_n may be low.

ruleset offer: 0..6; reset: boolean do
  rule "clock"
    Offered(offer) & !(closed & (offer != 0 | reset)) & !(reset & (topreset | sweep > 0))
  ==>
  var view: SetState;
      next: SetState;
      wrote: boolean;
      tagwrite: boolean;
      progress: boolean;
      sectorpick: Sector;
      taken: array [Bank] of 0..1;
      slottaken: 0..1;
      open: boolean;
      incoming: array [Bank] of record credit: boolean; count: 0..NOTE_BURST; entry: array [0..NOTE_BURST-1] of Note; end;
      before: array [DataWay] of Pointer;
  begin
    progress := false;
    wrote := false;
    tagwrite := false;
    open := !topreset & sweep = 0;

    -- Boundary flops seen by the top at this edge
    for b: Bank do
      incoming[b].credit := bank[b].credit;
      incoming[b].count := bank[b].noteportcount;
      undefine incoming[b].entry;
      for i := 0 to NOTE_BURST-1 do
        if i < bank[b].noteportcount then
          incoming[b].entry[i] := bank[b].noteport[i];
        endif;
      endfor;
    endfor;

    -- Banks
    for b: Bank do
      if bank[b].reset then
        ResetBank(b);
        ClearCommand(bank[b].port);
        bank[b].sweep := SWEEP_CYCLES;
      else
        undefine bank[b].noteport;
        bank[b].noteportcount := 0;
        if bank[b].sweep > 0 then
          bank[b].sweep := bank[b].sweep - 1;
        endif;
        before := bank[b].pointer;
        BankB1(b, progress);
        BankB0(b, before, incoming[b].count);
      endif;
    endfor;

    -- Top
    if topreset then
      ResetTop();
      sweep := SWEEP_CYCLES;
    else
      for b: Bank do
        if incoming[b].credit then
          assert credits[b] < QUEUE_DEPTH "credit beyond the queue depth";
          credits[b] := credits[b] + 1;
        endif;
        for i := 0 to NOTE_BURST-1 do
          if i < incoming[b].count then
            assert notes[b].count < NOTE_DEPTH "note queue overflow";
            notes[b].entry[notes[b].count] := incoming[b].entry[i];
            notes[b].count := notes[b].count + 1;
          endif;
        endfor;
      endfor;

      if sweep > 0 then
        sweep := sweep - 1;
      endif;

      -- T2 sees the word read in T0 with the results of the T2 cycles since
      -- then forwarded, which is the current word unless a write is missed
      if t2.kind != Empty then
        assert FORWARD_RESULTS = 2 | !written[1] "T2 works on stale set state";
      endif;
      view := macro;
      next := view;

      if t2.kind = Request then
        CommitRequest(view, next, wrote, tagwrite, progress);
      elsif t2.kind = Notice then
        TakeNote(next, wrote, progress);
      endif;

      -- Commit conditions of T1, net of what T2 takes in this cycle
      if t1.kind = Request then
        for b: Bank do
          taken[b] := 0;
        endfor;
        slottaken := 0;
        if SPLIT_COMMIT_CONDITIONS & t2.kind = Request then
          for b: Bank do
            taken[b] := 1;
          endfor;
          slottaken := 1;
        endif;
        if SPLIT_COMMIT_CONDITIONS then
          t1.hitok := HitCondition(t1.bank, taken);
          t1.missok := MissCondition(taken, slottaken);
        elsif t1.readhit then
          t1.hitok := HitCondition(t1.bank, taken);
        else
          t1.hitok := MissCondition(taken, slottaken);
        endif;
      endif;

      -- Pipeline advance and macro writes at the end of T2
      written[1] := written[0];
      written[0] := wrote;

      t2 := t1;
      if tagwrite then
        -- The single-port tag macros were written, so T0 read nothing and keeps its operation
        ClearStage(t1);
      else
        t1 := t0;
        if t1.kind = Request then
          t1.readhit := Hit(macro, t1.sector) != TAG_WAYS;
        endif;
      endif;
      if wrote then
        macro := next;
      endif;

      if tagwrite then
        if NoteReady() & noteage < NOTE_WAIT then
          noteage := noteage + 1;
        endif;
      elsif sweep = 0 then
        IssueT0();
      else
        ClearStage(t0);
      endif;

      -- Ingress
      if open & offer != 0 & ingresscount < INGRESS_DEPTH then
        switch (offer - 1) / 2
        case 0: sectorpick := X;
        case 1: sectorpick := Y;
        else sectorpick := Z;
        endswitch;
        ingress[ingresscount].sector := sectorpick;
        ingress[ingresscount].bank := (offer - 1) % 2;
        ingress[ingresscount].issued := false;
        ingresscount := ingresscount + 1;
      endif;
    endif;

    -- Reset registers: the top holds reset for RESET_STRETCH cycles after the
    -- last low sample, and each bank registers the top's reset once more
    for b: Bank do
      bank[b].reset := topreset;
    endfor;
    if reset then
      topreset := true;
      stretch := RESET_STRETCH;
    elsif stretch > 0 then
      topreset := true;
      stretch := stretch - 1;
    else
      topreset := false;
    endif;

    -- Drain watch
    if !closed | progress | Quiescent() | topreset | sweep > 0 then
      stuck := 0;
    else
      assert stuck < PATIENCE "no progress while draining";
      stuck := stuck + 1;
    endif;
  end;
endruleset;

rule "requester stops"
  !closed
==>
begin
  closed := true;
end;

rule "requester resumes"
  closed & Quiescent()
==>
begin
  closed := false;
end;

invariant "one back-pointer per owner in a bank"
  forall b: Bank do
    !(bank[b].pointer[0].valid & bank[b].pointer[1].valid & bank[b].pointer[0].owner = bank[b].pointer[1].owner)
  endforall;

invariant "counts match the back-pointers when idle"
  Quiescent() -> forall w: Way do macro.count[w] = Held(w) endforall;
