# Ventotene-FCT

Ventotene-FCT is a d-left flow counter table for one router packet pipe, in
ASAP7 at 1.06 GHz (0.943 ns). Four subtables of 256 buckets with four slots
each hold a fingerprint, the full flow key, byte and packet counts, the last
time seen and flags, every word protected by SEC-DED. Each descriptor looks
up all four subtables, updates the matching flow or inserts it into the
least-loaded subtable, and exports records for evictions, key collisions and
threshold crossings on an AXI4-Stream port through a 128-entry FIFO.

The block has two levels. The top level `fct` holds the descriptor input,
hashing, the d-left choice, the record merge, the export FIFO, the register
bridge, the TAP and the MBIST sequencer. The partition `fct_subtable` holds
one subtable with its nine SRAMs and is hardened once and placed four times
(`u_sub0` to `u_sub3` in R0, MX, MY and R180).

![Routed top level with its four partitions, release run](runs/fct_final_small.png)

## 1 Documents

| Document | Contents |
|---|---|
| doc/interface.rst | ports, registers, records, timing at the ports, hazards and resets |
| doc/plan.rst | modules, memories, pipeline, clocks, gating and test logic |
| doc/floorplan.rst, doc/floorplan_top.rst | outlines, pins, budgets, grids and clock trees of both levels |
| doc/design_review.rst | review findings with their fixes and covers |
| doc/models.rst | the Murphi models and what they found |
| doc/checks.rst | the project's own checks and the inputs that make them fail |
| doc/integration.rst | notes for chip integration: views, placement, clock, supplies, test |
| runs/README.rst | the table of runs and their records |

## 2 Tools

The project needs these tools on the path: `signoff` (the project's sign-off
command, whose `SIGNOFF PASS` alone counts as signed off), OpenROAD with
OpenROAD-flow-scripts in `/opt/orfs/flow`, OpenSTA (`sta`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and
`rumur` for `make model`. `.ci/run` installs the Python and Debian packages
it uses.

## 3 Commands

    make ci

The test command. It runs the reference model's tests and the tests of the
project's own checks, the testbench, coverage and mutants at both levels
through `signoff run --only lock,design,bench,coverage,mutants`, the
partition flow through global placement, `signoff run --early` on both
levels and the floorplan check.

    make -j2 signoff

Builds both levels first (the partition to GDS through its ECO, its LEF and
one timing view a corner each in a session of its own, then the top through
its ECO to GDS), then runs the full sign-off of both levels and the
project's own checks: flat timing across the hierarchy, insertion delay and
skew, utilization, Vt mix, standard-cell power ratios, drop at 1.25 times
the eviction storm's load, macro power, scan shift through every chain and
MBIST through the TAP on the final netlists (with a stuck-bit run that must
fail), and the four-state reset check on the netlist. The flow's stages can
be run one by one (`make help`); `make part-slack` and `make top-slack`
report setup and hold of a stage one corner a session. With `-j2` the top's
flow (6 threads) runs from the placed partition's views while the partition
(8 threads) is routed; the sign-off runs then take 8 jobs at the partition
and 12 at the top.

    make handoff           # views for chip integration (doc/integration.rst, section 2), from the recorded runs
    make proofs            # proofs that the mutant survivors are unobservable
    make model             # the Murphi models

None of these is part of CI.

## 4 RTL

The RTL was frozen at commit 10c0392. The changes that followed are given
in the following table. The first four come from reports of the closure
runs (runs/fct_subtable_closure.rst, sections 1 and 9) and leave the
function as it was; the last two change the top's function.

| Commit | Change | Reason |
|---|---|---|
| 088707c | `bist_run` registered on the free clock in the partition (the March engine starts one cycle later); the FIFO's beat and read gate enables taken from registers | clock-gate enables fed from pins: -91.5 ps and -75.6 ps |
| d60e384 | four copies of the record stage's one-hot slot select, one per half word, each on its own gate | bank reads into `reccmp_*`, -70.9 ps at global route |
| 855ff41 | threshold copies load on every wake cycle, without the `cfg_we` select; the injection copy keeps it | `cfg_we` selecting 84 loads, -66.1 ps; the new threshold still applies five cycles after the write (interface specification, section 4.1) |
| 26ca949, b135b73 | the record stage registers the selected code words with their syndromes in RECQ and corrects them in RECCMP; the forwarding select has four copies, each on its own gate; same latency | bank reads through select, syndrome and correction, and the forwarding select's 150 loads: -60.2 ps in run B5's sign-off |
| 679992c | a `BYTE_THRESH_HI` write is held and applied with the next `BYTE_THRESH_LO` write (ECO 1's change, eco/fct_eco1.patch, now in rtl/fct_regs.sv) | the 48-bit byte threshold must change in one cycle (doc/interface.rst, section 4.1) |
| aa74ae7 | MBIST done counts once the controller's start-taken level has crossed to `tck`; the TAP holds the fail bits while done reads 1; the register bridge withholds its acknowledge when the core reset is asserted in the capture cycle | done never read 1 when TCK stopped right after a start; a core reset after a failing run could be captured as a pass; a write just ahead of a core reset was acknowledged and wiped (doc/interface.rst, sections 4.1, 5.1, 6.2, 6.3) |

## 5 Releases

Releases are cited by commit. Each release commit adds the records of its
run of `make -j2 signoff` from a clean checkout and changes nothing that a
flow stage reads.

| Release | Commit | Run | Change |
|---|---|---|---|
| 1.0 | c05abfd | runs/release_1_0.rst | first release; partition signed off, top open on slew at two pins |
| 1.1 | 931c65f | runs/release_1_1.rst, from a654652 | top ECO with a hold round by Vt and long-net buffers; both levels signed off |
| 1.2 | aa282b6 | runs/release_1_2.rst, from dd2507d; runs/clock_power.rst | clock power ahead of the gates: latency-balancing chains from small cells, ungated top branches sized down; top ECO: input buffer at its port, far-net rule for port nets, copy-input hold buffers, clock floor by Vt, Vt rounds after the route; both levels signed off |

Release 1.2 has the following targets of its own, beside the
specification's, whose limits and the own checks' bars (0.15 and 0.40) do
not change. Its figures come from one run of `make -j2 signoff` from a
clean checkout of commit dd2507d (runs/release_1_2.rst): partition run
B14, top run T.

| Target of release 1.2 | Limit | Status |
|---|---|---|
| Hierarchy idle ratio, `make own-power` on the final netlists, 100% of pins annotated | at most 0.08 | met: 0.0711 (1.1581 mW idle of 16.2790 mW) |
| Hierarchy quarter-load ratio, same run | at most 0.37 | met: 0.3643 (5.9306 mW) |
| Full-load standard-cell power at TT | at most 16.89 mW (release 1.1) | met: 16.2790 mW |
| Every specification target and own check, one `make signoff` from a clean checkout | SIGNOFF PASS at both levels, every own check passes | met: SIGNOFF PASS at `fct_subtable` (29 checks) and `fct` (30 checks), 42 own figures passed, none open or failed |
| Setup and hold at each level and in flat timing | no lower than release 1.1's, or each path that lost slack named | partition +2.9 / +2.3 ps (hold lost 0.9 ps on `scan_in[6]` to the scan input of `command_key[56]`, whose cells the ECO's second setup pass took to a faster Vt); top +21.5 / +3.4 ps (SS; +4.0 ps at FF); flat setup +5.5 ps at SS (lost 1.7 ps, a bank read in `u_sub0` into `reccmp_count_syndrome[2]`, typical-only view: estimate), flat hold +3.4 ps at SS and +4.0 ps at FF; runs/release_1_2.rst section 5 |

The recovery, the runs that led to it and the fixes of the top's ECO after
the release tries P and Q are in runs/clock_power.rst.

Release 1.3 is not released yet. Its RTL holds ECO 1's register file
change and three repairs of the top (section 4), and the top is laid out
again from that RTL, with one bump array at 50 um pitch shared by VDD and
VSS in a checkerboard in place of two arrays 25 um apart (run W;
runs/fct_repairs.rst). Run W missed the top's drop share on `VDD`, so the
top was laid out once more with the checkerboard's phase swapped, wider M8
and M9 straps and a denser grid over the FIFO macros (run X;
runs/fct_drop.rst). The partition does not change (run B17). Both levels
give SIGNOFF PASS and every own check passes, on runs made target by target
in one working checkout, not yet by one `make -j2 signoff` from a clean
checkout (section 7).

ECO 1 as a scripted stage on release 1.2's routed top is no longer built.
Its stage, patch and make rules (flow/fct_eco1/, eco/fct_eco1.patch,
eco/fct_eco1.mk, tools/eco/, signoff/fct_eco1.toml) stay in the tree and
run at commit 7d28488, where eco/fct_eco1.mk stood as mk/fct_eco1.mk; their
record is runs/eco1.rst.

## 6 Targets and results

The figures of the repaired top come from runs B17 and X
(runs/fct_drop.rst, runs/fct_repairs.rst): the sign-off of each level and
the own checks on both (build/own), made target by target in one checkout.
Release 1.2's come from its release run (partition B14, top T;
runs/release_1_2.rst). The drop and power of runs B17 and X are taken on
the storm run's eviction phase alone, and release 1.2's over the whole storm run with the table
fill, so the two columns differ there by the window as well. Paths through
the banks and the FIFO macros rest on their typical-only views, and their
power on the kit's views, so those figures are estimates. Releases 1.0 and
1.1 are in runs/release_1_0.rst and runs/release_1_1.rst.

| Target | Limit | Runs B17 and X | Release 1.2 (B14, T) | Source |
|---|---|---|---|---|
| Verdict | SIGNOFF PASS | `fct_subtable` PASS (28 checks); `fct` PASS (30 checks) | both levels: 29 and 30 checks | sign-off of each level |
| Setup slack at 0.943 ns, every mode | at least 0 | partition +2.9 ps at SS; top +15.3 ps on the partition's views | +2.9 ps; +21.5 ps | same |
| Hold slack | at least 0 | partition +2.3 ps at FF; top +3.3 ps at SS and +3.0 ps at FF on the partition's views | +2.3 ps; +3.4 ps at SS, +4.0 ps at FF | same |
| Slew | at most 320 ps | partition 281.0 ps at SS, 275.8 ps at TT, 285.9 ps at FF; top 307.8, 245.6 and 250.3 ps | partition the same; top 309.2, 253.2 and 259.7 ps | same |
| Clock pin slew | at most 60 ps at TT | partition 52.7 ps, top 53.1 ps | 52.7 ps, 54.3 ps | same |
| Port register skew | at most 47.2 ps | partition 30.9 ps, top 40.1 ps at SS, 42.7 ps at TT, 46.9 ps at FF | 27.9 ps, 38.4 ps | same |
| Static drop, storm run (kit's macro views) | partition 0.8%, top 1.6% | partition VDD 0.35%, VSS 0.524%; top VDD 1.054%, VSS 1.3663%, shared 50 um bump array (run W: VDD 1.6246%, missed) | partition 0.348% and 0.524%; top 0.844% and 0.946%, two arrays 25 um apart | same |
| Power, storm run | reported | partition 18.77 mW, top with four copies 106.56 mW, 100% of pins annotated (eviction phase; kit's macro views: estimates) | 13.66 mW, 80.11 mW (whole storm run) | same |
| Grid, LVS; DRC, routing | connected, clean | both levels pass | both pass | same |
| Insertion delay from the corner, skew | at most 595 ps, 100 ps | 525.3 ps with 87.9 ps of skew at SS, 374.3 ps with 79.7 ps at FF, over all 11,678 registers of both levels | 525.1 / 91.6 ps at SS, 374.9 / 92.5 ps at FF | own checks (build/own) |
| Flat setup and hold across the hierarchy | at least 0 | every mode: setup +5.5 ps at SS (a bank read in `u_sub0` into `reccmp_count_syndrome[2]`, typical-only view: estimate), hold +3.3 ps at SS and +3.0 ps at FF; every net annotated | setup +5.5 ps at SS, hold +3.4 ps at SS and +4.0 ps at FF | same |
| Drop at 1.25 times the eviction storm's load (own check) | at most 3% a rail | VDD 1.268% (top 0.831% plus partition 0.437%), VSS 1.823% (1.166% plus 0.658%), requirement's macro charges, gate-level activity of the eviction phase, shared 50 um bump array; maps runs/fct_ir_map.png, runs/fct_subtable_ir_map.png | VDD 0.924%, VSS 1.309% (whole storm run, two arrays) | same |
| Idle and quarter-load cell power | at most 15% and 40% of full | hierarchy 7.35% and 36.62% (1.1937, 5.9492 and 16.2446 mW at TT), partition alone 1.95% and 34.61% (0.0918, 1.6281 and 4.7034 mW), 100% of pins annotated from the bench run on the final netlists | hierarchy 7.11% and 36.43% | same |
| SLVT share of instances | at most 28% | partition 11.81%, top 5.44%, hierarchy 10.55% of 82,350 | partition 11.81%, top 7.47%, hierarchy 10.97% | same |
| Partition utilization | 54% | 53.78% of 28,071.3 um2 | 53.78% | same |
| Synthesized cells | at most 44,000 and 30,000 | partition 12,996, top 11,229 | 12,996, 11,044 | sign-off of each level |
| Placed instances, whole hierarchy | about 103,000 (estimate) | 106,203: 4 x 20,825 (16,512 cells, 4,304 taps, 9 macros) and the top's 22,903 (16,302 cells, 6,593 taps, 8 macros), fill left out | 105,827 | routed databases |
| SRAMs | 40 | 40 (36 banks in four copies, 4 FIFO macros) | 40 | same |
| MBIST through the TAP, final netlists | passes; a stuck bit fails and names its memory | passes (done after 3,450 cycles, no fail bit); with bit 37 of u_sub1 memory 3 stuck at 1 it reports that memory alone | the same | own checks |
| Scan shift through every chain, final netlists | no wrong bit | partition 8 of 8 chains (0 of 4,472 bits wrong), top 40 of 40 (0 of 23,516), every scan flop chained | partition 8 of 8, top 40 of 40 | same |
| Four-state reset check, RTL and final netlist | no unknown output after reset | passes on both (1,799 and 1,774 samples) | passes | same |
| Bench, gate-level simulation | passes | both levels pass every run (partition 14 items and 22, top 17 and 24); 500 descriptors per 1,000 cycles | partition 14 and 22, top 16 and 22 | sign-off of each level |
| Coverage, lines and branches | at least 90% | partition 100% and 99.1%, top 99.2% and 93.6% | the same | same |
| Mutants caught, all and control | at least 85% and 70% | partition 30 of 30 and 18 of 20; top 29 of 30 and 18 of 20 | the same | same |
| Faults planted in the top's RTL | each caught | 9 of 9 (three repairs undone, six faults of the held byte threshold) | none listed | sign-off of the top |

## 7 Open items

Each miss of a sign-off run stands in `signoff/pending` with its figure and
cause, and each miss of the own checks in `signoff/own_pending`. For runs
B17 and X both lists are empty. What is left:

- Release 1.3 has no release run yet: the figures above come from targets
  run one by one in one checkout (runs/fct_repairs.rst and
  runs/fct_drop.rst, section 1 of each), not from one `make -j2 signoff`
  on a clean checkout.
- The top's port register skew at FF is 46.9 ps against 47.2 ps (run X;
  run W 45.3 ps), 0.3 ps of margin, on the `exp_tdata` registers below the
  FIFO beat gate.
- The hold margin is thin: +3.3 ps at SS and +3.0 ps at FF at the top and
  in flat timing (release 1.2: +3.4 and +4.0 ps), on a scan input of the
  register bridge and on `in_desc[28]` to `hold0_desc[28]`, and +2.3 ps at
  FF in the partition on `scan_in[6]` to a scan input.
- The top's drop (VDD 1.054%, VSS 1.3663% against 1.6%) now peaks among
  the cells just south of the FIFO macros. The grid that gave it was chosen
  from scratch drop solves on run W's placed top, which read 12 to 16%
  below sign-off on run X (runs/fct_drop.rst, section 2).
- Flat setup is +5.5 ps at SS on a bank read inside `u_sub0`, on the
  bank's typical-only view with its derate (an estimate).
- The kit's bank view charges 1.44 times, and the FIFO view 2.44 times,
  the requirement's macro power on the eviction phase of the storm run;
  the own drop check charges the macros by the requirement's rule.
- Mutant survivors: top 17, 93, 104 and partition 101, 107 (numbers of
  runs W and B17; run X's sign-off names the same top survivors' changes).
  `make proofs` (runs/mutant_proofs.rst) proves each unobservable at the
  ports on the repaired RTL; sign-off does not read the proofs.
- The bench places a register access's access cycle at three `clk` edges
  after the first `mgmt_clk` edge that samples `reg_req`, as the interface
  specification, section 2.4, gives it. The core reset after a failing
  MBIST run is tested at one `tck` phase in two variants, and the stopped
  `tck` at one stop length, with the run ended before `tck` runs again.
  The core reset term of the controller's start-taken level cannot be
  observed at the ports.
- The own drop check bounds the bump pitch from the feed points, which
  give a bump's position only to within its pad: a pitch down to about
  40 um along a row would pass, and a bump's net is not checked against
  the checkerboard. The eviction window's edges are the bench's figures in
  whole ns.
- tests/test_scan_shift.py skips its placed-netlist case where no placed
  netlist has been written, as in CI.
- The ECO scripts' shared hold and setup searches (flow/eco.tcl) read the
  first 1,000 endpoints of each group; the top's copy-input hold search
  reads them all.
- `signoff/fct_eco1.toml` and its locked limits stay in the tree for
  ECO 1's stage at commit 7d28488 and are no longer run.
- No test pattern set has been generated for the scan chains.

The run records are in runs/ (runs/README.rst lists them), the review
findings in doc/design_review.rst.
