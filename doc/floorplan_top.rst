.. ============================================================================
.. floorplan_top.rst
.. Floorplan of the top level fct
.. ============================================================================

===========================================
Ventotene-FCT top-level floorplan
===========================================

1 Design
========

The top level ``fct`` places four copies of the hardened partition
``fct_subtable`` in two rows of two, with a horizontal spine between the rows
that holds the top's logic and the export FIFO. The lower row is mirrored, so
that every copy turns its port edge towards the spine and its inner end
towards the channel between the columns. The core clock enters at the
south-west corner, the descriptor and export ports on the west edge at the
spine's height, and the register, test access and scan ports on the south
edge in the channel between the lower copies.

Every size in this document follows from the partition's abstract. The flow
reads the partition's width and height from its LEF and derives the outline,
the spine and all placements from them, so a resized partition moves the
whole floorplan with it. The figures below are those of the partition at
206.55 x 137.70 um, read from the top built on its placed views (section 9).

2 Outline
=========

2.1 Derivation
--------------

The outline is built from the widths in the following table. The partition
size is read from its LEF, and the other widths are flow settings.

================  ==========  ===================================================
Width             Value (um)  Reason
================  ==========  ===================================================
West strip        10          clock entry at the south-west corner and its trunk
Partition         206.55      LEF of ``fct_subtable``, twice across
Channel           12          largest channel between partitions that is allowed
Partition height  137.70      LEF of ``fct_subtable``, twice up
Spine             50          FIFO, port registers, choice and merge logic
================  ==========  ===================================================

The die is the strip, two partition widths and the channel across
(435.10 um), and two partition heights and the spine up (325.40 um). The
width is then rounded up to an even number of 0.054 um sites and the height
to an even number of 0.27 um rows, which gives 435.132 x 325.620 um, or
141,688 um2. The specification's goal is at most 142,000 um2, and the
floorplan step stops the flow above it. The remaining 312 um2 would allow
the spine one more row pair (0.54 um) or the strip eight more site pairs
(0.864 um), so neither the strip nor the spine can grow by more than that.

The partitions sit flush with the north, south and east edges, so the
channel and the spine take the rounding. The core is the whole die: rows run
out to the west edge for the clock trunk, the rows under the macros are cut
with a 1 um halo, and the row pairs on the south and north edges are removed
(section 6.3).

The spine must hold the FIFO macros (33.6 um high, with a 1 um halo on each
side) and the 418 descriptor and export ports on the west edge, which need
23 um at one port on every second M4 and M6 track. The remaining height above
and below the FIFO holds the port registers and the buses that pass the FIFO.

2.2 Regions
-----------

The regions of the placed outline are given in the following table
(x to the east, y to the north). The placer snaps each copy so that its pins
lie on the routing tracks, which moves the west column 0.032 um east and the
east column 0.036 um west of the die edge, so the channel is 11.964 um wide.

======================  ===================  ===================
Region                  x (um)               y (um)
======================  ===================  ===================
West strip              0 to 10.032          0 to 325.620
``u_sub1``              10.032 to 216.582    0 to 137.700
``u_sub3``              228.546 to 435.096   0 to 137.700
Spine                   0 to 435.132         137.700 to 187.920
``u_sub0``              10.032 to 216.582    187.920 to 325.620
``u_sub2``              228.546 to 435.096   187.920 to 325.620
Channel                 216.582 to 228.546   0 to 137.700 and 187.920 to 325.620
======================  ===================  ===================

3 Partition placement
=====================

The partition's ports lie on its south edge within 80 um of its east end.
The orientation of each copy brings that edge to the spine and that end to
the channel, as given in the following table.

==========  ===========  ======  ===============  ==================  ================
Instance    Position     Orient  Lower left       Port edge           Inner end
==========  ===========  ======  ===============  ==================  ================
``u_sub0``  upper west   R0      10.032 187.920   south, y 187.920    east, x 216.582
``u_sub1``  lower west   MX      10.032 0.000     north, y 137.700    east, x 216.582
``u_sub2``  upper east   MY      228.546 187.920  south, y 187.920    west, x 228.546
``u_sub3``  lower east   R180    228.546 0.000    north, y 137.700    west, x 228.546
==========  ===========  ======  ===============  ==================  ================

All four port windows therefore lie between x 136.58 and 308.55 um, a band of
172 um at the die's centre line. The status and command wires of the d-left
choice cycle run inside that band and across the spine, and the record buses
leave the partitions there for the merge. The macro placement step checks,
on the placed instances, that every signal pin of every copy is on the
spine-facing edge and within 80 um of the inner end, and stops the flow
otherwise.

Each copy is placed with ``place_macro`` without ``-exact``, so its pins land
on the top's tracks in every orientation. A copy that the snap pushes past
the die edge is placed again slightly further in, which is how the east
column comes to stand 0.036 um inside the east edge.

4 FIFO placement
================

The export FIFO is four ``fakeregfile_128x64`` macros (8.36 x 33.6 um) at the
west end of the spine, next to the export ports and the descriptor registers.
Each macro has all its signal pins on one long side on M4, with the read data
at one end, then the write data, addresses, write mask and the clocks. The
macros therefore stand in two mirrored pairs, each pair facing one pin
channel, and the pairs stand back to back. They are centred in the spine's
height. The placement is given in the following table.

================  ======  ===============  ===========
Macro             Orient  Lower left (um)  Pins face
================  ======  ===============  ===========
``g_macro[0]``    MY      10.000 146.016   east
``g_macro[1]``    R0      28.360 146.016   west
``g_macro[2]``    MY      36.720 146.016   east
``g_macro[3]``    R0      55.080 146.016   west
================  ======  ===============  ===========

Each pin channel is 10 um wide and covered by a soft placement blockage, so
global placement keeps logic out and leaves the channel to the pin escapes and
to the hold buffers that later repair legalizes there.

5 Ports
=======

The sides and layers of the top's ports are given in the following table.
Every port enters where the top has rows, so that no port net crosses a copy.
Over a copy the top has no rows, and a net there cannot be repeated.

===========================================  =====  ==========  ===================================
Ports                                        Edge   Layer       Span (um)
===========================================  =====  ==========  ===================================
``clk``, ``rst_n``                           south  M5          x 5.0 to 6.2, west strip
``desc_*``                                   west   M4, M6      y 163.06 to 187.42, spine
``exp_*``                                    west   M4, M6      y 138.20 to 162.56, spine
``mgmt_*``, ``reg_*``, ``tck``, ``trst_n``,  south  M3, M5, M7  x 217.58 to 227.55, channel
``tms``, ``tdi``, ``tdo``, ``scan_*``
===========================================  =====  ==========  ===================================

The west ports take every second track of M4 and M6 in their half of the
spine, and M6 tracks within 0.2 um of a supply strap are left out. The south
window in the channel lists the register port first, then the test access
port, then the scan ports, west to east, on every second track of M3, M5 and
M7 at least 1 um from either copy and 0.6 um (one routing cell) clear of the
supply straps. The 171 channel ports rise 137.7 um through the channel to
the spine, where they arrive between the partitions' pin windows. The
register and test access ports get their buffers at the channel's foot. The
scan chains' end buffers stand at the foot of the spine above their ports,
so those port nets run the height of the channel unbuffered. At global
route the worst slew on any channel port's net is 210.6 ps at SS, against
the 320 ps limit.

The foot of the channel, the lowest 15 um, holds the port buffers. The rest
of the lower channel and the whole upper channel are covered by soft
placement blockages, so that global placement keeps the register and test
logic in the spine, and the repeaters that repair adds on the port nets are
still legalized in the channel.

6 Supply grid
=============

6.1 Layers
----------

The top's grid continues the partition's M1 to M6 grid in the spine, strip
and channel, adds M7 straps over the whole die that are joined to the
partitions' M6 supply pins, and M8 and M9 straps fed from the bumps. Its
layers are given in the following table.

=====  ==========  ===========  ==========  =====================================
Layer  Width (um)  Pitch (um)   Direction   Extent
=====  ==========  ===========  ==========  =====================================
M1     0.018       0.54         horizontal  rows
M2     0.018       0.54         horizontal  rows
M5     0.12        2.7 a pair   vertical    spine, strip and channel
M6     0.288       5.4 a pair   horizontal  spine, strip and channel
M7     0.544       10.8 a pair  vertical    whole die, edge to edge
M8     1.98        6.25 a pair  horizontal  whole die
M9     1.98        6.25 a pair  vertical    whole die
=====  ==========  ===========  ==========  =====================================

The M7 straps of the two nets are 5.4 um apart, so they take about a tenth of
the M7 tracks. The connections are M1 to M2, M2 to M5, M5 to M6, M6 to M7,
M7 to M8 and M8 to M9. The via arrays between M6 and M7 are set to a cut
pitch of 0.078 um and those between M8 and M9 to 0.114 um, because the kit's
rules deck needs wider cut spacing there than its LEF states. The M7 straps
run from the south to the north edge, so that they also cross the copies'
outermost M6 pins.

The FIFO macros' supply pins are M4 rails across their width. The four
macros draw about a fifth of the block's power on the storm's eviction
phase from 1,100 um2 at the spine's west end, so each macro and its 1 um
halo has a grid of its own that replaces the core's M5 to M7 straps there,
given in the following table. It is joined from the macro's M4 rails up
to the core's M8 straps.

=====  ==========  ===========  ==========
Layer  Width (um)  Pitch (um)   Direction
=====  ==========  ===========  ==========
M5     0.12        1.35 a pair  vertical
M6     0.288       2.7 a pair   horizontal
M7     0.544       2.7 a pair   vertical
=====  ==========  ===========  ==========

The kit gives M8 and M9 no resistance, so any drop analysis of this grid in
the flow needs ``set_layer_rc`` on both layers first (the extraction rules'
values are 8.4e-3 and 8.9e-3 ohm a square).

6.2 Joins to the partitions
---------------------------

The partition's supply pins are its own M6 straps, 0.288 um wide in pairs
on a 5.4 um pitch across its core, 26 pins of each net. The top's M5 and M6
straps stay out of the copies. The partition's LEF obstructs M1 to M5 but not
M6, which keeps M7 open to the global router over the copies (section 8), so
each copy is closed on M6 by an obstruction of its outline while pdngen
builds the grid, and opened again afterwards. Without it, pdngen ran the top's M6 straps straight across every
copy, over the partition's own M6 wiring, which joined the supplies to the
partition's signal nets in the merged layout and broke M6 spacing.

The joins between the M7 straps and the copies' pins are made by the flow
(``flow/fct/pdn_join.tcl``) from the copies as placed. Each supply pin shape
is read from the partition's master and turned into place with its copy's
orientation, and a via is put wherever an M7 strap crosses a pin of the same
net, centred on the crossing. The via is the one that pdngen uses between the
top's own M6 and M7 straps (0.544 x 0.288 um, 4 x 7 cuts at 0.078 um pitch),
and it is put only where it lies wholly inside both the pin and the strap.
The joins are given in the following table.

==========  ======  =============  =============  ===================
Instance    Orient  VDD pins       VSS pins       Joins a net
==========  ======  =============  =============  ===================
``u_sub0``  R0      26             26             494
``u_sub1``  MX      26             26             494
``u_sub2``  MY      26             26             494
``u_sub3``  R180    26             26             494
==========  ======  =============  =============  ===================

Nineteen M7 straps of each net cross each copy, so every pin is joined 19
times. The flow stops if a copy gets no join on either net.

6.3 Rows at the south and north edges
-------------------------------------

A row boundary on the die edge puts half of its rail outside the die, and
pdngen then drops every via to that rail (``PDN-0195``), which left the VSS
rail of the bottom row in the strip and the channel unconnected. The macro
placement step therefore removes the row pair on the south edge and the one
on the north edge, so that the outermost rails lie 0.54 um inside the die.
Only the strip and the channel lose rows, because the copies cover the rest
of both edges.

7 Bumps
=======

The grid is fed from one array of bumps at 50 um pitch over the whole
outline, shared by VDD and VSS in a checkerboard. The array is given in the
following table. It is centred on the outline, and the bump in column ``c``
and row ``r`` (counted from the south-west site) is VDD when ``c + r`` is
odd and VSS otherwise, so each net has a bump every 70.7 um on the
diagonals. With this phase the FIFO at the spine's west end has a VDD bump
at its west end and a VSS bump at its east end.

=========  ========  ===============  =================================
Nets       Sites     First site (um)  Last site (um)
=========  ========  ===============  =================================
VDD, VSS   9 x 7     17.566 12.810    417.566 312.810
=========  ========  ===============  =================================

An M8 pair and an M9 pair of straps are centred on every bump row and
column, and further pairs stand between them, 6.25 um apart, with
1.145 um between the two 1.98 um straps of a pair (VSS to the south or
west, VDD to the north or east). A 16 um bump pad therefore covers two M9
straps of each net, and each bump lands on its own net's straps.

The feed points for the drop analysis are read from the grid as built. For
each bump the flow takes the M9 straps of its own net that lie across the
pad and puts five points on each strap's centre line inside the pad,
630 points for the 63 bumps. It writes them to ``reports/bumps.txt`` of the top's build
and stops if a bump covers no strap of its net. ``make power-toml`` turns
the points into the sign-off power sources (``signoff/fct.power.toml``).

8 Routing layers
================

The routing layers of the top are given in the following table.

======  =================================================================
Layer   Use at the top
======  =================================================================
M1      standard cell pins and rails
M2-M6   signals in the spine, strip and channel; blocked over partitions
M7      signals everywhere, the only signal layer over the partitions
M8, M9  supply only
======  =================================================================

The partition routes on M1 to M6. Its abstract blocks M1 to M5 over its whole
outline, and the top puts an M6 routing obstruction over each copy, because
the global router also closes the layer above an obstruction in a macro's
view, which had left no M7 over the partitions. The top's signals are
limited to M2 to M7 in the flow (``MIN_ROUTING_LAYER`` and
``MAX_ROUTING_LAYER``).

9 Placement status
==================

The top was built through global routing on the views of the placed
partition at the current outline (``make top-grt TOP_VIEWS=placed``, three
threads). Its figures are given in the following table. Timing rests on the
partition's placement-stage views with an estimated tree latency, so it is an
estimate.

==============================================  =============================================
Figure                                          Value
==============================================  =============================================
Die area                                        141,688 um2 (goal at most 142,000 um2)
Floorplan check                                 9 of 9 items pass on the routed database
Global-route overflow                           0
Global-route wire length                        338,739 um
Slew over 320 ps at SS, before the repair       45 pins
Slew over 320 ps at SS, after the repair        4 pins, the FIFO write gates' clock outputs
Hold buffers after the tree                     1,708
Setup at SS, functional mode (estimate)         -36.1 ps on 14 endpoints, FIFO data and gates
Hold at SS, functional mode (estimate)          -23.6 ps on 6 endpoints
Sign-off grid check                             both supply nets connected and fed
==============================================  =============================================

The floorplan check is ``tools/check_floorplan.py``. The grid check had
failed before only on the bottom row of the strip and the channel (section
6.3). Sign-off's LVS found no short in the supply joins in two layouts
streamed without signal wiring: the current outline at global route, with the
partition taken as its LEF pins, and the earlier outline with the routed
partition's layout merged in, where the first pass had shorted VDD to VSS.
Its other items fail there because the signals are not routed and the rows
not filled. DRC and a full LVS of the current outline need the routed
partition and the routed top, and have not been run.

10 Clock insertion
==================

The core clock enters at the ``clk`` port in the south-west corner and must
reach every register and bank clock pin of both levels within 595 ps at SS,
with at most 100 ps of skew between registers. The delay is shared between
the top's trunk, which ends at the four copies' clock pins, and the
partition's own tree, which starts at its clock pin. The top's own
registers take no share of their own, because they are balanced to the
copies' registers.

10.1 Trunk
----------

The trunk runs from the port north up the west strip and east along the
spine to a hub at the centre of the four copies' clock pins, 379.3 um on
this outline. It is a chain of BUFx24 (LVT) no more than 130 um apart, on a
non-default rule of double spacing at the layers' own width (run C's
double width left 36 "Rect Only" markers in detailed routing). The hub drives the four pins
directly, so the copies are clocked within 1.4 ps of each other at global
route. A BUFx24 beside the hub roots the top's own tree, in which every
clock gate is an ICGx8DC (LVT). Registers on the ungated clock get a BUFx12
for each group within 40 um, and so does each group of a gate's registers
that lies more than 40 um from the gate, where others lie near it (the
bridge's request and hold registers by the register port, 40 to 120 um
south of its start gate). Once the tree is built, the drivers of the gate
groups and of the register groups and the buffers that the tree builder put
below the register groups are sized down where the mean arrival below each
moves by 5 ps at most, and the delay buffers of its latency balancing are
rebuilt from BUFx2 cells behind a driver sized for their loads, to the same
arrival (runs/clock_power.rst).

10.2 Partition tree
-------------------

Inside the partition a BUFx24 at the clock pin drives the wire to the root
gate, which stands at the centre of the block's gates. The root gate drives
its own branches to the stage gates, to the registers on its output and to
the two halves of the bank row. Every gate is an ICGx8DC (LVT), and each
bank gate stands beside its bank's clock pin, so the banks are clocked
about 20 ps ahead of the registers' mean, which helps the bank reads. The
three registers on the free clock (``wake``, ``reset`` and ``bist_start``)
are delayed to the gated registers' mean by a chain of eight BUFx2 and a
BUFx4f, in place of the eight BUFx24 that latency balancing gave them.

10.3 Budget
-----------

The budget at SS is split as given in the following table, against the
routed figures of the top's run H with four copies of the partition's run
B5 (``make own-clock-tree``; runs/fct_closure.rst, section 6).

=================================================  ===========  ====================
Part                                               Budget (ps)  Routed, SS (ps)
=================================================  ===========  ====================
Trunk, ``clk`` port to the copies' clock pins      310          180.4 (early, run H's
                                                                sign-off hold path)
Partition, clock pin to registers                  270          236.1 to 310.8
Margin                                             15           72.7 on the latest
Total                                              595          522.3 (latest
                                                                register)
=================================================  ===========  ====================

The partition's latest register exceeds its share by 41 ps, which the
trunk's share covers. The top's registers are balanced to the copies'
registers and span 434.7 to 520.0 ps; the skew over all 11,601 registers of
both levels is 87.5 ps at SS and 89.4 ps at FF, within the 100 ps limit.
Run J, built again from the grid stage, reaches its latest register at
563.7 ps (margin 31.3 ps) with 120.7 ps of skew at SS: its bridge write
data registers sit behind the tree stage's clock-pin slew buffers
(runs/fct_closure.rst, section 10). Run L, with the bridge's far registers
behind a buffer of their own, reaches 532.2 ps (margin 62.8 ps) with 89.3
ps of skew at SS, and 362.5 ps with 67.1 ps at FF, over all 11,661
registers with four copies of run B6 (section 11 of that record).
At global route the trunk, routed then on M2 to M4 at the layers' own
width, reached the copies' pins at 273.9 to 276.3 ps (run E); the global
route stage now takes every clock net that drives only buffers, gates or
the copies' pins on M6 and M7.
