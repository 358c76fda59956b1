-- ============================================================================
-- fct_pipeline.m
-- Partition pipeline and forwarding, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Constants
-- ----------------------------------------------------------------------------

const
  SUBTABLES  : 2;
  SLOTS      : 2;
  FLOWS      : 3;
  KEYS       : 6;
  COUNT_MOD  : 2;
  THRESHOLD  : 1;
  LAST_AGE   : 13;

  -- forwarding windows, in cycles of the writer
  FP_FIRST   : 7;
  FP_HOLD    : 9;
  REC_FIRST  : 11;
  REC_HOLD   : 11;
  FP_TABLE   : 2;
  REC_TABLE  : 1;

  -- cycle at whose end the bucket bitmap is sampled
  BITMAP_AGE : 3;

  -- nonzero: report the first path that reaches case WITNESS
  WITNESS    : 0;

  -- keys 3 and 4 are flows that send no descriptor, key 5 is reset garbage
  BACKGROUND : 3;
  GARBAGE    : 5;
  OTHER_TAG  : 3;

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
  Age     : 0..LAST_AGE;
  Command : enum { NONE, LOOKUP, INSERT };
  Kind    : enum { VICTIM, COLLISION, CROSSING };

  FpWord : record
    valid  : array [Slot] of boolean;
    tag    : array [Slot] of Tag;
    victim : Slot;
  end;

  RecordWord : record
    key   : Key;
    count : Count;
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

  FpEntry : record
    slot   : Slot;
    tag    : Tag;
    victim : Slot;
    age    : Age;
  end;

  RecEntry : record
    slot : Slot;
    word : RecordWord;
    age  : Age;
  end;

  Lane : record
    word     : FpWord;
    hit      : boolean;
    load     : Load;
    evict    : boolean;
    slot     : Slot;
    newword  : FpWord;
    command  : Command;
    stored   : RecordWord;
    keymatch : boolean;
    first    : Export;
    second   : Export;
  end;

  Descriptor : record
    live    : boolean;
    flow    : Flow;
    lane    : array [Sub] of Lane;
    expect  : Exports;
    written : 0..2;
  end;

  RefSlot : record
    valid : boolean;
    word  : RecordWord;
  end;

  RefBucket : record
    slot   : array [Slot] of RefSlot;
    victim : Slot;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  fpBank     : array [Sub] of FpWord;
  bitmap     : array [Sub] of boolean;
  recBank    : array [Sub] of array [Slot] of RecordWord;
  fpFlight   : array [Sub] of array [0..FP_TABLE-1] of FpEntry;
  recFlight  : array [Sub] of array [0..REC_TABLE-1] of RecEntry;
  pipe       : array [Age] of Descriptor;
  fingerprint : array [Sub] of array [Flow] of Tag;
  reference  : array [Sub] of RefBucket;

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
-- Partition stages
-- ----------------------------------------------------------------------------

procedure EmptyWord(var word: FpWord);
begin
  undefine word;
  for i: Slot do
    word.valid[i] := false;
  endfor;
  word.victim := 0;
end;

-- FPCMP: apply in-flight inserts, oldest first, then compare
procedure FingerprintCompare(p: Sub; var lane: Lane; flow: Flow);
var
  view  : FpWord;
  hits  : 0..SLOTS;
  free  : 0..SLOTS;
  late  : array [Slot] of boolean;
begin
  view := lane.word;
  for i: Slot do
    late[i] := false;
  endfor;
  for e := 0 to FP_TABLE - 1 do
    if !isundefined(fpFlight[p][e].age) then
      view.valid[fpFlight[p][e].slot] := true;
      view.tag[fpFlight[p][e].slot] := fpFlight[p][e].tag;
      view.victim := fpFlight[p][e].victim;
      late[fpFlight[p][e].slot] := fpFlight[p][e].age = 9;
    endif;
  endfor;

  hits := 0;
  lane.load := 0;
  free := SLOTS;
  for i := SLOTS - 1 to 0 by -1 do
    if view.valid[i] then
      lane.load := lane.load + 1;
      if view.tag[i] = TagOf(p, flow) then
        hits := hits + 1;
        lane.slot := i;
      endif;
    else
      free := i;
    endif;
  endfor;
  assert hits <= 1 "two slots of one bucket hold one fingerprint";
  lane.hit := hits = 1;
  if WITNESS = 2 & lane.hit & late[lane.slot] then
    error "witness 2: fingerprint hit on an insert written after the bank read";
  endif;

  -- insert target and the word FPWR will write
  if !lane.hit then
    lane.evict := free = SLOTS;
    if lane.evict then
      lane.slot := view.victim;
      view.victim := (view.victim + 1) % SLOTS;
    else
      lane.slot := free;
    endif;
    view.valid[lane.slot] := true;
    view.tag[lane.slot] := TagOf(p, flow);
    lane.newword := view;
  endif;
  undefine lane.word;
end;

-- CHOOSE at the top: any hit is a lookup, else least loaded with ties left
procedure Choose(var d: Descriptor);
var
  target : Sub;
begin
  if d.lane[0].hit | d.lane[1].hit then
    for s: Sub do
      if d.lane[s].hit then
        d.lane[s].command := LOOKUP;
      else
        d.lane[s].command := NONE;
      endif;
    endfor;
  else
    if d.lane[0].load <= d.lane[1].load then target := 0; else target := 1; endif;
    for s: Sub do
      if s = target then
        d.lane[s].command := INSERT;
      else
        d.lane[s].command := NONE;
      endif;
    endfor;
  endif;

  for s: Sub do
    undefine d.lane[s].hit;
    undefine d.lane[s].load;
    if d.lane[s].command != INSERT then
      undefine d.lane[s].newword;
      undefine d.lane[s].evict;
    endif;
    if d.lane[s].command = NONE then
      undefine d.lane[s].slot;
    endif;
  endfor;
end;

procedure AddFpEntry(p: Sub; lane: Lane; flow: Flow);
var
  placed : boolean;
begin
  if FP_FIRST > FP_HOLD then
    return;
  endif;
  placed := false;
  for e := 0 to FP_TABLE - 1 do
    if !placed & isundefined(fpFlight[p][e].age) then
      fpFlight[p][e].slot := lane.slot;
      fpFlight[p][e].tag := TagOf(p, flow);
      fpFlight[p][e].victim := lane.newword.victim;
      fpFlight[p][e].age := FP_FIRST;
      placed := true;
    endif;
  endfor;
  assert placed "fingerprint in-flight table overflow";
end;

procedure AddRecEntry(p: Sub; slot: Slot; word: RecordWord);
var
  placed : boolean;
begin
  if REC_FIRST > REC_HOLD then
    return;
  endif;
  placed := false;
  for e := 0 to REC_TABLE - 1 do
    if !placed & isundefined(recFlight[p][e].age) then
      recFlight[p][e].slot := slot;
      recFlight[p][e].word := word;
      recFlight[p][e].age := REC_FIRST;
      placed := true;
    endif;
  endfor;
  assert placed "record in-flight table overflow";
end;

-- RECCMP: apply in-flight record writes, oldest first, then compare keys
procedure RecordCompare(p: Sub; var lane: Lane; flow: Flow);
begin
  if isundefined(lane.stored.key) then
    return;
  endif;
  for e := 0 to REC_TABLE - 1 do
    if !isundefined(recFlight[p][e].age) & recFlight[p][e].slot = lane.slot then
      lane.stored := recFlight[p][e].word;
      if WITNESS = 1 & lane.command = INSERT then
        error "witness 1: victim read takes an in-flight record write";
      endif;
    endif;
  endfor;
  lane.keymatch := lane.command = LOOKUP & lane.stored.key = flow;
end;

-- UPD: counters, threshold, record write and export registers
procedure Update(p: Sub; var lane: Lane; flow: Flow;
                 var writes: boolean; var word: RecordWord);
begin
  writes := false;
  undefine word;
  undefine lane.first;
  undefine lane.second;
  if lane.command = LOOKUP then
    if lane.keymatch then
      writes := true;
      word.key := flow;
      word.count := Increment(lane.stored.count);
      if Crosses(lane.stored.count, word.count) then
        MakeExport(lane.second, CROSSING, flow, word.count, p);
      endif;
    else
      MakeExport(lane.first, COLLISION, flow, 0, p);
    endif;
  elsif lane.command = INSERT then
    if lane.evict then
      MakeExport(lane.first, VICTIM, lane.stored.key, lane.stored.count, p);
    endif;
    writes := true;
    word.key := flow;
    word.count := Increment(0);
    if Crosses(0, word.count) then
      MakeExport(lane.second, CROSSING, flow, word.count, p);
    endif;
  endif;
  if lane.command != LOOKUP then
    lane.keymatch := false;
  endif;
  undefine lane.stored;
  undefine lane.evict;
end;

-- ----------------------------------------------------------------------------
-- Export FIFO write, checked against the reference in order
-- ----------------------------------------------------------------------------

procedure FifoWrite(var d: Descriptor; export: Export);
begin
  assert d.written < d.expect.size "record exported that the reference does not produce";
  assert SameExport(export, d.expect.export[d.written]) "exported record differs from the reference";
  d.written := d.written + 1;
end;

procedure MergeFirst(var d: Descriptor);
var
  anyMatch : boolean;
  done     : boolean;
begin
  anyMatch := false;
  for s: Sub do
    if d.lane[s].keymatch then
      anyMatch := true;
    endif;
  endfor;
  if WITNESS = 3 & anyMatch then
    for s: Sub do
      if !isundefined(d.lane[s].first.kind) then
        error "witness 3: collision dropped because another subtable matched the key";
      endif;
    endfor;
  endif;
  if WITNESS = 4 & !isundefined(d.lane[0].first.kind) & !isundefined(d.lane[1].first.kind) then
    error "witness 4: collisions in both subtables";
  endif;

  done := false;
  for s: Sub do
    if !done & !isundefined(d.lane[s].first.kind) then
      if d.lane[s].first.kind = VICTIM | !anyMatch then
        FifoWrite(d, d.lane[s].first);
        done := true;
      endif;
    endif;
  endfor;
  for s: Sub do
    undefine d.lane[s].first;
    undefine d.lane[s].keymatch;
  endfor;
end;

procedure MergeSecond(var d: Descriptor);
var
  done : boolean;
begin
  done := false;
  for s: Sub do
    if !isundefined(d.lane[s].second.kind) then
      assert !done "two crossing records for one descriptor";
      if WITNESS = 5 & d.written = 1 & d.expect.export[0].kind = VICTIM then
        error "witness 5: victim and crossing from one descriptor";
      endif;
      FifoWrite(d, d.lane[s].second);
      done := true;
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

function Occupied(a: Age): boolean;
begin
  return !isundefined(pipe[a].live);
end;

procedure Clock();
var
  fpWrite    : array [Sub] of boolean;
  fpData     : array [Sub] of FpWord;
  recWrite   : array [Sub] of boolean;
  recSlot    : array [Sub] of Slot;
  recData    : array [Sub] of RecordWord;
  writer     : 0..SUBTABLES;
  refSlot    : Slot;
  refWord    : RecordWord;
  placed     : boolean;
begin
  for s: Sub do
    fpWrite[s] := false;
    recWrite[s] := false;
  endfor;
  undefine fpData;
  undefine recSlot;
  undefine recData;

  -- MERGE, second record
  if Occupied(13) then
    MergeSecond(pipe[13]);
    assert pipe[13].written = pipe[13].expect.size "record of a descriptor never exported";
  endif;

  -- MERGE, first record
  if Occupied(12) then
    MergeFirst(pipe[12]);
  endif;

  -- UPD and RECWR, checked against the reference
  if Occupied(10) then
    for s: Sub do
      Update(s, pipe[10].lane[s], pipe[10].flow, recWrite[s], recData[s]);
      if recWrite[s] then
        recSlot[s] := pipe[10].lane[s].slot;
      endif;
      undefine pipe[10].lane[s].slot;
    endfor;
    ReferenceStep(pipe[10].flow, pipe[10].expect, writer, refSlot, refWord);
    pipe[10].written := 0;
    for s: Sub do
      if s = writer then
        assert recWrite[s] "record write missing";
        assert recSlot[s] = refSlot "record written to the wrong slot";
        assert recData[s].key = refWord.key "record written with the wrong key";
        assert recData[s].count = refWord.count "update lost or applied twice";
      else
        assert !recWrite[s] "record written that the reference does not write";
      endif;
    endfor;
    undefine pipe[10].flow;
  endif;

  -- RECCMP
  if Occupied(9) then
    for s: Sub do
      RecordCompare(s, pipe[9].lane[s], pipe[9].flow);
    endfor;
  endif;

  -- FPWR
  if Occupied(8) then
    for s: Sub do
      if pipe[8].lane[s].command = INSERT then
        fpWrite[s] := true;
        fpData[s] := pipe[8].lane[s].newword;
        undefine pipe[8].lane[s].newword;
      endif;
    endfor;
  endif;

  -- RECRD
  if Occupied(7) then
    for s: Sub do
      if pipe[7].lane[s].command = LOOKUP |
         (pipe[7].lane[s].command = INSERT & pipe[7].lane[s].evict) then
        pipe[7].lane[s].stored := recBank[s][pipe[7].lane[s].slot];
      endif;
    endfor;
  endif;

  -- CHOOSE
  if Occupied(6) then
    Choose(pipe[6]);
  endif;

  -- FPRD and the bitmap sample, ahead of FPCMP
  for a := 3 to 5 do
    if Occupied(a) then
      for s: Sub do
        if a = 3 then
          pipe[a].lane[s].word := fpBank[s];
        endif;
        if a = BITMAP_AGE & !bitmap[s] then
          EmptyWord(pipe[a].lane[s].word);
        endif;
      endfor;
    endif;
  endfor;

  -- FPCMP
  if Occupied(5) then
    for s: Sub do
      FingerprintCompare(s, pipe[5].lane[s], pipe[5].flow);
    endfor;
  endif;

  -- in-flight tables age and retire
  for s: Sub do
    for e := 0 to FP_TABLE - 1 do
      if !isundefined(fpFlight[s][e].age) then
        if fpFlight[s][e].age >= FP_HOLD then
          undefine fpFlight[s][e];
        else
          fpFlight[s][e].age := fpFlight[s][e].age + 1;
        endif;
      endif;
    endfor;
    if FP_TABLE > 1 & isundefined(fpFlight[s][0].age) then
      fpFlight[s][0] := fpFlight[s][1];
      undefine fpFlight[s][1];
    endif;
    for e := 0 to REC_TABLE - 1 do
      if !isundefined(recFlight[s][e].age) then
        if recFlight[s][e].age >= REC_HOLD then
          undefine recFlight[s][e];
        else
          recFlight[s][e].age := recFlight[s][e].age + 1;
        endif;
      endif;
    endfor;
  endfor;

  -- commands and record writes enter the tables
  if Occupied(6) then
    for s: Sub do
      if pipe[6].lane[s].command = INSERT then
        AddFpEntry(s, pipe[6].lane[s], pipe[6].flow);
      endif;
    endfor;
  endif;
  for s: Sub do
    if recWrite[s] then
      AddRecEntry(s, recSlot[s], recData[s]);
    endif;
  endfor;

  -- bank writes at the clock edge
  for s: Sub do
    if fpWrite[s] then
      fpBank[s] := fpData[s];
      bitmap[s] := true;
    endif;
    if recWrite[s] then
      recBank[s][recSlot[s]] := recData[s];
    endif;
  endfor;

  -- pipeline advance
  for a := LAST_AGE to 1 by -1 do
    pipe[a] := pipe[a - 1];
  endfor;
  undefine pipe[0];
end;

-- ----------------------------------------------------------------------------
-- Checks on the drained table
-- ----------------------------------------------------------------------------

function Drained(): boolean;
begin
  for a: Age do
    if Occupied(a) then
      return false;
    endif;
  endfor;
  return true;
end;

function TablesAgree(): boolean;
var
  valid : boolean;
begin
  for s: Sub do
    for e := 0 to FP_TABLE - 1 do
      if !isundefined(fpFlight[s][e].age) then return false; endif;
    endfor;
    for e := 0 to REC_TABLE - 1 do
      if !isundefined(recFlight[s][e].age) then return false; endif;
    endfor;
    if bitmap[s] & fpBank[s].victim != reference[s].victim then
      return false;
    endif;
    for i: Slot do
      valid := bitmap[s] & fpBank[s].valid[i];
      if valid != reference[s].slot[i].valid then
        return false;
      endif;
      if valid then
        if fpBank[s].tag[i] != TagOf(s, reference[s].slot[i].word.key) |
           recBank[s][i].key != reference[s].slot[i].word.key |
           recBank[s][i].count != reference[s].slot[i].word.count then
          return false;
        endif;
      endif;
    endfor;
  endfor;
  return true;
end;

function SlotsHolding(f: Flow): 0..SUBTABLES * SLOTS;
var
  n : 0..SUBTABLES * SLOTS;
begin
  n := 0;
  for s: Sub do
    for i: Slot do
      if bitmap[s] & fpBank[s].valid[i] & recBank[s][i].key = f then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

-- ----------------------------------------------------------------------------
-- Start states
-- ----------------------------------------------------------------------------

procedure ResetGarbage();
begin
  undefine fpFlight;
  undefine recFlight;
  undefine pipe;
  undefine reference;
  for s: Sub do
    bitmap[s] := false;
    for i: Slot do
      fpBank[s].valid[i] := true;
      fpBank[s].tag[i] := 0;
      recBank[s][i].key := GARBAGE;
      recBank[s][i].count := 0;
      reference[s].slot[i].valid := false;
    endfor;
    fpBank[s].victim := 1;
    reference[s].victim := 0;
  endfor;
end;

-- Flows 0 and 1 share a fingerprint in subtable 0, flows 1 and 2 in
-- subtable 1, so collisions meet hits and other collisions in one lookup.
startstate "after reset, shared fingerprints"
begin
  ResetGarbage();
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
  ResetGarbage();
  for s: Sub do
    for f: Flow do
      fingerprint[s][f] := f;
    endfor;
  endfor;
  bitmap[1] := true;
  fpBank[1].victim := 0;
  for i: Slot do
    fpBank[1].valid[i] := true;
    fpBank[1].tag[i] := OTHER_TAG + i;
    recBank[1][i].key := BACKGROUND + i;
    recBank[1][i].count := 0;
    reference[1].slot[i].valid := true;
    reference[1].slot[i].word := recBank[1][i];
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

-- Descriptors are phase aligned, so every descriptor in flight is an even
-- number of cycles older than the one entering.
function CanIssue(): boolean;
begin
  for a: Age do
    if Occupied(a) & a % 2 = 0 then
      return false;
    endif;
  endfor;
  return true;
end;

rule "cycle"
  !Drained()
==>
begin
  Clock();
end;

ruleset f: Flow do
  rule "descriptor"
    CanIssue()
  ==>
  begin
    Clock();
    pipe[0].live := true;
    pipe[0].flow := f;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "drained table equals the reference"
  Drained() -> TablesAgree();

invariant "a flow holds at most one slot"
  Drained() -> forall f: Flow do SlotsHolding(f) <= 1 end;

invariant "one fingerprint at most once per bucket"
  forall s: Sub do
    bitmap[s] & fpBank[s].valid[0] & fpBank[s].valid[1]
      -> fpBank[s].tag[0] != fpBank[s].tag[1]
  end;
