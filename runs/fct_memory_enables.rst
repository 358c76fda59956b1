.. ============================================================================
.. fct_memory_enables.rst
.. Macro enables per descriptor, RTL and final netlists
.. ============================================================================

=============================
Macro enables per descriptor
=============================

The requirement allows no macro enable while the block is idle, and per
descriptor only the four fingerprint banks and the two record banks of each
fingerprint-matched or target slot. The testbench checks this in every run
(project checks, section 13) and prints one ``TABLE`` line a run. This record
gives the lines of the ``idle``, ``quarter`` (one descriptor every 8 cycles)
and ``full`` (one every 2 cycles) runs, with ``storm`` for the IR workload,
on the RTL and on the final netlists.

1 Cause and fix
===============

The bench of commit cb053da saw a macro access only when the macro's own
clock rose with the enable high. The partition's root clock gate closes in
an idle block, so an enable raised there never reached the log. A copy of
the RTL with one key bank enable forced high for one cycle
(``tests/cases/enable_pin_only.patch``, ``+extra_ns=3000``) passed the
``idle`` and ``full`` runs of that bench. The models now report their enable
pins whenever they change, the bench matches every pin level against the
accesses of the next edge, and the ``idle`` run counts the cycles with any
pin high. Each descriptor must also read each fingerprint bank exactly once
and access no bank more than once for a read and once for a write.

The bench before and after the change is compared in the following table,
on the three bad copies of project checks, section 13.2. The first two
patches were run with ``+extra_ns=3000``.

===============================  =====  =================================  ===============================================
Input                            Run    Commit cb053da                     This bench
===============================  =====  =================================  ===============================================
``enable_pin_only.patch``        idle   ``BENCH PASS``                     ``BENCH FAIL``, pin high with no access
``enable_pin_only.patch``        full   ``BENCH PASS``                     ``BENCH FAIL``, pin high with no access
``enable_extra_idle.patch``      idle   ``BENCH PASS``                     ``BENCH FAIL``, pin high with no access
``enable_extra_idle.patch``      full   ``BENCH FAIL``, record banks       ``BENCH FAIL``, the same
                                        ``00040003`` for ``00000003``
``enable_neighbour_slot.patch``  full   ``BENCH FAIL``, record banks       ``BENCH FAIL``, the same, 6,883 descriptors
                                        ``000000c3`` for ``00000003``      off the rule
===============================  =====  =================================  ===============================================

The first line of the ``enable_extra_idle.patch`` run of ``idle`` with this
bench was::

    ERROR t=3001.570 ns: memory enable rule: fct_tb.dut.u_sub2.g_slot[1].u_key_bank.u_macro had read enable 1 and write enable 0 before edge 3183, which clocked 0 reads and 0 writes

2 Runs
======

The RTL runs are a Verilator build of ``designs/fct.json`` with the bench of
this tree. The netlist runs use sign-off's own gate-level build, the flat
netlist and cell models that its ``gatesim`` check wrote, with the bench and
macro models of this tree. At the partition level the partition's
``final.v`` of run B5 (on record) stands in all four copies under the RTL
top. At the top level the top's ``final.v`` exported from
``build/fct/results/6_final.odb`` by the top's sign-off run in progress
while this record was made (netlist MD5 ``f5963da9``) holds the FIFO
macros, with the RTL partitions. The netlist runs were made with
``+verilator+rand+reset+2`` and seed 1, as sign-off's ``gatesim`` makes
them, and the RTL runs with the bench's defaults. Sign-off's bench check
passes at both levels with this bench (``signoff run --only
lock,design,bench``, 14 items at the partition and 16 at the top).

The columns are the distinct banks of each kind that one descriptor enabled,
the largest number of record banks that one descriptor enabled, and the
enabled macro-cycles of each kind, as means per descriptor. For ``idle`` the
enable columns count every cycle in which a pin of that kind was high over
the 4,000-cycle window. The FIFO column counts the writes and reads of the
four FIFO macros, four for each record.

The figures are given in the following table. The RTL and both netlist
builds gave the same line in every run.

=======  ======  ===========  ========  =========  ===========  ===========  =====  ======  ========  =======  =======
Run      Cycles  Descriptors  FP banks  Key banks  Count banks  Most record  FP en  Key en  Count en  FIFO en  Misses
=======  ======  ===========  ========  =========  ===========  ===========  =====  ======  ========  =======  =======
idle      4,000            0  -         -          -            -                0       0         0        0        0
quarter  16,520        2,000  4.000     1.000      1.000        2            4.276   1.724     1.724    0.084        0
full     16,537        8,000  4.000     1.000      1.000        2            4.140   1.860     1.860    0.085        0
storm    20,728       10,096  4.000     1.000      1.000        2            5.000   1.594     1.594   12.754        0
=======  ======  ===========  ========  =========  ===========  ===========  =====  ======  ========  =======  =======

Every descriptor reads the four fingerprint banks, and a fingerprint bank is
written only for an insert (0.140 per descriptor in ``full``, 1.0 in
``storm``). A hit reads and writes its slot's key and count banks, and an
insert into a free slot only writes them, so the key and count columns stay
below 2. The ``hazard`` run, whose cases include one fingerprint matched in several
subtables, gives a most of 8 record banks, two for each matched slot,
within the rule.

3 Not checked
=============

The ``quarter`` and ``full`` workloads are the 2,000 and 8,000 descriptors
of the vector files in ``tests/cases``, of which 28% and 14% insert, so
the record-bank means are those of that mix. Enable pins are sampled once a
cycle at the falling edge of ``clk``. The netlist runs are zero-delay, as
sign-off's are, so a glitch on an enable pin is not seen. The partition
and the top netlists were each run with the other level as RTL, and no run
put both final netlists together. Sign-off's own ``gatesim`` check runs the
same bench, and its logs were not read for this record.

4 Release run
=============

Sign-off's ``gatesim`` check of the release run (runs/release_1_0.rst)
runs the same bench on each level's final netlist, the partition's
``final.v`` (MD5 ``5cadfe0b``) and the top's (``9eb12a74``), from three
random starts and from all ones; how each level's build takes in the other
level was not read for this section. The ``TABLE`` lines of its ``seed1`` runs, read from
``build/signoff/fct_subtable/gatesim/final`` and
``build/signoff/fct/gatesim/final``, are the same at both levels::

    TABLE      run  cycles descriptors  fp_banks key_banks count_banks most_record   fp_en  key_en count_en fifo_en  enabled  misses
    TABLE     idle    4000           0         -         -           -           -       0       0        0       0        0       0
    TABLE  quarter   16520        2000     4.000     1.000       1.000           2   4.276   1.724    1.724   0.084    15616       0
    TABLE     full   16537        8000     4.000     1.000       1.000           2   4.140   1.860    1.860   0.085    63563       0
    TABLE    storm   20728       10096     4.000     1.000       1.000           2   5.000   1.594    1.594  12.754   163440       0

They equal the lines of the table in section 2. The other seeds' lines
were not read; every run of the check passed, and the bench fails a run
on any enable off the rule.
