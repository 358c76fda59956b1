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
  WINDOW      : 3;
  COUNT_MOD   : 2;
  THRESHOLD   : 1;

  -- 1: a partition reports a status only after the previous command
  HOLD_STATUS : 1;

  -- 1: a partition answers a NONE command with its key-match flag
  ANSWER_NONE : 1;

  -- keys 3 and 4 are flows that send no descriptor
  BACKGROUND  : 3;
  OTHER_TAG   : 3;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Sub     : 0..SUBTABLES-1;
  Slot    : 0..SLOTS-1;
  Flow    : 0..FLOWS-1;
  Key     : 0..KEYS-1;
  Tag     : 0..4;
  Count   : 0..COUNT_MOD-1;
  Load    : 0..SLOTS;
  Seq     : 0..WINDOW-1;
  Depth   : 0..WINDOW;
  Command : enum { NONE, LOOKUP, INSERT };
  Kind    : enum { VICTIM, COLLISION, CROSSING };

  RecordWord : record
    key   : Key;
    count : Count;
  end;

  TableSlot : record
    valid : boolean;
    word  : RecordWord;
  end;

  Bucket : record
    slot   : array [Slot] of TableSlot;
    victim : Slot;
  end;

  Export : record
    kind  : Kind;
    key   : Key;
    count : Count;
    sub   : Sub;
  end;

  Exports : record
    size   : 0..2;
    export : array [0..1] of Export;
  end;

  -- messages
  LookupMsg : record
    seq  : Seq;
    flow : Flow;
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

  RecordMsg : record
    seq      : Seq;
    keymatch : boolean;
    first    : Export;
    second   : Export;
  end;

  LookupQueue : record
    size : Depth;
    item : array [Seq] of LookupMsg;
  end;

  StatusQueue : record
    size : Depth;
    item : array [Seq] of StatusMsg;
  end;

  CommandQueue : record
    size : Depth;
    item : array [Seq] of CommandMsg;
  end;

  RecordQueue : record
    size : Depth;
    item : array [Seq] of RecordMsg;
  end;

  -- top, one entry per descriptor in flight
  TopPhase : enum { FREE, LOOKING, COMMANDED };

  TopEntry : record
    phase   : TopPhase;
    status  : array [Sub] of StatusMsg;
    answer  : array [Sub] of RecordMsg;
    expect  : Exports;
    writer  : 0..SUBTABLES;
    slot    : Slot;
    word    : RecordWord;
  end;

  -- partition, one entry per descriptor in flight
  PartPhase : enum { IDLE, LOOKED, REPORTED, DONE };

  PartEntry : record
    phase  : PartPhase;
    flow   : Flow;
    slot   : Slot;
    evict  : boolean;
    answer : RecordMsg;
    silent : boolean;
  end;

  Partition : record
    bucket     : Bucket;
    entry      : array [Seq] of PartEntry;
    nextLookup : Seq;
    nextStatus : Seq;
    nextRecord : Seq;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  top        : array [Seq] of TopEntry;
  head       : Seq;
  inFlight   : Depth;
  part       : array [Sub] of Partition;
  toLookup   : array [Sub] of LookupQueue;
  toStatus   : array [Sub] of StatusQueue;
  toCommand  : array [Sub] of CommandQueue;
  toRecord   : array [Sub] of RecordQueue;
  fingerprint : array [Sub] of array [Flow] of Tag;
  reference  : array [Sub] of Bucket;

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
  return (count + 1) % COUNT_MOD;
end;

function Crosses(old: Count; new: Count): boolean;
begin
  return old < THRESHOLD & new >= THRESHOLD;
end;

function SameExport(a: Export; b: Export): boolean;
begin
  if a.kind != b.kind | a.key != b.key | a.sub != b.sub then
    return false;
  endif;
  return a.kind = COLLISION | a.count = b.count;
end;

procedure MakeExport(var export: Export; kind: Kind; key: Key; count: Count; sub: Sub);
begin
  export.kind := kind;
  export.key := key;
  export.sub := sub;
  if kind = COLLISION then
    undefine export.count;
  else
    export.count := count;
  endif;
end;

procedure PushExport(var list: Exports; export: Export);
begin
  list.export[list.size] := export;
  list.size := list.size + 1;
end;

-- ----------------------------------------------------------------------------
-- Reference table, one descriptor at a time
-- ----------------------------------------------------------------------------

procedure ReferenceStep(flow: Flow; var list: Exports;
                        var writer: 0..SUBTABLES; var slot: Slot; var word: RecordWord);
var
  hit     : array [Sub] of boolean;
  hitSlot : array [Sub] of Slot;
  load    : array [Sub] of Load;
  matched : boolean;
  target  : Sub;
  free    : 0..SLOTS;
  export  : Export;
  old     : Count;
begin
  undefine list;
  list.size := 0;
  writer := SUBTABLES;
  undefine slot;
  undefine word;
  matched := false;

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

  -- lookup
  if hit[0] | hit[1] then
    for s: Sub do
      if hit[s] & reference[s].slot[hitSlot[s]].word.key = flow then
        matched := true;
        writer := s;
        slot := hitSlot[s];
        old := reference[s].slot[slot].word.count;
        word.key := flow;
        word.count := Increment(old);
        reference[s].slot[slot].word := word;
        if Crosses(old, word.count) then
          MakeExport(export, CROSSING, flow, word.count, s);
          PushExport(list, export);
        endif;
      endif;
    endfor;
    if !matched then
      if hit[0] then target := 0; else target := 1; endif;
      MakeExport(export, COLLISION, flow, 0, target);
      PushExport(list, export);
    endif;
    return;
  endif;

  -- insert, least loaded, ties to subtable 0
  if load[0] <= load[1] then target := 0; else target := 1; endif;
  writer := target;
  free := SLOTS;
  for i := SLOTS - 1 to 0 by -1 do
    if !reference[target].slot[i].valid then
      free := i;
    endif;
  endfor;
  if free < SLOTS then
    slot := free;
  else
    slot := reference[target].victim;
    MakeExport(export, VICTIM, reference[target].slot[slot].word.key,
               reference[target].slot[slot].word.count, target);
    PushExport(list, export);
    reference[target].victim := (slot + 1) % SLOTS;
  endif;
  word.key := flow;
  word.count := Increment(0);
  reference[target].slot[slot].valid := true;
  reference[target].slot[slot].word := word;
  if Crosses(0, word.count) then
    MakeExport(export, CROSSING, flow, word.count, target);
    PushExport(list, export);
  endif;
end;

-- ----------------------------------------------------------------------------
-- Channels, in order per wire
-- ----------------------------------------------------------------------------

procedure PopLookup(var q: LookupQueue);
begin
  for i := 0 to WINDOW - 2 do
    q.item[i] := q.item[i + 1];
  endfor;
  undefine q.item[WINDOW - 1];
  q.size := q.size - 1;
end;

procedure PopStatus(var q: StatusQueue);
begin
  for i := 0 to WINDOW - 2 do
    q.item[i] := q.item[i + 1];
  endfor;
  undefine q.item[WINDOW - 1];
  q.size := q.size - 1;
end;

procedure PopCommand(var q: CommandQueue);
begin
  for i := 0 to WINDOW - 2 do
    q.item[i] := q.item[i + 1];
  endfor;
  undefine q.item[WINDOW - 1];
  q.size := q.size - 1;
end;

procedure PopRecord(var q: RecordQueue);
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

procedure Issue(flow: Flow);
var
  seq : Seq;
  msg : LookupMsg;
begin
  seq := (head + inFlight) % WINDOW;
  undefine top[seq];
  top[seq].phase := LOOKING;
  ReferenceStep(flow, top[seq].expect, top[seq].writer, top[seq].slot, top[seq].word);
  msg.seq := seq;
  msg.flow := flow;
  for s: Sub do
    assert toLookup[s].size < WINDOW "lookup wire overflow";
    toLookup[s].item[toLookup[s].size] := msg;
    toLookup[s].size := toLookup[s].size + 1;
  endfor;
  inFlight := inFlight + 1;
end;

-- CHOOSE: any hit is a lookup, else least loaded with ties left
procedure Choose(seq: Seq);
var
  target : Sub;
  msg    : CommandMsg;
begin
  for i: Seq do
    if i < (seq + WINDOW - head) % WINDOW then
      assert top[(head + i) % WINDOW].phase = COMMANDED "status answered out of descriptor order";
    endif;
  endfor;

  msg.seq := seq;
  if top[seq].status[0].hit | top[seq].status[1].hit then
    undefine target;
  elsif top[seq].status[0].load <= top[seq].status[1].load then
    target := 0;
  else
    target := 1;
  endif;
  for s: Sub do
    if top[seq].status[s].hit then
      msg.command := LOOKUP;
    elsif !isundefined(target) & target = s then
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

procedure FifoWrite(var entry: TopEntry; var written: 0..2; export: Export);
begin
  assert written < entry.expect.size "record exported that the reference does not produce";
  assert SameExport(export, entry.expect.export[written]) "exported record differs from the reference";
  written := written + 1;
end;

-- MERGE: victim, or leftmost collision unless a key matched, then crossing
procedure Merge(var entry: TopEntry);
var
  anyMatch : boolean;
  done     : boolean;
  written  : 0..2;
begin
  written := 0;
  anyMatch := false;
  for s: Sub do
    if entry.answer[s].keymatch then
      anyMatch := true;
    endif;
  endfor;
  done := false;
  for s: Sub do
    if !done & !isundefined(entry.answer[s].first.kind) then
      if entry.answer[s].first.kind = VICTIM | !anyMatch then
        FifoWrite(entry, written, entry.answer[s].first);
        done := true;
      endif;
    endif;
  endfor;
  done := false;
  for s: Sub do
    if !isundefined(entry.answer[s].second.kind) then
      assert !done "two crossing records for one descriptor";
      FifoWrite(entry, written, entry.answer[s].second);
      done := true;
    endif;
  endfor;
  assert written = entry.expect.size "record of a descriptor never exported";
end;

-- ----------------------------------------------------------------------------
-- Partition
-- ----------------------------------------------------------------------------

function WaitingForCommand(p: Sub): boolean;
begin
  for i: Seq do
    if part[p].entry[i].phase = REPORTED then
      return true;
    endif;
  endfor;
  return false;
end;

-- FPCMP on the partition's own view, in-flight inserts included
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
      part[p].entry[seq].slot := part[p].bucket.victim;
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

-- RECRD to UPD, with in-flight record writes already applied
procedure Execute(p: Sub; msg: CommandMsg);
var
  seq    : Seq;
  flow   : Flow;
  slot   : Slot;
  old    : RecordWord;
  word   : RecordWord;
  writes : boolean;
  answer : RecordMsg;
begin
  seq := msg.seq;
  flow := part[p].entry[seq].flow;
  undefine answer;
  answer.seq := seq;
  answer.keymatch := false;
  writes := false;
  undefine word;

  if msg.command = LOOKUP then
    slot := part[p].entry[seq].slot;
    old := part[p].bucket.slot[slot].word;
    if old.key = flow then
      answer.keymatch := true;
      writes := true;
      word.key := flow;
      word.count := Increment(old.count);
      if Crosses(old.count, word.count) then
        MakeExport(answer.second, CROSSING, flow, word.count, p);
      endif;
    else
      MakeExport(answer.first, COLLISION, flow, 0, p);
    endif;
  elsif msg.command = INSERT then
    slot := part[p].entry[seq].slot;
    if part[p].entry[seq].evict then
      old := part[p].bucket.slot[slot].word;
      MakeExport(answer.first, VICTIM, old.key, old.count, p);
      part[p].bucket.victim := (slot + 1) % SLOTS;
    endif;
    writes := true;
    word.key := flow;
    word.count := Increment(0);
    if Crosses(0, word.count) then
      MakeExport(answer.second, CROSSING, flow, word.count, p);
    endif;
    part[p].bucket.slot[slot].valid := true;
  endif;

  -- the record write against the reference
  if writes then
    part[p].bucket.slot[slot].word := word;
    assert top[seq].writer = p "record written that the reference does not write";
    assert top[seq].slot = slot "record written to the wrong slot";
    assert top[seq].word.key = word.key "record written with the wrong key";
    assert top[seq].word.count = word.count "update lost or applied twice";
  else
    assert top[seq].writer != p "record write missing";
  endif;

  undefine part[p].entry[seq].slot;
  undefine part[p].entry[seq].evict;
  undefine part[p].entry[seq].flow;
  part[p].entry[seq].answer := answer;
  part[p].entry[seq].phase := DONE;
  if ANSWER_NONE = 0 then
    part[p].entry[seq].silent := msg.command = NONE;
  endif;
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
  for i: Seq do
    top[i].phase := FREE;
  endfor;
  for s: Sub do
    for i: Slot do
      part[s].bucket.slot[i].valid := false;
    endfor;
    part[s].bucket.victim := 0;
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
startstate "after reset, shared fingerprints"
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
-- subtable 0. Two flows that send no descriptor fill subtable 1 here, and the
-- three flows have their own fingerprints, so they evict one another.
startstate "subtable 1 full, distinct fingerprints"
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
    part[1].bucket.slot[i].word.count := 0;
  endfor;
  reference[1] := part[1].bucket;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

ruleset f: Flow do
  rule "top sends lookup"
    inFlight < WINDOW
  ==>
  begin
    Issue(f);
  end;
endruleset;

ruleset p: Sub do

  rule "partition takes lookup"
    toLookup[p].size > 0
  ==>
  var
    msg : LookupMsg;
  begin
    msg := toLookup[p].item[0];
    PopLookup(toLookup[p]);
    if msg.seq != part[p].nextLookup | part[p].entry[msg.seq].phase != IDLE then
      error "partition got a lookup it does not expect";
    endif;
    part[p].entry[msg.seq].phase := LOOKED;
    part[p].entry[msg.seq].flow := msg.flow;
    part[p].nextLookup := (msg.seq + 1) % WINDOW;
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
    if !isundefined(top[msg.seq].status[0].seq) & !isundefined(top[msg.seq].status[1].seq) then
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
    if isundefined(part[p].entry[seq].silent) then
      assert toRecord[p].size < WINDOW "record wire overflow";
      toRecord[p].item[toRecord[p].size] := part[p].entry[seq].answer;
      toRecord[p].size := toRecord[p].size + 1;
    elsif !part[p].entry[seq].silent then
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
  !isundefined(top[head].answer[0].seq) & !isundefined(top[head].answer[1].seq)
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

function Quiet(): boolean;
begin
  return inFlight = 0;
end;

function SlotsHolding(f: Flow): 0..SUBTABLES * SLOTS;
var
  n : 0..SUBTABLES * SLOTS;
begin
  n := 0;
  for s: Sub do
    for i: Slot do
      if part[s].bucket.slot[i].valid & part[s].bucket.slot[i].word.key = f then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

invariant "drained table equals the reference"
  Quiet() -> forall s: Sub do part[s].bucket = reference[s] end;

invariant "a flow holds at most one slot"
  forall f: Flow do SlotsHolding(f) <= 1 end;

invariant "one fingerprint at most once per bucket"
  forall s: Sub do
    part[s].bucket.slot[0].valid & part[s].bucket.slot[1].valid
      -> TagOf(s, part[s].bucket.slot[0].word.key) != TagOf(s, part[s].bucket.slot[1].word.key)
  end;
