.. ============================================================================
.. interface.rst
.. Ports, registers and records of the flow counter table
.. ============================================================================

=========================================
Ventotene-FCT interface specification
=========================================

1 Overview
==========

Ventotene-FCT counts the packets and bytes of every flow seen by one packet
pipe. Each descriptor from the parser is hashed to a 24-bit fingerprint and to
one bucket in each of four subtables. A descriptor whose flow is already held
updates that flow's counters. Otherwise the flow is inserted into the
least-loaded of its four buckets, and a full bucket gives up its oldest
inserted slot, whose counters are exported as a victim record. Threshold
crossings and key collisions are exported as well. Software reads counters and
sets thresholds over a register port on its own clock.

The table holds ``4 x 256 x SLOTS`` flows. ``SLOTS`` is 4 in this release, so
the table holds 4,096 flows. This specification is that of release 1.3.

2 Ports
=======

2.1 Port list
-------------

The ports of the top level ``fct`` are listed in the following table. Every
input is sampled on the rising edge of the clock named, and every output is
driven from a register clocked by it.

========================  =====  =========  ==========================================
Port                      Dir    Clock      Description
========================  =====  =========  ==========================================
``clk``                   in                core clock, 1.06 GHz
``rst_n``                 in     async      core reset, active low
``desc_valid``            in     clk        descriptor valid
``desc_key[103:0]``       in     clk        flow key
``desc_len[13:0]``        in     clk        packet length in bytes
``desc_ts[31:0]``         in     clk        timestamp
``desc_flags[7:0]``       in     clk        TCP flags
``exp_tvalid``            out    clk        AXI4-Stream valid
``exp_tready``            in     clk        AXI4-Stream ready
``exp_tdata[255:0]``      out    clk        export record
``exp_tlast``             out    clk        end of record, high on every beat
``mgmt_clk``              in                management clock, 250 MHz
``mgmt_rst_n``            in     async      management reset, active low
``reg_req``               in     mgmt_clk   register request
``reg_we``                in     mgmt_clk   write when high, read when low
``reg_addr[15:0]``        in     mgmt_clk   byte address
``reg_wdata[31:0]``       in     mgmt_clk   write data
``reg_ack``               out    mgmt_clk   register acknowledge
``reg_rdata[31:0]``       out    mgmt_clk   read data, valid while ``reg_ack`` is high
``tck``                   in                test clock, 100 MHz
``trst_n``                in     async      test reset, active low
``tms``                   in     tck        test mode select
``tdi``                   in     tck        test data in
``tdo``                   out    tck        test data out, driven on the falling edge
``scan_en``               in     static     scan shift enable
``scan_in[39:0]``         in     clk        scan chain inputs
``scan_out[39:0]``        out    clk        scan chain outputs
========================  =====  =========  ==========================================

Each clock may run slower than its rated frequency, with ``clk`` faster than
``mgmt_clk`` and ``tck``.

The scan ports are tied off in the RTL and stitched after synthesis. Chains
0 to 31 pass through the partitions (chains ``8k`` to ``8k+7`` through
``u_sub<k>``), chains 32 to 38 hold the top's core flip-flops and chain 39 the
management flip-flops, which shift on ``mgmt_clk``.

2.2 Descriptor port
-------------------

A descriptor is one cycle of ``desc_valid`` high. There is no ready signal.
The parser must leave at least one idle cycle between descriptors, which
gives the rate of 530 M descriptors/s. A descriptor that arrives in the cycle
right after a taken descriptor is dropped and counted in ``DESC_DROP``.
Descriptors are also dropped and counted while MBIST owns the memories
(section 6). During a core reset descriptors are ignored and not counted.

The latency from ``desc_valid`` to the record write into the export FIFO is
at most 16 cycles. With an idle export port, a victim or collision record
appears on ``exp_tvalid`` 15 or 16 cycles after its ``desc_valid`` (16 when
the descriptor was aligned to the read phase). A crossing record always
takes the second record's cycle, so it appears one cycle after that, whether
or not a victim or collision record went ahead of it.

2.3 Export port
---------------

The export port is an AXI4-Stream master. Each record is one 256-bit beat with
``exp_tlast`` high. Once ``exp_tvalid`` is high it stays high, with
``exp_tdata`` stable, until the beat is taken with ``exp_tready`` high.
Records leave in the order in which they were written to the FIFO. The
FIFO holds 128 records, and the beat on the port counts as one of them until
it is taken. A record that finds the FIFO full is dropped and counted in
``EXP_DROP``. No backpressure reaches the parser. Drops are counted one a
cycle, so a drop at a full FIFO shows in a read whose access cycle is five or
more cycles after the cycle of its record write, unless records discarded by
MBIST are still being counted (section 6.1).

A place freed by a beat taken with ``exp_tready`` high is available from the
next cycle. A record that arrives at a full FIFO in the cycle in which the
port takes a beat is therefore dropped. When one place is left and a
descriptor writes two records, the first is kept, and the second is dropped
unless a beat is taken in the cycle of the first.

2.4 Register port
-----------------

The register port uses a four-phase handshake on ``mgmt_clk``. The requester
raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable and
holds them until ``reg_ack`` is high. The block then raises ``reg_ack``, with
``reg_rdata`` valid for a read (zero for a write). The requester lowers
``reg_req``, and the block lowers ``reg_ack`` within three ``mgmt_clk``
cycles after that. A new request may be raised once ``reg_ack`` is low. The
block accepts ``reg_req`` at a rising edge of ``mgmt_clk`` once ``reg_ack``
and the core's acknowledge of the previous access are low, the latter at the
rated clocks up to three ``mgmt_clk`` cycles after ``reg_ack`` falls. The
access cycle (section 4.1) is the ``clk`` cycle that ends at the fourth
rising edge of ``clk`` after the accepting edge. The core's acknowledge is
set at the end of the cycle after the access cycle, and ``reg_ack`` rises at
the third rising edge of ``mgmt_clk`` after it. Addresses are byte
addresses of 32-bit registers, so bits 1 and 0 are ignored. An address with
no register reads zero and ignores writes, and is acknowledged like any other.

2.5 Test access port
--------------------

The test access port follows IEEE 1149.1 with a 4-bit instruction register,
except that ``trst_n`` acts only while ``tck`` runs and must be low for at
least three rising edges of ``tck``, and that the MBIST start level changes
at the rising edge of ``tck`` that ends Update-DR (bit 0 below).
``tdo`` changes on the falling edge of ``tck``. The instructions are given in
the following table. Every unlisted code selects BYPASS.

=========  ======  ======  ===============================================
Name       Code    Length  Data register
=========  ======  ======  ===============================================
IDCODE     0x1     32      ``0x1FC70001``, loaded in Capture-DR
MBIST      0x8     46      MBIST control and status
BYPASS     0xF     1       one bit, captures 0
=========  ======  ======  ===============================================

IDCODE is selected in Test-Logic-Reset. The MBIST data register is shifted
LSB first. Its bits are given in the following table.

=========  ======================================================================
Bits       Meaning
=========  ======================================================================
0          start: the start level takes this bit, rising or falling, at the rising edge of ``tck`` that ends Update-DR; Capture-DR reads the level back
1          done: every engine has finished since the start level rose
2          fail: any bit of 45:6 set
5:3        zero
41:6       per-memory fail of the subtables: bit ``6 + 9k + m`` for memory ``m`` of ``u_sub<k>``
45:42      per-macro fail of the export FIFO: bit ``42 + n`` for FIFO macro ``n``
=========  ======================================================================

The memories of a subtable are numbered ``m = 0`` (fingerprint bank),
``m = 1 + 2s`` (key bank of slot ``s``) and ``m = 2 + 2s`` (count bank of
slot ``s``). Bits 1, 2 and 6 to 45 are captured in Capture-DR, and only
bit 0 is loaded in Update-DR.

3 Operation
===========

3.1 Hashing
-----------

The fingerprint and the four bucket indices are linear functions of the key
over GF(2). Bit ``i`` of a hash is the parity of ``desc_key & M[r]``, where
``M[r]`` is a 104-bit row. Rows 0 to 23 give fingerprint bits 0 to 23, and
rows ``24 + 8j`` to ``31 + 8j`` give the bucket of subtable ``j``. The rows are
generated by ``model/hash_rows.py`` into ``rtl/fct_hash_pkg.sv``, which also
holds them as the constant ``HASH_ROWS``.

3.2 Lookup and update
---------------------

A descriptor is a lookup when its fingerprint matches a valid slot of its
bucket in one or more subtables. Every subtable that matches reads that slot's
key and compares it with the descriptor's key.

* A full-key match is a hit. Bytes add ``desc_len``, packets add one, last
  seen takes ``desc_ts`` and flags take the OR of the stored flags and
  ``desc_flags``.
* A lookup in which no subtable's key matches is a key collision. One
  collision record is exported, from the lowest-numbered subtable that
  matched the fingerprint, and nothing is inserted or updated.
* A subtable whose fingerprint matched but whose key differs, in a lookup
  where another subtable's key matched, exports nothing.

Both counters saturate. Bytes stop at ``2^48 - 1`` and packets at
``2^32 - 1``, and a saturated counter exports no further crossing record.

3.3 Insert and eviction
-----------------------

A descriptor that matches no fingerprint is a miss. The load of a bucket is
its number of valid slots. The flow is inserted into the bucket with the
smallest load, and equal loads go to the lowest-numbered subtable. Within the
bucket the lowest-numbered free slot is taken. When the bucket is full, the
slot under the bucket's victim pointer is evicted: its counters are exported as
a victim record, the new flow takes the slot and the pointer advances by one,
modulo ``SLOTS``. The pointer moves only on an eviction. A new entry holds
bytes ``desc_len``, packets 1, last seen ``desc_ts`` and flags
``desc_flags``.

3.4 Threshold crossings
-----------------------

A hit or insert exports a crossing record when bytes go from below
``BYTE_THRESH`` to at or above it, or packets from below ``PKT_THRESH`` to at
or above it. An insert counts from zero. A threshold of zero never crosses.
The crossing record carries the counters after the update. ``BYTE_THRESH`` is
the applied 48-bit byte threshold (section 4.1), which differs from the value
read from its two registers between a ``BYTE_THRESH_HI`` write and the next
``BYTE_THRESH_LO`` write.

3.5 Records
-----------

A descriptor exports at most two records: first a victim or collision record,
then a crossing record. They are written to the FIFO on consecutive cycles in
that order, and records of different descriptors are written in descriptor
order. The record layout is given in the following table.

===========  ======  ==========================================================
Bits         Name    Contents
===========  ======  ==========================================================
255:252      kind    1 crossing, 2 victim, 3 collision
251:250      sub     subtable index
249:242      bucket  bucket index
241:240      slot    slot index
239          uncorr  a victim's record word was uncorrectable: its data bits as stored, the other word corrected
238          pktx    packets crossed ``PKT_THRESH`` (crossing records), zero in victim and collision records
237          bytex   bytes crossed ``BYTE_THRESH`` (crossing records), zero in victim and collision records
236:224      zero
223:120      key     flow key
119:72       bytes   byte counter
71:40        pkts    packet counter
39:8         seen    last seen timestamp
7:0          flags   accumulated TCP flags
===========  ======  ==========================================================

A collision record carries the descriptor's own fields as a new entry would
hold them (key, bytes ``desc_len``, packets 1, seen ``desc_ts``, flags
``desc_flags``), with the bucket and slot of the colliding slot.

3.6 Descriptors in flight
-------------------------

Descriptors are processed in order, and every descriptor sees the effect of
every earlier one, whatever the spacing. In particular:

* Two descriptors of one new flow at the minimum spacing insert the flow once;
  the second is a hit on the first's entry.
* A descriptor that evicts a slot updated by the previous descriptor exports
  the updated counters.
* A descriptor whose bucket was filled by the previous descriptor sees the new
  load and the new victim pointer.

3.7 Error correction
--------------------

Every bank word carries a SEC-DED code. A single-bit error is corrected on read
and counted in ``ECC_CORR``. The stored word is not rewritten unless the
descriptor writes it anyway. A word is counted only when the descriptor uses
it: a bucket never written since reset or MBIST, and a bank word replaced by
an in-flight write of an earlier descriptor, count nothing. An uncorrectable
word is counted in ``ECC_UNCORR`` and handled as follows.

================  ==========================================================
Word              Outcome
================  ==========================================================
Fingerprint       The bucket reads as empty (no valid slot, pointer 0) for that descriptor.
Key or count,     The slot is rewritten as a new entry of the descriptor's
lookup            flow. The subtable counts as a key match, so no collision is
                  exported, and ``INSERTS`` counts it in place of ``HITS``.
Key or count,     The victim record is exported with ``uncorr`` set, the
victim            uncorrectable word's data bits as stored and the other word
                  corrected. The eviction proceeds.
================  ==========================================================

The partitions decide their updates alone, so an uncorrectable key or count
word in one subtable is rewritten even when another subtable hits in the same
lookup. The flow then holds two entries, and every later descriptor of the
flow updates both until one is evicted. ``HITS`` and ``INSERTS`` count one for
each subtable that updates or rewrites a slot, so such a descriptor adds two.
When both entries cross a threshold on one descriptor, only the crossing
record of the lower-numbered subtable is exported and counted. The entry
that the error destroyed leaves without a record.

``ERR_INJECT`` plants errors for test. It arms one injection, which flips
code bit 3 (single) or code bits 3 and 4 (double) of the next word written to
the chosen bank kind of the chosen subtable, and then disarms.

4 Registers
===========

The registers are given in the following table. Counters are 32 bits wide,
wrap at ``2^32`` and are cleared by writing 1 to ``CTRL.clear`` or by a core
reset. The cycle column gives the cycle of a counter's increment, with
``desc_valid`` high in cycle 0, and one cycle later for a descriptor aligned
to the read phase (section 2.2) except in ``DESCRIPTORS`` and ``DESC_DROP``.
The ECC counters count a fingerprint word in cycle 7 and a key or count word
in cycle 11. ``EXP_DROP`` counts a drop at a full FIFO in the fourth cycle
after the cycle of its record write.

=======  ===============  ====  ==========  =========  ==========================================================
Addr     Name             Acc   Reset       Cycle      Description
=======  ===============  ====  ==========  =========  ==========================================================
0x000    ID               RO    0x46435401             block identifier
0x004    CTRL             WO    0                      bit 0 clear: clears every counter, reads 0
0x008    PKT_THRESH       RW    0                      packet threshold
0x00C    BYTE_THRESH_LO   RW    0                      byte threshold bits 31:0
0x010    BYTE_THRESH_HI   RW    0                      byte threshold bits 47:32 in bits 15:0, held (section 4.1), bits 31:16 read 0
0x014    ERR_INJECT       RW    0                      error injection, see below
0x018    STATUS           RO    0                      bits 7:0 FIFO level (0 to 128), bit 8 MBIST active
0x040    DESCRIPTORS      RO    0           2          descriptors taken
0x044    HITS             RO    0           12         hits
0x048    INSERTS          RO    0           12         inserts, with evictions
0x04C    EVICTIONS        RO    0           14         victim records made
0x050    COLLISIONS       RO    0           14         collision records made
0x054    CROSSINGS        RO    0           15         crossing records made
0x058    EXP_DROP         RO    0           write + 4  records dropped at a full FIFO or by MBIST
0x05C    DESC_DROP        RO    0           2          descriptors dropped
0x060    ECC_CORR         RO    0           7 or 11    words corrected
0x064    ECC_UNCORR       RO    0           7 or 11    uncorrectable words
=======  ===============  ====  ==========  =========  ==========================================================

The fields of ``ERR_INJECT`` are given in the following table. Writing it with
``kind`` non-zero arms an injection. ``armed`` reads 1 until ``ERR_INJECT``
is written again (see section 4.1), or until the injection fires, after which
it reads 0 from the third cycle after the cycle at whose end the word is
written.

======  ======  ==========================================================
Bits    Name    Meaning
======  ======  ==========================================================
1:0     kind    0 none, 1 single-bit, 2 double-bit
3:2     bank    0 fingerprint, 1 key, 2 count
5:4     sub     subtable
8       armed   read only
======  ======  ==========================================================

``kind``, ``bank`` and ``sub`` read as last written, and only ``armed``
changes when the injection fires or is cancelled. Kind 3 and bank 3 are
reserved and must not be written.

4.1 Accesses against traffic
----------------------------

A register access is carried out in one core cycle, the access cycle, and
the core acknowledges two cycles later. A written register holds the new
value from the cycle after the access cycle. The outcome of an access that
meets traffic on the same register or configuration is given below, with
cycles counted from the access cycle.

* A threshold write (``PKT_THRESH``, or ``BYTE_THRESH_LO`` with the held
  upper half, see the next item) applies to every descriptor whose update
  stage (cycle 10) comes five or more cycles after the access cycle, and to
  no earlier descriptor. The partitions' copies of the thresholds hold the
  new value from the fourth cycle, and the compare in cycle 9 reads them. A descriptor
  on the descriptor port after ``reg_ack`` rises therefore sees the new
  value.
* The 48-bit byte threshold is applied in one cycle. The applied threshold
  is the value that the register file sends to the partitions, and the
  descriptors use it with the timing of the threshold write above. A
  ``BYTE_THRESH_HI`` write is held: the held half takes the written value in
  the cycle after the access cycle, and the applied threshold, the
  partitions' copies and every descriptor's compare stay as they were. A
  ``BYTE_THRESH_LO`` write applies its low half together with the held half,
  both from the cycle after its access cycle. Only a ``BYTE_THRESH_LO`` write
  applies the held half: a write to any other register, ``PKT_THRESH`` and
  ``ERR_INJECT`` included, leaves the held half held and the applied byte
  threshold unchanged.
* The held half is the value of the last ``BYTE_THRESH_HI`` write since the
  last core reset, or zero if there has been none. With no
  ``BYTE_THRESH_HI`` write since the last ``BYTE_THRESH_LO`` write or core
  reset, the held half equals the applied upper half, so software that
  writes ``BYTE_THRESH_LO`` alone sees the upper half kept, as in release
  1.2. A second ``BYTE_THRESH_HI`` write before the ``BYTE_THRESH_LO`` write
  replaces the held half, and a ``BYTE_THRESH_HI`` write alone never changes
  the applied threshold.
* Software must write ``BYTE_THRESH_HI`` first and ``BYTE_THRESH_LO`` second.
  Every descriptor is then compared with the whole old threshold or the
  whole new one. To change only the upper half, software writes
  ``BYTE_THRESH_HI`` and then ``BYTE_THRESH_LO`` with the current low half.
  If the pair is written the other way round, the new low half is applied
  with the previous upper half, which is neither threshold. That value stays
  applied until the next ``BYTE_THRESH_LO`` write, while reads return the new
  value of both registers.
* A read of ``BYTE_THRESH_HI`` returns the held half: a read whose access
  cycle follows a ``BYTE_THRESH_HI`` write's access cycle returns the written
  value. The applied upper half cannot be read, and it equals the held half
  except between a ``BYTE_THRESH_HI`` write and the next ``BYTE_THRESH_LO``
  write. A read of ``BYTE_THRESH_LO`` returns the applied low half.
* A core reset clears the held half and the applied threshold. A
  ``BYTE_THRESH_HI`` write held before a core reset is lost, and a
  ``BYTE_THRESH_LO`` write after the reset applies an upper half of zero, so
  software writes both halves again after a core reset, ``BYTE_THRESH_HI``
  first. A management reset or a test reset changes neither half, but an
  access to either half that a management reset abandons may or may not have
  been carried out (section 5.2), so software then writes both halves again.
* An ``ERR_INJECT`` write arms the chosen subtable from the fourth cycle: the
  first word of the chosen bank kind that the subtable writes at the end of
  that cycle or later is flipped. A word written earlier is not. Writing
  ``ERR_INJECT`` again replaces an injection that has not fired, and a
  write with ``kind`` zero cancels it.
* A write to ``PKT_THRESH`` or ``BYTE_THRESH_LO`` also cancels an injection
  that has not fired, because such a configuration write reloads the
  injection fields of all four subtables. The cancel acts from the fourth
  cycle, so a word written at the end of the third cycle or earlier is still
  flipped. No word is flipped after it, ``ECC_CORR`` and ``ECC_UNCORR`` are
  not affected, and ``armed`` still reads 1 until ``ERR_INJECT`` is written
  again. Software must therefore write the thresholds before it arms an
  injection. A held ``BYTE_THRESH_HI`` write reloads nothing, so an armed
  injection stays armed and fires as if the write had not been made.
* A read returns the register, counter or status as it stands at the start
  of the access cycle. An increment or a FIFO write or take in that cycle is
  not in the value read and shows in the next read, so a read never loses or
  repeats an event. A read of a 32-bit counter is never split.
* A ``CTRL`` write with bit 0 set clears every counter at the end of the
  cycle after the access cycle. An increment in that cycle is lost, and every
  later one is counted.
* Register accesses are carried out while MBIST runs, with the outcomes
  above. ``STATUS`` bit 8 reads 1 from the cycle in which descriptors start
  to be dropped (section 6.1, step 1) until the cycle in which they are taken
  again. A threshold write during MBIST reaches the partitions and applies
  to the first descriptors after it; a ``BYTE_THRESH_HI`` write during MBIST
  is held as at any other time. An injection armed during MBIST, or
  before it, is not used by the March writes and fires on the first
  functional write of its bank kind after traffic resumes, unless a
  ``PKT_THRESH`` or ``BYTE_THRESH_LO`` write cancels it first.

The byte threshold's hold and the injection rules of a ``BYTE_THRESH_HI``
write are as from release 1.3. Up to release 1.2 each half of the byte
threshold was applied on its own write, so a descriptor between the two
accesses was compared with the new half and the old half, and a
``BYTE_THRESH_HI`` write cancelled an armed injection like the other
threshold writes.

5 Resets
========

5.1 Core reset
--------------

``rst_n`` low for at least four ``clk`` cycles resets the core domain. The
pipeline, the FIFO, the counters, the registers and the bucket bitmaps are
cleared, so every flow is inserted afresh afterwards. ``exp_tvalid`` is low
from the fourth cycle after ``rst_n`` falls, and the beat on the port is lost. No
descriptor is taken until the cycle after ``rst_n`` is sampled high twice.
A core reset does not cut a register handshake. An access that the core has
already acknowledged completes with its data. An access that the core has not
yet acknowledged waits, and is carried out after the core leaves reset, so a
write lands in the freshly reset register.

5.2 Management reset
--------------------

``mgmt_rst_n`` low for at least four ``mgmt_clk`` cycles resets the
management side of the register bridge. ``reg_ack`` is low from the third
``mgmt_clk`` edge after ``mgmt_rst_n`` falls until the reset ends, because the
reset is synchronized before it acts. An access
in progress is abandoned: a write may or may not have been carried out, and
a read returns nothing. The core keeps running. The requester holds
``reg_req`` low while ``mgmt_rst_n`` is low. An access raised in the first
cycle after the reset ends is taken once the core side has dropped its
acknowledge of any abandoned access.

5.3 Test reset
--------------

``trst_n`` low for at least three rising edges of ``tck`` resets the test
access port to Test-Logic-Reset, which clears the MBIST start level. A scan
cut by the test reset loads nothing, and a running MBIST is aborted, see
section 6. The test reset is synchronized to ``tck``, so the controller
stays in Test-Logic-Reset through the first two rising edges of ``tck`` after
``trst_n`` rises and follows ``tms`` from the third.

6 Memory BIST
=============

6.1 Sequence
------------

MBIST starts when the start level of the MBIST data register rises. The core
then takes these steps in order.

1. Descriptors are dropped and counted from the fourth rising edge of
   ``clk`` after the rising edge of ``tck`` at which the start level rises
   (section 2.5), because the level is synchronized to ``clk``.
2. The pipeline drains (16 cycles).
3. The FIFO's queued records are discarded and counted in ``EXP_DROP``, one
   a cycle. A beat already on the export port stays valid until it is taken.
4. Every engine runs March C- on its memories at speed: the nine banks of
   each subtable in parallel and the four FIFO macros. The subtables'
   engines start one cycle after the FIFO's, because each subtable registers
   the run level before it opens its clock.
5. When every engine has finished, done is set. The FIFO pointers and the
   bucket bitmaps are cleared again and traffic resumes.

6.2 Abort
---------

When the start level falls before done, or ``trst_n`` is asserted, the
engines stop, the FIFO pointers and bucket bitmaps are cleared and traffic
resumes. No March data ever leaves as a record or is read as a bucket.

An abort during the drain (step 2) comes before any engine has written a
memory. The FIFO keeps its records, the bitmaps keep the table, and
descriptors are taken again from the fourth rising edge of ``clk`` after the
start level falls (``trst_n`` clears the level at the third rising edge of
``tck`` after it is asserted).

A core reset during MBIST stops every engine and clears the FIFO, the
bitmaps and the sequence with the rest of the core domain (section 5.1).
Done and the fail bits then read 0. The test reset is not involved, so the
start level stays high, and it starts no new run when the core reset ends. A
new run needs the level to fall and rise again. Likewise, a start level that
rises during a core reset and is still high when the reset ends starts no
run.

6.3 Status
----------

Done and the fail bits hold after the start level falls, and are cleared
when it rises again or by a core or test reset. The fail bit of a memory is
set when any read during its March run differs from the expected word. Done
crosses to ``tck`` through a synchronizer, so a capture near the end of the
run may read done as 0 or 1, and every later capture reads 1.

7 Tests
=======

The bench items that drive the cases of sections 2.3, 4.1, 5 and 6 are given
in the following table. Each reset is applied alone. An access made next is
raised in the first cycle after the reset ends: descriptors on the first
three edges of ``clk``, a register access in the first ``mgmt_clk`` cycle and
the TAP from the first edge of ``tck``. A run is selected with ``+test=NAME``
and the item is the task of ``tb/fct_tb.sv`` that applies the case.

===================================================================================================  ======  =================================================
Case                                                                                                 Run     Bench item
===================================================================================================  ======  =================================================
Core reset in traffic, descriptors and register read next                                            reset   ``test_reset``, core reset in mid-traffic
Core reset in traffic, register write and descriptors next                                           reset   ``core_reset_then_write``
Core reset of an idle block, write and descriptor next                                               reset   ``test_reset``, core reset of an idle block
Core reset with the DMA stalled and records queued                                                   reset   ``test_reset``, core reset with the DMA stalled
Core reset at each phase of a register handshake                                                     regs    ``handshake_sweep``
Core reset falling around a ``PKT_THRESH`` write's or read's access cycle                            regs    ``access_cycle_sweep``
Management reset in traffic, access next                                                             reset   ``mgmt_reset_during_access``
Management reset of an idle block, write abandoned                                                   reset   ``test_reset``, management reset of an idle block
Test reset in traffic and idle, TAP next                                                             reset   ``trst_then_idcode``
Test reset in an MBIST scan during traffic, TAP next                                                 reset   ``trst_in_scan``
Threshold write against descriptors in flight                                                        regs    ``threshold_delay_replay``
Threshold write while every partition is idle                                                        regs    ``threshold_when_idle``
Threshold write while an injection is armed                                                          ecc     ``threshold_cancels_injection``
Byte threshold moved across 2^32 in traffic, ``BYTE_THRESH_HI`` and ``BYTE_THRESH_LO`` back to back  thresh  ``threshold_moves``, first move
Byte threshold moved back across 2^32 in traffic, both halves read between the writes                thresh  ``threshold_moves``, second move
Byte threshold moved in traffic, ``BYTE_THRESH_LO`` written first                                    thresh  ``threshold_moves``, third move
Second ``BYTE_THRESH_HI`` write, ``BYTE_THRESH_LO`` written alone                                    thresh  ``held_half_outcomes``
``BYTE_THRESH_HI`` and ``BYTE_THRESH_LO`` writes while an injection is armed                         thresh  ``held_half_injection``
Core reset in traffic with a high half held, register read next                                      thresh  ``held_half_resets``, core reset in mid-traffic
Core reset of an idle block, ``BYTE_THRESH_HI`` write next                                           thresh  ``held_half_resets``, core reset of an idle block
Management reset in traffic with a high half held, read next                                         thresh  ``held_half_resets``, management reset
Test reset in traffic with a high half held, read and TAP next                                       thresh  ``held_half_resets``, test reset
``BYTE_THRESH_HI`` write during MBIST                                                                thresh  ``held_half_in_mbist``
Counter clear against increments                                                                     regs    ``clear_under_traffic``
MBIST start against traffic, ``STATUS`` read during it                                               mbist   ``test_mbist``
MBIST aborted in the drain, by the level or ``trst_n``                                               mbist   ``abort_in_drain``
Core reset during MBIST, descriptors next                                                            mbist   ``core_reset_in_mbist``
MBIST started with ``tck`` stopped at 0 for 4,000 ``clk`` cycles after Update-DR, captures next      mbist   ``mbist_after_tck_stop``
Core reset after a failing MBIST run, Capture-DR within two ``tck`` cycles                           mbist   ``core_reset_after_failing_run``
FIFO full against DMA stalls and an eviction storm                                                   fifo    ``test_fifo``
===================================================================================================  ======  =================================================

No bench item aims a counter or ``STATUS`` read at the cycle of an update,
a take from a full FIFO at the cycle of a record write, or a rising MBIST
start level at a core reset. These outcomes rest on the RTL as read.
