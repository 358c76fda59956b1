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
