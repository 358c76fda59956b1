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
towards the channel between the columns. The core clock and the register,
test and scan ports enter along the south edge at the west end, and the
descriptor and export ports on the west edge at the spine's height.

Every size in this document follows from the partition's abstract. The flow
reads the partition's width and height from its LEF and derives the outline,
the spine and all placements from them, so a resized partition moves the
whole floorplan with it. The figures below are those of the current
partition, 210.06 x 140.04 um.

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
Partition         210.06      LEF of ``fct_subtable``, twice across
Channel           12          largest channel between partitions that is allowed
Partition height  140.04      LEF of ``fct_subtable``, twice up
Spine             50          FIFO, port registers, choice and merge logic
================  ==========  ===================================================

The die is the strip, two partition widths and the channel across, and two
partition heights and the spine up. The width is then rounded up to an even
number of 0.054 um sites and the height to an even number of 0.27 um rows,
which gives 442.152 x 330.480 um. The partitions sit flush with the north,
south and east edges, so the channel and the spine take the rounding. The core
is the whole die: rows run out to the west edge for the clock trunk, and the
rows under the macros are cut with a 1 um halo.

The spine must hold the FIFO macros (33.6 um high, with a 1 um halo on each
side) and the 418 descriptor and export ports on the west edge, which need
23 um at one port on every second M4 and M6 track. The remaining height above
and below the FIFO holds the port registers and the buses that pass the FIFO.
The placed utilization of the spine is given in section 9.

2.2 Regions
-----------

The regions of the placed outline are given in the following table
(x to the east, y to the north). The placer snaps each copy so that its pins
lie on the routing tracks, which moves the west column 0.032 um east.

======================  ===================  ===================
Region                  x (um)               y (um)
======================  ===================  ===================
West strip              0 to 10.032          0 to 330.480
``u_sub1``              10.032 to 220.092    0 to 140.040
``u_sub3``              232.092 to 442.152   0 to 140.040
Spine                   0 to 442.152         140.040 to 190.440
``u_sub0``              10.032 to 220.092    190.440 to 330.480
``u_sub2``              232.092 to 442.152   190.440 to 330.480
Channel                 220.092 to 232.092   0 to 140.040 and 190.440 to 330.480
======================  ===================  ===================

3 Partition placement
=====================

The partition's ports lie on its south edge within 80 um of its east end.
The orientation of each copy brings that edge to the spine and that end to
the channel, as given in the following table.

==========  ===========  ======  ===============  ==================  ================
Instance    Position     Orient  Lower left       Port edge           Inner end
==========  ===========  ======  ===============  ==================  ================
``u_sub0``  upper west   R0      10.032 190.440   south, y 190.440    east, x 220.092
``u_sub1``  lower west   MX      10.032 0.000     north, y 140.040    east, x 220.092
``u_sub2``  upper east   MY      232.092 190.440  south, y 190.440    west, x 232.092
``u_sub3``  lower east   R180    232.092 0.000    north, y 140.040    west, x 232.092
==========  ===========  ======  ===============  ==================  ================

All four port windows therefore lie between x 140.09 and 312.09 um, a band of
172 um at the die's centre line. The status and command wires of the d-left
choice cycle run inside that band and across the spine, and the record buses
leave the partitions there for the merge. The macro placement step checks,
on the placed instances, that every signal pin of every copy is on the
spine-facing edge and within 80 um of the inner end, and stops the flow
otherwise.

Each copy is placed with ``place_macro`` without ``-exact``, so its pins land
on the top's tracks in every orientation.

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
``g_macro[0]``    MY      10.000 148.464   east
``g_macro[1]``    R0      28.360 148.464   west
``g_macro[2]``    MY      36.720 148.464   east
``g_macro[3]``    R0      55.080 148.464   west
================  ======  ===============  ===========

Each pin channel is 10 um wide and covered by a soft placement blockage, so
global placement keeps logic out and leaves the channel to the pin escapes and
to the hold buffers that later repair legalizes there.

5 Ports
=======

The sides and layers of the top's ports are given in the following table.
The south ports lie over ``u_sub1`` and are reached on M7, the only layer that
the partition leaves free. They are spread over the free M7 tracks from 15.0
to 112.9 um, each kept one routing cell clear of the M7 supply straps, from
which they run north to the register bridge, the test access port and the
MBIST sequencer at the south-west end of the spine. The logic that placement
leaves at the foot of the west strip is moved to the foot of the spine, above
the port window, before the scan chains are stitched.

===========================================  =====  ======  ========================
Ports                                        Edge   Layer   Span (um)
===========================================  =====  ======  ========================
``clk``, ``rst_n``                           south  M5      x 5.0 to 6.2, west strip
``desc_*``                                   west   M4, M6  y 165.24 to 190.44
``exp_*``                                    west   M4, M6  y 140.04 to 165.24
``mgmt_*``, ``reg_*``, ``tck``, ``trst_n``,  south  M7      x 15.0 to 113.0
``tms``, ``tdi``, ``tdo``, ``scan_*``
===========================================  =====  ======  ========================

The south window lists the register port first, then the test access port,
then the scan ports, west to east.

6 Supply grid
=============

The top's grid continues the partition's M1 to M6 grid in the spine, strip
and channel, and adds M7 straps that cross the partitions' M6 supply pins and
M8 and M9 straps fed from the bumps. Its layers are given in the following
table.

=====  ==========  ===========  ==========  =====================================
Layer  Width (um)  Pitch (um)   Direction   Extent
=====  ==========  ===========  ==========  =====================================
M1     0.018       0.54         horizontal  rows
M2     0.018       0.54         horizontal  rows
M5     0.12        5.4 a pair   vertical    spine, strip and channel
M6     0.288       5.4 a pair   horizontal  spine, strip and channel
M7     0.544       10.8 a pair  vertical    whole die, over the partitions
M8     1.6         25 a pair    horizontal  whole die
M9     1.6         25 a pair    vertical    whole die
=====  ==========  ===========  ==========  =====================================

The M7 straps of the two nets are 5.4 um apart, so they take about a tenth of
the M7 tracks. The connections are M1 to M2, M2 to M5, M5 to M6, M6 to M7,
M7 to M8 and M8 to M9. The via arrays between M6 and M7 are set to a cut pitch
of 0.078 um and those between M8 and M9 to 0.114 um, because the kit's rules
deck needs wider cut spacing there than its LEF states. The partitions'
supply pins are their own M6 straps, which the top reaches from the M7 straps
through a macro grid that holds only that connection. The FIFO macros' supply
pins are M4 rails across their width, which the M5 straps cross.

The kit gives M8 and M9 no resistance, so any drop analysis of this grid in
the flow needs ``set_layer_rc`` on both layers first (the extraction rules'
values are 8.4e-3 and 8.9e-3 ohm a square).

7 Bumps
=======

The grid is fed from a bump array at 50 um pitch over the whole outline. The
array has as many sites as are needed to cover the outline, 9 columns and 7
rows, and is centred on it, so the first site is at (21.076, 15.240) um. The
sites alternate between VDD and VSS in both directions (VDD where the column
and row indices add up to an even number), which gives 32 VDD and 31 VSS
bumps.

An M8 pair and an M9 pair of straps are centred on every bump row and column,
with 3.2 um between the two nets, and a further pair lies halfway between
neighbouring sites. A 16 um bump pad therefore covers an M9 strap of each net,
and each bump lands on its own net's strap. The flow writes the feed points
for the drop analysis to ``build/fct/reports/bumps.txt``: five points on the
bump's own M9 strap within the pad, 315 points in all.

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
view, which had left no M7 over the partitions. The south ports therefore cross ``u_sub1`` on M7, and no other
top signal is expected over a partition. The top's signals are limited to
M2 to M7 in the flow (``MIN_ROUTING_LAYER`` and ``MAX_ROUTING_LAYER``).

9 Placement status
==================

The placed top is described in its placement and routing records under
``runs/``. With the ports above, placement gave 82.8% of the core filled
with partitions and macros and 13.8% of the spine with standard cells.
