.. ============================================================================
.. plan.rst
.. Implementation specification of the flow counter table
.. ============================================================================

==============================================
Ventotene-FCT implementation specification
==============================================

1 Design
========

Ventotene-FCT is a d-left flow counter table for one router packet pipe in
ASAP7 at 1.06 GHz (0.943 ns). Its behaviour at the ports and registers is
given in the interface specification. This document gives the structure
that implements it: the two levels, the pipeline, the memories, clocks and
resets, the floorplan and the test logic.

The block has two levels. The top level ``fct`` holds the descriptor input,
hashing, the d-left choice, the record merge, the export FIFO, the register
bridge and the test control. The partition ``fct_subtable`` holds one subtable
with its nine banks. It is hardened once and placed four times as ``u_sub0``
to ``u_sub3``. Subtable 0 is the leftmost for the tie rule.

2 Modules
=========

Every module is in a file of its own name under ``rtl/``. The modules are
given in the following table.

==========================  ========  ==================================================
Module                      Level     Function
==========================  ========  ==================================================
``fct_pkg``                 both      sizes, record kinds, bank numbering
``fct_hash_pkg``            top       generated hash rows
``fct_secded_enc``          both      SEC-DED encoder, parameter ``DATA_W``
``fct_secded_syndrome``     part      SEC-DED syndrome and overall parity
``fct_secded_fix``          part      SEC-DED correction from a registered syndrome
``fct_secded_dec``          part      SEC-DED decoder and corrector
``fct_clock_gate``          both      wrapper of the kit's ICG cell
``fct_sync``                top       two-flop synchronizer
``fct_reset_sync``          top       reset synchronizer, synchronous assertion
``fct_sram_256x128``        part      fakeram_256x128 with its clock gate
``fct_regfile_128x64``      top       fakeregfile_128x64 with its clock gates
``fct_march``               both      March C- engine for a group of memories
``fct_subtable``            part      partition top, pipeline staging and gates
``fct_fp_stage``            part      fingerprint read, compare, forwarding, status, write
``fct_bucket_bitmap``       part      written-bucket bitmap
``fct_record_stage``        part      record read, key compare, forwarding, update, write
``fct_export_stage``        part      export record builder
``fct``                     top       top level
``fct_ingress``             top       descriptor input, drop rule, hash, phase alignment
``fct_hash``                top       fingerprint and bucket indices
``fct_choose``              top       d-left choice and command drive
``fct_merge``               top       record selection and FIFO write
``fct_export_fifo``         top       FIFO of four macros and AXI4-Stream output
``fct_regs``                top       register file and counters
``fct_reg_bridge``          top       four-phase crossing from ``mgmt_clk``
``fct_tap``                 top       IEEE 1149.1 test access port
``fct_mbist_ctrl``          top       MBIST sequencer
==========================  ========  ==================================================

3 Memories
==========

3.1 Banks
---------

Every bank is a single-port ``fakeram_256x128`` addressed by bucket. A
subtable has one fingerprint bank and, for each slot ``s``, a key bank and a
count bank. Each bank word is protected by SEC-DED with 8 check bits. The
word layouts are given in the following table (data bits, before the code).

============  ==========  ==================================================================
Bank          Data bits   Layout
============  ==========  ==================================================================
Fingerprint   102         ``fp[s]`` at ``24s+23:24s``, ``valid[s]`` at ``96+s``, pointer at 101:100
Key           104         key at 103:0
Count         120         bytes 47:0, packets 79:48, seen 111:80, flags 119:112
============  ==========  ==================================================================

The code word of ``DATA_W`` data bits has ``DATA_W + 8`` bits: the data at
``DATA_W-1:0``, Hamming check bits ``c[6:0]`` at ``DATA_W+6:DATA_W`` and
the overall parity at ``DATA_W+7``. Data bit ``i`` has the position
``p(i)``, the ``i``-th integer from 3 upwards that is not a power of two
(3, 5, 6, 7, 9, ...). Check bit ``c[k]`` is the XOR of the data bits whose
``p(i)`` has bit ``k`` set. The overall parity is the XOR of every data and
check bit. On read the syndrome ``s`` is the stored check bits XOR the
recomputed ones, and ``q`` is the XOR of the whole stored word.

* ``s = 0`` and ``q = 0``: no error.
* ``q = 1``: one error. ``s = 0`` points at the parity bit, a power of two
  ``2^k`` at ``c[k]``, and any other value at the data bit with
  ``p(i) = s``, which is inverted. A value that matches no data bit is
  uncorrectable.
* ``q = 0`` and ``s != 0``: uncorrectable.

Code bits above ``DATA_W + 7`` of a 128-bit bank are written as zero and
ignored on read. Error injection flips code-word bits 3 and 4, which are data
bits.

3.2 Slots
---------

The number of slots in a bucket is the package constant ``SLOTS``, which may
range from 2 to 4. It sets the number of record banks and the width of the
fingerprint word, and with it most of the partition's cells. The plan's
estimates are about 22,000 placed instances for each partition and 15,000 at
the top. ``SLOTS`` is set to 4, the largest value, because every smaller
value moves the partition further below its estimate. The counts at this
setting are given in the following table (placed instances include taps
and macros).

==================  =================  ==================  ===============================
Level               Synthesized cells  Placed instances    Run
==================  =================  ==================  ===============================
``fct_subtable``    12,017             18,148              partition placement, run 2
``fct``             10,977             19,029              top placement, ports moved
==================  =================  ==================  ===============================

Only ``SLOTS`` = 4 has been synthesized and simulated. The partition lies
3,852 instances below its estimate. The top's count holds 12,268 standard
cells, 6,753 taps and end caps and 8 macros (four partitions and four FIFO
macros), and its standard cells lie 2,732 below the estimate. The hold buffers on
the bank inputs come with the clock tree and are not in this count. Nothing
is added to reach the estimate.

3.3 Export FIFO
---------------

The FIFO is four ``fakeregfile_128x64`` side by side, 128 records of 256
bits, with write and read ports both on ``clk``. Macro ``n`` holds record
bits ``64n+63:64n``. The kit's Verilog model of this macro has the wrong
ports, so the project's own model stands in ``tb/models``. The FIFO has no
ECC.

3.4 Access phase
----------------

A free-running phase bit toggles every cycle after reset. Descriptors are
broadcast to the partitions only when the phase bit is 0, so every bank read
falls on a read edge and every write on a write edge, and no two descriptors
access one bank in one cycle.

4 Pipeline
==========

4.1 Stages
----------

The stages are given in the following table, in cycles after the descriptor
is registered at the port (cycle 0). An edge is the rising edge at the end of
the cycle named.

=====  ========  =====  ===========================================================
Cycle  Stage     Level  Work
=====  ========  =====  ===========================================================
0      IN        top    descriptor registered at the port, drop rule
1      HASH      top    fingerprint and bucket indices, registered; waits one cycle when the phase is 1
2      BCAST     top    ``lk_`` driven from top registers, ``lk_wake`` one cycle earlier
3      FPRD      part   ``lk_`` registered at the pins; fingerprint bank and bitmap read at the edge
4      FPQ       part   bank word corrected and registered with the bitmap bit
5      FPCMP     part   apply in-flight inserts, compare, load; ``st_`` registered
6      CHOOSE    top    hit merge, least-loaded with left priority; ``cmd_`` registered at the partition pins
7      RECRD     part   key and count bank of the matched or victim slot read at the edge
8      RECQ      part   record words and their syndromes registered; fingerprint bank written at the edge (insert)
9      RECCMP    part   correct, apply in-flight record writes, full-key compare, sums, thresholds
10     UPD       part   saturation, encode; record banks written at the edge
11     EXPORT    part   first record (victim or collision) and the key-match flag on ``rec_``, registered at the top's edge
12     EXPORT    part   second record (crossing) on ``rec_``, registered at the top's edge
12     MERGE     top    first record selected and written to the FIFO at the edge
13     MERGE     top    second record written to the FIFO at the edge
=====  ========  =====  ===========================================================

Cycle 0 is the cycle in which ``desc_valid`` is high at the port. With the
one-cycle skid at HASH the FIFO writes fall in cycles 13 and 14, inside the
bound of 16 cycles. With an empty FIFO a record is read in the cycle after its
write and reaches ``exp_tvalid`` in the third cycle after the cycle of its
FIFO write.

4.2 Forwarding
--------------

Forwarding replaces every stall. A partition keeps two kinds of in-flight
entries.

* A fingerprint entry is made when an insert command is registered (end of
  cycle 6). It holds the bucket, the new bank word (corrected, after older
  entries, with the new fingerprint, valid bit and pointer) and is retired after
  the writer's cycle 9. At FPCMP, a descriptor whose bucket equals an entry's
  bucket takes the entry's word in place of the bank's, the youngest entry
  first. With descriptors two cycles apart, the entries of the two previous
  descriptors are live at FPCMP.
* A record entry is made at UPD (cycle 10). It holds the slot, the bucket
  and both written words, and is retired after the writer's cycle 11. At RECCMP
  a record read, for a lookup or a victim, whose bucket and slot equal the
  entry's takes the entry's words in place of the bank's. With descriptors two
  cycles apart, the entry of the previous descriptor is live at RECCMP.

The bitmap bit of a bucket is set at the fingerprint write edge and is
sampled with the bank read, so it follows the same forwarding as the word.

4.3 Partition ports
-------------------

The partition's ports are given in the following table. ``st_`` outputs and
``rec_`` outputs are driven straight from registers, and ``lk_`` and ``cmd_``
inputs are registered at the pins. The top samples ``rec_valid`` and
``rec_match`` of every partition in cycles 11 and 12 of each descriptor,
commanded or not, so a partition without a command drives both low.

=========================  ===  =====  ============================================================
Port                       Dir  Cycle  Description
=========================  ===  =====  ============================================================
``clk``                    in          core clock
``rst_n``                  in          synchronous reset from the top's synchronizer
``lk_wake``                in   1      lookup or configuration write in the next cycle
``lk_valid``               in   2      lookup valid
``lk_bucket[7:0]``         in   2      bucket index of this subtable
``lk_fp[23:0]``            in   2      fingerprint
``st_hit``                 out  6      fingerprint matched a valid slot
``st_load[2:0]``           out  6      valid slots in the bucket, 0 to ``SLOTS``
``cmd_valid``              in   6      act on the descriptor: lookup if ``st_hit``, else insert
``cmd_insert``             in   6      insert (with ``cmd_valid``)
``cmd_key[103:0]``         in   6      descriptor key, shared by the four partitions
``cmd_len[13:0]``          in   6      packet length
``cmd_ts[31:0]``           in   6      timestamp
``cmd_flags[7:0]``         in   6      TCP flags
``rec_valid``              out  11,12  record on ``rec_``
``rec_match``              out  11     the lookup's key matched (or was rewritten, see interface 3.7)
``rec_kind[1:0]``          out  11,12  1 crossing, 2 victim, 3 collision
``rec_bucket[7:0]``        out  11,12  bucket
``rec_slot[1:0]``          out  11,12  slot
``rec_uncorr``             out  11,12  victim words uncorrectable
``rec_pktx``               out  12     packets crossed
``rec_bytex``              out  12     bytes crossed
``rec_key[103:0]``         out  11,12  key
``rec_bytes[47:0]``        out  11,12  bytes
``rec_pkts[31:0]``         out  11,12  packets
``rec_seen[31:0]``         out  11,12  last seen
``rec_flags[7:0]``         out  11,12  flags
``ev_hit``                 out  11     one hit
``ev_insert``              out  11     one insert (with or without eviction)
``ev_evict``               out  11     one eviction
``ev_corr[1:0]``           out  any    words corrected in the previous cycle
``ev_uncorr[1:0]``         out  any    uncorrectable words in the previous cycle
``ev_injected``            out  any    the armed injection was written
``cfg_we``                 in   any    load the configuration inputs (``lk_wake`` one cycle ahead)
``cfg_pkt_thresh[31:0]``   in   any    packet threshold
``cfg_byte_thresh[47:0]``  in   any    byte threshold
``cfg_inject_kind[1:0]``   in   any    0 none, 1 single, 2 double (arms on ``cfg_we``)
``cfg_inject_bank[1:0]``   in   any    0 fingerprint, 1 key, 2 count
``bist_run``               in   any    MBIST level: run while high, abort when low
``bist_done``              out  any    March finished, held while ``bist_run``
``bist_fail[8:0]``         out  any    per-bank fail, held while ``bist_run``
``scan_en``                in          scan shift enable
``scan_in[7:0]``           in          scan chain inputs
``scan_out[7:0]``          out         scan chain outputs, tied low in the RTL
=========================  ===  =====  ============================================================

A lookup command (``cmd_valid`` without ``cmd_insert``) is given only to a
partition that raised ``st_hit`` for that descriptor, and an insert only to
one that did not. In a lookup, every partition that hit gets ``cmd_valid``.
The top sends the injection fields to the chosen subtable only, with
``cfg_inject_kind`` zero elsewhere.

4.4 Choice cycle
----------------

The d-left choice is one cycle from the ``st_`` registers in the partitions
to the ``cmd_`` registers in the partitions. It contains the hit merge over
four bits, the least-loaded compare of four 3-bit loads with left priority and
the command encode. In-flight inserts are already applied inside each
partition at FPCMP, so the choice cycle carries no in-flight table.

The choice rests on the spacing of two cycles at the partitions. A
descriptor's FPCMP (cycle 5) follows the registering of the previous
descriptor's command at the end of its cycle 6, so its status already
includes every earlier insert.

5 Clocks, resets and gating
===========================

5.1 Clocks
----------

The clocks are given in the following table.

============  ============  ==========  ==========  ======================================
Clock         Port          func        mbist       shift
============  ============  ==========  ==========  ======================================
``clk``       ``clk``       0.943 ns    0.943 ns    10 ns
``mgmt_clk``  ``mgmt_clk``  4.0 ns      4.0 ns      10 ns
``tck``       ``tck``       10 ns       10 ns       10 ns
============  ============  ==========  ==========  ======================================

5.2 Resets
----------

``rst_n``, ``mgmt_rst_n`` and ``trst_n`` are asynchronous and active low. Each
goes through ``fct_reset_sync`` in its own domain, which asserts and releases
the reset synchronously after two flops, so the clock must run during a
reset. Every register uses a synchronous reset, because the kit's scan flops
have none. The partitions get the top's synchronized core reset and register
it once more at their boundary.

5.3 Clock gating
----------------

Clock gates are the kit's ICG cells behind ``fct_clock_gate``, with the test
enable on ``scan_en``.

* Each partition has a root gate. It is open while a registered copy of
  ``lk_wake`` is high, while any stage or in-flight entry is valid, while the
  reset is asserted, while the registered ``bist_run`` or its second copy is
  high, and while ``scan_en`` is high. The wake, reset and first
  ``bist_run`` registers and the root gate are clocked by the ungated clock,
  so the March engine starts one cycle after ``bist_run`` rises.
* Every pipeline stage register group has a gate enabled by its valid bit.
* A partition's pin registers and configuration copies are gated from
  registers, because an enable taken from a pin reaches the gate too late.
  The ``lk_`` registers open on the wake register except in FPRD, and the
  ``cmd_`` registers of every partition open on the CHOOSE valid. The
  threshold copies open on the wake register and follow the pins, which the
  top's broadcast registers hold from one ``cfg_we`` to the next, so
  ``cfg_we`` selects only the injection copy.
* The bucket bitmap and the in-flight tables are gated by their write
  enables, and the March engines by their run input. The young fingerprint entry
  is written at the end of RECRD from the registered insert command, and
  FPCMP takes an insert in RECRD from the CHOOSE registers.
* In the top, each event counter is gated by its increment, the register
  file by the register write, read or strobe, the bridge's core side by its
  access, the MBIST sequencer by its run, and the FIFO's pointers, counts
  and drop backlog by their registered flags. The ungated clock keeps the
  synchronizers and the handshake flags behind them, the partitions' wake
  and reset registers, the broadcast phase, and the ingress and FIFO
  registers loaded from ``desc_valid`` or the record write. The FIFO's beat
  register opens on a waiting record and each macro read port on a queued
  record, and ``exp_tready`` only selects the load and the read, so no gate
  enable comes from that pin.
* Each macro's clock pin has its own gate, open only in that bank's access
  cycle, because the macro's Liberty charges clock power on every edge
  whatever its enable.

The top asserts ``lk_wake`` one cycle ahead of every ``lk_valid`` and every
``cfg_we``, so a threshold written while the block is idle reaches the
partitions' configuration copies.

6 Test
======

6.1 Scan
--------

Scan replaces every functional flip-flop of the core and management domains.
Chains hold at most 600 flops of one clock domain and shift at 100 MHz.
Synchronizer first stages and the test access port's flops are left out.

6.2 MBIST
---------

``fct_march`` runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1
w0; down r0) with the all-zero and all-one words over every address of its
memories in parallel, and compares each read in the next cycle. Each partition
has one engine for its nine banks, and the top has one for the FIFO's four
macros. ``fct_mbist_ctrl`` sequences them as the interface specification
states.
