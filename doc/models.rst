.. ============================================================================
.. models.rst
.. Murphi models of the lookup protocol and pipeline
.. ============================================================================

==========================================
Ventotene-FCT protocol and pipeline models
==========================================

1 Models
========

Two Murphi models check how descriptors that overlap in flight share the
table. ``model/murphi/fct_messages.m`` holds the messages between the top and
two subtables. ``model/murphi/fct_pipeline.m`` holds the top's ingress,
choice and merge registers and two partitions, cycle by cycle, as the RTL
stands. Both are checked with Rumur by ``make model``, which is not part of
CI. Rumur comes from the Debian package ``rumur``. Its C output is compiled
with ``cc -O2 -mcx16`` and run on two threads.

Each model steps a reference table once per descriptor, in descriptor order,
by the rules of the interface specification (sections 3.2 to 3.5). Every
record write and every exported record is compared with it, and a drained
table must equal it. Data are cut to flow keys, fingerprints, buckets and
packet counts. Counts stop at a small value, given with each model's
constants, which is at or above both thresholds used, so no crossing is
missed.

2 Message model
===============

2.1 Contents
------------

The top and each partition exchange messages on four wires, each of which
keeps its order. The lookup wire carries lookups (``lk_valid``), the
configuration write (``cfg_we``) and the ``lk_wake`` that goes ahead of it.
The status wire carries ``st_hit`` and ``st_load``, the command wire the
lookup, insert or no command, and the record wire ``rec_valid`` with the
first and the crossing record and ``rec_match``. Any message may be delayed
by any number of steps, so the model finds every order that the wires
allow. A partition applies a command to its bucket at once. Forwarding of
in-flight record writes is therefore taken as given here and checked in the
pipeline model. The top writes a descriptor's records to the FIFO once both
partitions have answered, with the merge rules of ``fct_merge``.

The protocol rules that the design relies on are constants, set to 1 as
designed. Each is given in the following table with what happens when it is
set to 0.

===============  ================================================================  ==========================================
Constant         Rule                                                              Set to 0
===============  ================================================================  ==========================================
``HOLD_STATUS``  a partition forms a status only after the previous command        "update lost or applied twice"
``ANSWER_ALL``   every partition answers every descriptor on ``rec_``              deadlock
``WAKE_AHEAD``   ``lk_wake`` goes ahead of a configuration write                   "configuration write reached a partition
                                                                                   with its clock stopped"
===============  ================================================================  ==========================================

In the RTL, ``HOLD_STATUS`` follows from the spacing of two cycles, because
FPCMP of a descriptor (cycle 5) comes after the command of the previous one
is registered (end of its cycle 6). ``ANSWER_ALL`` follows from the top sampling
``rec_valid`` and ``rec_match`` of every partition at fixed cycles.

2.2 Constants
-------------

The sizes of the message model are given in the following table.

=================  =====  ==============================================================
Constant           Value  Meaning
=================  =====  ==============================================================
``SUBTABLES``      2      subtables, one bucket each
``SLOTS``          2      slots per bucket
``FLOWS``          3      flows that send descriptors, plus two that fill a bucket
``WINDOW``         2      descriptors in flight
``WIRE``           4      messages on one lookup wire
``COUNT_TOP``      2      packet count at which the model's counters stop
``WRITES``         1      threshold writes per run, from 1 to 2
``UNCORRECTABLE``  0      lookups per run whose record read is uncorrectable
=================  =====  ==============================================================

``make model`` checks the model as listed and once more with
``UNCORRECTABLE`` at 1 and ``WRITES`` at 0 (``make model-ecc``). That run
lets any one lookup of a run find its record read uncorrectable in either
subtable, and the reference follows the interface specification (section
3.7). Until that read, a flow holds at most one slot. After it, a flow holds
at most one slot in each subtable.

Two start states are checked. In the first, flows 0 and 1 share a
fingerprint in subtable 0 and flows 1 and 2 in subtable 1, so collisions meet
hits and other collisions in one lookup. In the second, subtable 1 is full
with two flows that send no descriptor, so the three flows evict one another
in subtable 0.

3 Pipeline model
================

3.1 Contents
------------

One rule firing is one clock edge. The model holds the registers of
``fct_ingress`` (drop rule, port register, phase and skid, hold entries,
command stage), the configuration strobes of ``fct_regs`` and
``fct_ingress``, ``fct_choose`` and ``fct_merge`` at the top. For each of two
partitions it holds the registers of ``fct_subtable``, ``fct_fp_stage``,
``fct_bucket_bitmap``, ``fct_record_stage`` and ``fct_export_stage``, the
root clock gate, the gates of the pin registers and the threshold copy, and
the fingerprint, key and count banks with their output registers. A
register that no later stage reads is left undefined. Rumur stops with an
error when the modeled RTL reads an undefined value, so a stale read cannot
pass unseen.

The in-flight tables are those of the RTL. Every partition loads the command
pins at the end of its CHOOSE cycle (cycle 6), and only the registered
command valid lets them on. In the writer's cycle 7 (RECRD), FPCMP takes the
insert's word from the CHOOSE registers, and the young entry is written from
them at the end of that cycle. FPCMP uses the young entry in the writer's
cycle 8 and the old entry in its cycle 9. The record stage registers the
forward decision at RECQ (cycle 8) against the write in UPD, and the reader
takes the written words from the entry in the writer's cycle 11. These are
the retention rules of review finding R1.

In every cycle the descriptor port offers a descriptor of any flow or none,
so the spacings 1 (dropped), 2, 3 (skidded) and every longer one are
covered, in both phases. One register write of ``PKT_THRESH`` may fall in any
cycle of a run.

3.2 Constants
-------------

The sizes of the pipeline model are given in the following table.

====================  =====  ============================================================
Constant              Value  Meaning
====================  =====  ============================================================
``SUBTABLES``         2      subtables
``SLOTS``             2      slots per bucket
``BUCKETS``           2      buckets per subtable
``FLOWS``             3      flows that send descriptors, plus two that fill buckets
``DESCRIPTORS``       5      descriptors offered at the port per run, dropped ones included
``COUNT_TOP``         3      packet count at which the model's counters stop
``FIRST_THRESHOLD``   1      ``PKT_THRESH`` before the register write
``SECOND_THRESHOLD``  2      ``PKT_THRESH`` after it
``THRESHOLD_DELAY``   5      cycles from the core's register write to the first UPD that
                             uses the new threshold
====================  =====  ============================================================

The start states are given in the following table. Every bank starts with
garbage (valid bits set, victim pointer 1) that the bucket bitmap hides.

======================  ====================================================================
Start state             Table and hash
======================  ====================================================================
common fingerprint      empty, flows 0 and 1 have one fingerprint and meet only in subtable 0
subtable 1 full         bucket 0 of subtable 1 holds two flows that send no descriptor
two buckets             flows spread over both buckets, differently in each subtable
======================  ====================================================================

4 Properties
============

The properties are given in the following table. A property that a model
does not hold is marked with a dash.

===================================================================  ========  ========
Property                                                             Messages  Pipeline
===================================================================  ========  ========
no update lost or applied twice (every record write)                 yes       yes
record written to the right subtable, bucket and slot                yes       yes
every record of a descriptor exported, in order, with its data       yes       yes
no collision exported when another subtable matched the key          yes       yes
a flow holds at most one slot                                        yes       yes
one fingerprint at most once in a bucket                             yes       yes
drained table equals the reference                                   yes       yes
every taken descriptor updates the table once                        \-        yes
threshold write reaches every partition, also when idle              yes       yes
threshold used by each descriptor                                    yes       yes
no lookup or command reaches a partition with its clock stopped      \-        yes
no bank read and written in one cycle                                \-        yes
descriptors in order at the top, every message expected              yes       \-
every state can drain (liveness), no deadlock                        yes       \-
===================================================================  ========  ========

In the message model, a descriptor in flight when the threshold is written
may use either value. In the pipeline model, a descriptor whose UPD is fewer
than ``THRESHOLD_DELAY`` cycles after the core's register write must use the
old value and every later one the new.

5 Results
=========

The results of the last runs are given in the following table. All three
runs passed. The message models come from the last run of ``make model``.
The pipeline model comes from a later run of ``make model-pipeline``, made
after the young entry moved to the end of RECRD. The message model has no
command gate and no cycle timing, so it was not run again.

=================  ==========  ===========  ========
Model              States      Rules fired  Run time
=================  ==========  ===========  ========
fct_messages       6,408,778   23,216,482   293 s
fct_pipeline       3,267,676   6,209,890    131 s
fct_messages_ecc   2,479,266   7,220,862    101 s
=================  ==========  ===========  ========

The pipeline model explores as many states as before the move, because the
young entry held in RECRD only a copy of the CHOOSE registers, which are
still live in that cycle. Its ``make model-pipeline`` took 3 min 36 s in
all. The run of ``make model`` took 14 min 36 s, of which about six minutes
went to generating and compiling the C. The same message model ran in 238 s
in an earlier run of the same command, so the machine's load moves its time
by about a fifth.

6 Failure check
===============

``make model`` fails when a property fails, when a verifier exits with an
error, when its log lacks "No error found" or the state count, and when a
run exceeds ``MODEL_TIMEOUT`` (600 s). Each model's source can be replaced on
the command line. A copy of the message model with ``HOLD_STATUS`` set to 0
was checked as follows, and make stopped with an error.

.. code-block:: text

   make model-messages MODEL_MESSAGES_SRC=build/model/broken/fct_messages.m
   fct_messages: FAIL (exit 1, log build/model/fct_messages.log)
           Assertion failed: build/model/broken/fct_messages.m:656.5-77: update lost or applied twice

A pipeline run cut short by ``MODEL_TIMEOUT=5`` failed the same way with
exit 124. A copy of the pipeline model in which FPCMP does not take an
insert in RECRD failed as follows, on packets of one new flow taken two
cycles apart.

.. code-block:: text

   make model-pipeline MODEL_BUILD=build/model_probe/no_recrd_forward \
        MODEL_PIPELINE_SRC=build/model_probe/fct_pipeline_no_recrd_forward.m
   fct_pipeline: FAIL (exit 1, log build/model_probe/no_recrd_forward/fct_pipeline.log)
           Assertion failed: build/model_probe/fct_pipeline_no_recrd_forward.m:357.7-58: update lost or applied twice

7 Counterexamples and decisions
===============================

The counterexamples are given in the following table. Each has a bench case
description in ``tests/cases`` and the bench run that replays it.

.. list-table::
   :header-rows: 1
   :widths: 28 26 24 22

   * - Counterexample
     - Found with
     - Outcome
     - Bench case
   * - insert at UPD four cycles after a threshold write uses the old value
     - pipeline, ``THRESHOLD_DELAY`` 4
     - interface specification, section 4, corrected; RTL kept
     - ``murphi_threshold_delay.txt``, run ``regs``
   * - flow held in two slots after an uncorrectable key word
     - messages with an uncorrectable read
     - outcome stated in the interface specification, section 3.7
     - ``murphi_uncorrectable_duplicate.txt``, run ``ecc``
   * - second packet of a new flow inserted twice
     - pipeline without the young entry, messages with ``HOLD_STATUS`` 0
     - rule holds in the RTL
     - ``murphi_fp_young_entry.txt``, run ``hazard``
   * - new flow seen four cycles later inserted twice
     - pipeline without the old entry
     - rule holds in the RTL
     - ``murphi_fp_old_entry.txt``, run ``hazard``
   * - hit reads a stale record and reports a collision
     - pipeline without the record forward
     - rule holds in the RTL
     - ``murphi_record_entry.txt``, run ``hazard``
   * - threshold write lost in an idle partition
     - messages with ``WAKE_AHEAD`` 0
     - rule holds in the RTL
     - ``murphi_idle_threshold.txt``, run ``regs``
   * - top waits for a record that never comes
     - messages with ``ANSWER_ALL`` 0
     - rule holds in the RTL
     - none, every insert leaves partitions without a command

Each partition loads its threshold copy at the end of the third cycle after
the core's register write and compares it at RECCMP (cycle 9), so the first
descriptor to use a new threshold is the one whose UPD is five cycles after
the write. With ``THRESHOLD_DELAY`` 6 the model fails
the other way, so the figure is exact.

An uncorrectable key or count word in a lookup is rewritten as a new entry
of the descriptor's flow and counts as a key match (interface
specification, section 3.7). When the fingerprint matched another flow's slot
in one subtable and the flow's own slot in another, the flow is then held in
both, and the other flow leaves without a victim record. The first run with
uncorrectable reads failed on "a flow holds at most one slot". The
interface specification now states this outcome, and ``make model-ecc``
checks it.

While the pipeline model was brought up, two runs stopped on reads of
undefined registers (``lookup_key`` and ``recq_read``), where the model had
retired a register before its last reader, and one on a start state that
left a victim pointer at its garbage value. All three were model errors and
were fixed in the model.

8 What the models leave out
===========================

The models leave out error correction in the pipeline, uncorrectable
fingerprint words, error injection,
MBIST, every reset after the start, byte counts and the byte threshold,
timestamps and flags, counter saturation, the FIFO level and the AXI port,
and the register bridge crossing (the write is placed at the core cycle).
They hold two subtables instead of four and two slots instead of four. The
message model holds one bucket per subtable and two descriptors in flight.
The pipeline model holds two buckets per subtable and five descriptors per
run, which covers every spacing in the forwarding windows. A run with six
descriptors had explored 8.5 million states and not finished after five
minutes.
