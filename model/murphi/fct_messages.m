-- ============================================================================
-- fct_messages.m
-- Messages between the top and two subtables
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Constants
-- ----------------------------------------------------------------------------

const
  SUBTABLES   : 2;
  SLOTS       : 2;
  FLOWS       : 3;
  KEYS        : 5;
  WINDOW      : 2;
  WIRE        : 4;
  COUNT_TOP   : 2;

  -- keys 3 and 4 are flows that send no descriptor
  BACKGROUND  : 3;
  OTHER_TAG   : 3;

  -- threshold before and after the register write
  LOW_THRESHOLD  : 1;
  HIGH_THRESHOLD : 2;

  -- protocol rules, 1 as designed
  -- a partition reports a status only after the previous command
  HOLD_STATUS   : 1;
  -- every partition answers every descriptor on rec_, commanded or not
  ANSWER_ALL    : 1;
  -- lk_wake goes ahead of every configuration write
  WAKE_AHEAD    : 1;

  -- register writes per run
  WRITES        : 1;

  -- lookups per run whose record read is uncorrectable
  UNCORRECTABLE : 0;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Sub       : 0..SUBTABLES-1;
  Slot      : 0..SLOTS-1;
  Flow      : 0..FLOWS-1;
  Key       : 0..KEYS-1;
  Tag       : 0..4;
  Count     : 0..COUNT_TOP;
  Load      : 0..SLOTS;
  Seq       : 0..WINDOW-1;
  Depth     : 0..WINDOW;
  WireDepth : 0..WIRE;
  Threshold : LOW_THRESHOLD..HIGH_THRESHOLD;
  Fault     : 0..SUBTABLES;
  Command   : enum { NONE, LOOKUP, INSERT };
  Kind      : enum { VICTIM, COLLISION, CROSSING };
  LkKind    : enum { WAKE, LK, CFG };

  RecordWord : record
    key   : Key;
    count : Count;
  end;

  TableSlot : record
    valid : boolean;
    word  : RecordWord;
  end;

  Bucket : record
    slot    : array [Slot] of TableSlot;
    pointer : Slot;
  end;

  Export : record
    kind  : Kind;
    sub   : Sub;
    key   : Key;
    count : Count;
  end;

  -- lookup wire: lk_wake, lk_valid and cfg_we
  LookupMsg : record
    kind      : LkKind;
    seq       : Seq;
    flow      : Flow;
    uncorr    : boolean;
    threshold : Threshold;
  end;

  StatusMsg : record
    seq  : Seq;
    hit  : boolean;
    load : Load;
  end;

  CommandMsg : record
    seq     : Seq;
    command : Command;
  end;

  -- rec_valid with the first and second record, and rec_match
  RecordMsg : record
    seq   : Seq;
    match : boolean;
    first : Export;
    cross : Export;
  end;

  LookupWire : record
    size : WireDepth;
    item : array [0..WIRE-1] of LookupMsg;
  end;

  StatusWire : record
    size : Depth;
    item : array [Seq] of StatusMsg;
  end;

  CommandWire : record
    size : Depth;
    item : array [Seq] of CommandMsg;
  end;

  RecordWire : record
    size : Depth;
    item : array [Seq] of RecordMsg;
  end;

  -- top, one entry per descriptor in flight
  TopPhase : enum { FREE, LOOKING, COMMANDED };

  Expected : record
    first      : Export;
    writes     : array [Sub] of boolean;
    old        : array [Sub] of Count;
    new        : array [Sub] of Count;
    flow       : Flow;
    threshold  : Threshold;
    either     : boolean;
  end;

  TopEntry : record
    phase  : TopPhase;
    status : array [Sub] of StatusMsg;
    answer : array [Sub] of RecordMsg;
    expect : Expected;
  end;

  -- partition, one entry per descriptor in flight
  PartPhase : enum { IDLE, LOOKED, REPORTED, DONE };

  PartEntry : record
    phase  : PartPhase;
    flow   : Flow;
    uncorr : boolean;
    slot   : Slot;
    evict  : boolean;
    silent : boolean;
    answer : RecordMsg;
  end;

  Partition : record
    bucket     : Bucket;
    threshold  : Threshold;
    wake       : boolean;
    entry      : array [Seq] of PartEntry;
    nextLookup : Seq;
    nextStatus : Seq;
    nextRecord : Seq;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  top         : array [Seq] of TopEntry;
  head        : Seq;
  inFlight    : Depth;
  threshold   : Threshold;
  configs     : 0..SUBTABLES;
  writesLeft  : 0..WRITES;
  faultsLeft  : 0..UNCORRECTABLE;
  part        : array [Sub] of Partition;
  toLookup    : array [Sub] of LookupWire;
  toStatus    : array [Sub] of StatusWire;
  toCommand   : array [Sub] of CommandWire;
  toRecord    : array [Sub] of RecordWire;
  fingerprint : array [Sub] of array [Flow] of Tag;
  reference   : array [Sub] of Bucket;

-- ----------------------------------------------------------------------------
-- Fingerprints and counters
-- ----------------------------------------------------------------------------

-- With one bucket per subtable a tag stands for bucket and fingerprint
-- together, so it is set per subtable by the start state.
function TagOf(sub: Sub; key: Key): Tag;
begin
  if key >= BACKGROUND then
    return OTHER_TAG + key - BACKGROUND;
  endif;
  return fingerprint[sub][key];
end;

function Increment(count: Count): Count;
begin
  if count = COUNT_TOP then
    return COUNT_TOP;
  endif;
  return count + 1;
end;

function Crosses(old: Count; new: Count; t: Threshold): boolean;
begin
  return old < t & new >= t;
end;

procedure MakeExport(var export: Export; kind: Kind; sub: Sub; key: Key; count: Count);
begin
  export.kind := kind;
  export.sub := sub;
  export.key := key;
  export.count := count;
end;

-- ----------------------------------------------------------------------------
-- Reference table, one descriptor at a time
-- ----------------------------------------------------------------------------

procedure ReferenceStep(flow: Flow; fault: Fault; var e: Expected);
var
  hit     : array [Sub] of boolean;
  hitSlot : array [Sub] of Slot;
  load    : array [Sub] of Load;
  matched : boolean;
  target  : Sub;
  slot    : Slot;
  free    : 0..SLOTS;
begin
  undefine e;
  e.flow := flow;
  e.threshold := threshold;
  e.either := false;
  matched := false;
  for s: Sub do
    e.writes[s] := false;
  endfor;

  -- fingerprint compare and load
  for s: Sub do
    hit[s] := false;
    load[s] := 0;
    for i: Slot do
      if reference[s].slot[i].valid then
        load[s] := load[s] + 1;
        if TagOf(s, reference[s].slot[i].word.key) = TagOf(s, flow) then
          hit[s] := true;
          hitSlot[s] := i;
        endif;
      endif;
    endfor;
  endfor;

  -- lookup: a hit updates, an uncorrectable word is rewritten as new
  if exists s: Sub do hit[s] end then
    for s: Sub do
      if hit[s] then
        slot := hitSlot[s];
        if fault = s then
          matched := true;
          e.writes[s] := true;
          e.old[s] := 0;
          e.new[s] := 1;
        elsif reference[s].slot[slot].word.key = flow then
          matched := true;
          e.writes[s] := true;
          e.old[s] := reference[s].slot[slot].word.count;
          e.new[s] := Increment(e.old[s]);
        endif;
        if e.writes[s] then
          reference[s].slot[slot].word.key := flow;
          reference[s].slot[slot].word.count := e.new[s];
        endif;
      endif;
    endfor;
    if !matched then
      if hit[0] then target := 0; else target := 1; endif;
      MakeExport(e.first, COLLISION, target, flow, 1);
    endif;
    return;
  endif;

  -- insert, least loaded, ties to the lower subtable
  if load[0] <= load[1] then target := 0; else target := 1; endif;
  free := SLOTS;
  for i := SLOTS - 1 to 0 by -1 do
    if !reference[target].slot[i].valid then
      free := i;
    endif;
  endfor;
  if free < SLOTS then
    slot := free;
  else
    slot := reference[target].pointer;
    MakeExport(e.first, VICTIM, target, reference[target].slot[slot].word.key,
               reference[target].slot[slot].word.count);
    reference[target].pointer := (slot + 1) % SLOTS;
  endif;
  e.writes[target] := true;
  e.old[target] := 0;
  e.new[target] := 1;
  reference[target].slot[slot].valid := true;
  reference[target].slot[slot].word.key := flow;
  reference[target].slot[slot].word.count := 1;
end;

-- ----------------------------------------------------------------------------
-- Wires, in order
-- ----------------------------------------------------------------------------

procedure SendLookup(s: Sub; msg: LookupMsg);
begin
  assert toLookup[s].size < WIRE "lookup wire overflow";
  toLookup[s].item[toLookup[s].size] := msg;
  toLookup[s].size := toLookup[s].size + 1;
end;

procedure PopLookup(var q: LookupWire);
begin
  for i := 0 to WIRE - 2 do
    q.item[i] := q.item[i + 1];
  endfor;
  undefine q.item[WIRE - 1];
  q.size := q.size - 1;
end;

procedure PopStatus(var q: StatusWire);
begin
  for i := 0 to WINDOW - 2 do
    q.item[i] := q.item[i + 1];
  endfor;
  undefine q.item[WINDOW - 1];
  q.size := q.size - 1;
end;

procedure PopCommand(var q: CommandWire);
begin
  for i := 0 to WINDOW - 2 do
    q.item[i] := q.item[i + 1];
  endfor;
  undefine q.item[WINDOW - 1];
  q.size := q.size - 1;
end;

procedure PopRecord(var q: RecordWire);
begin
  for i := 0 to WINDOW - 2 do
    q.item[i] := q.item[i + 1];
  endfor;
  undefine q.item[WINDOW - 1];
  q.size := q.size - 1;
end;

-- ----------------------------------------------------------------------------
-- Top
-- ----------------------------------------------------------------------------

procedure SendWake(s: Sub);
var
  msg : LookupMsg;
begin
  if WAKE_AHEAD = 1 then
    undefine msg;
    msg.kind := WAKE;
    SendLookup(s, msg);
  endif;
end;

procedure Broadcast(flow: Flow; fault: Fault);
var
  seq : Seq;
  msg : LookupMsg;
begin
  seq := (head + inFlight) % WINDOW;
  undefine top[seq];
  top[seq].phase := LOOKING;
  ReferenceStep(flow, fault, top[seq].expect);
  if fault < SUBTABLES then
    faultsLeft := faultsLeft - 1;
  endif;
  for s: Sub do
    undefine msg;
    msg.kind := LK;
    msg.seq := seq;
    msg.flow := flow;
    msg.uncorr := fault = s;
    SendLookup(s, msg);
  endfor;
  inFlight := inFlight + 1;
end;

-- A register write reaches the partitions on cfg_we. Descriptors in flight
-- may use either threshold, later ones only the new.
procedure Configure();
var
  msg : LookupMsg;
begin
  if threshold = LOW_THRESHOLD then
    threshold := HIGH_THRESHOLD;
  else
    threshold := LOW_THRESHOLD;
  endif;
  for i: Seq do
    if top[i].phase != FREE then
      top[i].expect.either := true;
    endif;
  endfor;
  for s: Sub do
    SendWake(s);
    undefine msg;
    msg.kind := CFG;
    msg.threshold := threshold;
    SendLookup(s, msg);
  endfor;
  configs := SUBTABLES;
  writesLeft := writesLeft - 1;
end;

-- CHOOSE: any hit is a lookup, else least loaded with ties to the lower
procedure Choose(seq: Seq);
var
  target : Sub;
  msg    : CommandMsg;
  lookup : boolean;
begin
  for i: Seq do
    if i < (seq + WINDOW - head) % WINDOW then
      assert top[(head + i) % WINDOW].phase = COMMANDED "status answered out of descriptor order";
    endif;
  endfor;

  lookup := exists s: Sub do top[seq].status[s].hit end;
  if top[seq].status[0].load <= top[seq].status[1].load then
    target := 0;
  else
    target := 1;
  endif;
  msg.seq := seq;
  for s: Sub do
    if top[seq].status[s].hit then
      msg.command := LOOKUP;
    elsif !lookup & target = s then
      msg.command := INSERT;
    else
      msg.command := NONE;
    endif;
    assert toCommand[s].size < WINDOW "command wire overflow";
    toCommand[s].item[toCommand[s].size] := msg;
    toCommand[s].size := toCommand[s].size + 1;
  endfor;
  top[seq].phase := COMMANDED;
  undefine top[seq].status;
end;

procedure FifoWrite(var written: 0..2; var size: 0..2; export: Export; var list: array [0..1] of Export);
begin
  assert written < size "record exported that the reference does not produce";
  assert list[written] = export "exported record differs from the reference";
  written := written + 1;
end;

-- MERGE: victim, or the lowest collision unless a key matched, then the
-- crossing of the lowest subtable that crossed
procedure Merge(var entry: TopEntry);
var
  anyMatch : boolean;
  done     : boolean;
  crossed  : boolean;
  list     : array [0..1] of Export;
  size     : 0..2;
  written  : 0..2;
  other    : Threshold;
begin
  undefine list;
  size := 0;
  written := 0;
  if !isundefined(entry.expect.first.kind) then
    list[0] := entry.expect.first;
    size := 1;
  endif;

  -- each writer crosses by the threshold it may have used
  other := LOW_THRESHOLD + HIGH_THRESHOLD - entry.expect.threshold;
  done := false;
  for s: Sub do
    crossed := !isundefined(entry.answer[s].cross.kind);
    if entry.expect.writes[s] then
      assert crossed = Crosses(entry.expect.old[s], entry.expect.new[s], entry.expect.threshold) |
             (entry.expect.either &
              crossed = Crosses(entry.expect.old[s], entry.expect.new[s], other))
        "crossing by a threshold the descriptor cannot see";
    else
      assert !crossed "crossing from a subtable that wrote nothing";
    endif;
    if crossed & !done then
      MakeExport(list[size], CROSSING, s, entry.expect.flow, entry.expect.new[s]);
      size := size + 1;
      done := true;
    endif;
  endfor;

  -- FIFO writes as the merge makes them
  anyMatch := exists s: Sub do entry.answer[s].match end;
  done := false;
  for s: Sub do
    if !done & !isundefined(entry.answer[s].first.kind) then
      if entry.answer[s].first.kind = VICTIM | !anyMatch then
        FifoWrite(written, size, entry.answer[s].first, list);
        done := true;
      endif;
    endif;
  endfor;
  done := false;
  for s: Sub do
    if !done & !isundefined(entry.answer[s].cross.kind) then
      FifoWrite(written, size, entry.answer[s].cross, list);
      done := true;
    endif;
  endfor;
  assert written = size "record of a descriptor never exported";
end;

-- ----------------------------------------------------------------------------
-- Partition
-- ----------------------------------------------------------------------------

function Busy(p: Sub): boolean;
begin
  return exists i: Seq do part[p].entry[i].phase != IDLE end;
end;

function WaitingForCommand(p: Sub): boolean;
begin
  return exists i: Seq do part[p].entry[i].phase = REPORTED end;
end;

-- FPCMP on the partition's own bucket, which holds every earlier command
procedure Report(p: Sub);
var
  seq  : Seq;
  msg  : StatusMsg;
  hits : 0..SLOTS;
  free : 0..SLOTS;
begin
  seq := part[p].nextStatus;
  msg.seq := seq;
  msg.load := 0;
  hits := 0;
  free := SLOTS;
  for i := SLOTS - 1 to 0 by -1 do
    if part[p].bucket.slot[i].valid then
      msg.load := msg.load + 1;
      if TagOf(p, part[p].bucket.slot[i].word.key) = TagOf(p, part[p].entry[seq].flow) then
        hits := hits + 1;
        part[p].entry[seq].slot := i;
      endif;
    else
      free := i;
    endif;
  endfor;
  assert hits <= 1 "two slots of one bucket hold one fingerprint";
  msg.hit := hits = 1;
  if !msg.hit then
    part[p].entry[seq].evict := free = SLOTS;
    if free = SLOTS then
      part[p].entry[seq].slot := part[p].bucket.pointer;
    else
      part[p].entry[seq].slot := free;
    endif;
  endif;

  assert toStatus[p].size < WINDOW "status wire overflow";
  toStatus[p].item[toStatus[p].size] := msg;
  toStatus[p].size := toStatus[p].size + 1;
  part[p].entry[seq].phase := REPORTED;
  part[p].nextStatus := (seq + 1) % WINDOW;
end;

-- RECRD to UPD, in-flight record writes already applied
procedure Execute(p: Sub; msg: CommandMsg);
var
  seq    : Seq;
  flow   : Flow;
  slot   : Slot;
  old    : RecordWord;
  word   : RecordWord;
  writes : boolean;
  answer : RecordMsg;
  fresh  : boolean;
begin
  seq := msg.seq;
  flow := part[p].entry[seq].flow;
  undefine answer;
  answer.seq := seq;
  answer.match := false;
  writes := false;
  fresh := false;
  undefine word;

  if msg.command = LOOKUP then
    slot := part[p].entry[seq].slot;
    old := part[p].bucket.slot[slot].word;
    if part[p].entry[seq].uncorr then
      answer.match := true;
      writes := true;
      fresh := true;
    elsif old.key = flow then
      answer.match := true;
      writes := true;
      word.key := flow;
      word.count := Increment(old.count);
      if Crosses(old.count, word.count, part[p].threshold) then
        MakeExport(answer.cross, CROSSING, p, flow, word.count);
      endif;
    else
      MakeExport(answer.first, COLLISION, p, flow, 1);
    endif;
  elsif msg.command = INSERT then
    slot := part[p].entry[seq].slot;
    if part[p].entry[seq].evict then
      old := part[p].bucket.slot[slot].word;
      MakeExport(answer.first, VICTIM, p, old.key, old.count);
      part[p].bucket.pointer := (slot + 1) % SLOTS;
    endif;
    writes := true;
    fresh := true;
    part[p].bucket.slot[slot].valid := true;
  endif;

  if fresh then
    word.key := flow;
    word.count := 1;
    if Crosses(0, 1, part[p].threshold) then
      MakeExport(answer.cross, CROSSING, p, flow, 1);
    endif;
  endif;

  -- the record write against the reference
  if writes then
    part[p].bucket.slot[slot].word := word;
    assert top[seq].expect.writes[p] "record written that the reference does not write";
    assert top[seq].expect.new[p] = word.count "update lost or applied twice";
  else
    assert !top[seq].expect.writes[p] "record write missing";
  endif;

  undefine part[p].entry[seq].slot;
  undefine part[p].entry[seq].evict;
  undefine part[p].entry[seq].flow;
  undefine part[p].entry[seq].uncorr;
  part[p].entry[seq].answer := answer;
  part[p].entry[seq].phase := DONE;
  part[p].entry[seq].silent := ANSWER_ALL = 0 & msg.command = NONE;
end;

-- ----------------------------------------------------------------------------
-- Start states
-- ----------------------------------------------------------------------------

procedure Reset();
begin
  undefine top;
  undefine part;
  undefine toLookup;
  undefine toStatus;
  undefine toCommand;
  undefine toRecord;
  undefine reference;
  head := 0;
  inFlight := 0;
  threshold := LOW_THRESHOLD;
  configs := 0;
  writesLeft := WRITES;
  faultsLeft := UNCORRECTABLE;
  for i: Seq do
    top[i].phase := FREE;
  endfor;
  for s: Sub do
    for i: Slot do
      part[s].bucket.slot[i].valid := false;
    endfor;
    part[s].bucket.pointer := 0;
    part[s].threshold := LOW_THRESHOLD;
    part[s].wake := false;
    for i: Seq do
      part[s].entry[i].phase := IDLE;
    endfor;
    part[s].nextLookup := 0;
    part[s].nextStatus := 0;
    part[s].nextRecord := 0;
    toLookup[s].size := 0;
    toStatus[s].size := 0;
    toCommand[s].size := 0;
    toRecord[s].size := 0;
    reference[s] := part[s].bucket;
  endfor;
end;

-- Flows 0 and 1 share a fingerprint in subtable 0, flows 1 and 2 in
-- subtable 1, so collisions meet hits and other collisions in one lookup.
startstate "common fingerprints"
begin
  Reset();
  fingerprint[0][0] := 0;
  fingerprint[0][1] := 0;
  fingerprint[0][2] := 1;
  fingerprint[1][0] := 0;
  fingerprint[1][1] := 1;
  fingerprint[1][2] := 1;
end;

-- Three flows cannot fill four slots, and a full table always evicts in
-- subtable 0. Two flows that send no descriptor fill subtable 1 here, so
-- the three flows evict one another.
startstate "subtable 1 full"
begin
  Reset();
  for s: Sub do
    for f: Flow do
      fingerprint[s][f] := f;
    endfor;
  endfor;
  for i: Slot do
    part[1].bucket.slot[i].valid := true;
    part[1].bucket.slot[i].word.key := BACKGROUND + i;
    part[1].bucket.slot[i].word.count := 1;
  endfor;
  reference[1] := part[1].bucket;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

ruleset f: Flow; fault: Fault do
  rule "top sends lookup"
    inFlight < WINDOW &
    (fault = SUBTABLES | faultsLeft > 0) &
    forall s: Sub do toLookup[s].size + 2 <= WIRE end
  ==>
  begin
    Broadcast(f, fault);
  end;
endruleset;

rule "top writes threshold"
  configs = 0 & writesLeft > 0 &
  forall s: Sub do toLookup[s].size + 2 <= WIRE end
==>
begin
  Configure();
end;

ruleset p: Sub do

  rule "partition takes lookup wire"
    toLookup[p].size > 0
  ==>
  var
    msg : LookupMsg;
  begin
    msg := toLookup[p].item[0];
    PopLookup(toLookup[p]);
    if msg.kind = WAKE then
      part[p].wake := true;
    else
      if msg.kind = CFG then
        if !part[p].wake & !Busy(p) then
          error "configuration write reached a partition with its clock stopped";
        endif;
        part[p].wake := false;
        part[p].threshold := msg.threshold;
        configs := configs - 1;
      else
        if msg.seq != part[p].nextLookup | part[p].entry[msg.seq].phase != IDLE then
          error "partition got a lookup it does not expect";
        endif;
        part[p].entry[msg.seq].phase := LOOKED;
        part[p].entry[msg.seq].flow := msg.flow;
        part[p].entry[msg.seq].uncorr := msg.uncorr;
        part[p].nextLookup := (msg.seq + 1) % WINDOW;
      endif;
    endif;
  end;

  rule "partition sends status"
    part[p].entry[part[p].nextStatus].phase = LOOKED &
    (HOLD_STATUS = 0 | !WaitingForCommand(p))
  ==>
  begin
    Report(p);
  end;

  rule "top takes status"
    toStatus[p].size > 0
  ==>
  var
    msg : StatusMsg;
  begin
    msg := toStatus[p].item[0];
    PopStatus(toStatus[p]);
    if top[msg.seq].phase != LOOKING | !isundefined(top[msg.seq].status[p].seq) then
      error "top got a status it does not expect";
    endif;
    top[msg.seq].status[p] := msg;
    if forall s: Sub do !isundefined(top[msg.seq].status[s].seq) end then
      Choose(msg.seq);
    endif;
  end;

  rule "partition takes command"
    toCommand[p].size > 0
  ==>
  var
    msg : CommandMsg;
  begin
    msg := toCommand[p].item[0];
    PopCommand(toCommand[p]);
    if part[p].entry[msg.seq].phase != REPORTED then
      error "partition got a command it does not expect";
    endif;
    Execute(p, msg);
  end;

  rule "partition sends record"
    part[p].entry[part[p].nextRecord].phase = DONE
  ==>
  var
    seq : Seq;
  begin
    seq := part[p].nextRecord;
    if !part[p].entry[seq].silent then
      assert toRecord[p].size < WINDOW "record wire overflow";
      toRecord[p].item[toRecord[p].size] := part[p].entry[seq].answer;
      toRecord[p].size := toRecord[p].size + 1;
    endif;
    undefine part[p].entry[seq];
    part[p].entry[seq].phase := IDLE;
    part[p].nextRecord := (seq + 1) % WINDOW;
  end;

  rule "top takes record"
    toRecord[p].size > 0
  ==>
  var
    msg : RecordMsg;
  begin
    msg := toRecord[p].item[0];
    PopRecord(toRecord[p]);
    if top[msg.seq].phase != COMMANDED | !isundefined(top[msg.seq].answer[p].seq) then
      error "top got a record it does not expect";
    endif;
    top[msg.seq].answer[p] := msg;
  end;

endruleset;

rule "top writes the export FIFO"
  inFlight > 0 & top[head].phase = COMMANDED &
  forall s: Sub do !isundefined(top[head].answer[s].seq) end
==>
begin
  Merge(top[head]);
  undefine top[head];
  top[head].phase := FREE;
  head := (head + 1) % WINDOW;
  inFlight := inFlight - 1;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function SlotsHolding(s: Sub; f: Flow): 0..SLOTS;
var
  n : 0..SLOTS;
begin
  n := 0;
  for i: Slot do
    if part[s].bucket.slot[i].valid & part[s].bucket.slot[i].word.key = f then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

invariant "drained table equals the reference"
  inFlight = 0 -> forall s: Sub do part[s].bucket = reference[s] end;

-- An uncorrectable word rewritten beside a hit in another subtable leaves
-- the flow with one entry in each.
invariant "a flow holds at most one slot"
  forall f: Flow do
    faultsLeft = UNCORRECTABLE -> SlotsHolding(0, f) + SlotsHolding(1, f) <= 1
  end;

invariant "a flow holds at most one slot in a subtable"
  forall f: Flow do forall s: Sub do SlotsHolding(s, f) <= 1 end end;

invariant "one fingerprint at most once per bucket"
  forall s: Sub do
    part[s].bucket.slot[0].valid & part[s].bucket.slot[1].valid
      -> TagOf(s, part[s].bucket.slot[0].word.key) != TagOf(s, part[s].bucket.slot[1].word.key)
  end;

liveness "nothing waits"
  inFlight = 0;

invariant "threshold write reaches every partition"
  configs = 0 -> forall s: Sub do part[s].threshold = threshold end;
