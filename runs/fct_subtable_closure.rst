.. ============================================================================
.. fct_subtable_closure.rst
.. Partition closure runs at the 54% outline
.. ============================================================================

=======================================
fct_subtable closure at the 54% outline
=======================================

The partition was rebuilt at the locked outline, 206.55 x 137.70 um
(28,442 um2, 1.5:1), from the RTL after the freeze changes listed in
section 1. Each run used its own build and stamp folders (``make
PART_BUILD=build/fct_subtable_b STAMP_DIR=build/stamps_flow NUM_CORES=8``),
and the figures at global route come from ``make part-slack`` one corner a
session, in the functional mode, with the bank's typical-only view, so paths
through the banks are estimates.

1 RTL changes after the freeze
==============================

Each change answers a miss of the frozen RTL's global-route run
(fct_subtable_grt2.rst) or of the first pass's sign-off.

=================================  =====================================  =========================================
Miss                               Cause                                  Change
=================================  =====================================  =========================================
``bist_run`` into the root gate,   gate enable from a pin                 registered on the free clock; the March
-91.5 ps (flow view)                                                      engine starts one cycle later
``cfg_we`` selecting 84 loads,     select from a pin with 200 ps          threshold copies follow the pins on every
-66.1 ps                                                                  wake cycle, no select; injection copy (4
                                                                          flops) keeps the ``cfg_we`` select
``exp_tready`` into the FIFO's     gate enable from a pin                 beat gate opens on the waiting record,
beat and read gates, -75.6 ps                                             read gates on a queued record
bank reads into ``reccmp_*``,      one 4-bit select register reached      four copies of the select, one per half
-70.9 ps                           its 240 gates a slot through 360 ps    word, each on its own gate
                                   of buffers
=================================  =====================================  =========================================

A first version loaded the threshold copies from a register of ``cfg_we``,
one cycle later. A scratch simulation of a threshold write against traffic
showed the copies taking the new value in the fifth cycle after the write,
which moves the first descriptor that sees it from five to six cycles after
the write (Ventotene-FCT interface specification, section 4.1). The bench
passed that version, so it holds no test of this boundary. The copies now
follow the pins on the wake register, and the same simulation gives the
fourth cycle, as specified.

2 Run B1: placement and global route
====================================

Run B1 placed the record output registers (241, with the inverter behind
each QN and the port buffer) over their pins in 8 rows at the south core
edge. Global route needed 28 extra rounds to clear overflow, and every one
of the 55 overflowing tiles in the round-5 report lay at x 140 to 170 um,
y 0 to 10 um, under the pin window where those rows were full. At global
route the worst path (-163.7 ps) ran from ``bist_start`` through two
buffers of fanout 60 and 70 to an OA21 driving 53 fF into the fingerprint
bank's ``wd_in`` (slew 438 ps). The tree's repair had put in 1,141 hold
buffers, 612 of them on scan inputs, and the configuration inputs still
missed hold by 23 ps at 0 ps minimum input delay.

===================================  ===========
Figure at global route, SS           Run B1
===================================  ===========
setup WNS                            -163.7 ps
setup failing endpoints              377
hold WNS                             -24.5 ps
``rec_`` outputs, worst setup        -38.5 ps
bank outputs, worst setup            -71.9 ps
register clock arrival, mean         432.7 ps
global-route overflow                0 after 28 extra rounds
===================================  ===========

Run B2 spreads the record registers over 30 rows from 2 um above the edge,
and gives the top-registered inputs 20 ps of minimum input delay (flat
timing of the first hierarchy showed 23.6 ps more hold slack through
``cfg_inject_kind`` at FF than the partition alone, and 33 ps or more
through every other such port).

3 Clock tree
============

The tree was designed rather than left to the tool's defaults (the tree
stage's hook and its hook after the tree). Every clock gate becomes an LVT
ICGx8DC (26 ps into 10 fF at SS against 88 ps for the RTL's ICGx1 in RVT),
each bank's gate stands beside the bank's clock pin below the bank, each
stage gate at the centroid of its registers, and the root gate at the
centre of its sinks behind a BUFx24 at the clock pin. The root gate drives
its own branches (bank gates in two halves, stage gates in five groups by
register count), and the tree builder balances the registers below them
with BUFx12f to BUFx24 at clusters of 30 sinks, without dummy loads. After
the tree, delay buffers ahead of late registers are taken out while every
register below them is later than the mean.

The tree at the tree stage of run B1's placement, placement estimates, one
corner a session, is compared with the first pass's in the following
table (the frozen RTL's placement at the old outline for the old tree).

=====================================  ======================  ======================
Figure                                 Old tree (frozen RTL)   New tree (run B1)
=====================================  ======================  ======================
register insertion SS, min/mean/max    381.1 / 412.7 / 432.8   227.0 / 247.3 / 267.1
register skew SS                       51.7 ps                 40.2 ps
register insertion FF, min/mean/max    not measured            146.5 / 165.1 / 181.7
bank clock pins SS                     387.7 to 445.0 ps       225.7 to 232.5 ps
root gate clock pin SS                 118.9 ps                61.4 ps
dummy loads, delay buffers             177, 24                 0, 11
=====================================  ======================  ======================

4 Run B2: global route
======================

Run B2 (record registers over 30 rows, 20 ps minimum input delay, the new
tree) reached global route with 9 extra rounds of the global router and no
overflow. The tree's repair put in 1,604 hold buffers.

===================================  ===========  ===========
Figure at global route               Run B1 (SS)  Run B2
===================================  ===========  ===========
setup WNS, SS                        -163.7 ps    -85.5 ps
setup failing endpoints, SS          377          299
hold WNS, SS / FF                    -24.5 ps     -0.8 / -27.1 ps
``st_`` / ``cmd_`` / ``lk_`` / SS    n/a          +2.6 / -2.3 / +18.4 ps
``cfg_`` / ``rec_`` outputs, SS      -15.5 /      -1.9 / -1.7 ps
                                     -38.5 ps
bank outputs, worst setup, SS        -71.9 ps     -78.8 ps
register clock arrival, SS mean      432.7 ps     250.7 ps (225.1 to 289.3)
register clock arrival, FF mean      n/a          168.0 ps (144.2 to 204.5)
worst clock pin slew, SS             n/a          48.9 ps
global-route overflow                0            0
===================================  ===========  ===========

The worst path now starts at ``reccmp_forward``, whose clock arrives 65 ps
after the capture flop's and which drives the forwarding select through
buffers of fanout 37 to 52 into ``victim_count`` (-85.5 ps). The bank reads
into ``reccmp_key_data`` follow at -78.8 ps. Hold at FF misses on 125
endpoints of the record stage's update registers, which the hold hook
ahead of detailed routing takes up. Detailed routing started from this
state, because another placement round would not have left time for the
top; setup was not nearly met, which the sign-off record gives.

5 ECO stage trials
==================

The ECO stage (``make part-eco``, ``make top-eco``) was tried on the first
pass's routed partition (build/eco_test and build/eco_test2, 4 and 3
threads). Its first extraction read -125.1 ps of setup, -22.1 ps (SS) and
-21.1 ps (FF) of hold and two slew violations, against sign-off's -125.3,
-22.3 and -21.2 ps and two.

=====================================================  ==========================================================
Trial                                                  Result
=====================================================  ==========================================================
repair round (slew, hold, setup with resizing),        1,367 resizes; the router took every net with guides as
then ``detailed_route`` in the same session            its own (track assignment of 77,466 wires) and reached
                                                       302,402 violations at 30% of its first pass; stopped
Vt swaps for setup only (``repair_timing``             984 swaps, setup -126.6 ps, hold at SS worse (-31.0 ps);
with ``-sequence vt_swap``)                            the failing paths were already mostly SLVT
hold buffers on placement estimates, guides cleared    109 buffers, 180 nets rerouted, track assignment of 433
on every untouched net                                 wires, 324 violations after the first pass, which took
                                                       46 minutes on 3 threads; stopped for memory (12.6 GB)
                                                       before it converged
=====================================================  ==========================================================

The stage keeps the second and third forms: Vt swaps for setup, then a
buffer round for hold and slew with only the touched nets routed again.
Its routing pass costs as long as a pass of the full router, so the runs of
this record set ``FCT_ECO_BUFFERS=0`` and leave the buffer round out.

6 Run B2: detailed route, ECO and layout
========================================

Detailed routing (``make part-route``, 8 threads, with the hold hook ahead
of it) took 1 hour 50 minutes and ended with no violation after eight
passes (9,011, 2,154, 1,703, 282, 84, 18, then 0). The ECO stage ran with
``FCT_ECO_BUFFERS=0``. Its figures on the extraction of the routed
database are given in the following table.

==========================================  ====================  ====================
Figure (ECO stage's extraction)             After routing         After the ECO
==========================================  ====================  ====================
setup WNS, SS                               -114.9 ps             -53.8 ps
setup TNS, SS                               -24,100.2 ps          -11,042.8 ps
failing setup endpoints, SS                 516                   332
hold WNS, SS / FF                           +21.4 / -2.0 ps       +21.4 / -2.0 ps
slew violations (all corners)               90                    86
Vt swaps                                                          823
==========================================  ====================  ====================

Setup lost 29 ps from global route to the extracted routes. The first pass
of the stage ended the incremental route that it had opened for the swaps,
and the global router then took the wires off the 1,192 nets of the swapped
cells. A partition sign-off run started on that layout failed LVS on 1,192
open nets and 4 database wires missing from the GDS, and was stopped. The
stage now leaves the incremental route open, and stops if any signal net
is left without wires; run again, it gave the same figures with every net
routed.

7 Run B3: the same placement, slew repair on global routes
==========================================================

The build folders of run B2 were lost with the machine. Run B3 (``make
part-place``, ``part-grt``, ``part-route``, ``part-eco``, ``part-final``,
``part-abstract``, 8 threads, build/fct_subtable, kept as
build/fct_subtable_b3) rebuilt the partition from synthesis. Placement, the
tree (1,604 hold buffers) and global route gave the same figures as run B2
to the tenth of a picosecond (-85.5 ps over 299 endpoints at SS, hold
-0.8 ps at SS and -27.1 ps at FF, 5 extra rounds of the global router
against B2's 9, no overflow). The hook ahead of detailed routing now
repairs slew on the global routes first: 37 nets over the limit took 70
buffers, and one pin stayed at 324.3 ps; the hold rounds then added 585
buffers. Detailed routing took 54 minutes and ended with no violation.

==========================================  ====================  ====================
Figure (ECO stage's extraction)             After routing         After the ECO
==========================================  ====================  ====================
setup WNS, SS                               -131.7 ps             -73.7 ps
setup TNS, SS                               -22,991.1 ps          -7,644.2 ps
failing setup endpoints, SS                 525                   310
hold WNS, SS / FF                           +21.5 / +1.4 ps       +21.5 / +1.4 ps
slew violations (all corners)               48                    38
Vt swaps                                                          1,020 in 8 rounds
==========================================  ====================  ====================

The rounds after the third moved the worst slack by 0.1 ps: the worst
paths start at ``reccmp_forward``, whose cells were SLVT or held by the
hold margin. Sign-off of run B3 (``signoff run signoff/fct_subtable.toml
-j 8 --record``, kept as build/signoff/fct_subtable_b3) passed 25 checks,
among them routing, drc (59 of 294 windows), lvs but for a stale pending
row, grid, clocks, power (13.884 mW), ir, gatesim (22 of 22), bench,
coverage and mutants, and failed:

* setup at SS -73.7 ps over 314 endpoints (func and mbist). By start and
  end, from a scratch sta session on sign-off's netlist and SS extraction:
  220 from the banks' read data into ``reccmp_key_data`` and
  ``reccmp_count_data``, 37 from ``reccmp_forward``, whose clock pin sat at
  309 ps behind 86 ps of the second buffer level below its gate, 44 from
  the ``cmd_key`` and ``cmd_ts`` inputs into the command registers, 5 from
  ``cfg_byte_thresh``, 8 from ``scan_in``;
* output setup -0.4 ps on ``rec_key[55]`` (one endpoint; the ECO stage's
  own extraction read it passing);
* slew: 38 pins at SS over 320 ps (worst 373.2 ps on ``place5630/A``), 14
  at TT and 22 at FF.

Hold passed at every corner. The routed partition's registers were
clocked 217.0 to 284.0 ps behind its clock pin at SS (mean 244.3 ps),
against run B2's global-route estimate of 225.1 to 289.3 ps (mean 250.7
ps) that the top's tree was balanced to.

Run B4 started again from the tree with the changes these misses point
to: the forwarding select's clock pin moved up to the first buffer below
its gate, the slew repair on global routes aimed 20% under the limit, and
the ECO's swaps taken on every path within 5 ps of failing. At global
route the moved register was clocked at 283.9 ps with a clock slew of
183.2 ps, since the first buffer's net (16 loads, 52 fF) reaches it over
the whole stage, so it gained 25 ps where 86 were sought; the worst path
still started at it (-84.6 ps), and hold at FF fell to -51.9 ps over 251
endpoints. The move was taken out of the flow (kept for the record in
build/fct_subtable_b4) and run B5 starts from the tree again with the two
other changes.

8 Run B5: slew repair with margin
=================================

Run B5 (build/fct_subtable) started again from the tree without the
forwarding select's move, so its tree and global route are run B3's (the
global-route database has the same checksum). The hook ahead of detailed
routing repaired slew on the global routes 20% under the limit (113
buffers on 49 nets, none left over) and added 584 hold buffers. Detailed
routing took 43 minutes and ended with no violation.

==========================================  ====================  ====================
Figure (ECO stage's extraction)             After routing         After the ECO
==========================================  ====================  ====================
setup WNS, SS                               -113.5 ps             -60.2 ps
setup TNS, SS                               -24,030.7 ps          -8,650.1 ps
endpoints under 0 / 5 ps, SS                497 / 525             333 / 360
hold WNS, SS / FF                           +21.8 / -2.2 ps       +21.8 / -2.2 ps
slew violations (all corners)               0                     0
Vt swaps                                                          948 in 8 rounds
==========================================  ====================  ====================

A hold round by slower cells (on each failing hold path, the data cell
with the most setup slack to the next slower Vt) was tried on run B3's
routed database with placement estimates before it went into the stage:
after one round of 41 swaps the worst hold slack at FF went from -29.2 ps
to -33.1 ps, on a path into a bank's write data whose cells had not all
been swapped, and the cause was not found. The round was left out.

9 Run B6: the correction after the register
===========================================

Run B5's misses were the bank read through the slot select, the syndrome
and the correction into ``reccmp_key_data`` and ``reccmp_count_data``
(-48.4 and -30.3 ps at SS in a scratch sta session on B5's sign-off
extraction), ``reccmp_forward`` through 235 ps of buffers to its 150 loads
into ``victim_count`` (-60.2 ps), and the ``cmd_key`` inputs behind four
hold buffers (-25.0 ps). The paths that start at the corrected words had
150 to 340 ps to spare in RECCMP. The RTL change keeps the pipeline's
latency:

* RECQ registers the selected code words with their syndromes and overall
  parities (``fct_secded_syndrome``), and RECCMP corrects them
  (``fct_secded_fix``) ahead of the forwarding select, the compare and the
  sums. The fingerprint stage keeps ``fct_secded_dec``, which is made of
  the same two parts.
* The forwarding select has four copies, one for each half of the key and
  count words, each on its own gate.
* The minimum input delays of the ``cmd_`` and ``cfg_`` inputs are 40 ps
  and that of ``scan_in`` 20 ps, from flat hold of run J with run B5 at FF
  (33 ps or more above the partition's own on every ``cmd_`` and ``cfg_``
  port, 40.9 ps on ``scan_in``). ``lk_`` keeps 20 ps (12.8 ps above).

Synthesis grew by 19 um2 (14,172.3 um2, 51.4% of the core). Run B6 (``make
part-abstract``, 8 threads, build/fct_subtable; B5 kept as
build/fct_subtable_b5) rebuilt the partition from synthesis.

==========================================  ====================  ====================
Figure                                      Run B5                Run B6
==========================================  ====================  ====================
setup WNS after the tree's repair           -52.8 ps (209 ep.)    +0.7 ps
hold buffers of the tree's repair           1,604                 1,431
hook: slew buffers / hold buffers           113 / 584             39 / 236
detailed route                              43 min, 0 viol.       28 min, 0 viol.
ECO extraction, setup WNS before / after    -113.5 / -60.2 ps     -96.6 / +1.1 ps
ECO extraction, hold SS / FF                +21.8 / -2.2 ps       +13.4 / +3.2 ps
ECO Vt swaps                                948                   230
sign-off setup / hold                       -60.2 / -0.7 ps       +2.8 / +3.2 ps
sign-off slew over 320 ps, SS               none                  1 pin, 325.6 ps
==========================================  ====================  ====================

The first route of B6 missed hold at FF by 15.3 ps on the fingerprint
bank's write enable from the March engine's write register. The hook ahead
of detailed routing left bank pins out; this pin was at -1.1 ps on global
routes, and the route moved the bank's clock 38 ps behind the engine's
against the macro's 50 ps hold time. The hook now repairs bank pins to 25
ps, and detailed routing was run again (B6 above). Its ECO also gives the
driver of a net over 97% of the slew limit the next faster Vt. The one pin
left, ``_13225_/C``, is driven by an SLVT AO22x1 over a route longer than
its global route, so no swap applies. A trial in a scratch folder resized
that driver and two others to AO22x2 and routed their nets alone, with the
guides of every other net cleared: the router stood at 435,395 violations
at 30% of its first pass and was stopped. The pin stays open.

Partition mutant 29 (a flip bit of position 68 in the fingerprint stage's
correction left uncorrected) survived the first sign-off of B6: the
injection register flips only bit 3. The bench item
``fingerprint_read_errors`` puts a read error at each of the 102 data bits
of a full bucket's fingerprint word through the bank model's read fault,
and ``test=ecc`` now catches it. Sign-off of B6 (``signoff run
signoff/fct_subtable.toml -j 6 --record``) gave SIGNOFF OPEN with 27
checks passing, among them slack (54 of 54 items), routing, drc, lvs,
grid, ir, gatesim, bench, coverage and mutants (30 of 30, control 18 of
20; the survivors 101 and 107 are run B5's 102 and 108, numbered anew).
Only the slew pin above is open.

10 Scratch run X7: drivers sized in place
=========================================

A scratch session on run B6's routed design listed every load pin over
260 ps at SS from sign-off's final database and SS extraction. Seven of
them were the one load of an SLVT AO22x1 beside the banks (x 74 to 77 um),
75 to 85 um west of its register-stage load: ``_13224_`` to ``_13225_/C``
at 325.6 ps, the others at 261.7 to 312.4 ps. The route of ``_10052_``
(``_13224_`` to ``_13225_``) climbs to M6 and runs 72 um there, about 115 um
in all. The router's access point of the driver's output is at (0.441,
0.045) um in the cell, on the lower bar of ``Y``; AO22x2 has the same input
shapes and a ``Y`` whose bars cover that point, and is one site wider.

The partition's ECO now sizes such drivers in place (``fct::eco_slew_sizes``
in flow/eco.tcl): for each pin over 90% of the limit whose driver has no
faster Vt, the next drive strength of the same Vt is taken when its input
shapes are those of the old master, the output's access points lie inside
its output pin, the sites it grows into hold fillers or decaps only, and
the driver keeps 20 ps of hold. The cell grows away from its origin in R0
and MX and towards it in MY and R180, so that the pins stay in place; the
fillers there are taken out and the rest of their sites filled again. The
changes are made on a fresh copy of the routed database, so no wire
changes and no net is routed again.

The ECO was run on a copy of B6's ``5_3_fillcell.odb`` (``make part-eco
part-final PART_BUILD=build/fct_subtable_x7 NUM_CORES=4``). It sized four
drivers (``_13224_``, ``_12046_``, ``_13419_`` to AO22x2, ``_11762_`` INVx2
to INVx3); the three BUFx10 drivers over 288 ps were left, since BUFx12
has other pin shapes. Sign-off of the scratch run (a copy of the
configuration with the file paths changed, ``--only
placement,routing,antenna,drc,lvs,parasitics,slack,electrical,equiv,structure``)
gave:

==========================================  ====================  ====================
Figure                                      Run B6                Scratch run X7
==========================================  ====================  ====================
slew, worst at SS                           325.6 ps (1 pin)      305.3 ps (none over)
slew, worst at FF                           not read              316.7 ps (none over)
setup / hold                                +2.8 / +3.2 ps        +2.8 / +3.2 ps
placement, routing, drc, lvs, equiv         pass                  pass
==========================================  ====================  ====================

The worst pin at both corners is now ``_18912_/B`` on a BUFx10 net with 74
loads, 3.3 ps under the limit at FF. The partition of the release run is
built with this ECO (runs/release_1_0.rst).
