.. ============================================================================
.. integration.rst
.. Integration notes for the chip team
.. ============================================================================

===================================
Ventotene-FCT integration notes
===================================

1 Design
========

Ventotene-FCT is placed in the chip as one hard block, the top level ``fct``,
which holds four copies of the partition ``fct_subtable`` and the export
FIFO. It has three clocks (``clk``, ``mgmt_clk`` and ``tck``), three
asynchronous resets, one supply pair (``VDD`` and ``VSS``) fed from bumps
over the whole outline, and routes signals on M1 to M7, with its supply
straps on M8 and M9.

This document describes the current layout, a top outline of 435.132 x
325.620 um around the partition outline of 206.55 x 137.70 um. The top's
run X is laid out afresh from the RTL with ECO 1's register file change and
the repairs of the run record *Top repairs laid out: partition B17, top W*,
on a grid fed from one bump array shared by ``VDD`` and ``VSS`` (section
7.2), with the grid of the run record *Top grid for the static drop: run
X*. It holds four copies of the partition's run B17, whose database is
that of release 1.2's run B14 byte for byte. The runs were made target by
target in one checkout, so release 1.3 has no release run yet. Figures of
release 1.2's top (run T) or of run W (the same RTL on the earlier grid)
that were not measured again on run X are marked as such, and so are
figures at global route and the first routed pass's (outline 442.152 x
330.480 um, RTL before the freeze). Both levels are signed off (section
9).

2 Hand-off views
================

2.1 Files
---------

``make handoff`` writes the views of both levels into ``build/handoff``, one
folder a level, from the routed databases and the recorded sign-off runs. It
reads the flow's databases and never starts the flow. A missing view, a
view older than its database, or a sign-off run made on another database
stops it, and only a finished run writes ``MANIFEST.sha256``. The files are
given in the following table, for ``fct`` (``fct_subtable`` has the same
set under its own name).

=====================  =================================================  ============================================
File                   Contents                                           Source
=====================  =================================================  ============================================
``fct.odb``            routed database                                    ``build/fct/results/6_final.odb``
``fct.gds``            layout, partitions merged in                       ``build/fct/results/6_final.gds``
``fct.lef``            abstract: pins, obstructions, supply pins          written by ``make handoff``
``fct_SS.lib``         timing view at SS (0.63 V, 100 C)                  written by ``make handoff``
``fct_FF.lib``         timing view at FF                                  written by ``make handoff``
``fct.v``              final netlist                                      sign-off's export of the routed database
``fct_SS.spef``        parasitics for SS                                  sign-off's extraction
``fct_FF.spef``        parasitics for FF                                  sign-off's extraction
``fct_func.sdc``       constraints, functional mode                       ``constraints/fct_func.sdc``
``fct_shift.sdc``      constraints, scan shift mode                       ``constraints/fct_shift.sdc``
``fct_mbist.sdc``      constraints, memory BIST mode                      ``constraints/fct_mbist.sdc``
=====================  =================================================  ============================================

The set of runs X and B17 (22 files) was written by ``make handoff`` in
58 s. Release 1.2's top views (run T) and run W's must not be used with run
X. Sets
written before it (the first pass's, at the old size of 442.152 x 330.480 um, and any with
the partition's views of before commit afe933f) must not be used either.

The partition's LEF and timing views are written from its routed database
(``make part-abstract``), each timing view with the extraction read into
the timer. Views written before commit afe933f carried pin loads and no
wire, so their clock-to-output arcs came about 150 ps early at SS, and
they must not be used. The top's are written by ``make handoff`` in one
OpenROAD session a view. Its timing views come from the flow's final
constraints without ``set_driving_cell``, with the sign-off parasitics and
the propagated tree, so every arc includes the clock insertion from the
``clk`` pin. On the first pass ``make handoff`` took 2 min 26 s on one core.

2.2 Notes on the views
----------------------

* The LEF of ``fct`` covers M1 to M9 with obstructions over the whole
  outline. Its supply pins are the slivers where supply shapes meet the die
  edge. In the new layout's database at global route these are on M1, M2,
  M6, M7 and M8, because the M7 straps now run from edge to edge. The M9
  straps that the bumps land on are in the GDS only.
* The timing views list ``VDD`` and ``VSS`` as inputs with no arcs, as
  ``write_timing_model`` writes them.
* The kit has one set of extraction rules, so the SS and FF parasitics are
  one extraction and the two files are equal.
* The constraints read the sign-off command's ``sdc.tcl``, which sets each
  port's budget against the mean clock arrival at the block's registers on
  that port's clock. A chip-level tool without that file needs the budgets
  of section 5.2 set against that arrival (section 4.3).
* The partition's LEF leaves out its M6 obstruction, because the top puts
  its own M6 routing obstruction over each copy. It is meant for the top
  only.

2.3 ECO 1
---------

Release 1.3 adds ECO 1 to the top: a ``BYTE_THRESH_HI`` write is held and
applied with the next ``BYTE_THRESH_LO`` write (interface specification,
section 4.1). The change is in the RTL, and runs W and X lay the whole top
out again from it, so the top's cells, tree and scan chains are new. The
partition, the outline and the constraints are those of release 1.2, and
the bump array is new (section 7.2). Chip integration must take again the
top's database, GDS, LEF, timing views, netlist and parasitics, and the
top's scan chain lengths (section 8.2). Software must write
``BYTE_THRESH_HI`` ahead of ``BYTE_THRESH_LO``.

3 Outline
=========

The die and core are 435.132 x 325.620 um (141,688 um2), with the core over
the whole die. The placement inside it is given in the following table
(x to the east, y to the north), read from run C's database at global
route. Its derivation is in Ventotene-FCT top-level floorplan, section 2.

==================================  ==========  =====================  ===================
Region                              Orient      x (um)                 y (um)
==================================  ==========  =====================  ===================
West strip: clock entry and trunk               0 to 10.032            0 to 325.620
``u_sub1``                          MX          10.032 to 216.582      0 to 137.700
Channel, lower                                  216.582 to 228.546     0 to 137.700
``u_sub3``                          R180        228.546 to 435.096     0 to 137.700
Spine: top logic and FIFO                       0 to 435.132           137.700 to 187.920
Export FIFO, four macros            MY, R0      10.000 to 63.440       146.016 to 179.616
``u_sub0``                          R0          10.032 to 216.582      187.920 to 325.620
Channel, upper                                  216.582 to 228.546     187.920 to 325.620
``u_sub2``                          MY          228.546 to 435.096     187.920 to 325.620
==================================  ==========  =====================  ===================

The placer snaps each copy so that its pins lie on the routing tracks,
which leaves the east column 0.036 um inside the east edge. The chip routes
nothing over the block.

4 Clocks
========

4.1 Clock ports
---------------

The clocks are given in the following table, with the pin centres read from
run C's database at global route (section 5.1). ``mgmt_clk`` and ``tck`` are
asynchronous to ``clk`` and to each other, and every crossing between them
is inside the block.

============  ===========================================  =========  =========  =========
Clock         Entry                                        func       mbist      shift
============  ===========================================  =========  =========  =========
``clk``       south edge, M5, x 5.052 um, west strip       0.943 ns   0.943 ns   10 ns
``mgmt_clk``  south edge, M3, x 217.629 um, lower channel  4.0 ns     4.0 ns     10 ns
``tck``       south edge, M3, x 222.741 um, lower channel  10 ns      10 ns      10 ns
============  ===========================================  =========  =========  =========

Each SDC sets 28 ps of setup and 8 ps of hold uncertainty on every clock
and 5% derates. The trees of ``mgmt_clk`` and ``tck`` are built by the tree
builder from their ports in the channel.

4.2 Core clock trunk
--------------------

``clk`` enters at the south-west corner. Its trunk runs north up the west
strip to the spine's height and east along the spine to a hub at the centre
of the four copies' clock pins, which lie at the inner ends of the copies
on either side of the spine. The trunk is 379.3 um long, built from BUFx24
in LVT at most 130 um apart, on a routing rule of double spacing (at the
layers' own width) from the port to the copies' pins, and the global route
takes it, like every clock net that drives only buffers, gates or the
copies' pins, on M6 and M7. Its buffers are given in the following table,
as placed in release 1.2's run T (lower left corner; the names carry a
number that the flow appends). Their places were not read again in runs W
and X.

=================  ==========  ===================  =========================================
Buffer             Cell        Place (um)           Drives
=================  ==========  ===================  =========================================
``clk_trunk_0``    BUFx24      5.076, 1.080         next repeater, beside the port
``clk_trunk_1``    BUFx24      5.076, 127.440       next repeater, west strip
``clk_trunk_2``    BUFx24      96.120, 162.810      hub, along the spine
``clk_trunk_hub``  BUFx24      222.804, 162.810     the four copies' ``clk`` and the top root
``clk_top_root``   BUFx24      219.564, 162.810     the top's gates and registers
=================  ==========  ===================  =========================================

The top root drives one buffer for each group of up to five of the top's 41
clock gates, taken west to east, and one for each group of the 26 registers
on the ungated clock that lie within 40 um of each other. The FIFO macros'
gates get buffers ahead of them until their macros are clocked within 10 ps
of the top registers' mean. Every top clock gate is an ICGx8DC in LVT. The
tree builder balances the registers below these buffers, and leaves the
trunk as built. The tree stage then sizes the gate group drivers, the
register group buffers and the builder's buffers below them down to the
smallest cell that moves the mean arrival below by at most 5 ps (BUFx2 to
BUFx16f), and rebuilds each chain of latency-balancing buffers from BUFx2
cells behind one driver sized to its loads (run record *Clock power recovery
ahead of the gates (1.2)*, section 2). The timing repair after the tree adds
buffers on the root's net (two BUFx12f in run T, not counted in run X), and
the top's ECO moves clock buffers to a slower Vt (27 in run X). The 256
``exp_tdata`` registers hang one buffer level deeper below the FIFO beat
gate than the other port registers below their gates, so the final stage
takes the 31 clock cells from that gate down to those registers to SLVT
(same footprints, no new routing) to keep the port register skew within its
limit. Each copy's own tree starts at a BUFx24 beside its clock pin and runs
through an LVT root gate to its bank and stage gates (run record
*fct_subtable closure at the 54% outline*, section 3); the chain from that
buffer to the copy's three registers on its ungated clock is now eight BUFx2
and a BUFx4f at the registers.

4.3 Insertion delay and skew
----------------------------

The requirement allows at most 595 ps of insertion delay from the corner to
every register of both levels and 100 ps of skew over them, so that the
parser and the DMA can be balanced to the block. The figures of the routed
layouts (the top's run X with four copies of the partition's run B17) are
given in the following table, from the own clock-tree check (``make
own-clock-tree``: both netlists and their sign-off extractions, one corner
a session).

==========================================  ====================  ====================
Figure, routed                              SS (ps)               FF (ps)
==========================================  ====================  ====================
Latest register of the hierarchy            525.3                 374.3
Skew over all 11,678 registers              87.9                  79.7
Top registers (2,734)                       437.4 to 525.3        294.6 to 370.8
Each copy's registers (2,236)               462.2 to 525.3        308.8 to 374.3
Partition alone, from its clock pin         249.8 to 310.7        155.7 to 219.2
Macro clock pins (40)                       462.5 to 492.2        305.5 to 342.1
==========================================  ====================  ====================

Both limits are met at both corners. Release 1.2's run T gave 525.1 ps with
91.6 ps of skew at SS and 374.9 ps with 92.5 ps at FF. The 208 clock pins
that ``clk`` does not reach (the management and test clocks, or held
constant) are left out. The top's sign-off gives a spread of 40.1 ps at SS,
42.7 ps at TT and 46.9 ps at FF over the port registers on ``clk``, against
a limit of 47.2 ps.

The routed figures of the first pass are given in the following table for
comparison only. They belong to the old outline, trunk and partition tree,
from the own checks on the recorded sign-off runs of the first pass
(``build/own/own-clock-tree.txt``) and the recorded top sign-off run.

==========================================  ======================  ======================
First pass, routed                          SS                      FF
==========================================  ======================  ======================
Registers, all levels, earliest to latest   629.4 to 686.9 ps       379.3 to 417.2 ps
Skew over all registers                     57.5 ps                 37.9 ps
Macro clock pins (40)                       610.4 to 643.7 ps       367.8 to 389.0 ps
Partition alone, from its clock pin         390.5 to 428.7 ps       218.5 to 248.7 ps
Mean arrival at the top's port registers    603.7 ps (TT 453.7)     367.7 ps
Spread of the ``clk`` port registers        21.3 ps (limit 47.2)    18.6 ps
Clock pin slew, worst at TT                 48.6 ps (limit 60)
==========================================  ======================  ======================

5 Ports
=======

5.1 Pin sides and layers
------------------------

The pins are given in the following table, read from run C's database at
global route. Each pin is a short rectangle at the die edge, as wide as the
layer's minimum wire and 0.072 um (M3) to 0.128 um (M6, M7) deep. The flow
places them by query on every build, on every second track clear of the
supply straps, so the routed database will be the reference.

==============================================  =====  ==========  =========================
Ports                                           Edge   Layer       Span (um)
==============================================  =====  ==========  =========================
``clk``                                         south  M5          x 5.040 to 5.064
``rst_n``                                       south  M5          x 6.096 to 6.120
``exp_*``                                       west   M4, M6      y 138.240 to 162.264
``desc_*``                                      west   M4, M6      y 163.264 to 187.416
``mgmt_clk``, ``mgmt_rst_n``, ``reg_*``         south  M3, M5, M7  x 217.620 to 222.678
``tck``, ``tdi``, ``tdo``, ``tms``, ``trst_n``  south  M3, M5      x 222.732 to 222.966
``scan_en``                                     south  M5          x 223.008 to 223.032
``scan_in[39:0]``                               south  M3, M5, M7  x 223.092 to 225.048
``scan_out[39:0]``                              south  M3, M5, M7  x 225.036 to 227.552
==============================================  =====  ==========  =========================

The descriptor and export ports stand at the spine's height, the export
ports in its lower half. The 171 register, test access and scan ports stand
in the lower channel between ``u_sub1`` and ``u_sub3``, at least 1 um from
either copy, and rise 137.7 um through the channel to the spine, so no port
net crosses a copy. The register and test access ports are buffered at the
foot of the channel. The scan chains' end buffers stand at the foot of the
spine, so the scan port nets run the height of the channel unbuffered, with
a worst slew of 210.6 ps at SS at global route (Ventotene-FCT top-level
floorplan, section 5). In run C the flow's slew report listed no pin over
the 320 ps limit after the repair on global routes.

5.2 Budgets
-----------

The port budgets are given in the following table as the delay outside the
block, in ps, against the mean clock arrival at the block's registers on the
port's clock (section 4.3). They hold in every mode unless a mode is named.
Every input is driven by a ``BUFx4_ASAP7_75t_L`` in the constraints, and the
kit's Liberty limits slew to 320 ps.

=====================================================  ============  =========  ==========  =========
Ports                                                  Clock         Input max  Output max  Load (fF)
=====================================================  ============  =========  ==========  =========
``desc_*``                                             ``clk``       380
``exp_tready``                                         ``clk``       470
``exp_tvalid``, ``exp_tdata``, ``exp_tlast``           ``clk``                  470         10
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``   ``mgmt_clk``  1,800
``reg_ack``, ``reg_rdata``                             ``mgmt_clk``             1,800       5
``tms``, ``tdi``                                       ``tck``       5,000
``tdo``                                                ``tck``                  2,500       5
``scan_in[38:0]``, ``scan_out[38:0]``, func and mbist  ``clk``       471        471         5
``scan_in[39]``, ``scan_out[39]``, func and mbist      ``mgmt_clk``  2,000      2,000       5
``scan_in``, ``scan_out``, shift                       both          5,000      5,000       5
``scan_en``                                            ``clk``       0
=====================================================  ============  =========  ==========  =========

Every minimum delay is 0. The tester drives ``tms`` and ``tdi`` on the
falling edge of ``tck`` and samples ``tdo``, which changes on the falling
edge, at the next rising edge. ``scan_en`` is static in every mode. Each
reset input is bounded by one period of its own clock and has no hold check.

Since the RTL changes after the freeze, ``exp_tready`` only selects the
FIFO's load and read and enables no clock gate, so its budget no longer
ends at a gate enable.

6 Resets
========

6.1 Domains
-----------

Each reset is asynchronous, active low, and taken through a two-flop
synchronizer of its own domain, so its clock must run while it is asserted,
and it reaches the logic at the second edge after it falls. The resets are
given in the following table. Their outcomes at the ports are given in
Ventotene-FCT interface specification, section 5.

==============  ============  ================  ====================================  ======================================
Reset           Clock         Low for at least  Clears                                After release
==============  ============  ================  ====================================  ======================================
``rst_n``       ``clk``       4 cycles          pipeline, FIFO, counters, registers,  descriptors taken from the cycle after
                                                bucket bitmaps, MBIST sequence        ``rst_n`` is sampled high twice
``mgmt_rst_n``  ``mgmt_clk``  4 cycles          management side of the register       a new access is taken once the core
                                                bridge                                side has dropped its acknowledge
``trst_n``      ``tck``       3 rising edges    test access port, MBIST start level   TAP follows ``tms`` from the third
                                                                                      rising edge of ``tck``
==============  ============  ================  ====================================  ======================================

A core reset does not cut a register handshake, and a management reset
leaves the core running. While ``scan_en`` is high every reset is held
inactive, so a reset must be applied with ``scan_en`` low.

6.2 Power-on sequence
---------------------

The register bridge's core-side acknowledge and read data have no reset,
because a core reset must not cut a handshake. They settle within three
``clk`` cycles of a low request, which the management reset provides. The
block is therefore brought up in these steps.

1. Hold ``scan_en`` low and start ``clk``, ``mgmt_clk`` and ``tck``.
2. Assert ``rst_n``, ``mgmt_rst_n`` and ``trst_n`` and hold each for the
   time in the table above.
3. Release the three resets in any order.
4. Make the first register access once ``mgmt_rst_n`` is high. An access
   raised while ``rst_n`` is still low waits and is carried out after it.

7 Supply
========

7.1 Pins and grid
-----------------

The block has one supply pair, ``VDD`` and ``VSS``, at the kit's 0.7 V
nominal (0.63 V at SS). Its grid uses M1 and M2 rails, M5 and M6 straps in
the spine, strip and channel, M7 straps over the whole die from edge to
edge, and M8 and M9 straps fed from the bumps. The top's M5 and M6 straps
stay out of the copies. Each copy's supply pins are its own M6 straps, and
the flow joins every M7 strap that crosses a pin of the same net with a via
wholly inside both, 494 joins a copy and net in run C. The rows on the
south and north die edges are removed, so the outermost rails lie 0.54 um
inside the die. The layers, widths and pitches are given in Ventotene-FCT
top-level floorplan, section 6.

7.2 Bumps
---------

The block's grid is laid out for one array of bumps at 50 um pitch over the
whole outline, shared by ``VDD`` and ``VSS`` in a checkerboard. The bumps
themselves are not drawn in the block. The chip places them at the sites
given in the following table, which are relative to the block's lower left
corner and centred on the outline. The array has 9 columns and 7 rows, the
fewest at that pitch that cover the outline. The bump in column ``c`` and
row ``r``, counted from 0 at the first site, is ``VDD`` when ``c + r`` is
odd and ``VSS`` when it is even.

=========  ==========================  ==================  =========  ==================
Nets       Sites                       First site (um)     Pitch      Last site (um)
=========  ==========================  ==================  =========  ==================
VDD, VSS   9 x 7, 63 (31 VDD, 32 VSS)  17.566, 12.810      50 um      417.566, 312.810
=========  ==========================  ==================  =========  ==================

A pair of M8 straps is centred on every bump row and a pair of M9 straps on
every bump column, and seven more pairs stand between two rows or columns,
so that a pair comes every 6.25 um. The straps are 1.98 um wide with 1.145
um between the two straps of a pair (VSS to the south or west, VDD to the
north or east). A 16 um bump pad therefore covers two M9 straps of each
net, and each bump must land on its own net's straps.

The feed points for drop analysis are taken from the grid as built. For
each bump the flow puts five points on the centre line of every M9 strap of
its own net that lies across the pad, which gives 630 points for the 63
bumps (``reports/bumps.txt`` of the top's build). The flow stops if a bump
covers no strap of its net. The sign-off power sources
(``signoff/fct.power.toml``, written by ``make power-toml``) are these
points.

7.3 Drop shares
---------------

The requirement allows 3% of static drop on each rail at 1.25 times the
eviction-storm load, and the drops of the two levels add. The load is taken
on the storm run's eviction phase (from ``storm_evict_start_ns`` to
``storm_evict_end_ns``, after the 4,096 inserts that fill the table). The
shares and the measured figures are given in the following table.

============================  ==============  ===============  ===================================  ============================
Level                         Share at 1.25x  Sign-off limit   Runs X and B17, 1.25x                First pass, 1.25x
============================  ==============  ===============  ===================================  ============================
``fct_subtable``              1.0%            0.8% at 1.0x     0.437% VDD, 0.658% VSS               0.330% VDD, 0.328% VSS
``fct`` grid                  2.0%            1.6% at 1.0x     0.831% VDD, 1.166% VSS               2.339% VDD, VSS not solved
Both levels                   3.0%                             1.268% VDD, 1.823% VSS               2.669% VDD
============================  ==============  ===============  ===================================  ============================

The figures of runs X and B17 are those of ``make own-ir`` with the
requirement's macro charges and the eviction phase's gate-level activity,
45.266 mW for the hierarchy and 15.450 mW for the partition at 1.0 times
(maps ``runs/fct_ir_map.png`` and ``runs/fct_subtable_ir_map.png``).
Sign-off's own drop check on the same phase at 1.0 times, with the kit's
macro views, gives 0.35% on ``VDD`` and 0.524% on ``VSS`` for the
partition against 0.8%, and 1.054% on ``VDD`` and 1.3663% on ``VSS`` for
the top against 1.6%, both at their worst among the cells just south of the
FIFO macros, at about (53.1, 150.0) um. On the earlier grid of run W the top
read 1.6246% on ``VDD`` at the FIFO macro ``u_fifo.g_macro[1]``, over its
limit (run record *Top grid for the static drop: run X*). The first pass's
figures are from the own checks on its recorded runs. On that layout the
top's feed points missed its M9 straps, so sign-off could not measure the
top's drop, and the bottom row of the strip and the channel left ``VSS``
unsolved.

The kit's macro views charge 1.44 times (banks) and 2.44 times (FIFO
macros) the requirement's macro power on the eviction phase, so the
sign-off power figures are high. Run X's top sign-off run drew 106.56 mW
on the eviction phase (100% of 54,980 pins annotated), and the partition's
18.77 mW. Release 1.2's run T drew 80.11 mW over the whole storm run with
the table fill, so the two figures cannot be compared.

8 Test
======

8.1 Modes
---------

The modes differ by case analysis on ``scan_en``, as given in the following
table. MBIST is started through the test access port.

=========  ===========  ===================================================
Mode       ``scan_en``  Use
=========  ===========  ===================================================
func       0            traffic, register access, MBIST through the TAP
shift      1            scan shift at 100 MHz on ``clk`` and ``mgmt_clk``
mbist      0            March runs at speed on ``clk``
=========  ===========  ===================================================

8.2 Scan chains
---------------

Every functional flop of the core and management domains is a scan flop,
apart from the first stages of the synchronizers. The 40 chains are given
in the following table, from the own scan shift check on the final
netlists of runs B17 and X.

==========  ==============  ======================================  ==============================
Chains      Clock           Flops a chain                           Through
==========  ==============  ======================================  ==============================
0 to 31     ``clk``         at most 280 (2,236 in 8 chains)         ``u_sub<k>``, chain ``8k + j``
32 to 38    ``clk``         at most 391 (2,814 in chains 32 to 39)  top
39          ``mgmt_clk``                                            top
==========  ==============  ======================================  ==============================

Runs W and X stitch the top's chains again, so the length of each top chain and
each partition chain is not listed here and must be read from the netlists.
The kit's scan flop has an inverted output only, so a chain of odd length
returns its input inverted. While ``scan_en`` is high every clock gate is
open and every reset is held inactive. The test access port's flops are in
no chain (77 in release 1.2, not counted again for run X). No test pattern
set has been generated. On the final netlists of runs B17 and X every chain
shifted with no wrong bit and every scan flop is chained (``make
own-scan-shift``: 8 of 8 chains and 0 of 4,472 bits wrong at the partition,
40 of 40 and 0 of 23,516 at the top).

8.3 Test access port
--------------------

The test access port follows IEEE 1149.1 with a 4-bit instruction register,
with the two exceptions given in Ventotene-FCT interface specification,
section 2.5 (the test reset and the start level's edge). Its instructions
are given in the following table, and the MBIST register is given in
Ventotene-FCT interface specification, section 2.5.

=========  ======  ======  =========================================
Name       Code    Length  Data register
=========  ======  ======  =========================================
IDCODE     0x1     32      ``0x1FC70001``, selected in Test-Logic-Reset
MBIST      0x8     46      start level, done and fail bits
BYPASS     0xF     1       every other code as well
=========  ======  ======  =========================================

8.4 Memory BIST
---------------

MBIST is started by loading 1 into bit 0 of the MBIST register and polled
by Capture-DR until done (bit 1) is set, with bit 0 kept at 1. The fail bits
then name each failing memory, and loading 0 ends the run. Traffic stops
while it runs, as Ventotene-FCT interface specification, section 6, states.

The start level rises at the rising edge of ``tck`` that ends Update-DR and
is synchronized to ``clk``, so descriptors are dropped from the fourth
rising edge of ``clk`` after that edge. The pipeline then drains for 16
cycles and the FIFO's queued records are discarded before the engines start.
Each partition registers ``bist_run`` on its ungated clock before the level
opens its root clock gate, because a gate enable taken from the pin missed
setup. The partitions' engines therefore start one cycle after the FIFO's
engine. The banks' March takes 2,560 cycles against the FIFO's 1,280, so
done follows the partitions' engines. The bench checks on the RTL that done
is never captured earlier than 2,560 ``clk`` cycles after the start.

On the final netlists of runs B17 and X, done was read 3,450 ``clk`` cycles
after the start with no fail bit, and bit 37 of memory 3 of ``u_sub1``
stuck at 1 set that memory's fail bit alone (``make own-mbist-tap`` and
``make mbist-tap-fault``, run by ``make signoff``).

9 Open items
============

The partition's run B17 is signed off (SIGNOFF PASS, 28 checks), and so
is the top's run X (SIGNOFF PASS, 30 checks). Release 1.3 has no release
run yet, because runs B17 and X were made target by target in one checkout
and not by one ``make -j2 signoff`` from a clean checkout. The items that
concern integration are these, from the sign-off runs of X and B17 and the
own checks on them (run records *Top grid for the static drop: run X* and
*Top repairs laid out: partition B17, top W*).

* The top's static drop is 1.054% on ``VDD`` and 1.3663% on ``VSS``
  against its 1.6% limit on the storm run's eviction phase with the kit's
  macro views, at its worst among the cells just south of the FIFO macros.
  It depends on the bump plan of section 7.2: each net's bumps at the
  given sites, ``VDD`` where column plus row is odd.
* Setup and hold pass in sign-off at both levels and in flat timing across
  the hierarchy in every mode. Setup at SS is +2.9 ps in the partition and
  +15.3 ps at the top. The hold margin is thin: +2.3 ps at FF in the
  partition (``scan_in[6]`` to a scan input), and +3.3 ps at SS (a scan
  input of the register bridge) and +3.0 ps at FF (``in_desc[28]`` to
  ``hold0_desc[28]``) at the top, on the paths that the ECO's hold round
  brings to its 3 ps target. The partition's timing views give one
  clock-to-output arc for early and late paths, so hold through them reads
  up to about 10 ps optimistic at the copies' outputs. The top's ECO
  therefore buffers each copy input that its own view puts under 25 ps of
  hold at FF (22 in run X). Flat timing passes hold on every path, with
  3.3 ps at SS and 3.0 ps at FF at its worst, and setup with 5.5 ps at SS
  on a bank read inside ``u_sub0`` (an estimate, on the bank's
  typical-only view).
* The top's port register skew is 40.1 ps at SS, 42.7 ps at TT and 46.9 ps
  at FF against 47.2 ps, 0.3 ps of margin at FF. Insertion delay and skew
  are within the requirement's limits at SS and FF (section 4.3).
* Grid and LVS pass at both levels: the first pass's ``VDD`` to ``VSS``
  short, its ``VSS`` open and its M6 markers are gone.
* The supply pins of ``fct.lef`` are edge slivers. The bump landings on M9
  are not in the LEF.
* The constraints need the sign-off command's ``sdc.tcl`` (section 2.2).
* No test pattern set has been generated for the scan chains.
