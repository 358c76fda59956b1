.. ============================================================================
.. floorplan.rst
.. Derivation of the partition outline, ports and budgets
.. ============================================================================

=================================
Ventotene-FCT floorplan
=================================

1 Partition outline
===================

The partition ``fct_subtable`` is hardened once and placed four times, as
``u_sub0`` to ``u_sub3``, in two rows on either side of the spine. Its outline
is a 1.5:1 rectangle in which standard cells, taps and banks fill 54% of the
core after routing. The first outline was sized on the synthesized netlist
with the growth of scan, the clock tree, hold buffers and repair estimated.
The current outline is sized on the areas of the first routed partition.
The coordinates in this document are those of ``u_sub0``, placed in R0 in
the upper west, where the spine lies to the south and the inner end of the
block, next to the die's centre, is the east end.

1.1 Area
--------

The area that the outline must hold is given in the following table. The
figures are those of the routed first pass, as the project's utilization
script reads them (``make signoff-own``). Fill and decap cells are not
counted.

================  ========================================  ==========
Item              Basis                                     Area (um2)
================  ========================================  ==========
Banks             9 ``fakeram_256x128``, 16.72 x 84.00 um       12,640
Standard cells    16,183 cells after routing                     2,343
Taps              4,352 TAPCELL                                    127
Total                                                           15,111
================  ========================================  ==========

The first outline (210.06 x 140.04 um) had been sized on 15,486 um2, an
estimate from the first synthesis with 15% of growth after it. The routed
partition needed 375 um2 less and filled 52.1% of that core.

1.2 Outline
-----------

At 54%, the total of 15,111 um2 needs a core of 27,983 um2. The die is a
1.5:1 rectangle on the placement grid (0.054 um sites, 0.27 um rows) whose
core, with an inset of 0.54 um that keeps the outer supply rails inside the
block, holds that area. The outline is given in the following table.

=====  ============================  ==========
Box    Corners (um)                  Area (um2)
=====  ============================  ==========
Die    0, 0 to 206.55, 137.70            28,442
Core   0.54, 0.54 to 206.01, 137.16      28,071
=====  ============================  ==========

The projected utilization after routing is 53.8%. The placed partition at
this outline fills 53.0% of the core (2,103 um2 of cells, 126 um2 of taps and
the banks), read from its placed database. The floorplan step stops the flow
when the synthesized netlist and the banks fill more than 52.1% of the core.
At that point the outline is derived again.

2 Bank row
==========

2.1 Placement
-------------

The nine banks stand in one row along the north core edge, away from the
spine, with the logic band between the row and the south edge. Every pin of
a bank lies on one 84 um side (M4), with address, enable and clock at one end.
The fingerprint bank is in the middle. Each slot's key and count banks are a
mirrored pair whose pin sides face each other across one channel, and the
pairs stand back to back. Every bank is flipped so that its address, enable
and clock pins are at its south end, next to the logic band. The row is given
in the following table, west to east, with x at the bank's west edge.

=======================  =======  ===========  ============
Bank                     x (um)   Orientation  Pins face
=======================  =======  ===========  ============
slot 0 key                 0.540  R180         east
slot 0 count              29.257  MX           west
slot 1 key                45.978  R180         east
slot 1 count              74.695  MX           west
fingerprint               91.415  R180         east
slot 2 key               115.135  R180         east
slot 2 count             143.852  MX           west
slot 3 key               160.572  R180         east
slot 3 count             189.290  MX           west
=======================  =======  ===========  ============

The flow finds the banks by master and instance name and computes these
positions from the core and the channel widths below.

2.2 Pin channels
----------------

A bank has 267 signal pins at a pitch of 0.288 um: 128 outputs, 128 write
data inputs, 8 address inputs, write enable, chip enable and clock. The
bank's Liberty asks for 50 ps of hold on every input at every corner. With the
hold uncertainty of 8 ps and a flow margin of 10 ps, an input needs 68 ps of
minimum delay, of which the launching flip-flop and the test multiplexer give
about 20 ps at the fast corner. The remaining 48 ps are five BUFx2, which
measure 9.5 ps each at the fast corner. The 138 inputs of a bank therefore
carry 690 hold buffers (50 um2).

The input nets, with their buffer chains, run to the logic band inside the
channel on the vertical layers M3 (0.036 um pitch) and M5 (0.048 um pitch),
which give 48.6 tracks per um of width. The 128 output nets of a bank turn
over the bank itself on M5 and M6, above its M1 to M4 obstruction, where M5
offers about 320 tracks per bank after the power straps. At 60% track use,
29.2 tracks per um, and with a 1 um row halo on each side, the minimum widths
are given in the following table.

===========  ===============  =========================  =========
Channel      Input nets       Minimum width (um)         Used (um)
===========  ===============  =========================  =========
Slot pair    276 (two banks)  2 + 276 / 29.2 = 11.5          12.00
Fingerprint  138 (one bank)   2 + 138 / 29.2 = 6.7            7.00
===========  ===============  =========================  =========

The hold buffers of a pair (101 um2) take 3.0 um of the channel at 40% cell
density, under the wiring. The fingerprint channel is set at 7.0 um, and the
four pair channels share the rest of the row, (205.47 - 9 x 16.72 - 7.0) / 4
= 12.00 um each. The flow stops when a pair
channel would be narrower than 11.5 um. Global placement is kept out of the
channels by soft blockages, so that they hold only the escape wiring and the
buffers that timing repair legalizes into them.

3 Ports
=======

3.1 Pin window
--------------

All 562 ports lie on the south edge within 80 um of the inner (east) end, so
that in all four placements the ports gather at the die's centre line. They
are on M5 at 0.096 um, every second track, and take 54 um of the window. The
windows are given in the following table, in x from the die's west edge.

==========================================  =========================  =====
Ports                                       Window (um)                Count
==========================================  =========================  =====
``clk``                                     202.55 to 204.55               1
``st_*``, ``cmd_valid``, ``cmd_insert``     190.55 to 202.55               6
every other port                            126.55 to 190.55             555
==========================================  =========================  =====

The clock pin is at the inner end, where the top's trunk reaches all four
partitions at one distance from the corner. The status and command ports of
the choice cycle take the next 12 um. The pin placer orders the other ports
within their window after the first global placement.

3.2 Port budgets
----------------

The one-cycle d-left choice, from the ``st_`` registers of the four
partitions through the top's hit merge and least-loaded compare to the
``cmd_`` registers, is the tightest cycle that crosses the boundary. Both ends
are registered at the pins, so the partition's part of the cycle is a clock to
output, or an input to setup, plus the buffered wire between the register and
the pin window. The partition keeps 200 ps of the 943 ps cycle. That covers a
clock-to-output of about 80 ps at the slow corner, up to 80 um of buffered wire
at 0.55 ps/um and the setup uncertainty of 28 ps. The top keeps 743 ps. Less
its own uncertainty, that leaves 715 ps for about 200 um of wire from the four
pin windows into the spine and back (110 ps) and about twelve levels of choice
logic (300 ps), a margin of about 300 ps.

Every other port that is registered at the pin on both sides takes the same
split. The BIST run level is the exception. Inside the partition it selects
the test inputs of all nine banks (about 1,250 pins) and opens the root clock
gate, so the partition keeps 500 ps of that cycle. The done and fail outputs are masked
by the run level inside the partition, so that a pass-through path runs from
``bist_run`` to them. The top keeps 300 ps of the outputs' cycle, which leaves
172 ps for the pass-through. The budgets are given in the following table as
the port delays of the partition's constraints (clock ``clk``, minimum delays
0 ps).

=========================================  ============  ============  ==============
Ports                                      Input (ps)    Output (ps)   Partition (ps)
=========================================  ============  ============  ==============
``lk_*``, ``cmd_*``, ``cfg_*``, ``rst_n``  743                         200
``st_*``, ``rec_*``, ``ev_*``                            743           200
``bist_run``                               443                         500
``bist_done``, ``bist_fail``                             300           643
``scan_in``, ``scan_out``                  743           743           200
``scan_en``                                0                           943
=========================================  ============  ============  ==============

``scan_en`` is static in the functional and BIST modes. In the shift mode
(10 ns), the chain ends take 5,000 ps on either side and the functional ports
keep the budgets above.

Five inputs enable a clock gate directly: ``lk_valid``, ``cmd_valid``,
``cmd_insert``, ``cfg_we`` and ``bist_run``. Their check is made at the gate's
clock pin, which the tree reaches earlier than the registers behind the gate.
Their share holds only if every such gate sees the clock no earlier than the
registers' mean arrival, or if the enable is registered inside the partition
before it reaches the gate.

4 Spine
=======

The spine runs west to east between the two rows of partitions. It holds the
top's logic and the export FIFO, and it carries the buses between the
descriptor and export ports at the west end and the partitions' pin windows
at the centre. Its height is the larger of two needs.

The FIFO is four ``fakeregfile_128x64`` of 8.36 x 33.60 um standing side by
side. With a 1 um halo above and below they need 35.6 um.

The buses that run along the spine cross a north-south cut just west of the
centre. They are given in the following table.

==============================================================  ====
Bus                                                             Nets
==============================================================  ====
Lookup broadcast (four buckets, fingerprint, valid, wake)         58
Command (key, length, timestamp, flags, four valid and insert)   166
Configuration (thresholds, write, four injection fields)          97
Merged export record to the FIFO                                 256
Event pulses of four partitions to the counters                   32
BIST run level, four done and 36 fail                             41
Total                                                            650
==============================================================  ====

The scan ports rise through the channel between the lower copies and reach
the spine between the partitions' pin windows, so the scan chains do not run
along the spine. On the horizontal layers M4 (0.048 um pitch) and M6
(0.064 um pitch) there are 36.5 tracks per um of height. With half of them
left to the spine's own logic and the power grid, 650 nets need 35.7 um. A
spine of 50 um (50.22 um once the die is rounded to whole rows) holds both
needs with a margin of 14 um, which is kept for the crowding of the 256-bit
buses.

5 Clock insertion
=================

The core clock enters at the south-west corner. Insertion delay from the
corner to every register of both levels must be at most 595 ps. It is shared
between the top's trunk and each partition's own tree.

A repeated M5 wire of BUFx12f (LVT) measures 0.51 to 0.53 ps/um at the slow
corner with the buffers 80 to 100 um apart, or 0.55 ps/um with the late
derate. The trunk runs 165 um up the west strip to the spine's centre line,
226 um east along the spine, and 35 um to the clock pins of the four
partitions, which lie within 10 um of the die's centre line. Its 426 um give
234 ps, and with the entry buffer about 255 ps at the partition pins. Another
40 ps are kept for the top's own balancing and the on-chip variation between
the trunk's branches. The partition therefore keeps 300 ps from its clock pin
to every register and bank clock pin.

Inside the partition the farthest register is about 205 um west and 55 um
north of the clock pin, 143 ps of repeated wire. Between them stand the root
gate and one stage gate. An ICGx2 (LVT) measures 41 ps at the slow corner,
against 72 ps for an ICGx1 (RVT), so the two gates cost 82 ps in LVT and 144 ps
in RVT. With about 40 ps of leaf buffering the farthest register is reached in
265 ps with LVT gates and in 327 ps with RVT gates. The 300 ps share therefore
holds only with LVT clock gates.

The skew limit of 100 ps spans the registers of all levels, so the top's own
registers, most of them near the corner, are delayed to the partitions' mean
arrival of about 500 ps.
