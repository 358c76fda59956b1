.. ============================================================================
.. r6_share.rst
.. Clocked-register share of the core clock domain
.. ============================================================================

=====================================================
Clocked-register share at idle, quarter and full load
=====================================================

R6 of the design review sets a budget on the logic that is clocked whatever
the load. In the words of doc/design_review.rst, "the always-clocked share
must stay under 20% of full-load cell power", because the quarter-load power
ratio is about 0.25 plus 0.75 times that share. No power figure exists before
the routed netlists, so this record measures a stand-in on the RTL: the
share of core-clock register bits that receive a clock edge in an average
cycle. It counts bits, not power, and is not a power figure.

1 Method
========

Yosys reads the RTL of the top as the sign-off configuration lists it
(``read_slang``, ``proc``, ``flatten``), with the clock gate cell and the kit
macros as black boxes. Every flip-flop bit is traced from its clock pin back
through the chain of clock gates to a top-level port. The bits whose chain
ends at ``clk`` form the population. Each bit belongs to its innermost gate,
the one that drives its clock pin, or to ``clk`` itself when no gate is in
front of it. A root gate is the gate at the top of a chain, fed by ``clk``
directly, such as ``u_root_gate`` of each partition. A bit under a root gate
sees an edge only when its own gate and every gate above it are open, so the
edges counted at the innermost gate already include the root gate's effect.

The bench is then built once more with a probe bound into every
``fct_clock_gate`` and onto ``clk`` of the top. Each probe counts rising edges
inside the run's activity window, between the ``activity_start_ns`` and
``activity_end_ns`` figures that the bench prints. The share of a run is

::

    share = sum over gates (bits of the gate x edges of the gate) / (population x edges of clk)

The population is given in the following table.

=============================================  =============
Clock source                                   Register bits
=============================================  =============
``clk``, no gate                                         712
``clk``, gates of the top level                        2,013
``clk``, gates under the partition root gates          8,824
Core population                                       11,549
``mgmt_clk`` (left out)                                   87
``tck`` (left out)                                        65
=============================================  =============

The 712 bits on ``clk`` without a gate are clocked in every cycle, so they set
the idle share (712 / 11,549 = 0.0617).

2 Results
=========

The figures below come from ``make share`` on the RTL at a 0.943 ns period.

===========  ================  ===========  ======================
Run          Activity window   Core cycles  Clocked-register share
===========  ================  ===========  ======================
``full``     258 to 15,348 ns       16,001                  0.2007
``quarter``  258 to 15,342 ns       15,995                  0.1015
``idle``     310 to 4,082 ns         4,000                  0.0617
===========  ================  ===========  ======================

The idle share is 0.0617 / 0.2007 = 31% of the full-load share, and the
quarter share is 51% of it. If cell power followed clocked register bits
alone, the always-clocked share would be above the 20% budget and the
quarter ratio above the 40% target. Cell power also holds data and
combinational terms that grow with the load, so the budget is judged on the
power reports of the routed netlists, which this record does not cover.

::

    $ make share
    FIGURE clocked_register_share_full 0.2007
    FIGURE clocked_register_share_quarter 0.1015
    FIGURE clocked_register_share_idle 0.0617

2.1 Frozen RTL
--------------

The top's counters, register file, bridge, MBIST sequencer, FIFO pointers
and merge flags were then given clock gates, and the partition's pin
registers and configuration copies gates opened from registers. The same
command on that RTL (``make share SHARE_DIR=build/rtlB/share
SHARE_JOBS=2``) gave the figures in the following table.

===========  ==========  ==========
Run          First RTL   Frozen RTL
===========  ==========  ==========
full         0.2007      0.1837
quarter      0.1015      0.0541
idle         0.0617      0.0029
idle/full    31%         1.6%
===========  ==========  ==========

Of the 11,549 core-clock register bits, 33 are left on the ungated clock
(synchronizers, the bridge's handshake flags, the MBIST start register, the
partitions' wake and reset registers, and ingress and FIFO registers that
load from ``desc_valid``, the record write or ``exp_tready``), 2,692 sit
under the top's gates and 8,824 under the partitions'. The full share fell
although the partitions' command pin registers now open on every descriptor
in all four copies (+0.0206 alone), because the top's counters and flags no
longer take every edge.

2.2 Open cycles per descriptor
------------------------------

``make share`` also writes ``gates.rpt``, which divides each gate's edges in
the activity window by the descriptors that the ingress took in it (a probe
on ``desc_valid`` and ``taken`` of ``u_ingress``). The run at commit 795672c
(``make share SHARE_DIR=/var/cache/fct/share_rec SHARE_JOBS=2``, 2 min 47 s)
gave 8,000 descriptors in 16,001 cycles at full load and 2,000 in 15,995 at
quarter load, and the clocked-register shares 0.1834, 0.0542 and 0.0032. The
RTL now holds 11,661 core-clock register bits, 37 of them on the ungated
clock. The gates whose open cycles per descriptor depend on the load are
given in the following table. Every other gate opens the same number of
times per descriptor at both loads (one, or one in four copies), or follows
the traffic mix.

==============================  =====  ==========  ============  ============
Gate                            Bits   Full load   Quarter load  Quarter/full
==============================  =====  ==========  ============  ============
``u_root_gate``, four copies       29       2.000         5.747          2.87
``u_root_gate`` of ``u_sub0``      29       2.000         7.152          3.58
``u_ingress.u_stage_gate``         11       2.000         5.997          3.00
``u_regs.u_event_gate``            24       2.000         4.019          2.01
``u_merge.u_flag_gate``            11       1.723         1.468          0.85
==============================  =====  ==========  ============  ============

No gate is held open by a counter. Each of these enables is the OR of a
pipeline's stage valids, so a gate stays open for the pipeline's depth after
a descriptor. At full load a descriptor arrives every second cycle and the
windows overlap, so each descriptor costs two cycles. At quarter load each
descriptor pays for the whole window. The root gate's enable
(``fct_subtable.sv``, ``root_enable``) holds the wake, lookup, command,
fingerprint, record and export stages: five cycles in a copy that only looks
up and ten in the copy that takes the command, which runs into the next wake
at a spacing of eight. With p the share of descriptors commanded to a copy,
that is 8p + 5(1 - p) cycles, which gives 7.154 for ``u_sub0`` (p = 0.718)
against 7.152 measured. The ingress stage gate covers a six-cycle shift
chain, and the event gate two cycles for each burst of events, two bursts
for an isolated descriptor.

The 34 gates and 8 macro gates below each root gate take their clock pin's
edges from it, so ``u_sub0``'s gate pins see 251.1 edges per descriptor at
quarter load against 70.0 at full load. The top has no root gate: its 41 gate
clock pins and the four partition root gates take every edge of ``clk``,
also at idle. The two workloads also differ in mix (27.6% inserts at quarter
load, 14% at full load), which doubles the bitmap and age gates' openings
per descriptor.

3 Checks of the script
======================

``make share`` fails when a run does not pass, when a log holds no edge count
for ``clk`` or for a gate that the netlist holds, when a figure line is
missing and when ``SHARE_RUNS`` is empty. The gate report also fails on a
log without the descriptor count and on a gate unknown to the netlist
(tests/test_share_gates.py, which also failed once with the descriptor
check taken out of the script). It was run once with an unknown run
name::

    $ make share SHARE_RUNS=bogus
    share.py: run bogus did not pass (build/share/run_bogus.log)
    make: *** [mk/share.mk:52: build/share/run_bogus.figure] Error 1

4 Left out
==========

The ``mgmt_clk`` and ``tck`` registers (the management side of the register
bridge and the test access port) are not counted, because R6 concerns the
core clock. Macro clock pins are not registers and are not counted; their
gates are covered by R7. The share weighs every bit alike, so it ignores the
clock tree, the gate cells, the combinational logic and data activity. The
figures come from RTL simulation, not from the netlist, and the power ratios
of R6 are not measured here.
