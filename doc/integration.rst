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

This document is for the current layout, the first routed pass: the top's
run 9 on the routed partition's views and the recorded sign-off runs of both
levels. The figures of outline, pin positions, bumps, clock tree and drop
belong to that layout and will be replaced after the next runs. The
partition outline in the flow settings is now 206.55 x 137.70 um, against
210.06 x 140.04 um in the current layout, so the next build moves the
outline, every pin and the bump array. The block is not signed off
(section 9).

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

The partition's LEF and timing views are those that the top was built on
(``make part-abstract``). The top's are written by ``make handoff`` in one
OpenROAD session a view. Its timing views come from the flow's final
constraints without ``set_driving_cell``, with the sign-off parasitics and
the propagated tree, so every arc includes the clock insertion from the
``clk`` pin. On the current layout ``make handoff`` took 2 min 26 s on one
core.

2.2 Notes on the views
----------------------

* The LEF of ``fct`` covers M1 to M9 with obstructions over the whole
  outline. Its supply pins are the slivers where the M1, M2, M6 and M8
  supply shapes meet the die edge. The M9 straps that the bumps land on are
  in the GDS only.
* The timing views list ``VDD`` and ``VSS`` as inputs with no arcs, as
  ``write_timing_model`` writes them.
* The kit has one set of extraction rules, so the SS and FF parasitics are
  one extraction and the two files are equal.
* The constraints read the sign-off command's ``sdc.tcl``, which sets each
  port's budget against the mean clock arrival at the block's registers on
  that port's clock. A chip-level tool without that file needs the budgets
  of section 5.2 set against that arrival (section 4.2).
* The partition's LEF leaves out its M6 obstruction, because the top puts
  its own M6 routing obstruction over each copy. It is meant for the top
  only.

3 Outline
=========

The die and core are 442.152 x 330.480 um, with the core over the whole die.
The placement inside it is given in the following table (x to the east, y to
the north), read from the routed top database. Its derivation is in
Ventotene-FCT top-level floorplan, section 2.

==================================  ==========  ===================  ===================
Region                              Orient      x (um)               y (um)
==================================  ==========  ===================  ===================
West strip: clock entry and trunk               0 to 10.032          0 to 330.480
``u_sub1``                          MX          10.032 to 220.092    0 to 140.040
``u_sub3``                          R180        232.092 to 442.152   0 to 140.040
Spine: top logic and FIFO                       0 to 442.152         140.040 to 190.440
Export FIFO, four macros            MY, R0      10.000 to 63.440     148.464 to 182.064
``u_sub0``                          R0          10.032 to 220.092    190.440 to 330.480
``u_sub2``                          MY          232.092 to 442.152   190.440 to 330.480
==================================  ==========  ===================  ===================

The chip routes nothing over the block.

4 Clocks
========

4.1 Clock ports
---------------

The clocks are given in the following table. ``mgmt_clk`` and ``tck`` are
asynchronous to ``clk`` and to each other, and every crossing between them is
inside the block.

============  =========================  =========  =========  =========
Clock         Entry                      func       mbist      shift
============  =========================  =========  =========  =========
``clk``       south edge, M5, x 5.00 um  0.943 ns   0.943 ns   10 ns
``mgmt_clk``  south edge, M7, x 15.06    4.0 ns     4.0 ns     10 ns
``tck``       south edge, M7, x 63.95    10 ns      10 ns      10 ns
============  =========================  =========  =========  =========

``clk`` enters in the west strip at the south-west corner. Its tree runs up
the strip and along the spine to the four partitions' clock pins, and the
partitions' own trees follow. Each SDC sets 28 ps of setup and 8 ps of hold
uncertainty on every clock and 5% derates.

4.2 Insertion delay and skew
----------------------------

The requirement allows at most 595 ps of insertion delay from the corner to
every register of both levels and 100 ps of skew, so that the parser and the
DMA can be balanced to the block. The last measured figures are given in the
following table. They are those of the current layout and will be replaced
after the next runs.

==========================================  ======================  ======================  ================================
Figure                                      SS                      FF                      Run
==========================================  ======================  ======================  ================================
Registers, all levels, earliest to latest   629.4 to 686.9 ps       379.3 to 417.2 ps       own checks on the recorded runs
Skew over all registers                     57.5 ps                 37.9 ps                 same
Macro clock pins (40)                       610.4 to 643.7 ps       367.8 to 389.0 ps       same
Partition alone, from its clock pin         390.5 to 428.7 ps       218.5 to 248.7 ps       same
Mean arrival at the top's port registers    603.7 ps (TT 453.7)     367.7 ps                recorded top sign-off run
Spread of the ``clk`` port registers        21.3 ps (limit 47.2)    18.6 ps                 same
Clock pin slew, worst at TT                 48.6 ps (limit 60)                              same
==========================================  ======================  ======================  ================================

The own checks are ``make signoff-own`` on both recorded sign-off runs
(``build/own/own-clock-tree.txt``). The latest register at SS is 91.9 ps
over the 595 ps target, because the partition's registers sit about 384 ps
behind its clock pin against a share of 300 ps. The skew is within its
limit at both corners.

5 Ports
=======

5.1 Pin sides and layers
------------------------

The pins are given in the following table, read from the routed top
database. Every south pin on M7 is a long pin that runs from the die edge
across ``u_sub1`` to 1 um inside the spine (y 0 to 141.04 um). The positions
belong to the current layout.

=================================================  =====  ======  =====================
Ports                                              Edge   Layer   Span (um)
=================================================  =====  ======  =====================
``clk``, ``rst_n``                                 south  M5      x 5.00, 5.96
``mgmt_clk``, ``mgmt_rst_n``, ``reg_*``            south  M7      x 15.06 to 63.50
``tck``, ``tdi``, ``tdo``, ``tms``, ``trst_n``     south  M7      x 63.95 to 65.49
``scan_en``                                        south  M7      x 65.87
``scan_in[39:0]``                                  south  M7      x 68.05 to 90.19
``scan_out[39:0]``                                 south  M7      x 90.64 to 112.85
``exp_*``                                          west   M4, M6  y 140.60 to 164.99
``desc_*``                                         west   M4, M6  y 165.56 to 189.85
=================================================  =====  ======  =====================

5.2 Budgets
-----------

The port budgets are given in the following table as the delay outside the
block, in ps, against the mean clock arrival at the block's registers on the
port's clock (section 4.2). They hold in every mode unless a mode is named.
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
the spine, strip and channel, M7 straps over the whole die that reach the
partitions' M6 supply pins, and M8 and M9 straps fed from the bumps. The
layers, widths and pitches are given in Ventotene-FCT top-level floorplan,
section 6.

7.2 Bumps
---------

The bump array of the current layout is given in the following table. The
sites alternate between ``VDD`` and ``VSS`` in both directions, and a pair
of M9 straps, one of each net, runs under every bump column.

====================  ==============================================
Item                  Value
====================  ==============================================
Pitch                 50 um in x and y
Array                 9 columns x 7 rows, centred on the outline
First site            (21.076, 15.240) um
Net                   ``VDD`` where column plus row is even, else ``VSS``
Count                 32 ``VDD``, 31 ``VSS``
Pad                   16 um, covering one M9 strap of each net
====================  ==============================================

7.3 Drop shares
---------------

The requirement allows 3% of static drop on each rail at 1.25 times the
eviction-storm load, and the drops of the two levels add. The shares and the
last measured figures are given in the following table.

============================  ==============  ===============  ========================================  ==========================
Level                         Share at 1.25x  Sign-off limit   Measured at 1.25x                         Measured at 1.0x
============================  ==============  ===============  ========================================  ==========================
``fct_subtable``              1.0%            0.8% at 1.0x     0.330% VDD, 0.328% VSS                    0.19%
``fct`` grid                  2.0%            1.6% at 1.0x     2.339% VDD, VSS not solved                not measured
Both levels                   3.0%                             2.669% VDD                                not measured
============================  ==============  ===============  ========================================  ==========================

The 1.25x figures are from the own checks on the recorded runs
(``build/own/own-ir.txt``), which feed the top's grid from the bump points
with the pad's size. The 1.0x figure is the recorded partition sign-off run.
The top's own share on ``VDD`` is 0.339 points over its 2.0%, and the sum
is within 3%. ``VSS`` could not be solved, because the rail of the bottom
row in the west strip and the channel reaches no strap (section 9). In the
recorded top sign-off run the block draws 78.6 mW on the storm run, of which
52.7 mW are the four partitions (13.18 mW each, from the partition's own
run) and 18.2 mW the FIFO macros.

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
apart from the first stages of the synchronizers. The 40 chains are given in
the following table, as the top's routing record (section 2.1) gives them
for the stitched top. The scan shift check on the final netlists shifted
every chain with no wrong bit (``make own-scan-shift``, 40 of 40 chains,
23,258 bits).

==========  ==============  ======================================  ==============
Chains      Clock           Flops a chain                           Through
==========  ==============  ======================================  ==============
0 to 31     ``clk``         276                                     ``u_sub<k>``, chain ``8k + j``
32 to 38    ``clk``         387, 388, 388, 387, 388, 388, 388       top
39          ``mgmt_clk``    83                                      top
==========  ==============  ======================================  ==============

The kit's scan flop has an inverted output only, so a chain of odd length
(32, 35 and 39) returns its input inverted. While ``scan_en`` is high every
clock gate is open and every reset is held inactive. The 77 flops of the test
access port are in no chain. No test pattern set has been generated.

8.3 Test access port
--------------------

The test access port follows IEEE 1149.1 with a 4-bit instruction register.
Its instructions are given in the following table, and the MBIST register
is given in Ventotene-FCT interface specification, section 2.5.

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
On the top's final netlist, done was read 3,450 ``clk`` cycles after the
start with no fail bit, and a stuck bit in memory 3 of ``u_sub1`` set that
memory's bit (``make own-mbist-tap`` and ``make mbist-tap-fault``, on the
layout built from the RTL before the freeze). The partitions' engines now
start one cycle later, which has not been run on a netlist.

9 Open items
============

The block is not signed off. Every miss of the recorded runs stands in the
pending lists with its figure and cause. Those that concern integration are
these.

* The latest register at SS is 686.9 ps from the corner against 595 ps
  (section 4.2).
* Setup at SS misses by 75.6 ps on ``exp_tready`` into the FIFO's clock-gate
  enables. The RTL after the freeze takes ``exp_tready`` off every gate
  enable, and has not been laid out.
* Hold misses by up to 18.9 ps at FF on the FIFO macros' inputs and 13.1 ps
  at SS on ``scan_in[39]``, and ``scan_out[10]`` misses output hold by
  1.2 ps, because no hold repair ran on routed wires.
* The south pins cross ``u_sub1`` on 141 um of M7 with no room for a
  repeater, which gives slews of up to 493.4 ps against 320 ps.
* The top's ``VSS`` rail of the bottom row in the west strip and the channel
  is cut off, LVS finds ``VDD`` joined to ``VSS`` through ``u_sub0`` and
  ``u_sub1``, and DRC finds M6 spacing and bend markers where the top's
  supply vias land on the partitions' M6 pins.
* The bump feed points that the grid script writes miss its M9 straps, so
  sign-off could not measure the top's drop. ``VSS`` is not solved at any
  load.
* The supply pins of ``fct.lef`` are edge slivers. The bump landings on M9
  are not in the LEF.
* The kit's macro views charge 1.45 times (banks) and 2.46 times (FIFO
  macros) the requirement's macro power on the storm run, so every power
  and drop figure that uses them is high.
* The constraints need the sign-off command's ``sdc.tcl`` (section 2.2).
* The current layout is built from the RTL before the freeze. The frozen RTL
  and the RTL after it have not been laid out, and every figure here will
  change with the new outline.
* No test pattern set has been generated for the scan chains.
