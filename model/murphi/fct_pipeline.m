-- ============================================================================
-- fct_pipeline.m
-- Partition pipeline and forwarding, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Constants
-- ----------------------------------------------------------------------------

const
  SUBTABLES   : 2;
  SLOTS       : 2;
  BUCKETS     : 2;
  FLOWS       : 3;
  KEYS        : 6;
  TAGS        : 5;
  COUNT_TOP   : 3;
  DESCRIPTORS : 5;

  -- keys 3 and 4 are flows that send no descriptor, key 5 is reset garbage
  BACKGROUND  : 3;
  GARBAGE     : 5;

  -- threshold before and after the one register write of a run
  FIRST_THRESHOLD  : 1;
  SECOND_THRESHOLD : 2;

  -- cycles from the core's register write to the first update stage that
  -- must use the new threshold
  THRESHOLD_DELAY  : 5;
  AGE_TOP          : 6;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Sub       : 0..SUBTABLES-1;
  Slot      : 0..SLOTS-1;
  Bucket    : 0..BUCKETS-1;
  Flow      : 0..FLOWS-1;
  Key       : 0..KEYS-1;
  Tag       : 0..TAGS-1;
  Count     : 0..COUNT_TOP;
  Load      : 0..SLOTS;
  Threshold : FIRST_THRESHOLD..SECOND_THRESHOLD;
  Entry     : 0..1;
  Kind      : enum { VICTIM, COLLISION, CROSSING };
  Input     : 0..FLOWS;

  FpWord : record
    valid   : array [Slot] of boolean;
    tag     : array [Slot] of Tag;
    pointer : Slot;
  end;

  RecordWord : record
    key   : Key;
    count : Count;
  end;

  ExportRecord : record
    kind  : Kind;
    sub   : Sub;
    key   : Key;
    count : Count;
  end;

  Partition : record
    -- root gate and configuration copy
    wake           : boolean;
    threshold      : Threshold;

    -- pin registers
    lookup_valid   : boolean;
    lookup_key     : Key;
    command_valid  : boolean;
    command_insert : boolean;
    command_key    : Key;

    -- fingerprint stage
    fpq_valid      : boolean;
    fpcmp_valid    : boolean;
    choose_valid   : boolean;
    recq_insert    : boolean;
    reccmp_insert  : boolean;
    fp_rdata       : FpWord;
    fpq_written    : boolean;
    fpcmp_word     : FpWord;
    fpcmp_written  : boolean;
    fpcmp_key      : Key;
    st_hit         : boolean;
    st_load        : Load;
    choose_word    : FpWord;
    choose_key     : Key;
    hit_slot       : Slot;
    target_slot    : Slot;
    bucket_full    : boolean;
    young_word     : FpWord;
    young_bucket   : Bucket;
    old_word       : FpWord;
    old_bucket     : Bucket;

    -- record stage
    recq_valid     : boolean;
    reccmp_valid   : boolean;
    update_valid   : boolean;
    rec_rdata      : array [Slot] of RecordWord;
    recq_slot      : Slot;
    recq_read      : boolean;
    recq_lookup    : boolean;
    recq_evict     : boolean;
    recq_bucket    : Bucket;
    reccmp_word    : RecordWord;
    reccmp_forward : boolean;
    update_key     : Key;
    update_count   : Count;
    update_cross   : boolean;
    update_hit     : boolean;
    update_fresh   : boolean;
    update_collision : boolean;
    update_evict   : boolean;
    update_match   : boolean;
    update_slot    : Slot;
    update_bucket  : Bucket;
    victim_key     : Key;
    entry_key      : Key;
    entry_count    : Count;
    entry_bucket   : Bucket;
    entry_slot     : Slot;

    -- export stage
    rec_valid      : boolean;
    rec_match      : boolean;
    ev_hit         : boolean;
    ev_insert      : boolean;
    ev_evict       : boolean;
    cross_pending  : boolean;
    rec            : ExportRecord;

    -- banks
    fp_bank        : array [Bucket] of FpWord;
    written        : array [Bucket] of boolean;
    rec_bank       : array [Bucket] of array [Slot] of RecordWord;
  end;

  Top : record
    -- ingress
    taken_q        : boolean;
    in_valid       : boolean;
    in_key         : Key;
    phase          : boolean;
    lk_wake        : boolean;
    lk_valid       : boolean;
    lk_key         : Key;
    hold           : array [Entry] of Key;
    hold_next      : Entry;
    stage_valid    : array [0..2] of boolean;
    stage_entry    : array [0..3] of Entry;
    choose_valid   : boolean;
    cmd_key        : Key;

    -- configuration
    pkt_thresh     : Threshold;
    cfg_wake_q     : boolean;
    cfg_we_q       : boolean;
    part_cfg_we    : boolean;
    part_thresh    : Threshold;

    -- merge
    held_valid     : array [Sub] of boolean;
    held_match     : array [Sub] of boolean;
    held           : array [Sub] of ExportRecord;
  end;

  RefSlot : record
    valid : boolean;
    word  : RecordWord;
  end;

  RefBucket : record
    slot    : array [Slot] of RefSlot;
    pointer : Slot;
  end;

  Expected : record
    size    : 0..2;
    export  : array [0..1] of ExportRecord;
    written : 0..2;
    age     : 10..13;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  part        : array [Sub] of Partition;
  top         : Top;
  reference   : array [Sub] of array [Bucket] of RefBucket;
  expect      : array [0..1] of Expected;
  offered     : 0..DESCRIPTORS;
  taken       : 0..DESCRIPTORS;
  updated     : 0..DESCRIPTORS;
  writeAge    : 0..AGE_TOP;
  oldThreshold : Threshold;
  fingerprint : array [Key] of Tag;
  bucketOf    : array [Sub] of array [Key] of Bucket;

-- ----------------------------------------------------------------------------
-- Hash and counters
-- ----------------------------------------------------------------------------

function Increment(count: Count): Count;
begin
  if count = COUNT_TOP then
    return COUNT_TOP;
  endif;
  return count + 1;
end;

-- The RTL compares the unsaturated sum with the threshold. Counts at
-- COUNT_TOP stand for every larger count, above both thresholds.
function SumEquals(old: Count; threshold: Threshold): boolean;
begin
  return old < COUNT_TOP & old + 1 = threshold;
end;

function Crosses(old: Count; new: Count; threshold: Threshold): boolean;
begin
  return old < threshold & new >= threshold;
end;

procedure EmptyWord(var word: FpWord);
begin
  for i: Slot do
    word.valid[i] := false;
    word.tag[i] := 0;
  endfor;
  word.pointer := 0;
end;

-- ----------------------------------------------------------------------------
-- Reference table, one descriptor at a time
-- ----------------------------------------------------------------------------

procedure Push(var e: Expected; kind: Kind; sub: Sub; key: Key; count: Count);
begin
  e.export[e.size].kind := kind;
  e.export[e.size].sub := sub;
  e.export[e.size].key := key;
  if kind = COLLISION then
    e.export[e.size].count := 1;
  else
    e.export[e.size].count := count;
  endif;
  e.size := e.size + 1;
end;

-- Steps the reference with one descriptor and checks the record writes of
-- both partitions' UPD stage against it. A descriptor whose UPD comes fewer
-- than THRESHOLD_DELAY cycles after the register write uses the old
-- threshold, and every later one the new.
procedure ReferenceStep(key: Key; var e: Expected);
var
  hit      : array [Sub] of boolean;
  hitSlot  : array [Sub] of Slot;
  load     : array [Sub] of Load;
  matched  : boolean;
  writer   : 0..SUBTABLES;
  target   : Sub;
  slot     : Slot;
  free     : 0..SLOTS;
  old      : Count;
  new      : Count;
  b        : Bucket;
  rtlWrite : boolean;
  rtlCount : Count;
  cross    : boolean;
begin
  undefine e;
  e.size := 0;
  e.written := 0;
  e.age := 11;
  writer := SUBTABLES;
  matched := false;

  -- fingerprint compare and load
  for s: Sub do
    b := bucketOf[s][key];
    hit[s] := false;
    load[s] := 0;
    for i: Slot do
      if reference[s][b].slot[i].valid then
        load[s] := load[s] + 1;
        if fingerprint[reference[s][b].slot[i].word.key] = fingerprint[key] then
          hit[s] := true;
          hitSlot[s] := i;
        endif;
      endif;
    endfor;
  endfor;

  if exists s: Sub do hit[s] end then
    -- lookup
    for s: Sub do
      b := bucketOf[s][key];
      if hit[s] & reference[s][b].slot[hitSlot[s]].word.key = key then
        assert !matched "flow held in two subtables";
        matched := true;
        writer := s;
        slot := hitSlot[s];
        old := reference[s][b].slot[slot].word.count;
        new := Increment(old);
      endif;
    endfor;
    if !matched then
      if hit[0] then target := 0; else target := 1; endif;
      Push(e, COLLISION, target, key, 1);
    endif;
  else
    -- insert, least loaded, ties to the lower subtable
    if load[0] <= load[1] then target := 0; else target := 1; endif;
    writer := target;
    b := bucketOf[target][key];
    free := SLOTS;
    for i := SLOTS - 1 to 0 by -1 do
      if !reference[target][b].slot[i].valid then
        free := i;
      endif;
    endfor;
    if free < SLOTS then
      slot := free;
    else
      slot := reference[target][b].pointer;
      Push(e, VICTIM, target, reference[target][b].slot[slot].word.key,
           reference[target][b].slot[slot].word.count);
      reference[target][b].pointer := (slot + 1) % SLOTS;
    endif;
    old := 0;
    new := 1;
  endif;

  -- record writes of the RTL against the reference
  for s: Sub do
    rtlWrite := part[s].update_valid & (part[s].update_hit | part[s].update_fresh);
    if s = writer then
      assert rtlWrite "record write missing";
      assert part[s].update_slot = slot "record written to the wrong slot";
      assert part[s].update_bucket = bucketOf[s][key] "record written to the wrong bucket";
      assert part[s].update_key = key "record written with the wrong key";
      if part[s].update_hit then
        rtlCount := part[s].update_count;
      else
        rtlCount := 1;
      endif;
      assert rtlCount = new "update lost or applied twice";
    else
      assert !rtlWrite "record written that the reference does not write";
    endif;
  endfor;

  -- table and crossing
  if writer < SUBTABLES then
    b := bucketOf[writer][key];
    reference[writer][b].slot[slot].valid := true;
    reference[writer][b].slot[slot].word.key := key;
    reference[writer][b].slot[slot].word.count := new;
    if writeAge < THRESHOLD_DELAY then
      cross := Crosses(old, new, oldThreshold);
    else
      cross := Crosses(old, new, top.pkt_thresh);
    endif;
    if cross then
      Push(e, CROSSING, writer, key, new);
    endif;
  endif;
end;

-- ----------------------------------------------------------------------------
-- One partition, one clock edge
-- ----------------------------------------------------------------------------

-- o is the partition before the edge, p after it. The inputs are the top's
-- registers and the choice, as they stand in the cycle.
procedure PartitionEdge(s: Sub; o: Partition; var p: Partition;
                        lk_wake: boolean; lk_valid: boolean; lk_key: Key;
                        cmd_valid: boolean; cmd_insert: boolean; cmd_key: Key;
                        cfg_we: boolean; cfg_thresh: Threshold);
var
  root           : boolean;
  insert_command : boolean;
  young_hit      : boolean;
  old_hit        : boolean;
  word           : FpWord;
  new_word       : FpWord;
  hits           : 0..SLOTS;
  first_hit      : Slot;
  first_free     : Slot;
  full           : boolean;
  load           : Load;
  read_slot      : Slot;
  read_request   : boolean;
  write          : boolean;
  record_word    : RecordWord;
  match          : boolean;
  hit            : boolean;
  count_sum      : Count;
  count_new      : Count;
  fp_bucket      : Bucket;
begin
  p := o;

  -- wake register, on the ungated clock
  p.wake := lk_wake;

  root := o.wake | o.lookup_valid | o.command_valid
        | o.fpq_valid | o.fpcmp_valid | o.choose_valid | o.recq_insert | o.reccmp_insert
        | o.recq_valid | o.reccmp_valid | o.update_valid
        | o.rec_valid | o.rec_match | o.ev_hit | o.ev_insert | o.ev_evict | o.cross_pending;

  -- a configuration write or lookup on a stopped clock is lost
  if !root then
    assert !lk_valid "lookup reached a partition with its clock stopped";
    assert !cmd_valid "command reached a partition with its clock stopped";
    assert !cfg_we "configuration write reached a partition with its clock stopped";
    return;
  endif;

  insert_command := o.command_valid & o.command_insert;
  write := o.update_valid & (o.update_hit | o.update_fresh);

  -- pin registers, each group behind its own gate
  p.lookup_valid := lk_valid;
  p.command_valid := cmd_valid;
  if o.wake & !o.lookup_valid then
    if lk_valid then
      p.lookup_key := lk_key;
    else
      undefine p.lookup_key;
    endif;
  elsif !o.lookup_valid then
    undefine p.lookup_key;
  endif;
  if o.choose_valid then
    p.command_insert := cmd_insert;
    p.command_key := cmd_key;
  endif;
  if o.wake & cfg_we then
    p.threshold := cfg_thresh;
  endif;

  -- stage valids
  p.fpq_valid := o.lookup_valid;
  p.fpcmp_valid := o.fpq_valid;
  p.choose_valid := o.fpcmp_valid;
  p.recq_insert := insert_command;
  p.reccmp_insert := o.recq_insert;
  p.recq_valid := o.command_valid;
  p.reccmp_valid := o.recq_valid;
  p.update_valid := o.reccmp_valid;

  -- FPRD: bank and bitmap read, or FPWR
  assert !(o.lookup_valid & o.recq_insert) "fingerprint bank read and write in one cycle";
  undefine p.fp_rdata;
  undefine p.fpq_written;
  if o.lookup_valid then
    p.fp_rdata := o.fp_bank[bucketOf[s][o.lookup_key]];
    p.fpq_written := o.written[bucketOf[s][o.lookup_key]];
  endif;
  if o.recq_insert then
    p.fp_bank[o.young_bucket] := o.young_word;
    p.written[o.young_bucket] := true;
  endif;

  -- FPQ
  undefine p.fpcmp_word;
  undefine p.fpcmp_written;
  undefine p.fpcmp_key;
  if o.fpq_valid then
    p.fpcmp_word := o.fp_rdata;
    p.fpcmp_written := o.fpq_written;
    p.fpcmp_key := o.lookup_key;
  endif;

  -- RECRD: the word an insert will write, from the CHOOSE registers
  if insert_command then
    new_word := o.choose_word;
    new_word.valid[o.target_slot] := true;
    new_word.tag[o.target_slot] := fingerprint[o.choose_key];
    if o.bucket_full then
      new_word.pointer := (o.choose_word.pointer + 1) % SLOTS;
    endif;
  endif;

  -- FPCMP: forward, compare, status
  p.st_hit := false;
  p.st_load := 0;
  if o.fpcmp_valid then
    fp_bucket := bucketOf[s][o.fpcmp_key];
    young_hit := false;
    if insert_command then
      young_hit := bucketOf[s][o.choose_key] = fp_bucket;
    endif;
    if o.recq_insert then
      young_hit := young_hit | (o.young_bucket = fp_bucket);
    endif;
    old_hit := false;
    if o.reccmp_insert then
      old_hit := o.old_bucket = fp_bucket;
    endif;
    if young_hit then
      if insert_command then
        word := new_word;
      else
        word := o.young_word;
      endif;
    elsif old_hit then
      word := o.old_word;
    elsif o.fpcmp_written then
      word := o.fpcmp_word;
    else
      EmptyWord(word);
    endif;

    hits := 0;
    load := 0;
    first_hit := 0;
    first_free := 0;
    for i := SLOTS - 1 to 0 by -1 do
      if word.valid[i] then
        load := load + 1;
        if word.tag[i] = fingerprint[o.fpcmp_key] then
          hits := hits + 1;
          first_hit := i;
        endif;
      else
        first_free := i;
      endif;
    endfor;
    full := load = SLOTS;
    assert hits <= 1 "two slots of one bucket hold one fingerprint";

    p.st_hit := hits > 0;
    p.st_load := load;
    p.choose_word := word;
    p.choose_key := o.fpcmp_key;
    p.hit_slot := first_hit;
    if full then
      p.target_slot := word.pointer;
    else
      p.target_slot := first_free;
    endif;
    p.bucket_full := full;
  endif;

  -- in-flight inserts, the young entry at the end of RECRD
  if o.recq_insert then
    p.old_word := o.young_word;
    p.old_bucket := o.young_bucket;
  else
    undefine p.old_word;
    undefine p.old_bucket;
  endif;
  if insert_command then
    p.young_word := new_word;
    p.young_bucket := bucketOf[s][o.choose_key];
  else
    undefine p.young_word;
    undefine p.young_bucket;
  endif;

  -- RECRD: slot choice and bank read, or RECWR
  read_request := false;
  if o.command_valid then
    if o.command_insert then
      read_slot := o.target_slot;
      read_request := o.bucket_full;
    else
      read_slot := o.hit_slot;
      read_request := true;
    endif;
  endif;
  assert !(read_request & write) "record bank read and write in one cycle";
  for i: Slot do
    if o.recq_valid & o.recq_read & o.recq_slot = i then
      undefine p.rec_rdata[i];
    endif;
  endfor;
  if read_request then
    p.rec_rdata[read_slot] := o.rec_bank[bucketOf[s][o.choose_key]][read_slot];
  endif;

  -- RECRD registers
  if o.command_valid then
    p.recq_slot := read_slot;
    p.recq_read := read_request;
    p.recq_lookup := !o.command_insert;
    p.recq_evict := o.command_insert & o.bucket_full;
    p.recq_bucket := bucketOf[s][o.choose_key];
  elsif !o.recq_valid then
    undefine p.recq_slot;
    undefine p.recq_read;
    undefine p.recq_lookup;
    undefine p.recq_evict;
    undefine p.recq_bucket;
  endif;

  -- choice registers are dead after RECRD
  if !o.fpcmp_valid & (o.command_valid | (o.choose_valid & !cmd_valid)) then
    undefine p.choose_word;
    undefine p.choose_key;
    undefine p.hit_slot;
    undefine p.target_slot;
    undefine p.bucket_full;
  endif;

  -- RECQ: words and forward decision
  undefine p.reccmp_word;
  undefine p.reccmp_forward;
  if o.recq_valid then
    if o.recq_read then
      p.reccmp_word := o.rec_rdata[o.recq_slot];
    endif;
    p.reccmp_forward := false;
    if write then
      p.reccmp_forward := o.update_bucket = o.recq_bucket & o.update_slot = o.recq_slot;
    endif;
    p.update_key := o.command_key;
  endif;

  -- RECCMP: forward, key compare, counters, thresholds
  if o.reccmp_valid then
    if o.reccmp_forward then
      record_word.key := o.entry_key;
      record_word.count := o.entry_count;
    elsif o.recq_read then
      record_word := o.reccmp_word;
    else
      undefine record_word;
    endif;

    match := false;
    if o.recq_lookup then
      match := record_word.key = o.update_key;
    endif;
    hit := o.recq_lookup & match;

    if o.recq_lookup then
      count_sum := Increment(record_word.count);
      p.update_count := count_sum;
    elsif o.recq_evict then
      p.update_count := record_word.count;
    else
      undefine p.update_count;
    endif;
    if hit then
      p.update_cross := SumEquals(record_word.count, o.threshold);
    else
      p.update_cross := o.threshold = 1;
    endif;

    p.update_hit := hit;
    p.update_fresh := !o.recq_lookup;
    p.update_collision := o.recq_lookup & !match;
    p.update_evict := o.recq_evict;
    p.update_match := o.recq_lookup & match;
    p.update_slot := o.recq_slot;
    p.update_bucket := o.recq_bucket;
    if o.recq_evict then
      p.victim_key := record_word.key;
    endif;
  endif;

  -- UPD: new counters, RECWR and the in-flight record
  if write then
    if o.update_hit then
      count_new := o.update_count;
    else
      count_new := 1;
    endif;
    p.rec_bank[o.update_bucket][o.update_slot].key := o.update_key;
    p.rec_bank[o.update_bucket][o.update_slot].count := count_new;
    p.entry_key := o.update_key;
    p.entry_count := count_new;
    p.entry_bucket := o.update_bucket;
    p.entry_slot := o.update_slot;
  endif;

  -- EXPORT
  p.rec_valid := (o.update_valid & (o.update_evict | o.update_collision)) | o.cross_pending;
  p.rec_match := o.update_valid & o.update_match;
  p.ev_hit := o.update_valid & o.update_hit;
  p.ev_insert := o.update_valid & o.update_fresh;
  p.ev_evict := o.update_valid & o.update_evict;
  p.cross_pending := write & o.update_cross;
  undefine p.rec;
  if p.rec_valid then
    p.rec.sub := s;
    if o.update_valid & o.update_evict then
      p.rec.kind := VICTIM;
      p.rec.key := o.victim_key;
      p.rec.count := o.update_count;
    elsif o.update_valid then
      p.rec.kind := COLLISION;
      p.rec.key := o.update_key;
      p.rec.count := 1;
    else
      p.rec.kind := CROSSING;
      p.rec.key := o.entry_key;
      p.rec.count := o.entry_count;
    endif;
  endif;

  -- values that no later stage reads
  if !p.command_valid then
    undefine p.command_insert;
  endif;
  if !p.command_valid & !p.recq_valid then
    undefine p.command_key;
  endif;
  if !p.update_valid & !p.reccmp_valid then
    undefine p.update_key;
  endif;
  if !p.update_valid then
    undefine p.update_count;
    undefine p.update_cross;
    undefine p.update_hit;
    undefine p.update_fresh;
    undefine p.update_collision;
    undefine p.update_evict;
    undefine p.update_match;
    undefine p.update_slot;
    undefine p.update_bucket;
    undefine p.victim_key;
  endif;
  if !p.cross_pending & !(p.reccmp_valid & p.reccmp_forward) then
    undefine p.entry_key;
    undefine p.entry_count;
    undefine p.entry_bucket;
    undefine p.entry_slot;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Top level, one clock edge
-- ----------------------------------------------------------------------------

procedure Clock(input: Input; registerWrite: boolean);
var
  o          : Top;
  oldPart    : array [Sub] of Partition;
  desc_valid : boolean;
  taken_now  : boolean;
  bcast_load : boolean;
  lookup     : boolean;
  least      : array [Sub] of boolean;
  cmd_valid  : array [Sub] of boolean;
  cmd_insert : array [Sub] of boolean;
  any_match  : boolean;
  picked     : ExportRecord;
  found      : boolean;
  anyUpdate  : boolean;
  key        : Key;
  n          : 0..2;
begin
  o := top;
  oldPart := part;
  desc_valid := input < FLOWS;

  -- choice, combinational in CHOOSE
  lookup := exists s: Sub do oldPart[s].st_hit end;
  for s: Sub do
    least[s] := true;
    for other: Sub do
      if other < s then
        least[s] := least[s] & oldPart[s].st_load < oldPart[other].st_load;
      elsif other > s then
        least[s] := least[s] & oldPart[s].st_load <= oldPart[other].st_load;
      endif;
    endfor;
    cmd_insert[s] := o.choose_valid & !lookup & least[s];
    cmd_valid[s] := (o.choose_valid & oldPart[s].st_hit) | cmd_insert[s];
  endfor;

  -- merge and FIFO write, combinational in MERGE
  any_match := exists s: Sub do o.held_match[s] end;
  found := false;
  for s: Sub do
    if !found & o.held_valid[s] then
      if !(any_match & o.held[s].kind = COLLISION) then
        picked := o.held[s];
        found := true;
      endif;
    endif;
  endfor;
  if found then
    n := 2;
    for i := 0 to 1 do
      if !isundefined(expect[i].age) then
        if expect[i].age >= 12 then
          n := i;
        endif;
      endif;
    endfor;
    assert n < 2 "record exported outside a descriptor's merge cycles";
    assert expect[n].written < expect[n].size "record exported that the reference does not produce";
    assert expect[n].export[expect[n].written] = picked "exported record differs from the reference";
    expect[n].written := expect[n].written + 1;
  endif;

  -- reference at UPD, in descriptor order, against the partitions before the edge
  anyUpdate := false;
  for s: Sub do
    if part[s].update_valid then
      if anyUpdate then
        assert part[s].update_key = key "two descriptors at UPD in one cycle";
      endif;
      anyUpdate := true;
      key := part[s].update_key;
    endif;
  endfor;

  -- expected records age, the finished descriptor is checked
  for i := 0 to 1 do
    if !isundefined(expect[i].age) then
      if expect[i].age = 13 then
        assert expect[i].written = expect[i].size "record of a descriptor never exported";
        undefine expect[i];
      else
        expect[i].age := expect[i].age + 1;
      endif;
    endif;
  endfor;

  if anyUpdate then
    if isundefined(expect[0].age) then n := 0; else n := 1; endif;
    assert isundefined(expect[n].age) "more than two descriptors between UPD and MERGE";
    ReferenceStep(key, expect[n]);
    updated := updated + 1;
  endif;

  -- partitions
  for s: Sub do
    PartitionEdge(s, oldPart[s], part[s],
                  o.lk_wake, o.lk_valid, o.lk_key,
                  cmd_valid[s], cmd_insert[s], o.cmd_key,
                  o.part_cfg_we, o.part_thresh);
  endfor;

  -- drop rule and port register
  taken_now := desc_valid & !o.taken_q;
  top.taken_q := taken_now;
  if taken_now then
    top.in_key := input;
    taken := taken + 1;
  endif;

  -- phase alignment
  bcast_load := o.in_valid & o.phase;
  top.in_valid := taken_now | (o.in_valid & !o.phase);
  if !top.in_valid then
    undefine top.in_key;
  endif;
  top.phase := !o.phase;
  top.lk_wake := (!o.phase & (taken_now | o.in_valid)) | o.cfg_wake_q;
  top.lk_valid := bcast_load;
  if bcast_load then
    top.lk_key := o.in_key;
    top.hold[o.hold_next] := o.in_key;
  else
    undefine top.lk_key;
  endif;

  -- descriptor hold and command stage
  if bcast_load then
    top.hold_next := 1 - o.hold_next;
  endif;
  top.stage_valid[0] := o.lk_valid;
  top.stage_valid[1] := o.stage_valid[0];
  top.stage_valid[2] := o.stage_valid[1];
  top.choose_valid := o.stage_valid[2];
  top.stage_entry[0] := o.hold_next;
  top.stage_entry[1] := o.stage_entry[0];
  top.stage_entry[2] := o.stage_entry[1];
  top.stage_entry[3] := o.stage_entry[2];
  if o.stage_valid[2] then
    top.cmd_key := o.hold[o.stage_entry[3]];
    if !(bcast_load & o.hold_next = o.stage_entry[3]) then
      undefine top.hold[o.stage_entry[3]];
    endif;
  else
    undefine top.cmd_key;
  endif;

  -- configuration strobes
  if registerWrite then
    oldThreshold := o.pkt_thresh;
    top.pkt_thresh := SECOND_THRESHOLD;
    writeAge := 1;
  elsif writeAge < AGE_TOP then
    writeAge := writeAge + 1;
  endif;
  top.cfg_wake_q := registerWrite;
  top.cfg_we_q := o.cfg_wake_q;
  top.part_cfg_we := o.cfg_we_q;
  if o.cfg_we_q then
    top.part_thresh := o.pkt_thresh;
  endif;

  -- merge registers
  for s: Sub do
    top.held_valid[s] := oldPart[s].rec_valid;
    top.held_match[s] := oldPart[s].rec_match;
    if oldPart[s].rec_valid then
      top.held[s] := oldPart[s].rec;
    else
      undefine top.held[s];
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Checks on the drained table
-- ----------------------------------------------------------------------------

function Busy(): boolean;
begin
  if top.taken_q | top.in_valid | top.lk_valid | top.choose_valid |
     top.cfg_wake_q | top.cfg_we_q | top.part_cfg_we then
    return true;
  endif;
  for i := 0 to 2 do
    if top.stage_valid[i] then return true; endif;
  endfor;
  for s: Sub do
    if top.held_valid[s] | top.held_match[s] then return true; endif;
    if part[s].lookup_valid | part[s].command_valid | part[s].fpq_valid |
       part[s].fpcmp_valid | part[s].choose_valid | part[s].recq_insert |
       part[s].reccmp_insert | part[s].recq_valid | part[s].reccmp_valid |
       part[s].update_valid | part[s].rec_valid | part[s].cross_pending |
       part[s].rec_match | part[s].ev_hit | part[s].ev_insert | part[s].ev_evict then
      return true;
    endif;
  endfor;
  return false;
end;

function TablesAgree(): boolean;
var
  valid : boolean;
begin
  for s: Sub do
    for b: Bucket do
      if part[s].written[b] & part[s].fp_bank[b].pointer != reference[s][b].pointer then
        return false;
      endif;
      for i: Slot do
        valid := part[s].written[b] & part[s].fp_bank[b].valid[i];
        if valid != reference[s][b].slot[i].valid then
          return false;
        endif;
        if valid then
          if part[s].fp_bank[b].tag[i] != fingerprint[reference[s][b].slot[i].word.key] |
             part[s].rec_bank[b][i].key != reference[s][b].slot[i].word.key |
             part[s].rec_bank[b][i].count != reference[s][b].slot[i].word.count then
            return false;
          endif;
        endif;
      endfor;
    endfor;
  endfor;
  return true;
end;

function SlotsHolding(f: Flow): 0..SUBTABLES * BUCKETS * SLOTS;
var
  n : 0..SUBTABLES * BUCKETS * SLOTS;
begin
  n := 0;
  for s: Sub do
    for b: Bucket do
      for i: Slot do
        if reference[s][b].slot[i].valid & reference[s][b].slot[i].word.key = f then
          n := n + 1;
        endif;
      endfor;
    endfor;
  endfor;
  return n;
end;

-- ----------------------------------------------------------------------------
-- Start states
-- ----------------------------------------------------------------------------

-- After a core reset and a write of PKT_THRESH. The banks hold garbage
-- that the bitmap hides.
procedure Reset();
begin
  undefine part;
  undefine top;
  undefine reference;
  undefine expect;
  offered := 0;
  taken := 0;
  updated := 0;
  writeAge := AGE_TOP;
  oldThreshold := FIRST_THRESHOLD;

  top.taken_q := false;
  top.in_valid := false;
  top.phase := false;
  top.lk_wake := false;
  top.lk_valid := false;
  top.hold_next := 0;
  for i := 0 to 2 do top.stage_valid[i] := false; endfor;
  for i := 0 to 3 do top.stage_entry[i] := 0; endfor;
  top.choose_valid := false;
  top.pkt_thresh := FIRST_THRESHOLD;
  top.cfg_wake_q := false;
  top.cfg_we_q := false;
  top.part_cfg_we := false;
  top.part_thresh := FIRST_THRESHOLD;
  for s: Sub do
    top.held_valid[s] := false;
    top.held_match[s] := false;
  endfor;

  for s: Sub do
    part[s].wake := false;
    part[s].threshold := FIRST_THRESHOLD;
    part[s].lookup_valid := false;
    part[s].command_valid := false;
    part[s].fpq_valid := false;
    part[s].fpcmp_valid := false;
    part[s].choose_valid := false;
    part[s].recq_insert := false;
    part[s].reccmp_insert := false;
    part[s].st_hit := false;
    part[s].st_load := 0;
    part[s].recq_valid := false;
    part[s].reccmp_valid := false;
    part[s].update_valid := false;
    part[s].rec_valid := false;
    part[s].rec_match := false;
    part[s].ev_hit := false;
    part[s].ev_insert := false;
    part[s].ev_evict := false;
    part[s].cross_pending := false;
    for b: Bucket do
      part[s].written[b] := false;
      for i: Slot do
        part[s].fp_bank[b].valid[i] := true;
        part[s].fp_bank[b].tag[i] := 0;
        part[s].rec_bank[b][i].key := GARBAGE;
        part[s].rec_bank[b][i].count := 0;
        reference[s][b].slot[i].valid := false;
      endfor;
      part[s].fp_bank[b].pointer := 1;
      reference[s][b].pointer := 0;
    endfor;
  endfor;
end;

procedure Preload(s: Sub; b: Bucket; i: Slot; key: Key; count: Count);
begin
  part[s].written[b] := true;
  part[s].fp_bank[b].valid[i] := true;
  part[s].fp_bank[b].tag[i] := fingerprint[key];
  part[s].rec_bank[b][i].key := key;
  part[s].rec_bank[b][i].count := count;
  reference[s][b].slot[i].valid := true;
  reference[s][b].slot[i].word.key := key;
  reference[s][b].slot[i].word.count := count;
end;

-- Flows 0 and 1 share a fingerprint and meet in one bucket of subtable 0
-- only, so collisions meet hits in one lookup.
startstate "common fingerprint"
begin
  Reset();
  for k: Key do
    fingerprint[k] := k % TAGS;
    bucketOf[0][k] := 0;
    bucketOf[1][k] := 0;
  endfor;
  fingerprint[1] := 0;
  bucketOf[1][1] := 1;
end;

-- Subtable 1 is full with two flows that send no descriptor, so the three
-- flows evict one another in subtable 0.
startstate "subtable 1 full"
begin
  Reset();
  for k: Key do
    fingerprint[k] := k % TAGS;
    bucketOf[0][k] := 0;
    bucketOf[1][k] := 0;
  endfor;
  for i: Slot do
    Preload(1, 0, i, BACKGROUND + i, 1);
  endfor;
  part[1].fp_bank[0].pointer := 0;
end;

-- Flows spread over two buckets differently in each subtable, so in-flight
-- entries of one bucket meet lookups of the other.
startstate "two buckets"
begin
  Reset();
  for k: Key do
    fingerprint[k] := k % TAGS;
    bucketOf[0][k] := 0;
    bucketOf[1][k] := 0;
  endfor;
  bucketOf[0][2] := 1;
  bucketOf[1][0] := 1;
  Preload(0, 1, 0, BACKGROUND, 1);
  part[0].fp_bank[1].valid[1] := false;
  part[0].fp_bank[1].pointer := 0;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

-- Input FLOWS is an idle port cycle. Idle cycles on a drained block only
-- turn the phase.
ruleset input: Input do
  rule "cycle"
    (input < FLOWS -> offered < DESCRIPTORS) &
    (input = FLOWS -> (Busy() | offered < DESCRIPTORS))
  ==>
  begin
    if input < FLOWS then
      offered := offered + 1;
    endif;
    Clock(input, false);
  end;

  rule "cycle with a threshold write"
    writeAge = AGE_TOP & top.pkt_thresh = FIRST_THRESHOLD &
    (input < FLOWS -> offered < DESCRIPTORS)
  ==>
  begin
    if input < FLOWS then
      offered := offered + 1;
    endif;
    Clock(input, true);
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "drained table equals the reference"
  !Busy() -> TablesAgree();

invariant "every taken descriptor updates the table once"
  !Busy() -> taken = updated;

invariant "a flow holds at most one slot"
  forall f: Flow do SlotsHolding(f) <= 1 end;

invariant "threshold write reaches every partition"
  writeAge = AGE_TOP -> forall s: Sub do part[s].threshold = top.pkt_thresh end;
