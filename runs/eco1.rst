.. ============================================================================
.. eco1.rst
.. Functional ECO 1 on the routed top: build and trials
.. ============================================================================

===========================================
ECO 1: the byte threshold applied in one go
===========================================

1 Change
========

ECO 1 holds a ``BYTE_THRESH_HI`` write and applies it with the next
``BYTE_THRESH_LO`` write (interface specification, section 4.1, from release
1.3). The change is confined to the top's register file: 16 new registers
``u_regs.byte_thresh_hi_held[15:0]``, the applied upper half loaded from them
on a ``BYTE_THRESH_LO`` write, the read of ``BYTE_THRESH_HI`` taken from
them, and ``BYTE_THRESH_HI`` taken out of the configuration wake, so that a
held write reloads nothing. The partition and every port stay as they are.

The build keeps release 1.2 whole. ``make eco1-src`` lays the patch
``eco/fct_eco1.patch`` (register file and bench) over a copy of ``rtl/``,
``tb/`` and ``model/`` in ``build/fct_eco1/src``; ``make eco1-synth``
synthesizes the patched RTL in the top's own ORFS setup, which gives the
ECO's ``files.synth``; the stage then runs on release 1.2's final top
(``build/fct/results/6_final.odb``):

1. ``tools/eco/functional_eco.py`` writes the start database's netlist
   against the resynthesized one and finds the patch. Registers, ports and
   macro pins are matched by name, and every net of both netlists gets a
   signature from one random simulation of 4,096 patterns, in blocks in
   which each bus is either at a density of ones or a small integer, so
   that address decodes are hit. The patch takes new registers as scan
   twins of the target's flops, clocked as the nearest-named register of
   the same clock, then lets a new register take over a changed register's
   input cone where that cone computes its function, moves single pins onto
   a new register's output, tries one two-input gate of a point's present
   net and an existing net, and last copies the target's cone down to nets
   that the start already holds.
2. ``flow/fct_eco1/eco.tcl`` applies the patch with the incremental global
   route open and places each new cell on free row sites near its anchor
   (``flow/fct_eco1/sites.tcl``): fill only, two sites clear of any other
   cell, no other net's M1 or V1 across it, and the fewest other nets' M2
   tracks over it, traded against distance. Only the fill under a new cell
   is removed, and no start cell moves. It stitches each new flop into the
   chain that holds its clock donor, behind the nearest chain flop on its
   own clock net, ends the incremental global route, and buffers new-path
   inputs under 8 ps of hold on the global routes, the buffers placed the
   same way. The detailed route (``flow/fct_eco1/route.tcl``) takes the
   nets whose pins changed, with every other net's guides set aside and
   its wire kept; where violations are left after a short run, the other
   nets they name get their wires taken off and their guides back, and the
   router runs again. New fill takes the prefix ``ECO1_FILLER_``. The
   stage's first run (section 5) legalized the new cells into a 6 um
   window cleared of fill and buffered on the placement estimate.
3. The routed netlist is compared with the resynthesized one again with
   patterns of another seed (``build/fct_eco1/reports/eco1_check.txt``),
   and the top's own final and GDS steps run on the result.

2 Patch
=======

On the netlist of release 1.2's top after its tree stage, after its global
route and after its detailed route (the trials below), the tool found the
same patch, given in the following table. 49 comparison points differed
ahead of it (16 new registers, ``byte_thresh_hi[15:0]``,
``reg_rdata[15:0]`` and ``cfg_wake``) and none after it, over 5,022
points.

==========================  ==================================================  =====
Point                       Edit                                                Cells
==========================  ==================================================  =====
``byte_thresh_hi_held[k]``  new SDFHx1 (L), takes over ``byte_thresh_hi[k]``'s  16
                            input cone (2 cells, 1 feedback pin moved)
``byte_thresh_hi[k]``       cone copied from the target: INV, NAND2, OA211      48
``reg_rdata[k]``            one read-mux pin moved from ``byte_thresh_hi[k]``   0
                            to ``byte_thresh_hi_held[k]``
``cfg_wake``                AND2 of its present input and the decode            1
                            ``word_addr != BYTE_THRESH_HI``
==========================  ==================================================  =====

Nothing was removed: the takeover keeps the old cones in use. The 16 new
flops went into chain 37 (388 flops, 404 after the ECO), each within 4.2 um
of the chain flop it follows. The nets whose pins changed numbered 136 on
the tree-stage trial and 137 on the routed one, and each hold buffer adds
one net. The goal for ``nets_rerouted`` was set at 154 before the stage's
run: 137 and at most 17 buffers, as many as the tree-stage trial of the
hold round inserted.

3 Trials
========

Three scratch runs of the stage tried its parts on release 1.2's top before
the final database was built on this machine. None of them is a result of
the ECO.

===========================  ================================================================
Start                        Outcome
===========================  ================================================================
After the tree (4_cts)       patch applied, new cells at most 2.05 um from their anchors; the
                             first try stopped on a functional buffer read as a scan
                             repeater, and the chains are now read backwards from each
                             chain's output buffer
After global route (5_1)     136 nets routed with 0 violations in about 8 min (4 threads);
                             the other nets had no wires, so the stage's last check stopped
                             it as planned for this trial. Hold at FF on the global route:
                             1.8 ps on a stitched scan input (``reg_rdata[0]/SI``), which led
                             to the hold buffers of step 2; new-path setup at SS 356 ps
After detailed route (5_3)   3,493 fill cells removed, new cells at most 3.67 um from their
                             anchors, 137 nets to route; the detailed route of those nets
                             among the routed ones ran slowly (see section 4)
===========================  ================================================================

4 Release 1.2 rebuilt
=====================

The machine was new twice, so release 1.2's two levels were rebuilt twice
with its own flow:

* Runs B15 and U: ``make -j2 signoff-build`` from the checkout of commit
  955c397, from 22:18 on 23 December; the partition reached GDS at 00:07
  and the top at 02:44.
* Runs B16 and V: a clean clone of commit 7114870 at 04:10 on 24 December,
  ``make -j2`` of the partition's and the top's final GDS and the
  partition's routed views; the partition's GDS was written at 05:03 and
  the top's at 06:41.

Both rebuilds gave the same final databases, byte for byte. The GDS files
carry the date they were written in their library and structure headers,
so their checksums differ from one build to the next. The release record
of 1.2 gives no checksums, so equality with runs B14 and T cannot be
shown.

==================================================================  ================  ================  ==============================================
sha256                                                              B15 / U           B16 / V           File
==================================================================  ================  ================  ==============================================
9cbbbd0e515d080d3240818dac2b71e7cb8d656d4ce2f0e3b14ecf325a08252f    yes               yes               ``build/fct_subtable/results/6_final.odb``
1d267426d3e71cb16f2235d090a20b2184ce4d906cd1cbe7b2c0151e6b16ba1a    yes               yes               ``build/fct/results/6_final.odb``
1d98bdaabf2a92851c08f2d9996c781de6e6d6fae7279225a3869dd3a2951616    yes               no                ``build/fct_subtable/results/6_final.gds``
3b18b6d8757b36972aa7c875516b72f568eae1d6f8256452bd9f732858948bb8    no                yes               ``build/fct_subtable/results/6_final.gds``
5d9d91507bcca5a6853ca5c3fb41031abf95d2e4e85c6b990947d19ab119ef58    yes               no                ``build/fct/results/6_final.gds``
a29e37e88c69ec72d63b3c47abbaf61d44d40bb5fa4ae6a99a544a4a0bad7534    no                yes               ``build/fct/results/6_final.gds``
==================================================================  ================  ================  ==============================================

The partition's sign-off, ``signoff run signoff/fct_subtable.toml -j 8``
(``make signoff-run-part``), gave on run B16::

    SIGNOFF PASS fct_subtable: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +2.867 ps, hold +2.335 ps and 13.661 mW on the storm run, and
its ``record`` check found every main figure within 2% of
runs/signoff.csv, which run B15 had written. Run B15's sign-off, with
``--record``, had given the same figures and 28 checks.

5 The stage on the rebuilt top
==============================

``make eco1-final`` started at 02:44 on run U's final top. The patch was the
one of section 2. Stitching took 16 places in chain 37, the widest step
6.91 um. The hold round put 15 BUFx2 ahead of scan inputs behind new flops,
which the placement estimate read between -23.0 and -1.0 ps at FF, and
after them the global route read the new paths' worst hold at +16.3 ps at
FF. 156 nets had pins changed, two more than the goal of 154 set before the
run (137 on the routed trial and 17 buffers; the stitching on the final
database took other places and two more nets). The detailed route of
those nets ended its first pass with 868 violations after about 28
minutes (``[INFO DRT-0199]   Number of violations = 868.``) and went on.

6 What failed or went unchecked
===============================

* The stage's run had not ended when this record was written, so nothing
  after its detailed route exists: no routed result, no comparison with
  the second seed, no final database or GDS.
* No sign-off of ``fct_eco1`` has run, so equivalence, the frozen items and
  their figures (cells added, removed, resized and moved, nets rerouted),
  timing before and after, and the function group on the final netlist
  are all unmeasured. The own checks on the hierarchy after the ECO have
  not run.
* ``nets_rerouted`` will likely miss its goal: 156 nets were routed again
  against at most 154.
* The detailed route of 137 to 156 nets among the routed ones ran about as
  long as a pass over the whole top (about 30 min for the first pass on
  the routed trial, which was stopped at its second pass with 769
  violations after the first), where the trial on the global route, with
  no other wires, routed them in 8 minutes.
* The fill within 6 um of each anchor is removed (3,493 cells on the
  routed trial); a smaller window was not tried.
* The hold round judges on the placement estimate, which read the stitched
  scan inputs 20 ps worse than the global route did on the routed trial,
  so some of its buffers may not be needed.
* The release 1.2 top's own sign-off on this rebuild
  (``signoff run signoff/fct.toml -j 6 --record``, from 02:47) had passed
  26 checks with none failed by 03:45 (lock, size, structure, design,
  equiv, rtl, crossings, placement, grid, routing, macros, antenna, lvs,
  bench, gatesim, coverage, mutants, parasitics, corners, slack with 54 of
  54 items, clocks, electrical, constrained, exceptions, sdc, power, ir).
  It had not reached drc, levels, goals or record, and it ended with the
  session, so the top's rows of runs/signoff.csv were not renewed.
