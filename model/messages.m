-- Commands, notes, fills and writebacks of one tag set and its lines in two banks

const
  -- Fixes to the plan, each false for the plan as first written
  WAIT_BEHIND_OWNER_OR_LINE: true;
  HOLD_BEHIND_DISCARDED_FILL: true;

  BANKS: 2;
  TAG_WAYS: 2;
  DATA_WAYS: 2;
  SLOTS: 2;
  QUEUE_DEPTH: 2;
  RETRY_DEPTH: 2;
  NOTE_DEPTH: 4;
  REQUESTS: 2;
  VALUES: 2;

type
  Bank: 0..BANKS-1;
  Way: 0..TAG_WAYS-1;
  DataWay: 0..DATA_WAYS-1;
  FoundWay: 0..DATA_WAYS;
  Sector: enum {X, Y, Z};
  Value: 0..VALUES-1;
  RequestIndex: scalarset(REQUESTS);
  Rank: 0..REQUESTS-1;
  Count: 0..BANKS;

  Operation: enum {Read, Write};
  CommandOp: enum {ReadLine, WriteLine, ReplaceRead, ReplaceWrite, Invalidate};
  NoteKind: enum {Miss, Installed, Evicted, Invalidated};
  Action: enum {Stall, Wait, Split, Execute};

  Request: record
    busy: boolean;
    operation: Operation;
    sector: Sector;
    bank: Bank;
    value: Value;
    rank: Rank;
  end;

  Command: record
    op: CommandOp;
    owner: Way;
    sector: Sector;
    hasold: boolean;
    oldsector: Sector;
    request: RequestIndex;
    value: Value;
    first: boolean;
  end;

  -- The sector of Installed, Evicted and Invalidated notes is the line's
  -- true address, which only the checks read.
  Note: record
    kind: NoteKind;
    owner: Way;
    dirty: boolean;
    first: boolean;
    hasline: boolean;
    sector: Sector;
  end;

  DataLine: record
    valid: boolean;
    owner: Way;
    dirty: boolean;
    pending: boolean;
    sector: Sector;
    value: Value;
  end;

  FillBuffer: record
    busy: boolean;
    sector: Sector;
    owner: Way;
    way: DataWay;
    discard: boolean;
    request: RequestIndex;
  end;

  WritebackBuffer: record
    busy: boolean;
    sector: Sector;
    value: Value;
    addressed: boolean;
    address: Sector;
  end;

  BankState: record
    queue: array [0..QUEUE_DEPTH-1] of Command;
    queuecount: 0..QUEUE_DEPTH;
    retry: array [0..RETRY_DEPTH-1] of Command;
    retrycount: 0..RETRY_DEPTH;
    line: array [DataWay] of DataLine;
    pointer: DataWay;
    fill: FillBuffer;
    writeback: WritebackBuffer;
    notes: array [0..NOTE_DEPTH-1] of Note;
    notecount: 0..NOTE_DEPTH;
  end;

  TagEntry: record
    valid: boolean;
    sector: Sector;
  end;

  Slot: record
    way: Way;
    hastag: boolean;
    sector: Sector;
    answered: array [Bank] of boolean;
  end;

  MissEntry: record
    busy: boolean;
    sector: Sector;
    afterwriteback: boolean;
  end;

  MemoryFill: record
    busy: boolean;
    sector: Sector;
    value: Value;
  end;

var
  request: array [RequestIndex] of Request;

  tag: array [Way] of TagEntry;
  count: array [Way] of Count;
  lru: Way;
  slot: array [0..SLOTS-1] of Slot;
  slotcount: 0..SLOTS;

  bank: array [Bank] of BankState;
  closed: boolean;

  miss: array [Bank] of MissEntry;
  memoryfill: array [Bank] of MemoryFill;
  memory: array [Sector] of array [Bank] of Value;

-- Requester

-- Line X.0 is never asked for, and only X.1 and Y.1 are written. This
-- keeps bank 0 clean and the state count within a few minutes.
function Requested(operation: Operation; s: Sector; b: Bank): boolean;
begin
  if s = X & b = 0 then
    return false;
  endif;
  return operation = Read | (b = 1 & s != Z);
end;

function Busy(): 0..REQUESTS;
var n: 0..REQUESTS;
begin
  n := 0;
  for r: RequestIndex do
    if request[r].busy then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure Respond(r: RequestIndex; b: Bank; sector: Sector; value: Value; isread: boolean);
begin
  assert request[r].busy "response to an idle request";
  assert request[r].bank = b & request[r].sector = sector "response for another line";
  assert isread = (request[r].operation = Read) "response of the wrong kind";

  -- Same line in acceptance order
  for q: RequestIndex do
    if q != r & request[q].busy then
      if request[q].sector = sector & request[q].bank = b then
        assert request[q].rank > request[r].rank "same-line responses out of order";
      endif;
    endif;
  endfor;

  if isread then
    assert value = request[r].value "read returned a stale or foreign value";
  endif;

  for q: RequestIndex do
    if request[q].busy & request[q].rank > request[r].rank then
      request[q].rank := request[q].rank - 1;
    endif;
  endfor;
  undefine request[r];
  request[r].busy := false;
end;

-- Commands in a bank

function IsAllocating(c: Command): boolean;
begin
  return c.op != Invalidate;
end;

function IsRead(c: Command): boolean;
begin
  return c.op = ReadLine | c.op = ReplaceRead;
end;

function HasOld(c: Command): boolean;
begin
  return c.op = ReplaceRead | c.op = ReplaceWrite | c.op = Invalidate;
end;

-- Without the fix, an invalidate carries no line address, so only the
-- allocated line counts.
function NamesLine(c: Command; s: Sector): boolean;
begin
  if IsAllocating(c) & c.sector = s then
    return true;
  endif;
  return WAIT_BEHIND_OWNER_OR_LINE & HasOld(c) & c.hasold & c.oldsector = s;
end;

function MustFollow(c: Command; e: Command): boolean;
begin
  if WAIT_BEHIND_OWNER_OR_LINE then
    if e.owner = c.owner then
      return true;
    endif;
    if IsAllocating(e) & NamesLine(c, e.sector) then
      return true;
    endif;
    return HasOld(e) & e.hasold & NamesLine(c, e.oldsector);
  endif;

  if IsAllocating(c) & IsAllocating(e) & c.sector = e.sector then
    return true;
  endif;
  return HasOld(c) & e.owner = c.owner;
end;

function OrderBlocked(s: BankState; c: Command; older: 0..RETRY_DEPTH): boolean;
begin
  for i := 0 to RETRY_DEPTH-1 do
    if i < older then
      if MustFollow(c, s.retry[i]) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function DiscardHold(s: BankState; c: Command): boolean;
begin
  return HOLD_BEHIND_DISCARDED_FILL & s.fill.busy & s.fill.discard & NamesLine(c, s.fill.sector);
end;

function Find(s: BankState; owner: Way): FoundWay;
begin
  for d: DataWay do
    if s.line[d].valid & s.line[d].owner = owner then
      return d;
    endif;
  endfor;
  return DATA_WAYS;
end;

-- An invalid way first, else the round-robin pointer, never a way reserved by a pending fill
function Victim(s: BankState): FoundWay;
begin
  for d: DataWay do
    if !s.line[d].valid then
      return d;
    endif;
  endfor;
  if !s.line[s.pointer].pending then
    return s.pointer;
  endif;
  if !s.line[1 - s.pointer].pending then
    return 1 - s.pointer;
  endif;
  return DATA_WAYS;
end;

function InvalidateBlocked(s: BankState; c: Command): boolean;
var d: FoundWay;
begin
  d := Find(s, c.owner);
  if d = DATA_WAYS then
    return false;
  endif;
  return !s.line[d].pending & s.line[d].dirty & s.writeback.busy;
end;

function AllocateBlocked(s: BankState; c: Command): boolean;
var d: FoundWay;
    v: FoundWay;
begin
  d := Find(s, c.owner);
  if d != DATA_WAYS then
    return s.line[d].pending;
  endif;

  if IsRead(c) & s.fill.busy then
    return true;
  endif;

  v := Victim(s);
  if v = DATA_WAYS then
    return true;
  endif;
  return s.line[v].valid & s.line[v].dirty & s.writeback.busy;
end;

function NotesNeeded(c: Command): 0..NOTE_DEPTH;
begin
  switch c.op
    case ReadLine:     return 3;
    case WriteLine:    return 2;
    case ReplaceRead:  return 4;
    case ReplaceWrite: return 3;
    case Invalidate:   return 1;
  endswitch;
end;

procedure PushNote(var s: BankState; kind: NoteKind; owner: Way; dirty: boolean; first: boolean; hasline: boolean; sector: Sector);
begin
  assert s.notecount < NOTE_DEPTH "note queue overflow";
  s.notes[s.notecount].kind := kind;
  s.notes[s.notecount].owner := owner;
  s.notes[s.notecount].dirty := dirty;
  s.notes[s.notecount].first := first;
  s.notes[s.notecount].hasline := hasline;
  if hasline then
    s.notes[s.notecount].sector := sector;
  endif;
  s.notecount := s.notecount + 1;
end;

procedure ClearLine(var s: BankState; d: DataWay);
begin
  undefine s.line[d];
  s.line[d].valid := false;
end;

procedure MoveToWriteback(var s: BankState; d: DataWay);
begin
  assert !s.writeback.busy "writeback buffer taken twice";
  s.writeback.busy := true;
  s.writeback.sector := s.line[d].sector;
  s.writeback.value := s.line[d].value;
  s.writeback.addressed := false;
end;

-- Rule 3: a line still waiting for its fill is dropped, and the fill goes
-- to its reader but not into the array.
procedure ApplyInvalidate(var s: BankState; c: Command);
var d: FoundWay;
begin
  d := Find(s, c.owner);
  if d = DATA_WAYS then
    PushNote(s, Invalidated, c.owner, false, false, false, X);
  elsif s.line[d].pending then
    assert s.fill.busy & s.fill.way = d & s.fill.owner = c.owner "pending line without its fill buffer";
    s.fill.discard := true;
    PushNote(s, Invalidated, c.owner, false, false, true, s.line[d].sector);
    ClearLine(s, d);
  else
    if s.line[d].dirty then
      MoveToWriteback(s, d);
    endif;
    PushNote(s, Invalidated, c.owner, s.line[d].dirty, false, true, s.line[d].sector);
    ClearLine(s, d);
  endif;
end;

procedure ApplyAllocate(b: Bank; c: Command);
var d: FoundWay;
    v: FoundWay;
begin
  alias s: bank[b] do
    d := Find(s, c.owner);

    -- Hit
    if d != DATA_WAYS then
      assert !s.line[d].pending "hit on a line that waits for its fill";
      if IsRead(c) then
        Respond(c.request, b, s.line[d].sector, s.line[d].value, true);
      else
        assert s.line[d].sector = c.sector "write into a line of another sector";
        s.line[d].value := c.value;
        s.line[d].dirty := true;
        Respond(c.request, b, c.sector, c.value, false);
      endif;
      return;
    endif;

    -- Line miss
    v := Victim(s);
    assert v != DATA_WAYS "allocation without a victim";
    if s.line[v].valid then
      if s.line[v].dirty then
        MoveToWriteback(s, v);
      endif;
      PushNote(s, Evicted, s.line[v].owner, s.line[v].dirty, false, true, s.line[v].sector);
      if v = s.pointer then
        s.pointer := 1 - s.pointer;
      endif;
    endif;

    s.line[v].valid := true;
    s.line[v].owner := c.owner;
    s.line[v].sector := c.sector;
    s.line[v].dirty := !IsRead(c);
    s.line[v].pending := IsRead(c);
    if IsRead(c) then
      undefine s.line[v].value;
    else
      s.line[v].value := c.value;
    endif;
    PushNote(s, Installed, c.owner, false, c.first, true, c.sector);

    if IsRead(c) then
      assert !s.fill.busy "fill buffer taken twice";
      s.fill.busy := true;
      s.fill.sector := c.sector;
      s.fill.owner := c.owner;
      s.fill.way := v;
      s.fill.discard := false;
      s.fill.request := c.request;
      PushNote(s, Miss, c.owner, false, false, true, c.sector);
    else
      Respond(c.request, b, c.sector, c.value, false);
    endif;
  endalias;
end;

-- The remainder of a replace acts as a read or write with a first-line note
function Remainder(c: Command): Command;
var r: Command;
begin
  r := c;
  if c.op = ReplaceRead then
    r.op := ReadLine;
  else
    r.op := WriteLine;
  endif;
  r.first := true;
  undefine r.oldsector;
  r.hasold := false;
  return r;
end;

function Decide(s: BankState; c: Command; older: 0..RETRY_DEPTH): Action;
var after: BankState;
begin
  if OrderBlocked(s, c, older) | DiscardHold(s, c) then
    return Wait;
  endif;

  if c.op = Invalidate then
    if InvalidateBlocked(s, c) then
      return Wait;
    endif;
  elsif c.op = ReadLine | c.op = WriteLine then
    if AllocateBlocked(s, c) then
      return Wait;
    endif;
  else
    if InvalidateBlocked(s, c) then
      return Wait;
    endif;
  endif;

  if NOTE_DEPTH - s.notecount < NotesNeeded(c) then
    return Stall;
  endif;

  if c.op = ReplaceRead | c.op = ReplaceWrite then
    after := s;
    ApplyInvalidate(after, c);
    if AllocateBlocked(after, Remainder(c)) then
      return Split;
    endif;
  endif;
  return Execute;
end;

procedure Perform(b: Bank; c: Command);
begin
  if c.op = Invalidate then
    ApplyInvalidate(bank[b], c);
  elsif c.op = ReadLine | c.op = WriteLine then
    ApplyAllocate(b, c);
  else
    ApplyInvalidate(bank[b], c);
    ApplyAllocate(b, Remainder(c));
  endif;
end;

procedure PopQueue(b: Bank);
begin
  for i := 1 to QUEUE_DEPTH-1 do
    bank[b].queue[i-1] := bank[b].queue[i];
  endfor;
  undefine bank[b].queue[QUEUE_DEPTH-1];
  bank[b].queuecount := bank[b].queuecount - 1;
end;

procedure RemoveRetry(b: Bank; n: 0..RETRY_DEPTH-1);
begin
  for i := 1 to RETRY_DEPTH-1 do
    if i > n then
      bank[b].retry[i-1] := bank[b].retry[i];
    endif;
  endfor;
  undefine bank[b].retry[RETRY_DEPTH-1];
  bank[b].retrycount := bank[b].retrycount - 1;
end;

procedure PushRetry(b: Bank; c: Command);
begin
  assert bank[b].retrycount < RETRY_DEPTH "retry queue overflow";
  bank[b].retry[bank[b].retrycount] := c;
  bank[b].retrycount := bank[b].retrycount + 1;
end;

-- Tag pipeline

procedure SendCommand(b: Bank; c: Command);
begin
  assert bank[b].queuecount < QUEUE_DEPTH "command without a credit";
  bank[b].queue[bank[b].queuecount] := c;
  bank[b].queuecount := bank[b].queuecount + 1;
end;

function HitWay(s: Sector): FoundWay;
begin
  for w: Way do
    if tag[w].valid & tag[w].sector = s then
      return w;
    endif;
  endfor;
  return TAG_WAYS;
end;

function Emptiest(): Way;
begin
  if count[0] < count[1] then
    return 0;
  elsif count[1] < count[0] then
    return 1;
  endif;
  return lru;
end;

function CanCommit(s: Sector; b: Bank): boolean;
begin
  if HitWay(s) != TAG_WAYS then
    return bank[b].queuecount < QUEUE_DEPTH;
  endif;
  if slotcount = SLOTS then
    return false;
  endif;
  return forall b: Bank do bank[b].queuecount < QUEUE_DEPTH endforall;
end;

-- Notes at the top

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

procedure AddressWriteback(b: Bank; address: Sector);
begin
  assert bank[b].writeback.busy & !bank[b].writeback.addressed "dirty note without writeback data";
  assert bank[b].writeback.sector = address "writeback sent to a wrong address";
  bank[b].writeback.addressed := true;
  bank[b].writeback.address := address;
end;

function NotesWaiting(): boolean;
begin
  return exists b: Bank do bank[b].notecount > 0 endexists;
end;

function Quiescent(): boolean;
begin
  return Busy() = 0 & slotcount = 0
       & forall b: Bank do
           bank[b].queuecount = 0 & bank[b].retrycount = 0 & bank[b].notecount = 0
           & !bank[b].fill.busy & !bank[b].writeback.busy & !miss[b].busy & !memoryfill[b].busy
         endforall;
end;

function Held(w: Way): Count;
var n: Count;
begin
  n := 0;
  for b: Bank do
    if Find(bank[b], w) != DATA_WAYS then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

startstate "reset"
begin
  closed := false;
  undefine request;
  for r: RequestIndex do
    request[r].busy := false;
  endfor;

  undefine tag;
  for w: Way do
    tag[w].valid := false;
    count[w] := 0;
  endfor;
  lru := 0;
  undefine slot;
  slotcount := 0;

  undefine bank;
  for b: Bank do
    bank[b].queuecount := 0;
    bank[b].retrycount := 0;
    bank[b].notecount := 0;
    for d: DataWay do
      bank[b].line[d].valid := false;
    endfor;
    bank[b].pointer := 0;
    bank[b].fill.busy := false;
    bank[b].writeback.busy := false;
    undefine miss[b];
    miss[b].busy := false;
    undefine memoryfill[b];
    memoryfill[b].busy := false;
  endfor;

  for s: Sector do
    for b: Bank do
      memory[s][b] := 0;
    endfor;
  endfor;
end;

-- Every value is kept relative to the line's latest write, which is 0. A
-- new write ages every older copy of its line by one.
procedure Age(s: Sector; b: Bank);
begin
  for r: RequestIndex do
    if request[r].busy & request[r].sector = s & request[r].bank = b then
      request[r].value := (request[r].value + 1) % VALUES;
    endif;
  endfor;

  alias k: bank[b] do
    for i := 0 to QUEUE_DEPTH-1 do
      if i < k.queuecount then
        if (k.queue[i].op = WriteLine | k.queue[i].op = ReplaceWrite) & k.queue[i].sector = s then
          k.queue[i].value := (k.queue[i].value + 1) % VALUES;
        endif;
      endif;
    endfor;
    for i := 0 to RETRY_DEPTH-1 do
      if i < k.retrycount then
        if (k.retry[i].op = WriteLine | k.retry[i].op = ReplaceWrite) & k.retry[i].sector = s then
          k.retry[i].value := (k.retry[i].value + 1) % VALUES;
        endif;
      endif;
    endfor;
    for d: DataWay do
      if k.line[d].valid & !k.line[d].pending & k.line[d].sector = s then
        k.line[d].value := (k.line[d].value + 1) % VALUES;
      endif;
    endfor;
    if k.writeback.busy & k.writeback.sector = s then
      k.writeback.value := (k.writeback.value + 1) % VALUES;
    endif;
  endalias;

  if memoryfill[b].busy & memoryfill[b].sector = s then
    memoryfill[b].value := (memoryfill[b].value + 1) % VALUES;
  endif;
  memory[s][b] := (memory[s][b] + 1) % VALUES;
end;

-- Requester and tag pipeline

-- A request is accepted and committed in one step. The ingress queue is in
-- order, so acceptance order and commit order are the same.
ruleset operation: Operation; s: Sector; b: Bank; r: RequestIndex do
  rule "request"
    !closed & !request[r].busy & Requested(operation, s, b) & CanCommit(s, b)
  ==>
  var w: FoundWay;
      v: Way;
      c: Command;
      i: Command;
  begin
    if operation = Write then
      Age(s, b);
    endif;
    request[r].rank := Busy();
    request[r].busy := true;
    request[r].operation := operation;
    request[r].sector := s;
    request[r].bank := b;
    request[r].value := 0;

    undefine c;
    c.request := r;
    c.sector := s;
    c.first := false;
    c.hasold := false;
    if operation = Write then
      c.value := 0;
    endif;

    -- Sector hit
    w := HitWay(s);
    if w != TAG_WAYS then
      c.owner := w;
      c.op := (operation = Read) ? ReadLine : WriteLine;
      SendCommand(b, c);
      lru := 1 - w;
      return;
    endif;

    -- Sector miss: the old tag goes to a slot, the way's count starts at 1
    v := Emptiest();
    c.owner := v;
    c.op := (operation = Read) ? ReplaceRead : ReplaceWrite;
    c.hasold := tag[v].valid;
    if tag[v].valid then
      c.oldsector := tag[v].sector;
    endif;

    undefine i;
    i.op := Invalidate;
    i.owner := v;
    i.first := false;
    i.hasold := c.hasold;
    if c.hasold then
      i.oldsector := c.oldsector;
    endif;

    for k: Bank do
      if k = b then
        SendCommand(k, c);
      else
        SendCommand(k, i);
      endif;
    endfor;

    slot[slotcount].way := v;
    slot[slotcount].hastag := tag[v].valid;
    if tag[v].valid then
      slot[slotcount].sector := tag[v].sector;
    endif;
    for k: Bank do
      slot[slotcount].answered[k] := false;
    endfor;
    slotcount := slotcount + 1;

    tag[v].valid := true;
    tag[v].sector := s;
    count[v] := 1;
    lru := 1 - v;
  end;
endruleset;

-- Notes, in order per bank; rule 1 attributes them to an old sector.
-- Taking a note commutes with every bank and memory step, so those steps
-- wait while a note waits, and only requests interleave with notes.

ruleset b: Bank do
  rule "take note"
    bank[b].notecount > 0
  ==>
  var n: Note;
      i: 0..SLOTS;
      address: Sector;
  begin
    n := bank[b].notes[0];
    for k := 1 to NOTE_DEPTH-1 do
      bank[b].notes[k-1] := bank[b].notes[k];
    endfor;
    undefine bank[b].notes[NOTE_DEPTH-1];
    bank[b].notecount := bank[b].notecount - 1;

    i := Attribute(b, n.owner);
    if n.kind != Miss & n.hasline then
      if i != SLOTS then
        assert slot[i].hastag & slot[i].sector = n.sector "note attributed to a wrong old sector";
      else
        assert tag[n.owner].valid & tag[n.owner].sector = n.sector "note attributed to a wrong resident sector";
      endif;
    endif;

    switch n.kind
    case Miss:
      if miss[b].busy then
        error "miss note while a miss is queued";
      endif;
      miss[b].busy := true;
      miss[b].sector := n.sector;
      miss[b].afterwriteback := bank[b].writeback.busy & bank[b].writeback.addressed & bank[b].writeback.address = n.sector;

    case Installed:
      if i = SLOTS & !n.first then
        assert count[n.owner] < BANKS "line count overflow";
        count[n.owner] := count[n.owner] + 1;
      endif;

    case Evicted:
      if i != SLOTS then
        address := slot[i].sector;
      else
        assert count[n.owner] > 0 "line count underflow";
        count[n.owner] := count[n.owner] - 1;
        address := tag[n.owner].sector;
      endif;
      if n.dirty then
        AddressWriteback(b, address);
      endif;

    case Invalidated:
      if i = SLOTS then
        error "invalidated note without a slot";
      endif;
      if n.dirty then
        assert slot[i].hastag "dirty line of an empty way";
        AddressWriteback(b, slot[i].sector);
      endif;
      slot[i].answered[b] := true;
      if forall k: Bank do slot[i].answered[k] endforall then
        FreeSlot(i);
      endif;
    endswitch;
  end;
endruleset;

-- Bank: the command queue head, and waiting commands in the retry queue

ruleset b: Bank do
  rule "bank takes command"
    !NotesWaiting() & bank[b].queuecount > 0
    & Decide(bank[b], bank[b].queue[0], bank[b].retrycount) != Stall
    & (Decide(bank[b], bank[b].queue[0], bank[b].retrycount) = Execute | bank[b].retrycount < RETRY_DEPTH)
  ==>
  var c: Command;
  begin
    c := bank[b].queue[0];
    switch Decide(bank[b], c, bank[b].retrycount)
    case Execute:
      Perform(b, c);
    case Wait:
      PushRetry(b, c);
    case Split:
      ApplyInvalidate(bank[b], c);
      PushRetry(b, Remainder(c));
    endswitch;
    PopQueue(b);
  end;

  ruleset n: 0..RETRY_DEPTH-1 do
    rule "bank retries command"
      !NotesWaiting() & n < bank[b].retrycount
      & (Decide(bank[b], bank[b].retry[n], n) = Execute | Decide(bank[b], bank[b].retry[n], n) = Split)
    ==>
    var c: Command;
    begin
      c := bank[b].retry[n];
      if Decide(bank[b], c, n) = Execute then
        Perform(b, c);
        RemoveRetry(b, n);
      else
        ApplyInvalidate(bank[b], c);
        bank[b].retry[n] := Remainder(c);
      endif;
    end;
  endruleset;
endruleset;

-- Memory side and controller

ruleset b: Bank do
  rule "writeback accepted"
    !NotesWaiting() & bank[b].writeback.busy & bank[b].writeback.addressed
  ==>
  begin
    memory[bank[b].writeback.address][b] := bank[b].writeback.value;
    if miss[b].busy & miss[b].sector = bank[b].writeback.address then
      miss[b].afterwriteback := false;
    endif;
    undefine bank[b].writeback;
    bank[b].writeback.busy := false;
  end;

  -- Rule 2: a miss leaves only after earlier writebacks of its line
  rule "miss accepted"
    !NotesWaiting() & miss[b].busy & !miss[b].afterwriteback
  ==>
  begin
    assert !memoryfill[b].busy "second miss on one fill buffer";
    memoryfill[b].busy := true;
    memoryfill[b].sector := miss[b].sector;
    memoryfill[b].value := memory[miss[b].sector][b];
    undefine miss[b];
    miss[b].busy := false;
  end;

  rule "fill returned"
    !NotesWaiting() & memoryfill[b].busy
  ==>
  var d: DataWay;
  begin
    alias f: bank[b].fill do
      if !f.busy then
        error "fill without a fill buffer";
      endif;
      assert f.sector = memoryfill[b].sector "fill for another line";

      if !f.discard then
        d := f.way;
        assert bank[b].line[d].valid & bank[b].line[d].pending & bank[b].line[d].owner = f.owner "fill lost its line";
        bank[b].line[d].pending := false;
        bank[b].line[d].value := memoryfill[b].value;
      endif;
      Respond(f.request, b, f.sector, memoryfill[b].value, true);
      undefine f;
      f.busy := false;
    endalias;
    undefine memoryfill[b];
    memoryfill[b].busy := false;
  end;
endruleset;

-- Checks

invariant "one line per owner in a bank"
  forall b: Bank do
    !(bank[b].line[0].valid & bank[b].line[1].valid & bank[b].line[0].owner = bank[b].line[1].owner)
  endforall;

invariant "counts match the back-pointers when idle"
  Quiescent() -> forall w: Way do count[w] = Held(w) endforall;

invariant "lines belong to resident sectors when idle"
  Quiescent() ->
    forall b: Bank do forall d: DataWay do
      bank[b].line[d].valid -> (tag[bank[b].line[d].owner].valid & tag[bank[b].line[d].owner].sector = bank[b].line[d].sector)
    endforall endforall;

invariant "cached lines hold the latest value when idle"
  Quiescent() ->
    forall b: Bank do forall d: DataWay do
      bank[b].line[d].valid -> bank[b].line[d].value = 0
    endforall endforall;

invariant "memory holds the latest value of every line not cached when idle"
  Quiescent() ->
    forall s: Sector do forall b: Bank do
      (forall d: DataWay do !(bank[b].line[d].valid & bank[b].line[d].sector = s) endforall)
        -> memory[s][b] = 0
    endforall endforall;

-- Once the requester stops, every state must drain, so a state with no
-- rule left to fire is a deadlock.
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
