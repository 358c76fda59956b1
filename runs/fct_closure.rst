.. ============================================================================
.. fct_closure.rst
.. Top closure runs at the new outline
.. ============================================================================

==============================
fct closure at the new outline
==============================

The top was rebuilt around the partition's 54% outline (206.55 x 137.70
um). Run C used its own build and stamp folders (``make
TOP_BUILD=build/fct_c PART_BUILD=build/fct_subtable_b
STAMP_DIR=build/stamps_flow TOP_VIEWS=placed``, ``TOP_CORES=6`` for the
flow), with the views of run B2's placed partition, whose register arrivals
were moved by run B2's global-route means (250.7 ps at SS, 168.0 ps at FF)
for the tree stages. The figures at global route come from ``make
top-slack`` one corner a session.

1 Causes of the first pass's misses
===================================

The first pass's open items were traced on its routed database and merged
GDS (build/fct, read only) before the grid and floorplan were changed.

* LVS short and M6 DRC. pdngen drew the top's core M6 straps straight
  across all four copies, because the partition's abstract leaves out its M6
  obstruction: 26 VDD and 26 VSS straps per copy from x 0 to 442.152 um,
  with 988 to 1,040 V6 vias per copy and net on them. In the GDS the top's
  M6 overlapped the copies' own M6 wiring in 212 to 219 places per copy, and
  all 178 DRC markers (M6.S.1, M6.AUX.3) lay within 0.032 um of an edge of
  those straps. The vias that pdngen's macro grid put on the partitions' pins
  were all inside a pin of the same net, so the net order of the M7 straps
  was not the cause.
* VSS of the bottom row. The row's VSS rail is centred on y = 0, half
  outside the die, and pdngen removed its vias (PDN-0195).
* Bump feed points. pdngen centres the first strap on minus its offset and
  draws VSS first, where the feed-point script assumed the lower edge and
  VDD first.
* Slew. The 169 pins over the limit were not the south ports, whose 141 um
  M7 shapes are pins, not wires. They were 66 broadcast nets to the four
  copies (``cmd_key``, ``cmd_len``, ``cmd_flags``, the thresholds,
  ``lk_fp``) driven by INVx2 and INVx3 cells (worst 493 ps on
  ``cmd_key[82]``), sized on placement estimates and never repaired on
  routes.

2 Fixes
=======

* Outline 435.132 x 325.620 um (141,688 um2, goal at most 142,000): west
  strip 10, channel 12 and spine 50 um; the floorplan stops when the die
  exceeds the goal.
* The register, TAP and scan ports enter in the channel between ``u_sub1``
  and ``u_sub3`` (x 217.58 to 227.55 um, M3, M5 and M7, every second track
  clear of the straps), so no port net crosses a copy.
* The rows on the south and north die edges are removed.
* Each copy is closed on M6 while pdngen runs, and a hook after it joins the
  top's M7 straps to each copy's M6 supply pins by query: a via wherever a
  strap of the same net crosses wholly inside the pin (494 joins per copy
  and net). The feed points are taken by query on the M9 straps of the same
  net under each 16 um bump (555 points), and the sign-off configuration's
  sources are written from them.
* Slew is repaired on global routes, after which the route is made again
  incrementally.
* The clock trunk is built by the tree stage's hook: a BUFx24 beside the
  port, repeaters at most 130 um apart along the west strip and the spine,
  and a hub buffer at the centre of the four copies' clock pins (379.3 um,
  3 repeaters and the hub), on a double-width, double-spacing rule. Every
  top clock gate becomes an LVT ICGx8DC, and the delay buffers ahead of the
  FIFO gates and of the copies are taken out after the tree.

3 Run C: global route
=====================

The figures of run C at global route are given in the following table,
next to the first pass's (its run 7 for timing, fct_route.rst).

=====================================  ====================  ==========================
Figure at global route                 First pass            Run C
=====================================  ====================  ==========================
die area                               146,122 um2           141,688 um2
global-route overflow                  47 to 52 (M6)         0
setup WNS, SS                          +19.1 ps (run 7)      -25.3 ps (2 endpoints)
hold WNS, SS / FF                      n/a / +10.0 (run 7)   +0.3 / -4.2 ps (7 endpoints)
choice cycle to ``cmd_valid``, SS      +163.2 ps             +170.4 ps
copies' clock pins, SS / FF            262 to 265 ps (SS)    210.6 to 212.0 / 150.6 ps
top register clock arrival, SS         641.4 / 673.1 /       444.4 / 467.2 / 563.4 ps
(min / mean / max)                     725.8 ps
worst clock pin slew, SS               n/a                   120.0 ps
hold buffers from the tree's repair    1,299                 1,774
=====================================  ====================  ==========================

With the copies' registers at about 211 ps plus the partition's 225 to 289
ps at global route, every register of the hierarchy is estimated at 563 ps
or less from the corner at SS, against the 595 ps limit. The routed figure
is the own clock-tree check's.

4 Run C: detailed route
=======================

Detailed routing of run C (``make top-route``, 6 threads) went from 5,354
violations after its first pass to 753, 502, 122, 100, 42 and then 36 in two
passes in a row, and was stopped after 1 hour 55 minutes. The report of the
fifth pass holds 42 markers, all of the kind ``Rect Only`` (36 on M5, 3 on
M4, 3 on M3), every one on a net of the clock trunk (for example
``clk_trunk_24936`` at 171.94, 165.18 um on M5). Those nets carry the
trunk's double-width rule, whose wide wires meet the kit's rule that a
shape be a plain rectangle at every jog and via, and the router cannot
mend them.

Run D took run C's global-route database, took the double-width rule off
the five trunk nets and nothing else (the tree's own rules on the other
clock roots stay), and started detailed routing again from it in a folder
of its own (ORFS ``do-5_2_route``, 6 threads). The machine was shut down
before it finished, with the build folders, so its outcome is not known.
The flow now builds the trunk with double spacing at the layers' own width
(flow/fct/tree.tcl), and the top is run again from its tree (section 5).

5 Runs E to H: trunk width, clock layers and branches
=====================================================

The build folders of runs C and D were lost with the machine, and the top
was built again from the partition's placement (run B3, whose placement
and global route gave the same figures as run B2's), with the views of the
placed partition moved by run B2's tree latencies as before. Each run is
judged at global route, one corner a session (``make top-slack``).

* Run E (build/fct): the trunk on double spacing at the layers' own width.
  The copies' clock pins came to 273.9 to 276.3 ps at SS, 63 ps later than
  run C's, and the top's registers to 500.5 / 523.6 / 619.7 ps (min / mean
  / max), over the 595 ps limit. The trunk's three nets and the port net
  read as signal nets after the tree, although the tree stage's hook marks
  them as clock nets, and the global router had taken them on M2 to M4
  (46, 36 and 20 ohm/um).
* Run F (build/fct_x, the global-route stage only): the stage marks the
  trunk's nets again and routes every clock net that drives only buffers,
  clock gates or the copies' pins on M6 and M7 (12 and 13 ohm/um), with
  the nets into registers and macros left on the signal layers. The
  copies' pins came to 224.5 to 226.2 ps and the top's registers to 445.1
  / 462.3 / 554.5 ps. The seven latest registers (541 to 555 ps) were the
  bridge's and synchronizers' registers on the ungated clock, which stand
  by the channel 50 um from the branch that the tree builder gave them,
  and ``u_ingress.in_desc[129]``, 100 um from its branch; each had a
  buffer of its own beside its clock pin for slew, 72 to 87 ps with the
  wire.
* Run G (build/fct_x2, from the tree): the ungated registers get a BUFx12
  for each group within 40 um (five groups of 1, 4, 5, 12 and 3), and a
  clock pin's slew buffer stands halfway between the pin and its driver.
  The top's registers came to 445.3 / 480.8 / 525.4 ps at SS (spread 80.2
  ps) and 297.3 / 323.3 / 358.5 ps at FF, the copies' pins to 221.5 to
  226.6 ps. Setup fell to -66.1 ps over 51 endpoints, all write data and
  write gate enables of FIFO macros 2 and 3, whose clock pins came to 379
  ps against the registers' mean of 481 ps, once the delay chains ahead of
  the FIFO gates were taken out (run F: 388 ps against 462 ps, -34.9 ps).
* Run H (from the tree; its folder became build/fct): each FIFO gate whose
  macro pins come more than 10 ps before the top registers' mean gets
  BUFx4f ahead of it, one at a time (21 buffers). Its figures at global
  route are given in the following table; detailed routing started from it
  with the hook ahead of routing that repairs slew and hold (section 6).

=====================================  ==================  ==================  ==================
Figure at global route, SS             Run E               Run G               Run H
=====================================  ==================  ==================  ==================
setup WNS                              -24.4 ps (4)        -66.1 ps (51)       -23.2 ps (38)
hold WNS, SS / FF                      -7.1 / -11.1 ps     +16.0 / -23.0 ps    +13.5 / -22.7 ps
copies' clock pins                     273.9 to 276.3 ps   221.5 to 226.6 ps   224.2 to 228.1 ps
top registers, min / mean / max        500.5 / 523.6 /     445.3 / 480.8 /     444.3 / 479.4 /
                                       619.7 ps            525.4 ps            525.6 ps
FIFO macro clock pins                  458.9 to 552.3 ps   378.7 to 511.1 ps   459.2 to 496.1 ps
worst clock pin slew                   123.6 ps            82.7 ps             85.0 ps
global-route overflow                  0                   0                   0
=====================================  ==================  ==================  ==================

In run H the setup misses moved to the FIFO's read side (``exp_tdata``
registers, -23.2 ps) and a few write data pins; the hold misses at FF are
scan inputs of the bridge and the merge, which the hook ahead of routing
takes. With the routed partition's registers at 217.0 to 284.0 ps behind
its clock pin at SS (sign-off extraction of run B3), every register of the
hierarchy is estimated at 441 to 526 ps from the corner at SS.

6 Run H: detailed route, ECO, layout and sign-off
=================================================

Detailed routing of run H (``make top-route``, 6 threads) took 1 hour 11
minutes. The hook ahead of it repaired slew on the global routes (53
buffers on 148 nets, 181 pins over before) and added 252 hold buffers. The
router went from 5,914 violations after its first pass to 726, 461 and 5,
then held one short through its last 40 passes: ``u_bridge.start_clk`` on
M6 against the M6 obstruction over ``u_sub1`` at 216.573, 91.984 um, where
the net's M6 guide came down at the copy's east edge.

A stage that routes again the nets of the router's last report was tried
(the net's wires taken off, new guides with the clock layer range opened,
guides taken off every other net, ``detailed_route`` on the filled
database). At half of its first pass it counted 249 violations spread over
the whole die, and it was stopped and taken out of the flow; the short
stays open. The ECO then stopped on its first extraction (STA-1670): the
FIFO alignment buffers, named after their gates, had kept the escaped
brackets' backslashes in their names, and the stage now takes them out.

==========================================  ====================  ====================
Figure (ECO stage's extraction, flow SDC)   Run H (signed off)    Run H with swaps
==========================================  ====================  ====================
setup WNS, SS                               -60.6 ps              -13.2 ps
setup TNS, SS                               -1,110.5 ps           -38.0 ps
failing setup endpoints, SS                 83                    5
hold WNS, SS / FF                           -84.8 / -75.4 ps      -84.8 / -75.4 ps
slew violations                             8                     8
Vt swaps                                    0                     135
==========================================  ====================  ====================

The ECO that made the signed-off layout read the crossings' path group
first, took its +669.0 ps for the worst setup slack and swapped nothing;
the stage now decides on the worst slack over all groups. That version ran
once on the same routes (when ``make top-final-image`` brought the
database up to date after the sign-off run had copied it) and gave the
right-hand column; it has not been signed off. The ECO's figures come from
the flow's constraints with both test controls free, which is why they
differ from sign-off's.

Sign-off of run H (``signoff run signoff/fct.toml -j 8 --record``,
build/signoff/fct) passed lock, size, structure, design, equiv, grid (7 of
7), placement, crossings, bench, rtl, coverage, macros, parasitics, power,
corners, gatesim, constrained, exceptions, sdc and lvs (7 of 7): the first
pass's supply short, its VSS open and its grid cut are gone. It failed:

* hold: -84.8 ps at SS over 956 endpoints, the copies' ``rec_`` outputs
  into ``u_merge.candidate``, timed on the partition's Liberty views. The
  copy's clock pin is reached at 180.4 ps at SS on the routed trunk, the
  view lets the output ``rec_uncorr`` leave 229.3 ps later, and the
  capturing register is clocked at 506.0 ps. Flat timing passes these
  paths (below);
* setup: -16.5 ps over 31 endpoints, ``scan_in`` ports into the copies'
  ``scan_in`` pins, which the partition's views time in every mode;
* slew: 427.4 ps at SS on 8 pins (``_13662_/A1``, the TAP's ``tdo``
  register input);
* clock pin slew at TT: 85.8 ps against 60 ps on 22 pins, the bridge's
  registers on the ``start_clk`` gate's tree, whose leaf buffer stands in
  the channel at 222.6, 61.3 um, 78 um from them;
* ir on the storm run: VDD 2.61% and VSS 3.00% against 1.6%, gathered in
  the west half of the spine (x 0 to 100 um, y 125 to 200 um) around the
  FIFO macros and the top's logic, under 1.3% elsewhere;
* routing: the one M6 short above.

Run I (build/fct_i) took run H's placement and gave the tree stages the
routed partition's views (``TOP_TREE_VIEWS=routed``). The tree's hold
repair found 1,948 endpoints, inserted 3,861 buffers and stopped at the
buffer limit (RSZ-0060).

Flat timing of the same layouts (``make own-flat-timing``: both netlists,
every SPEF, func, shift and mbist at SS and FF) then showed that the
record outputs' hold miss is the views', not the layout's: flat hold passes
at every mode and corner (+14.6 ps at SS, +0.6 ps at FF, worst
``u_sub2/u_export_stage.rec_seen[4]`` into ``u_merge.candidate[268]``).
The routed partition's slow view gives ``rec_uncorr`` an early
clock-to-output of 229.3 ps, of which its ``min_clock_tree_path`` of 127.7
ps is the clock's share. The partition's earliest register is clocked
199.7 ps (early) behind its clock pin at SS (scratch sta session on the
partition's sign-off netlist and extraction; the root gate's clock pin is
at 48.6 ps), so the view's early latency comes from some earlier sink,
such as a clock gate or a bank pin, and the top's hold reads it for every
output. Run I's repair worked on those views and is not the way; the
views' early latency is to be mended (``flow/fct/abstract.tcl``, OpenROAD's
``write_timing_model``). Flat setup
reads -60.2 ps over 1,082 endpoints, the four copies' own misses.

The insertion delay from the corner, over all 11,601 registers of both
levels, is 522.3 ps at SS (limit 595 ps) with 87.5 ps of skew (limit 100
ps), and 374.9 ps with 89.4 ps at FF (``make own-clock-tree``): the top's
registers 434.7 to 520.0 ps, each copy's 444.5 to 522.3 ps, the 40 macro
clock pins 445.3 to 487.7 ps at SS.

7 Mended partition views, run H2
================================

The earlier diagnosis of the record outputs' hold miss (section 6) was
wrong in its cause. A scratch session that wrote the slow view from the
sign-off extraction gave ``rec_uncorr`` 390.2 ps (smallest load) where the
flow's view gave 240.2 ps, with ``min_clock_tree_path`` 203.2 ps against
127.7 ps. The flow's session read the same database and libraries, but
OpenROAD's ``extract_parasitics`` fills the database only, and the timer
reads parasitics from a SPEF. Views of runs B3 to B5 were therefore
written with pin loads and no wire at all (the clock reached
``rec_uncorr``'s register at 130.9 ps in that session against 212.4 ps
through the sign-off extraction). ``flow/fct_subtable/view.tcl`` now
writes the extraction out and reads it back before each view is written
(``make part-abstract``, 36 s for the LEF and three views).

=======================================  =============  =============
Slow view of run B5                      Before         After
=======================================  =============  =============
``rec_uncorr`` clock-to-output, 1.44 fF  240.2 ps       390.2 ps
``min_clock_tree_path``                  127.7 ps       203.2 ps
``max_clock_tree_path``                  212.0 ps       287.6 ps
=======================================  =============  =============

The top's ECO then ran again on run H's routes with the mended views
(``make top-final``): its own extraction read -189.0 ps of setup over 80
endpoints before its 130 Vt swaps and -126.1 ps over 4 after, all four on
``scan_en`` into the copies, which the flow's constraints leave free and
every sign-off mode holds constant. Hold read +27.9 ps at SS and +5.1 ps at
FF. This layout is run H2.

Sign-off of run H2 (``signoff run signoff/fct.toml -j 4 --record``,
build/signoff/fct, 69 minutes) passes setup and hold in every mode and
corner on the mended views: the slack check failed only on the two pending
rows of run H that no longer had a miss under them, and they are taken
out. It leaves open:

* slew: 427.4 ps at SS on 21 pins (3 at TT, 2 at FF): input buffers and
  the command key's inverters driving 125 to 220 um of wire to the four
  copies, two scan inputs 140 um from their entry buffers and the TAP's
  ``tdo`` register input;
* clock pin slew at TT: 85.8 ps on 22 pins, as in run H;
* ir on the storm run: VDD 2.61%, VSS 3.00%, as in run H;
* routing: the M6 short of run H, and drc: its V1.S.2 marker.

8 Top supply grid: where the drop lies
======================================

The storm run's drop gathers in the spine's west half (section 6). The
share of each layer was read with the own drop check's solver
(``tools/ir/ir.tcl``, run H's final database, 1.25 times the storm load,
the requirement's macro charges, 61.1 mW of instance power) by giving
chosen layers no resistance, one run each.

=====================================  ========  ========
Layers without resistance              VDD       VSS
=====================================  ========  ========
none (run H as built)                  1.88%     1.94%
M8, M9                                 1.29%     1.33%
M7 to M9                               1.17%     1.00%
M6 to M9                               1.09%     0.95%
M5 to M9                               0.89%     0.90%
M1, M2                                 1.11%     1.47%
=====================================  ========  ========

The M8 and M9 straps carry about 0.6% and the cell rails between two M5
via stacks about 0.8% (VDD) of the 1.9%. The grid of run H's database was
then built again in a scratch session with other strap pitches (supply
wires taken off, ``pdn.tcl`` and ``pdn_join.tcl`` run again) and solved
the same way. The unchanged grid gave run H's figures back.

=====================================================  ========  ========
Grid                                                   VDD       VSS
=====================================================  ========  ========
run H: M5 pitch 5.4 um, M8 and M9 pairs every 25 um    1.88%     1.94%
M5 pitch 2.7 um, M8 and M9 pairs every 12.5 um         0.95%     1.09%
M5 pitch 1.8 um, M8 and M9 pairs every 12.5 um         0.84%     1.09%
=====================================================  ========  ========

Wider M8 and M9 straps (3.2 um) are refused by pdngen (PDN-0107, 2.0 um
at most on M8). The second grid went into ``flow/fct/pdn.tcl`` for run J.
Its M3 and M4 pads under the doubled M5 via stacks took the port slots of
``pins.tcl``, which had counted every supply wire of a layer wherever it
stood (224 west slots for 259 ports): only supply wires within 2 um of the
port's edge are counted now, and the channel's ports keep 0.4 um (was 0.6
um) from the denser M5 straps (200 slots for 171 ports).

9 ECO for long nets and clock leaves, run K
===========================================

Run H2's slew misses are nets that the repairs on global routes had passed
and the detailed route made longer, and its clock-pin slew misses are leaf
buffers that the tree left 50 to 80 um from their registers. The top's ECO
(``flow/fct/eco.tcl``) now takes both on the extracted wires, after its Vt
swaps:

* each data net with a pin over the slew limit gets a BUFx6f halfway to
  its only load, or at the centre of its loads;
* each clock leaf buffer with a register pin over 55 ps at SS is moved to
  the centre of its registers (a single register keeps it 10 um off);
* the nets that the detailed route's last report names are routed again.

On run H's routes (run K, build/fct_k) this added 21 buffers (the command
key's and time stamp's nets to the four copies, two input buffers, two
scan inputs, the TAP's ``tdo`` input) and moved four leaf buffers
(``clkbuf_2_0__f_u_bridge.start_clk`` from 223.8, 61.4 to 221.3, 139.4 um
beside its eight registers, the ``tck`` and merge leaves, the bridge
request's pin buffer). Three things went wrong on the way:

* The ECO's in-session extraction drops the router's patch wires (run
  B2), which a detailed route in the same session would then write out.
  The extraction now runs in a session of its own (``extract.tcl``).
* Routing the touched nets alone with every other wire held started at
  2,040 violations and stood at 294 and 292 after the next passes, and the
  router stopped on a register input without an access point beside the
  new buffers (DRT-1231, ``u_ingress.cmd_ts[2]``), also with two sites of
  padding on the new cells. The stage now reads the pin from its log,
  routes that net again and tries once more, at most four times. Run K's
  third try did so twice (``u_ingress.cmd_key[52]`` next) and stood at
  2,648, 851 and 807 violations when it was stopped after 85 minutes.
* Because of the stall, the stage by default takes the wires off every
  signal net and routes them all again on their guides, as the route stage
  does (``FCT_ECO_ROUTE_ALL=0`` keeps the held wires).

10 Run J: the denser grid, built from the floorplan
====================================================

Run J (build/fct, ``make top-final`` from the grid stage on, 6 threads)
takes the grid of section 8, the port slots that it needs, the mended
partition views and the ECO of section 9 with every net routed again. The
pins gave 407 and 409 west slots for 259 and 159 ports, and 200 channel
slots for 171 ports. Global route had no overflow. The hook ahead of the
detailed route repaired 199 slew misses on the global routes (64 buffers
on 165 nets) and added 347 hold buffers. The detailed route took 47
minutes and ended clean (6,588, 962, 705 violations in its first passes,
then 14, 2, 1, 1, 0): run H's M6 short at ``u_sub1``'s edge is gone.

The ECO made 235 Vt swaps, buffered 26 long nets (19 of them the command
key, time stamp and injection nets to the four copies), moved the leaf
buffer of eight ``u_ingress.in_clk`` registers, and routed all 16,494
signal nets again on their guides, clean after 6,521, 994, 665 and 3
violations.

===========================================  ==================  ==================
Figure (ECO stage's extraction, flow SDC)    Before the ECO      After the ECO
===========================================  ==================  ==================
setup WNS, SS                                -33.7 ps            -1.1 ps
setup TNS, SS                                -773.7 ps           -1.1 ps
failing setup endpoints, SS                  85                  1
hold WNS, SS / FF                            +16.3 / +2.7 ps     +16.9 / +2.4 ps
slew violations                              26                  2
===========================================  ==================  ==================

The ECO's figures come from the flow's constraints with both test controls
free; its one setup endpoint is ``scan_en`` into a copy, which every
sign-off mode holds constant.

Sign-off of run J (``signoff run signoff/fct.toml -j 6 --record``,
build/signoff/fct) passes slack in every mode and corner, clock-pin slew,
routing (run H's short is gone), grid, LVS, bench, gate-level simulation,
coverage and mutants (29 of 30, 18 of 20 control; survivors 16, 93, 104 as
before). Its verdict is FAIL because the pending rows of run H2 for the
clock-pin slew and the M6 short had nothing left under them, and the new
port-skew miss had no row; signoff/pending now has a row for each miss of
this run. It leaves open:

=========================================  ========================  ========================
Check                                      Run H2                    Run J
=========================================  ========================  ========================
slew, SS                                   427.4 ps on 21 pins       324.9 ps on 2 pins
clock pin slew, TT                         85.8 ps on 22 pins        passes
port register skew, SS                     passes                    59.3 ps on 1 register
drop on the storm run, VDD / VSS           2.61% / 3.00%             passes / 1.80%
routing                                    1 short (M6)              passes
drc                                        1 V1.S.2 marker           passes (291 of 1,452 windows)
=========================================  ========================  ========================

The two slew pins are nets that the ECO's route of every net made longer
after its slew round had read them under the limit. The port register is
``u_bridge.core_wdata[20]``: in run J's tree the bridge's write data
registers sit three buffers below their gate and behind the tree stage's
clock-pin slew buffers (``core_wdata[22]``'s adds 66.9 ps at SS), and the
own clock-tree check reads 120.7 ps of skew at SS over all registers for
the same reason (94.7 ps at FF). Flat timing misses hold by 5.2 ps at FF on
20 paths from the copies' ``rec_key`` outputs into the merge, which
sign-off passes on the partition's views: ``write_timing_model`` gives each
output one clock-to-output arc for early and late paths, and for
``rec_uncorr`` at 2.4 fF that arc (about 393 ps at SS) lies about 27 ps
above the early arrival through the extraction (366.0 ps, scratch sta
session of section 7).

11 Run L: grid, bridge tree and the copies of run B6
====================================================

Run L (build/fct, ``make top-route`` then ``make top-final``, 6 threads,
from synthesis on the placed views of the partition's run B6, whose routed
views its ECO and sign-off read) takes these changes to the misses of run
J:

* Drop. The layers' shares were read on run J's final database with
  sign-off's own solver script (its ``ir/VSS.tcl``, run J's storm-run
  powers), one changed resistance table a run. With the VSS bumps on the
  VDD rows (below), VSS read 1.71%. No resistance on M6 gave 0.48% and on
  M7 0.80%, but half of it only 1.57% each: those two layers merely carry
  the current from distant straps. Half the resistance of M8 and M9 gave
  1.19%. Only the supplies use M8 and M9, so their pairs now stand every
  6.25 um, 1.8 um wide and 1.325 um apart (run J: every 12.5 um, 1.6 um
  wide), which is 0.44 times the resistance.
* Bumps. The VSS array stood half a pitch off the VDD array in both
  directions, one row and column short, so the FIFO macros at the spine's
  west end lay 20 to 30 um from the nearest VSS bump. It now shares the
  VDD rows (8 x 7 bumps, run J 8 x 6). The feed points are 1,190 (two
  straps a pad).
* Bridge tree. A gate whose registers lie partly within 40 um of it and
  partly farther gets a BUFx12 for each far group (the bridge's start gate,
  the merge's part gates, the ingress gates, 9 gates). Buffering every
  group of every gate with more than one (first try, L1) put the FIFO's
  output registers 18 ps behind run J's latest at global route, and
  buffering the far groups of the FIFO's beat gate, which has no near
  group (L2), 15 ps.
* Hold at the merge. The flow takes the partition views' clock-to-output
  arcs 10% early for its hold repair (the FF arc of ``u_sub1/rec_key[61]``
  is 218.4 ps, the views read run J's path 9.8 ps above flat timing).
* Slew. The ECO's long-net round takes nets over 90% of the limit. Its
  first run stopped on a port among them (the timer's ``get_nets`` takes
  no port, STA-0100), which the stage now finds through the database.

=====================================  ===============  ===============  ===============  ===============
Global route, flow SDC, SS             Run J            L1               L2               Run L
=====================================  ===============  ===============  ===============  ===============
setup WNS (failing endpoints)          -23.2 ps (38)    +8.4 ps          -3.0 ps (11)     -20.9 ps (98)
hold WNS                               +13.5 ps         +17.2 ps         +6.3 ps          +7.1 ps
top register clock arrival             444.3 to 525.6   442.1 to 544.0   441.1 to 541.2   452.7 to 527.2
=====================================  ===============  ===============  ===============  ===============

L1 and L2 were stopped ahead of detailed routing. Run L's setup misses at
global route were the FIFO macros' read data into ``exp_tdata``, as in
run J, which its ECO's swaps took up. Global route had no overflow. The
hook added 68 slew buffers on 187 nets and 84 hold buffers, and the
detailed route took 42 minutes and ended clean (6,862, 915, 581, 12, 2, 2,
0 violations). The ECO (41 minutes) made 37 Vt swaps, buffered 172 long
nets, moved two leaf buffers of ``tck`` and routed all 16,864 signal nets
again, clean after 7,410, 1,019, 702, 16, 1, 1 and 0 violations. Its own
extraction then read 15 slew violators over all corners, and setup -32.0
ps on ``scan_en`` into the copies, which every sign-off mode holds.

Sign-off of run L (``signoff run signoff/fct.toml -j 8 --record``) passed
25 checks, among them slack in every mode and corner, clocks, ir, routing,
drc (291 of 1,452 windows), lvs, grid, power (80.552 mW on the storm run,
100% annotated), bench, gatesim, coverage and mutants (29 of 30, survivor
17, which is run J's 16; 18 of 20 control, survivors 93 and 104). Its
verdict was FAIL only because the pending rows of run J for the VSS drop
and the port skew had nothing left under them. With those rows removed,
the same command (``--out build/signoff/fct_rec``) gave SIGNOFF OPEN with
27 checks passing; open are electrical (the slew pins below) and levels
(the partition's OPEN). The own checks read the first run's folder
(build/signoff/fct), whose inputs are the same.

=========================================  ========================  ========================
Check                                      Run J                     Run L
=========================================  ========================  ========================
setup, SS                                  +6.5 ps                   +10.1 ps
hold, FF                                   +2.4 ps                   +2.3 ps
port register skew, SS (at most 47.2 ps)   59.3 ps                   35.9 ps
clock pin slew, TT (at most 60 ps)         passes                    47.7 ps
drop on the storm run, VDD / VSS           passes / 1.80%            0.844% / 0.946%
slew, SS                                   324.9 ps on 2 pins        373.4 ps on 2 pins
partition level                            OPEN (B5: slack)          OPEN (B6: one slew pin)
=========================================  ========================  ========================

The two slew pins are ``_13703_/A1``, 161 um up the channel from the
register port's input buffer, and the input of ECO buffer
``eco_slew_527482``, placed at its four loads' centre 143 um from its
driver. Neither was over 320 ps before the ECO: the route of every net
after its buffers made the first longer, and the buffer's placement left
the second's driver-side wire long. The own checks on runs B6 and L pass
flat timing in every mode (setup +7.2 ps at SS, hold +0.8 ps at SS and
+2.3 ps at FF), the clock tree (532.2 ps and 89.3 ps of skew at SS), scan
shift, MBIST through the TAP, both four-state checks, utilization and the
Vt mix.

12 The ECO's buffer chains and nets taken by length
===================================================

Run L's two slew pins come from the ECO's long-net round itself. A scratch
session on run L's sign-off database and SS extraction listed the load
pins over 270 ps: the register port's input buffers ``input495`` and
``input496`` (BUFx2 at the south edge) drive one load each 165 and 177 um
up the channel (373.4 and 310.6 ps), and BUFx2 drivers of the spine stand
123 to 177 um from the ECO buffers or copy pins that they drive (270 to
310 ps). From those pins a BUFx2 holds about 80% of the limit over some
110 um at SS, and less once the route runs longer than the straight line.

The round (flow/fct/eco.tcl) now places a chain of buffers for each net
that it takes: one at the loads' centre and more on the driver's side,
evenly, so that no wire of the chain is longer than 90 um (a net with one
load gets its buffers evenly between driver and load, as many as that
takes). It takes every signal net whose loads' centre lies over 135 um
from its driver, as well as the nets over 90% of the limit. On a copy of
run L's routed database (``make top-eco TOP_BUILD=build/fct_x9``, stopped
in the route after the placement of the buffers) the round took 50 nets by
length, ``net494`` and ``net495`` among them, and placed 291 buffers (run
L: 172); the run was stopped there so as not to share the cores with the
release run, so its route and slew figures were not read. The release run
carries the change (runs/release_1_0.rst).

13 Scratch run Y1: a tighter bar for weak drivers
=================================================

The release run's top (run M, runs/release_1_0.rst) ended with two slew
pins at SS: ``_12074_/C2`` at 360.4 ps and ``_11829_/A1`` at 327.7 ps,
each the one load of a BUFx2 placed by the flow 115 and 122 um away. A
scratch session on its final database listed more BUFx2 nets of 118 to
120 um at 296 to 318 ps; none had been taken by the ECO. A copy of flow/fct/eco.tcl
that also takes every net whose farthest load lies over 80 um from a driver
of strength 2 or less, with chains of at most 60 um behind such a driver,
was run on a copy of run M's routed database and the release run's
partition views (``make top-eco top-final TOP_BUILD=build/fct_y1
PART_BUILD=build/fct_subtable_r TOP_CORES=6``, with the earlier stages
held by ``-o``): it took 526 nets by length and placed 878 buffers (run M:
291). All 17,570 signal nets were routed again, clean (833 violations after
the first pass). Its own extraction read 8 slew violators over all corners
(run M: 14) and hold at FF of -0.8 ps.

Sign-off on a copy of the top's configuration with the file paths
changed (``--only
placement,routing,drc,lvs,parasitics,slack,electrical,equiv,clocks``)
gave:

==========================================  ========================  ========================
Check                                       Run M                     Scratch run Y1
==========================================  ========================  ========================
slew, SS                                    360.4 ps on 2 pins        passes (19 of 19 items)
hold, FF                                    +2.2 ps                   -0.8 ps on 1 endpoint
setup, placement, equiv, clocks             pass                      pass
==========================================  ========================  ========================

The hold miss is ``u_ingress.in_desc[15]`` to ``u_ingress.hold1_desc[15]``
at FF in every mode, run M's worst hold path, which the route after the
buffers made 3 ps shorter. Setup was +9.9 ps, routing passed, and the DRC
deck found nothing. The LVS check and the DRC check's ``gds/cells`` item
failed on the scratch configuration's own set-up (``fct_subtable is not
drawn as in its library``: the configuration copy mixes folders), so the
connections were not traced.
The change stays out of the default flow: ``make top-eco
ECO_WEAK_FAR=80`` runs it (``FCT_ECO_WEAK_FAR`` in flow/fct/eco.tcl, 0 by
default, as release 1.0 was built). The next run needs it together with a
hold margin on the rerouted nets.

14 Hold round after the ECO's route, and release 1.1 (top run N)
================================================================

Scratch run Y1 left one hold path at FF 0.8 ps short:
``u_ingress.in_desc[15]`` to ``u_ingress.hold1_desc[15]`` through one
INVx1, with the capture register's clock 53 ps later on the tree (the
``hold1`` gate sits behind four delay buffers of the balance). The route of
every net after the buffers took 3 ps off the path. The ECO's own
extraction read the same -0.8 ps as sign-off, so the ECO can judge it.
Buffers would need another route of the nets, which moves every wire
again, so the stage now ends with a hold round by Vt
(``fct::eco_hold_swaps`` in flow/fct/eco.tcl): each path under 3 ps at
either corner gets one cell to the next slower Vt, the data cell nearest
its endpoint whose output keeps 30 ps of setup at SS, or else the register
that launches it if its own data inputs keep 8 ps of hold; a round that
leaves the worst hold lower, the worst setup lower than before and under
30 ps, or more slew or capacitance violators is undone. No wire changes.

The round was first run on a copy of Y1's routed database as the ECO's
input (``FCT_ECO_LONG_NETS=0``, scratch folder ``build/fct_y2t``). Its
first try picked one cell for six paths under 3 ps: the registers' clock
pins were read as data inputs (their hold slack is the path's own), which
barred every launching register. With the clock pins left out (the LEF's
``USE CLOCK``) it swapped six cells in one round, and hold at FF went from
-0.8 to +3.0 ps with setup, slew and capacitance unchanged in the ECO's
figures. Commit 59b3a50 puts the round into the stage and makes 80 um the
default of ``ECO_WEAK_FAR``.

The release checkout then rebuilt the top from its ECO onward (top run N,
runs/release_1_1.rst): the ECO repeated Y1 (878 buffers, 17,570 nets routed
again, clean) and the hold round took the same six paths to +3.0 ps.
Sign-off of run N:

==========================================  ========================  ========================
Check                                       Run M (release 1.0)       Run N (release 1.1)
==========================================  ========================  ========================
slew, SS                                    360.4 ps on 2 pins        292.7 ps, none over
hold, FF                                    +2.2 ps                   +3.0 ps
setup, SS                                   +8.9 ps                   +9.9 ps
flat hold, SS / FF (own check)              +0.4 / +2.2 ps            +2.6 / +3.0 ps
cells, cell area                            15,390, 2,426.7 um2       15,977, 2,512.3 um2
verdict (``--release``)                     not run (OPEN)            SIGNOFF PASS, 30 checks
==========================================  ========================  ========================

The first ``make -j2 signoff`` of run N failed the top on the record check
alone (cell area 4.3% over the recorded figure); a ``--record`` run renewed
runs/signoff.csv, and the ``--release`` runs of both levels passed after it.
