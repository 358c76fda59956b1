.. ============================================================================
.. fct_closure.rst
.. Top closure runs at the new outline
.. ============================================================================

============================
fct closure at the new outline
============================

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
