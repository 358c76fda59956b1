.. ============================================================================
.. mutant_proofs.rst
.. Proofs of the mutant survivors
.. ============================================================================

==============================
Proofs of the mutant survivors
==============================

Five mutants survive the bench at the two levels. Each changes only which
edges a clock gate passes, or a done flag that the MBIST sequencer never
waits on, so no port shows them. The bench cannot watch a clock gate,
because sign-off refuses a bench that reaches inside the design (its design
check names the ``bind`` as ``bench/inside``). Each survivor is therefore
answered by a proof on the RTL, made by ``tb/formal/prove.sh``. The RTL is
that of commit 78bcf2d, unchanged in ``rtl/`` since aa74ae7, the repaired
RTL of runs W and X; section 3 gives ``make proofs`` on it. Sign-off does
not read these proofs, so the mutants stay survivors in its report.

1 Survivors
===========

The survivors of the runs in section 4 are given in the following table.

=====  ======  ==============================================================  =====================================================
Level  Mutant  Change                                                          Effect
=====  ======  ==============================================================  =====================================================
top    16      SE pin of ``u_sub1.u_root_gate`` inverted                        root gate of ``u_sub1`` always open
top    93      ``reccmp_insert`` stuck at 1 in ``u_sub2.u_fp_stage.busy``       root gate of ``u_sub2`` always open
top    104     ``u_fifo.u_march.done_q`` stuck at 1                             FIFO engine's done high for the whole run
part   102     ``inject_fire`` stuck at 1 in the injection copy's gate enable   injection copy clocked whenever the root gate is open
part   108     ``bist_start`` stuck at 0 in the bitmap clear                    bitmap clear starts one cycle later
=====  ======  ==============================================================  =====================================================

The release runs of 1.1 and 1.2 number the same five mutants top 17, 93
and 104 and partition 101 and 107: their sign-off reports (release 1.2's
runs P and B11 read for this) give the same lines and changes as the
table, 16 and 17 both the SE pin of ``u_sub1.u_root_gate``'s ICG inverted,
102 and 101 ``inject_fire`` stuck at 1, 108 and 107 ``bist_start`` stuck
at 0.

Top mutant 24 (``u_sub3.u_record_stage.update_valid`` without its reset)
survived the earlier runs and is now caught by the ``reset`` run, which
finds a count bank written in the fifth edge of a core reset.

The bench also holds every clock gate to the idle condition of its stage
when it is built with ``tb/fct_gate_probe.sv`` and run with
``+gate_probes``. Built by hand on the mutated RTL of the frozen commit
10c0392, that build fails the ``idle`` run on 16 and 93 (root gates of
``u_sub1`` and ``u_sub2`` passing edge 89 with nothing in flight) and the
``full`` and ``quarter`` runs on 102, and passes every run with no mutant.
It is not part of sign-off or CI.

2 Method
========

Yosys reads the RTL as ``designs/fct.json`` and ``designs/fct_subtable.json``
list it, with the kit's ICG cell and the macros as boxes, and flattens it.
``tb/formal/gate_lemma.py`` moves every flop behind clock gates onto ``clk``
with the AND of the gate enables on its clock path as a load enable. This is
exact, because an ICG takes its enable in the low phase of the clock. Macro
outputs become free, and flops on ``mgmt_clk`` and ``tck`` are cut to free
values. The proofs run in SymbiYosys with ``abc pdr``, which gives an
unbounded result.

Open gate (16, 93, 102). The lemma of a gate states that on every edge the
gate stops while the rest of the path passes, no flop behind it would
change and no bank behind it is enabled. Holding the gate open then changes
no register, so no port. Five flops do follow their inputs on such edges:
``st_hit`` and ``st_load``, the bitmap sample and the two crossing flags of
the export stage. Each is read only in the cycle after an edge that loaded
it (CHOOSE, FPQ and a pending crossing), which the same assertion checks.
The partition's inputs are held to the top's protocol in
``tb/formal/partition_env.sv``: ``lk_wake`` one cycle ahead of every
``lk_valid`` and ``cfg_we``, and ``cmd_valid`` four cycles after
``lk_valid``, with no reset cycle in between. ``tb/formal/top_protocol.sv``
proves that protocol on the top with its four partitions, and that the top
reads ``st_hit`` and ``st_load`` only while each partition's CHOOSE stage is
valid.

FIFO done (104). The sequencer waits for the AND of the four partition
dones and the FIFO's done, and nothing else reads the FIFO's done. The
FIFO's engine starts one cycle before a partition's, both take one operation
a cycle, and the FIFO has 128 words to the bank's 256.
``tb/formal/fifo_done.sv`` proves on the top, with auxiliary invariants on
the count of March C- operations, that ``u_sub0``'s engine never holds
``check_last`` or ``done_q`` while the FIFO's engine runs without its done.
The mutant's done equals the engine's run, which differs from the true done
only in cycles the sequencer masks.

Bitmap clear (108). The two bitmaps differ only between the edge on which
``bist_start`` rises and the next, when ``bist_run_q`` clears both.
``tb/formal/top_protocol.sv`` proves that no partition has a lookup valid
while its ``bist_start`` or ``bist_run_q`` is high, so that bitmap is never
read.

3 Results
=========

The results of ``make proofs`` (``tb/formal/prove.sh``) on commit 78bcf2d
are given in the following table, with the times of a run beside the top's
layout on the same machine. The last four runs take bad inputs and must
fail, and fail at the same steps as on release 1.2's RTL.

==================  =====  ============================================  =============  =====
Run                 Mode   Model and environment                         Result         Time
==================  =====  ============================================  =============  =====
root                prove  partition, ``u_root_gate`` lemma              PASS           8 s
inject              prove  partition, ``u_inject_gate`` lemma            PASS           3 s
top_protocol        prove  top with four partitions                      PASS           180 s
fifo_done           prove  top with four partitions                      PASS           77 s
root_strict         bmc    root lemma without the five read-later flops  FAIL, step 10  5 s
inject_cfg_free     bmc    ``tests/cases/partition_env_cfg_free.sv``     FAIL, step 5   3 s
top_protocol_early  bmc    ``tests/cases/top_protocol_early.sv``         FAIL, step 12  15 s
fifo_done_even      bmc    ``tests/cases/fifo_done_even.sv``             FAIL, step 27  31 s
==================  =====  ============================================  =============  =====

The tool's own lines for the four proofs read::

    [root] summary: engine_0 (abc pdr) returned PASS
    [inject] summary: engine_0 (abc pdr) returned PASS
    [top_protocol] summary: engine_0 (abc pdr) returned PASS
    [fifo_done] summary: engine_0 (abc pdr) returned PASS

4 Mutant runs
=============

The runs are ``signoff run signoff/fct_subtable.toml --only
bench,coverage,mutants`` and ``signoff run signoff/fct.toml --only
bench,coverage,mutants -D views=abstract``, each with an ``--out`` folder of
its own. Their figures are given in the following table.

========  ===========  ===========  ==================  ===========================
Level     Lines        Branches     Mutants (all)       Mutants (control)
========  ===========  ===========  ==================  ===========================
top       99.2%        93.5%        29 of 30 (96.7%)    18 of 20 (90%), 93 and 104
part      100%         99.1%        30 of 30 (100%)     18 of 20 (90%), 102 and 108
========  ===========  ===========  ==================  ===========================

5 Left unchecked
================

* The proofs are on the RTL, not on the netlists.
* ``scan_en`` is held low, as the sign-off configurations hold it.
* ``fifo_done`` asserts the core reset once, in the first cycles. A later
  reset of four cycles or more clears the same registers, but a shorter one,
  which the interface specification does not allow, is not covered.
* The partition proofs rest on the top's protocol as ``top_protocol``
  proves it for this RTL. A change to the ingress or the choice cycle needs
  both runs again.
* No test in ``tests/`` runs ``tb/formal/prove.sh``, so CI does not.
