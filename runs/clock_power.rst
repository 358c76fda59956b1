.. ============================================================================
.. clock_power.rst
.. Clock power recovery ahead of the gates, release 1.2
.. ============================================================================

=================================================
Clock power recovery ahead of the gates (1.2)
=================================================

1 Cause
=======

Release 1.1 (commit 931c65f) passed the idle and quarter-load power bars
with little room: at TT, from the bench's activity on the final netlists,
the hierarchy drew 1.8386 mW idle, 6.5925 mW at quarter load and
16.8926 mW at full load, ratios 0.1088 and 0.3903 against 0.15 and 0.40.
Its ``own-power-breakdown.txt`` put 1.4253 mW of the idle figure (77.5%) in
the ``clk`` buffers ahead of every gate. Most of that network toggles every
cycle for a handful of registers, and it is built of BUFx24 by default.

The idle figure of release 1.1 is split by branch in the following table,
from that run's ``own-power-breakdown.txt`` and instance list.

==================================================================  =====  ==========
Branch at idle (release 1.1)                                        Cells  Power
==================================================================  =====  ==========
``clk`` buffers ahead of any gate, whole hierarchy                    102  1.4253 mW
of which each copy's pin buffer and chain to its three free            36  0.5600 mW
registers (9 a copy)
of which the top's trunk, hub, gate drivers, delay buffers and         66  0.8655 mW
subtrees
``mgmt_clk`` and ``tck`` buffers                                       31  0.0836 mW
registers on an ungated clock at the top                              187  0.0738 mW
==================================================================  =====  ==========

Two parts of that network were put there by the tree builder's latency
balancing, which makes every delay buffer (``delaybuf_*``) a BUFx24:

* In each copy, eight BUFx24 in a row between the clock pin buffer and the
  three registers on the free clock (``wake``, ``reset`` and ``bist_start``)
  delay them by about 210 ps at SS, to the mean of the gated registers. They
  drew 0.1146 mW of the copy's 0.2094 mW at idle (runs B5 and H2,
  runs/fct_power.rst, section 4), the three registers 0.0041 mW.
* At the top, twenty delay buffers ahead of the top's gates and register
  groups after the flow's trims (run S2 at the tree below), each drawing
  about 0.019 mW.

The other part is sized for reach, not load. The top root drives nine
BUFx24, each for up to five gate clock pins, and the four BUFx12 of the
ungated register groups, below which the tree builder put two levels of
BUFx24 for two to eight registers each, again to balance their latency.

2 Fix
=====

Both levels' tree stages now end with the same two edits
(flow/clock_edit.tcl), made before the repair that follows the tree, so
that the repair and the hold round see the final tree.

* **Delay chains from small cells.** Each chain of delay buffers is taken
  out. The smallest of BUFx2, BUFx4f, BUFx6f, BUFx12f, BUFx16f and BUFx24
  that keeps the slew at the chain's loads at SS within 5 ps of the chain's,
  or under 35 ps, drives the loads, and BUFx2 cells (LVT, as the rest of
  the tree) ahead of it bring the loads' mean arrival at SS to the chain's.
  On global routes the small cells come later than on the placement
  estimate: run S4's chain of ten small cells matched the BUFx24 chain to
  3 ps on the placement and clocked ``bist_start`` at 281.0 ps on global
  routes, against 265.6 ps for the BUFx24 chain. Each small cell is
  therefore counted 1.2 ps late; run S6 then clocked ``bist_start`` at
  263.1 ps on global routes.
* **Ungated branches sized down (top).** The drivers of the gate groups,
  the register groups' BUFx12 and the tree builder's buffers below them are
  sized down one at a time, the deepest first, to the smallest cell that
  moves the mean arrival below it by at most 5 ps at SS and FF and keeps the
  slew at its loads within 5 ps of its own, or under 35 ps. A swapped cell's
  two nets are estimated again alone, since a whole estimate of the top
  takes seconds for each of about 80 trials.

``tools/power/tree_power.py`` gives the power of the clock network ahead of
the gates at TT on a database, with the data held still and placement
parasitics, as a quick judge at the tree stage. Its BUFx24 chain in the
partition drew 0.1146 mW, as the gate-level figure above. Its figures are
estimates; the release figures below come from ``make own-power``.

The partition's branch ahead of its root gate is given in the following
table, per copy, from ``tree_power.py`` on the tree stage's database. The
first column is the flow of release 1.1 run again to its tree stage in a
scratch checkout of commit 931c65f (its placement repeats B7's inputs), the
second the first release run of the new flow (run B8, section 4).

==================================================  =================  ===================
Branch ahead of the root gate, per copy             Release 1.1 flow   Run B8
==================================================  =================  ===================
clock pin buffer (BUFx24)                           0.0275 mW          0.0266 mW
chain to ``wake``, ``reset``, ``bist_start``        0.1146 mW          0.0175 mW
                                                    (8 BUFx24)         (BUFx4f, 8 BUFx2)
root gate (ICGx8DC, clock pin)                      0.0207 mW          0.0207 mW
the three registers                                 0.0036 mW          0.0036 mW
total                                               0.1664 mW          0.0684 mW
==================================================  =================  ===================

The top's buffers ahead of its gates are given in the following table,
from the same script on scratch run S2 (chains rebuilt, nothing sized down)
and on run B8's top tree stage (both edits). The release 1.1 top was not
rebuilt, and its gate-level figure for these cells was 0.8655 mW.

===============================================  ==========  ==========
Branch ahead of the top's gates                  Run S2      Run B8
===============================================  ==========  ==========
trunk repeaters and hub (4 BUFx24)               0.1097 mW   0.1097 mW
top root (BUFx24)                                0.0234 mW   0.0234 mW
gate group drivers (9)                           0.2497 mW   0.2171 mW
delay chains                                     0.1022 mW   0.0967 mW
register group subtrees, FIFO alignment, other   0.2652 mW   0.1428 mW
buffers                                          0.7502 mW   0.5897 mW
===============================================  ==========  ==========

In run B8 eight of the nine gate group drivers went from BUFx24 to BUFx16f
(the ninth moved its gates by more than 5 ps at every smaller size), the
builder's nine BUFx24 below the register groups went to BUFx2 to BUFx6f and
three of the four BUFx12 to BUFx2, each moving its sinks by 4.9 ps at most.
The script counts each clock gate's own output as toggling, so its gate rows
are left out of these tables.

Taken together, and against release 1.1's gate-level figures, the edits
take about 0.39 mW from the four copies and about 0.28 mW from the top at
every load. That would give about 1.17 mW idle, 5.92 mW at quarter load and
16.22 mW at full load, ratios of about 0.072 and 0.365. These are estimates
from the tree stage; ``make own-power`` on the final netlists has not been
run on the new flow.

3 Open cycles per descriptor
============================

``make share`` now counts, for each clock gate, its open cycles per
descriptor at each load (runs/r6_share.rst, section 2.2). Every gate
opens the same number of times per descriptor at both loads, but for three
whose enable is the OR of a pipeline's stage valids: the partitions' root
gate (2.0 cycles per descriptor at full load, 5.7 at quarter load, 7.2 in
``u_sub0``), the ingress stage gate (2.0 and 6.0) and the event gate of the
register block (2.0 and 4.0). At full load a descriptor comes every second
cycle and the windows overlap. At quarter load each descriptor pays for the
whole pipeline depth: five cycles in a copy that only looks up, ten in the
copy that takes the command, cut to eight by the next wake. The 34 gates
and 8 macro gates below each root gate take their clock pins' edges from
it, which is why ``u_sub0``'s quarter-load power above idle is a third of
its full-load figure for a quarter of the descriptors.

A shorter root window (the command side on a gate of its own) would cut
the root gate's open cycles per descriptor at quarter load from 7.15 to
about 5.0 in ``u_sub0``; from the bit-edge counts that is an estimated 8.5%
of the copy's quarter-load power above idle. It is a change of the clock
architecture, and it was not made.

4 Release run
=============

A clean clone of commit 795672c ran ``make -j2 signoff`` from 20:42. The
partition reached global routing at its flow slack of -47.7 ps (flow view),
as scratch run S6. The top's tree stage stopped after 39 minutes::

    [ERROR EST-0104] inconsistent parasitics state

The nets estimated one at a time while sizing down had left the estimate
inconsistent, and the FIFO alignment's ``insert_buffer`` refused it.
Commit b1b143f estimates the whole top once after the sizing. The same clone
was moved to it, and the stages were continued by ``make top-cts``, ``make
part-final part-abstract`` and ``make top-route``, so this run is not one
``make signoff``. The partition's layout of this run is called B8.

The partition's detailed route took 83 minutes (8,654 violations after the
first pass, 0 at the end), and its ECO stage went from -76.6 to -28.4 ps of
setup at SS in its own view with 206 Vt swaps. ``signoff run
signoff/fct_subtable.toml`` on B8 (its own ``--out``) ended with
``SIGNOFF FAIL fct_subtable (not signed off): 26 passed; failed: slack,
electrical, record``. The record check fails on the setup figure alone
(cell area 2,321.1 um2 against B7's 2,314.7). The other two are::

    FAIL  electrical   16 of 19 items passed
            fail slew/func/FF: 7 pins over; worst u_record_stage.reccmp_key_syndrome[1]$_DFF_P_/SE 0.3235 ns (at most 0.32)
    FAIL  slack        52 of 54 items passed
            fail setup/func/SS: -0.028445 ns (at least 0), command_insert$_DFF_P_/QN to u_fp_stage.st_hit$_DFF_P_/D

Hold passed in every mode, +3.5 ps at FF and +9.6 ps at SS (B7: +3.2 ps at
FF). The capture clock of ``st_hit`` runs through a chain of the tree builder's
that stands behind the root gate: one BUFx24 ahead of the registers on the
root gate's output, which the rebuild made a BUFx12f with no small cell,
8.1 ps earlier at SS on the placement estimate. Those chains toggle only
while the root gate is open and save little. The flow now leaves every
chain behind a gate alone (flow/clock_edit.tcl), so that in the partition
only the chain ahead of the three free registers is rebuilt. Scratch run
S7 took that flow to global routing on B8's placement. ``make part-slack
PART_STAGE=5_1_grt`` (func, SS) then gave the following figures, against
the release 1.1 flow at the same stage and scratch run S6 (B8's tree, whose
figure is the flow's own report at that stage, which gave the same WNS as
``part-slack`` in the other runs).

=====================================  ================  ==========  ==========
Figure at global route, func, SS       Release 1.1 flow  S6 (B8)     S7
=====================================  ================  ==========  ==========
setup WNS                              -35.0 ps          -47.7 ps    -37.9 ps
setup TNS                              -278.0 ps         n/a         -265.2 ps
``st_hit`` required time               1113.45 ps        n/a         1116.41 ps
hold WNS                               +10.6 ps          n/a         +9.2 ps
=====================================  ================  ==========  ==========

The partition ECO closed the release 1.1 flow's figures to +2.8 ps at
sign-off. S7 has not been routed. The seven slew pins lie on one scan
enable net of the record stage, 3.5 ps over at FF (B7: 316.7 ps worst). No
run has tested a cause for them.

The top of this run reached detailed routing before the session's time ran
out; no figure of its layout, of flat timing or of the own checks exists
from it.

4.1 Scan-enable nets
--------------------

The seven slew pins of B8 lie on one net of the record stage's scan enable:
61 SE pins in a box of 30 x 6 um behind one BUFx10 (SLVT), 25 ps at the
driver and 321.8 ps at the pins at FF, with 107 ps of wire delay, where the
placement estimate had given 178 ps. The ECO could not size the driver in
place (its pins differ from the next size's), and the partition's ECO
leaves its buffer round out. Commit 4ace6b2 split every net that drives SE
pins alone and has more than 40 of them into groups of at most 32 by
position, each behind a BUFx4f, ahead of detailed routing
(flow/fct_subtable/hold.tcl, which the top's route reads too).

A clean clone of 4ace6b2 ran ``make -j2 signoff`` from 23:53 on 22
December; the machine was replaced during its detailed routes, and no
figure of it is used. A second clean clone of 4ace6b2 on the new machine
logged 420 warnings of the kind::

    [WARNING STA-0363] pin 'u_fp_stage.fpcmp_word\\[93\\]$_DFF_P_/SE' not found.

The split had named its pins by the database's names, in which the
brackets of a bus bit are escaped, and the timer found none of them: 420
of the 426 pins of the 8 nets stayed on their drivers. (The scratch check
of the rule on B8's database, which found no slew violator after it, had
the same fault.) That run was stopped after ten minutes. Commit 91a5616
takes the timer's own pin objects of each net and stops with an error if a
pin is missing or left behind; on the stopped run's global-route database
it moved every pin (8 nets into 18 groups of 21 to 32).

4.2 Release try at 91a5616
--------------------------

A clean clone of commit 91a5616 ran ``make -j2 signoff`` from 01:35 on 23
December. The partition's detailed route took 28 minutes and ended with no
violation, and its ECO went from -82.7 to -2.1 ps of setup at SS in its own
extraction with 206 swaps, hold at FF -1.6 ps and 7 slew violators. ``signoff
run signoff/fct_subtable.toml --only slack,electrical`` on that partition
(its own ``--out``) gave::

    FAIL  electrical   10 of 19 items passed
            fail slew/func/SS: 7 pins over; worst place6104/A 0.329 ns (at most 0.32), place6101/A 0.3289 ns (at most 0.32)
    FAIL  slack        51 of 54 items passed
            fail hold/func/FF: -0.003195 ns (at least 0), cmd_insert to command_insert$_DFF_P_/D; 1 of 5748 endpoints miss, by 0.003195 ns in all
    figures: period_ns=0.943 setup_slack_ns=0.002181 hold_slack_ns=-0.003195

Setup passed at +2.2 ps. The two misses have the following causes, read
from that run's databases with the sign-off run's SS extraction and the
flow's own sessions.

* **Slew.** All seven pins are on ``net289``, the scan-enable trunk behind
  the ``scan_en`` input buffer (``input290``, BUFx12, RVT): 19 SE pins and
  the inputs of 13 buffers of the enable tree, spread over 43 x 37 um with
  the driver at one corner, 166 um of wire (73 um on M3, 60 um on M4,
  22 um on M2). The driver's output slew is 75 ps at SS, and the far pins
  read 329 ps. The rule of 91a5616 took nets of SE pins alone, and this net
  has buffers among its loads.
* **Hold.** ``cmd_insert`` reaches ``command_insert`` through the port's
  BUFx2 alone. Its input delay is taken from a register clocked through
  the entry gate's branch, and the capture clock comes through the command
  gate's. On global routes the path had 16.2 ps at FF (the hold repair
  keeps 10 ps) and 32.3 ps of setup at SS; after detailed routing the two
  branches had moved 18 ps apart: -1.6 ps in the ECO's extraction, -3.2 ps
  in sign-off. The ECO has no hold round at the partition, and a slower Vt
  on the BUFx2, tried on a copy of the routed database with the top's hold
  round, brings it to +1.7 ps in the ECO's extraction only.

The run was stopped in the top's ECO stage, and no figure of its top is
used. Commit 9a82696 makes three changes:

* The split takes every net of the scan-enable tree (each load an SE pin
  or a buffer's input, at least one SE pin, no port) with more than 40
  loads or a box of more than 60 um (half perimeter, driver included), and
  cuts its loads in two across the longer side of their box until each
  group has at most 32 loads within 40 um, each group behind a BUFx4f
  placed at its centre. On the stopped try's global-route database it
  splits 25 nets of the partition, ``net289`` into four groups, and the
  worst SE pin then reads 232.4 ps at SS on the global-route estimate
  (``u_root_gate.u_icg/SE``, on a net of 33 loads within 60 um that is not
  split); at the top it splits 27 nets.
* A register fed from an input port keeps 20 ps of hold at the hold repair
  ahead of detailed routing where its setup slack at SS is 30 ps or more.
  On the same database that adds 37 buffers at the partition (396 in all)
  and 20 at the top (64), ``command_insert`` goes to +29.3 ps of hold and
  +4.3 ps of setup on global routes, and the worst setup of a path from a
  port stays at -9.9 ps (``inject_bank[0]``, the same without the rule; the
  routed paths of the try read +18 ps better at SS than on global routes).
* The partition's ECO ends with the top's hold round by Vt (moved to
  flow/eco.tcl), with a target of 6 ps in its own extraction.

4.3 Release try at 9a82696
--------------------------

A clean clone of commit 9a82696 ran ``make -j2 signoff`` from 03:05. The
partition's route split 25 scan-enable nets and added 396 hold buffers
ahead of detailed routing, which took 31 minutes and ended with no
violation. Its ECO went from -70.9 to -3.7 ps of setup at SS in its own
extraction (309 swaps), with hold at FF +5.9 ps before and +7.1 ps after
one swap of its hold round, and no slew violator. ``signoff run
signoff/fct_subtable.toml --only slack,electrical`` on that partition (its
own ``--out``) gave::

    PASS  electrical   19 of 19 items passed, 131 s
    FAIL  slack        52 of 54 items passed, 132 s
            fail setup/func/SS: -0.000944 ns (at least 0), scan_in[5] to command_key[51]$_DFF_P_/SI; 1 of 5748 endpoints miss, by 0.000944 ns in all
    figures: period_ns=0.943 setup_slack_ns=-0.000944 hold_slack_ns=0.007065

The slew pins are gone and hold passes at +7.1 ps. The setup path runs
from the port through four BUFx2 (the port's buffer and three hold
buffers, RVT) to the scan input of ``command_key[51]``; each had less than
the 20 ps of hold at its output that the ECO's setup rounds keep, so none
was swapped. Commit 24d4bea gives what still fails after the eight rounds
four more rounds that take cells with 10 ps of hold. On a copy of this
try's routed database (``5_3_fillcell.odb``) that ECO gives +0.2 ps of
setup at SS and +2.8 ps of hold at FF in its own extraction (329 swaps),
where this try's ECO had read -3.7 and +7.1 ps, and sign-off -0.9 and
+7.1 ps. This try was left to run at the lowest priority beside the release run
that followed it, and was stopped in its top's ECO stage to keep the
machine's memory for that run.

4.4 Release run at 24d4bea
--------------------------

A clean clone of commit 24d4bea ran ``make -j2 signoff`` from 04:05
(runs/release_1_2.rst). Its partition (run B11) repeated B10 up to the ECO,
whose second setup pass brought it to +0.2 ps in its own extraction, and
it is signed off: **SIGNOFF PASS** at ``fct_subtable`` with 29 checks,
setup +2.9 ps at SS, hold +2.3 ps at FF, worst slew 285.9 ps at FF. Its
top (run P) failed sign-off on setup (-6.5 ps at SS, ``exp_tready`` into
``u_fifo.exp_tdata``, 19 endpoints) and slew (one pin at 327.8 ps); the
causes are in section 4.5.
The run's own checks were stopped with the session; they were run again
on its build folder on 23 December from 07:11 (``make -j4 signoff-own``,
36 own figures passed, 6 failed), and gave the first power figures of the
new flow on final netlists (section 5 gives the release run's).

4.5 The top after run P
-----------------------

Run P's own checks failed three figures besides sign-off's two: flat setup
at SS (-23.9 ps on 98 endpoints, the same ``exp_tready`` paths, since flat
timing takes the mean clock arrival over the copies' registers too, which
lies later), flat hold at FF (-5.9 ps on five endpoints from
``u_ingress.part_byte_thresh`` and ``part_pkt_thresh`` into ``u_sub1``'s
threshold registers) and the clock tree's skew at FF (103.3 ps against
100; 93.9 ps at SS). The causes, read on P's databases:

* **exp_tready.** Its input buffer (a BUFx2) stood 94 um from the port,
  next to its load: the port's driver took 69.6 ps into 32.4 fF of wire,
  and two cells of regular Vt followed ahead of the registers. In the
  ECO's own extraction the paths had +6.3 ps ahead of the ECO's route,
  and its only setup round ran ahead of that route, which moves every
  wire. The flow's and sign-off's reference registers for the input
  delays were clocked within 0.4 ps of each other at SS (473.7 and
  474.1 ps), so the ECO's view of the port was sound.
* **Slew.** ``place4797`` (a BUFx3) drove one load 134 um away; the
  ECO's far-net rule took 135 um, or 80 um for drivers of strength 2 or
  less, and the route of every net took it to 327.8 ps.
* **Hold into the copies.** The views read +5.9 ps on
  ``u_sub1/cfg_byte_thresh[3]`` at FF where flat timing read -5.9 ps.
* **Skew at FF.** The six earliest registers of the hierarchy are the
  top's third register group (two request and one start synchronizer,
  ``ack_core``, ``capture``, ``core_access``) at 271.6 to 272.5 ps; the
  tree stage had sized their four buffers down (BUFx24 and BUFx12 to
  BUFx2 and BUFx4f), 5.9 ps earlier at FF. The latest register is
  ``u_sub1``'s ``victim_count[28]`` at 374.8 ps, 12 ps later than in
  release 1.1, since the chains behind the copies' gates are left as built.

Commit 9a55904 changes the top's ECO (flow/fct/eco.tcl, clock_floor.tcl,
eco_common.tcl, eco_late.tcl); the partition is not touched:

* An input port whose worst path has less than 30 ps of setup at SS and
  whose one load is a buffer over 30 um away gets that buffer at the port,
  as a BUFx6f of its Vt (``scan_en`` aside, whose SE paths fail only in
  the flow's constraints).
* Each copy input with less than 15 ps of hold at FF in the ECO's view and
  40 ps of setup gets a BUFx2 (RVT) at the pin.
* Clock buffers whose registers all lie under a floor 80 ps before the
  latest register at FF get the next slower Vt. The latest register is
  estimated in a session of the fast corner alone, as the copies' clock
  pin arrival plus the fast view's clock-tree path with 5% OCV: 360.8 ps
  on P's routed database, 14.0 ps under the clock-tree check's figure.
* Drivers of strength 3 or less (fractional strengths among them) count
  as weak for the far-net rule (taken back after E2, below).
* After the route, setup paths within 10 ps of failing get faster Vt cells
  where hold keeps 20 ps, and the hold round follows, in a session of its
  own: scratch run E1 (the first and last items alone, on P's
  ``5_3_fillcell.odb``) stopped with ``can't read guide`` at the first
  incremental global route opened after its detailed route, which a swap
  needs.

Scratch run E2 took the whole ECO on P's ``5_3_fillcell.odb``: 1,171 long
nets buffered (871 in P), the ``exp_tready`` buffer moved, 11 copy inputs
buffered (the worst at +7.1 ps), 8 clock buffers of the second and third
register groups to RVT, and 3 hold swaps after the route; in its own
extraction setup at SS -66.3 ps on the four ``scan_en`` paths, hold +3.5 ps
at SS and +5.3 ps at FF, no slew violator. Its routed top, finished by
``make top-final`` in a copy of P's build folder at commit 9a55904, gave:

==========================================  ====================  ====================
Figure                                      Run P                 E2
==========================================  ====================  ====================
sign-off setup, worst at SS                 -6.5 ps               +25.6 ps
sign-off hold, worst                        +4.5 ps (FF)          +3.5 ps (SS; +5.3 FF)
sign-off slew, electrical                   one pin, 327.8 ps     pass
flat setup, SS                              -23.9 ps              +5.5 ps (a bank read
                                                                  in ``u_sub1``, estimate)
flat hold, SS / FF                          +26.7 / -5.9 ps       +3.5 / +2.2 ps
insertion and skew, SS                      525.0 / 93.9 ps       522.9 / 89.9 ps
insertion and skew, FF                      374.8 / 103.3 ps      373.2 / 91.2 ps
==========================================  ====================  ====================

The sign-off figures of E2 are from ``signoff run signoff/fct.toml --only
slack,electrical`` (its own ``--out``), the others from ``make
own-flat-timing own-clock-tree`` on those files. A whole sign-off run of

    fail rules/Short/M6: 1 in .../routing/violations.txt: eco_slew_net_4947759 and obstruction: at 216.573 127.760 um

and was stopped before its DRC step to keep the machine's memory for the
release run. The ECO's own route had ended with that one violation after
64 passes. The net joins two buffers of one chain (``net4165``, one load
120.6 um from a driver of strength 3), both asked inside the lower-left copy's outline and
put by the legalizer in the channel at its edge; its global route ran on
M7 down the copy's edge and stepped onto M6 across it. The strength-3 rule
had added 300 buffers (1,171 against P's 871), 38 of them asked inside a
copy's outline (11 in P). A route of that net alone on a copy of E2's
routed database, with the other nets' guides cleared (scratch run E3),
counted 193 violations at half of its first pass and was stopped.

Commit e994302 takes drivers of strength 2 or less as weak again, as in P,
and takes far nets from 120 um instead of 135 um, which covers P's BUFx3
net at 134 um; the ECO now prints the violations that its route leaves.
Scratch run E4 ran that ECO on P's ``5_3_fillcell.odb``.
Its route ended with no violation (938 long-net buffers), and its own
extraction read hold +4.0 ps at SS and +4.5 ps at FF after four hold swaps,
and one slew violator, ``scan_in_entry_25078/A`` at 320.01 ps at SS: the
entry buffer of ``scan_in[5]``, 139 um from its port, on a net that the
far-net rule does not take since a port drives it. The release run of
e994302 (section 5) repeated E4's ECO figure for figure.

4.6 The top after run Q
-----------------------

Run Q (release run at e994302, the records of which follow in section 5)
missed at the top in two places. The causes, read on Q's databases:

* **Slew.** ``scan_in_entry_25078/A`` read 320.013 ps at SS. The 40 scan
  inputs, ``tdi``, ``tms`` and ``reg_addr[2]`` enter at the die's bottom
  edge, and each one's net runs to one buffer 139 to 182 um away (the
  scan inputs up the 12 um channel between the two lower copies to the
  band between the copies). The far-net rule took nets by their driver
  cell, and a port's net has none, so none of the 43 was taken; five scan
  inputs were buffered only because they stood over 90% of the limit
  ahead of the ECO's route of every net.
* **Flat hold into the copies.** Flat timing at FF read -0.8 ps on
  ``u_ingress.cmd_key[90]`` into ``u_sub0``, which the ECO's view read at
  19.3 ps ahead of the ECO and 17.1 ps on the final database. Over the
  236 copy-input paths under 40 ps in flat timing at FF, the view on
  Q's final database read 9.4 ps more at the median and 18.5 ps more at
  most, and every path under 5 ps in flat timing stood under 25 ps in
  the view (a flat session of the own check's inputs and an ECO-view
  session on Q's ``5_route.odb``, both listing every hold endpoint under
  the bar). The ECO's search for candidates also stopped at the first
  1,000 hold endpoints: on P's routed database (the same as Q's ahead of
  the ECO) 2,503 endpoints stood under 25 ps at FF, and the first 1,000
  held 15 of the 47 copy inputs among them, ``cmd_key[90]`` not one of
  them.

Three commits change the top's ECO (flow/fct/eco.tcl) alone:

* e537ca0: a net driven by an input port counts from the port, as a
  driver of strength 4 (the constraints' driving cell), clock ports left
  to the tree; copy inputs are buffered for hold under 25 ps in the view
  (15 ps before).
* bc41777: the ports of a net are read from the database. Scratch run E5
  (e537ca0's ECO on P's ``5_3_fillcell.odb``) and a release try of
  e537ca0 both stopped with signal 11 in ``sta::dbNetwork::direction``,
  at the rule's first call, through ``get_ports -of_objects`` on the
  timer's nets.
* a46ca39: the candidates of the copy-input hold bar are read from every
  endpoint under it.

Scratch run E6 ran the ECO of bc41777 (the search still cut at 1,000
endpoints) on P's ``5_3_fillcell.odb``: 633 far nets (590 in E4), 977
long-net buffers (938), 44 of them on the 43 port nets, 14 copy inputs
buffered for hold, and a route with no violation left. Its own
extraction read no slew violator, hold +6.1 ps at SS and +3.4 ps at FF
after two hold swaps, and setup -72.7 ps at SS on the four ``scan_en``
paths of the flow's constraints. The ECO of a46ca39 (47 copy inputs) was
not run ahead of the release run.

5 Release run and results
=========================

The release run (runs/release_1_2.rst) is one ``make -j2 signoff`` on a
clean clone of dd2507d, whose flow is that of a46ca39. Its partition B14
and its top T are signed off (SIGNOFF PASS, 29 and 30 checks), and every
own figure passed (42). The run before it (B13, R: a clone of bc41777
moved to a46ca39 before any stage read the changed file) made the same
figures, its top failing only on the stale pending row of run Q's slew
pin. Runs Q (release try at e994302) and T are both given below; run T's
idle breakdown puts 0.7441 mW in the 103 ``clk`` buffers ahead of any
gate (Q: 0.7427 mW).

The idle power by branch, from each release run's
``own-power-breakdown.txt`` (hierarchy, TT, the bench's idle run):

==================================================================  ===================  ===================
Branch at idle                                                      Release 1.1          Release 1.2 (Q)
==================================================================  ===================  ===================
``clk`` buffers ahead of any gate, whole hierarchy                  102, 1.4253 mW       103, 0.7427 mW
of which each copy's pin buffer and chain to its three free         9, 0.1400 mW a copy  10, 0.0449 mW a copy
registers
of which the top's trunk, hub, gate drivers, delay buffers and      66, 0.8655 mW        63, 0.5630 mW
subtrees
``mgmt_clk`` and ``tck`` buffers                                    31, 0.0836 mW        31, 0.0828 mW
registers on an ungated clock at the top                            187, 0.0738 mW       187, 0.0738 mW
hierarchy at idle                                                   1.8386 mW            1.1561 mW
==================================================================  ===================  ===================

=====================================  =======================  =======================
Figure                                 Release 1.1 (B7, N)      Run B12, Q (e994302)
=====================================  =======================  =======================
hierarchy idle / quarter / full, TT    1.8386 / 6.5925 /        1.1561 / 5.9285 /
                                       16.8926 mW               16.2769 mW
ratios idle, quarter                   0.1088, 0.3903           0.0710, 0.3642
partition alone, ratios                0.0391, 0.3593           0.0195, 0.3461 (0.0918 /
                                                                1.6281 / 4.7034 mW)
insertion, skew at SS                  533.6, 90.9 ps           526.3, 90.3 ps
insertion, skew at FF                  362.6, 67.3 ps           375.9, 94.4 ps
partition setup / hold (sign-off)      +2.8 / +3.2 ps           +2.9 / +2.3 ps
top setup / hold (sign-off)            +9.9 / +3.0 ps           +19.4 / +4.0 ps
flat setup SS / hold SS / hold FF      +7.2 / +2.6 / +3.0 ps    +1.6 / +4.0 / -0.8 ps
=====================================  =======================  =======================

Release 1.2's run (B14, T): idle / quarter / full 1.1581 / 5.9306 /
16.2790 mW, ratios 0.0711 and 0.3643; partition alone as B12; insertion
and skew 525.1 / 91.6 ps at SS and 374.9 / 92.5 ps at FF; partition
setup / hold +2.9 / +2.3 ps, top +21.5 / +3.4 ps (+4.0 ps at FF); flat
setup +5.5 ps at SS (a bank read, estimate), flat hold +3.4 ps at SS and
+4.0 ps at FF. The paths that lost slack against release 1.1 are named
in runs/release_1_2.rst, section 5. Every target of release 1.2 is met.


6 Tried and dropped
===================

=======  ==========================================================  ===========================================
Run      Change                                                      Result
=======  ==========================================================  ===========================================
S3       chains from BUFx2 alone, driver included                     a chain ahead of four gate pins came
                                                                      30 ps late; a driver sized by slew added
S3, S4   driver within 5 ps of the chain's slew                       the free registers' chain took a BUFx12f
                                                                      for three pins; 35 ps allowed since
S5       new nets marked as clock nets                                the database repeated S4 by checksum: the
                                                                      tree's nets were clock nets already
S4, S6   small cells counted 1.2 ps late                              ``bist_start`` at 263.1 ps on global
                                                                      routes (BUFx24 chain 265.6, S4 281.0)
S2       whole estimate for each trial of the sizing                  the same sizes, in 729 s against 96 s
                                                                      with the two nets estimated alone
B8       chains behind gates rebuilt too                              8.1 ps earlier capture, -28.4 ps setup
B9       SE-only nets over 40 pins split, pins taken by name          420 of 426 pins not found (bus bits);
                                                                      then by pin object: the scan_en trunk,
                                                                      with buffers among its loads, 329 ps
B10      second setup pass not yet in the ECO                         -0.9 ps on ``scan_in[5]`` to
                                                                      ``command_key[51]`` (SI)
E1       top: setup swaps after the route in the ECO's own session    stopped with ``can't read guide`` at the
                                                                      incremental route it opened
E2       top: drivers of strength 3 weak for long nets                300 more buffers, 38 in all asked inside
                                                                      copies; one M6 short at a copy's edge
E3       top: E2's shorted net routed alone, other guides cleared     193 violations at half of the first pass
=======  ==========================================================  ===========================================

7 Not checked
=============

The root
gate's window (section 3) was not changed. The rule that splits the
scan-enable nets was judged on the partition; at the top it put a BUFx4f
on a 154 um net of 5 loads, which lengthened the paths from ``scan_en`` in
the flow's constraints (runs/release_1_2.rst, section 6). The clock floor
of the top's ECO rests on an estimate of the latest register (the fast
view's clock-tree path plus 5%), which read 14.0 ps under the clock-tree
check on run P, and on an 80 ps span chosen from that one run.
