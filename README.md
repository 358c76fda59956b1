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
the storm load, macro power, scan shift through every chain and MBIST
through the TAP on the final netlists (with a stuck-bit run that must
fail), and the four-state reset check on the netlist. The flow's stages can
be run one by one (`make help`); `make part-slack` and `make top-slack`
report setup and hold of a stage one corner a session. With `-j2` the
top's flow (6 threads) runs from the placed partition's views while the
partition (8 threads) is routed; the sign-off runs then take 8 jobs each.

    make handoff           # views for chip integration (doc/integration.rst, section 2), from the recorded runs
    make proofs            # proofs that the mutant survivors are unobservable
    make model             # the Murphi models
    make signoff-own-eco1  # own checks on the partition under the top after ECO 1 (doc/checks.rst, section 6.3)

None of these is part of CI.

## 4 RTL

The RTL was frozen at commit 10c0392. Four changes followed, each from a
report of the closure runs (runs/fct_subtable_closure.rst, sections 1 and
9):

| Commit | Change | Reason |
|---|---|---|
| 088707c | `bist_run` registered on the free clock in the partition (the March engine starts one cycle later); the FIFO's beat and read gate enables taken from registers | clock-gate enables fed from pins: -91.5 ps and -75.6 ps |
| d60e384 | four copies of the record stage's one-hot slot select, one per half word, each on its own gate | bank reads into `reccmp_*`, -70.9 ps at global route |
| 855ff41 | threshold copies load on every wake cycle, without the `cfg_we` select; the injection copy keeps it | `cfg_we` selecting 84 loads, -66.1 ps; the new threshold still applies five cycles after the write (interface specification, section 4.1) |
| 26ca949, b135b73 | the record stage registers the selected code words with their syndromes in RECQ and corrects them in RECCMP; the forwarding select has four copies, each on its own gate; same latency | bank reads through select, syndrome and correction, and the forwarding select's 150 loads: -60.2 ps in run B5's sign-off |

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

Release 1.3 is under way and not released. It adds ECO 1 to the top: a
`BYTE_THRESH_HI` write is held and applied with the next `BYTE_THRESH_LO`
write (doc/interface.rst, section 4.1). Release 1.2's RTL, constraints and
flow stay as they are, and `make signoff` rebuilds both of its levels, then
runs the ECO as a scripted stage on the routed top (mk/fct_eco1.mk,
flow/fct_eco1/, tools/eco/), with the RTL and bench changes as the patch
eco/fct_eco1.patch, which `make eco1-src` lays over a copy. The ECO has its
own sign-off configuration, signoff/fct_eco1.toml, with the top's locked
limits, a `[frozen]` table against release 1.2's final top and the goals
`cells_moved` at most 0 and `nets_rerouted` at most 154. Where it stands is
in runs/eco1.rst and section 7: the stage runs, its sign-off does not pass
yet.

## 6 Targets and results

The figures of release 1.2 come from its release run (partition B14, top
T; runs/release_1_2.rst): the sign-off of each level and the own checks on
both (build/own). Release 1.1's come from one run of `make -j2 signoff` from
a clean checkout of commit a654652 (partition B7, top N;
runs/release_1_1.rst), which commit 931c65f records. Paths through the
banks and the FIFO macros rest on their typical-only views, and their power
on the kit's views, so those figures are estimates. Release 1.0 (commit
c05abfd, top run M) left the top open on slew at two pins
(runs/release_1_0.rst).

| Target | Limit | Release 1.2 (B14, T) | Release 1.1 (B7, N) | Source |
|---|---|---|---|---|
| Verdict | SIGNOFF PASS | both levels: `fct_subtable` 29 checks, `fct` 30 | both levels: 29 and 30 checks | sign-off of each level |
| Setup slack at 0.943 ns, every mode | at least 0 | partition +2.9 ps at SS; top +21.5 ps on the partition's views | +2.8 ps; +9.9 ps | same |
| Hold slack | at least 0 | partition +2.3 ps at FF; top +3.4 ps at SS and +4.0 ps at FF on the partition's views | +3.2 ps; +3.0 ps at FF | same |
| Slew | at most 320 ps | both levels pass: partition 281.0 ps at SS, 275.8 ps at TT, 285.9 ps at FF; top 309.2, 253.2 and 259.7 ps | partition 305.3 ps at SS and 316.7 ps at FF; top 292.7, 269.8 and 257.7 ps | same |
| Clock pin slew | at most 60 ps at TT | partition 52.7 ps, top 54.3 ps | 52.6 ps, 47.4 ps | same |
| Port register skew | at most 47.2 ps | partition 27.9 ps, top 38.4 ps at SS | 26.2 ps, 30.6 ps | same |
| Static drop, storm run (kit's macro views) | partition 0.8%, top 1.6% | partition VDD 0.348%, VSS 0.524%; top VDD 0.844%, VSS 0.946% | partition 0.324% and 0.488%; top 0.844% and 0.946% | same |
| Power, storm run | reported | partition 13.66 mW, top with four copies 80.11 mW, 100% of pins annotated (kit's macro views: estimates) | 13.73 mW, 80.68 mW | same |
| Grid, LVS; DRC, routing | connected, clean | both levels pass | both pass | same |
| Insertion delay from the corner, skew | at most 595 ps, 100 ps | 525.1 ps with 91.6 ps of skew at SS, 374.9 ps with 92.5 ps at FF, over all 11,661 registers of both levels | 533.6 / 90.9 ps at SS, 362.6 / 67.3 ps at FF | own checks (build/own) |
| Flat setup and hold across the hierarchy | at least 0 | every mode: setup +5.5 ps at SS, hold +3.4 ps at SS and +4.0 ps at FF; every net annotated | +7.2 ps; +2.6 ps at SS, +3.0 ps at FF | same |
| Drop at 1.25 times the storm load (own check) | at most 3% a rail | VDD 0.924% (top 0.488% plus partition 0.436%), VSS 1.309% (0.651% plus 0.657%), requirement's macro charges, gate-level storm activity, both rails solved; maps runs/fct_ir_map.png, runs/fct_subtable_ir_map.png | VDD 0.984%, VSS 1.265% | same |
| Idle and quarter-load cell power | at most 15% and 40% of full | hierarchy 7.11% and 36.43% (1.1581, 5.9306 and 16.2790 mW at TT), partition alone 1.95% and 34.61% (0.0918, 1.6281 and 4.7034 mW), 100% of pins annotated from the bench run on the final netlists | 10.88% and 39.03% (1.8386, 6.5925, 16.8926 mW); partition 3.91% and 35.93% | same |
| SLVT share of instances | at most 28% | partition 11.81%, top 7.47%, hierarchy 10.97% of 81,974 | 11.93%, 7.32%, 11.02% of 81,137 | same |
| Partition utilization | 54% | 53.78% of 28,071.3 um2 | 53.72% | same |
| Synthesized cells | at most 44,000 and 30,000 | partition 12,996, top 11,044 | the same | sign-off of each level |
| Placed instances, whole hierarchy | about 103,000 (estimate) | 105,827: 4 x 20,825 (16,512 cells, 4,304 taps, 9 macros) and the top's 22,527 (15,926 cells, 6,593 taps, 8 macros), fill left out | 104,990 | routed databases |
| SRAMs | 40 | 40 (36 banks in four copies, 4 FIFO macros) | 40 | same |
| Macro enables | none while idle; per descriptor the four fingerprint banks and the two record banks of the matched or target slot | holds on the RTL and on the final netlists (runs/fct_memory_enables.rst, section 4; the bench checks it in every run) | holds | sign-off's gatesim of each level |
| MBIST through the TAP, final netlists | passes; a stuck bit fails and names its memory | passes (done after 3,450 cycles, no fail bit); with bit 37 of u_sub1 memory 3 stuck at 1 it reports that memory alone | the same | own checks |
| Scan shift through every chain, final netlists | no wrong bit | partition 8 of 8 chains (0 of 4,472 bits wrong), top 40 of 40 (0 of 23,482), every scan flop chained | the same | same |
| Four-state reset check, RTL and final netlist | no unknown output after reset | passes on both (1,799 and 1,774 samples) | the same | same |
| Bench, gate-level simulation | passes | both levels pass every run (partition 14 items and 22, top 16 and 22); 500 descriptors per 1,000 cycles | the same | sign-off of each level |
| Coverage, lines and branches | at least 90% | partition 100% and 99.1%, top 99.2% and 93.6% | the same | same |
| Mutants caught, all and control | at least 85% and 70% | partition 30 of 30 and 18 of 20; top 29 of 30 and 18 of 20 | the same | same |

## 7 Open items

Each miss of a release run's sign-off would stand in `signoff/pending`
with its figure and cause, and each miss of the own checks in
`signoff/own_pending`; for release 1.2 both are empty. What is left:

- The hold margin is thin: +2.3 ps at FF in the partition on `scan_in[6]`
  to a scan input, +3.4 ps at SS and +4.0 ps at FF at the top and in flat
  timing, on the paths that the ECO's hold rounds take to their 3 ps
  target.
- Flat setup is +5.5 ps at SS on a bank read inside `u_sub0`, on the
  bank's typical-only view with its derate (an estimate).
- The kit's bank view charges 1.45 times, and the FIFO view 2.46 times,
  the requirement's macro power on the storm run (R7); the own drop check
  charges the macros by the requirement's rule.
- Mutant survivors: top 17, 93, 104 and partition 101, 107 (numbers of
  the release run's sign-off). Each is proved unobservable at the ports by
  `make proofs` (runs/mutant_proofs.rst), which sign-off does not read; the
  clock-gate idle probe catches the open-gate ones outside the sign-off
  bench. Release 1.2 changed no RTL, so neither was run again for it.
- The partition's timing views give one clock-to-output arc for early and
  late paths; flat timing, which the own checks run on both netlists, is
  the judge of hold across the hierarchy.
- The split of the scan-enable nets at the top put a BUFx4f on a net of 5
  loads over 154 um, which sign-off does not time in the functional mode.
- The ECO scripts' shared hold and setup searches (flow/eco.tcl) read the
  first 1,000 endpoints of each group; the top's copy-input hold search
  reads them all.
- No test pattern set has been generated for the scan chains.

Release 1.3 (ECO 1) stands as follows; runs/eco1.rst has the figures.
It is not released.

- Done: the patch and the patched bench (12 runs pass on the patched RTL,
  run `thresh` fails on release 1.2's; mutants 29 of 30 and 18 of 20, none
  drawn in the new lines; the six faults in signoff/fct_eco1.toml each
  fail the bench: `signoff run signoff/fct_eco1.toml --only
  lock,design,bench,coverage,mutants,faults`, 6 checks passed), the
  specification's change with its review (doc/design_review.rst,
  section 3), the ECO's synthesis, patch finder, stage script, sign-off
  configuration, own checks' set-up for the hierarchy after the ECO
  (`make signoff-own-eco1`) and hand-off from the ECO's top. CI runs
  `lock`, `design` and `bench` of `fct_eco1`.
- Release 1.2 was rebuilt twice on new machines, the second time in a
  clean clone of commit 7114870 (partition run B16, top run V). Both
  rebuilds gave the same final databases, byte for byte (the GDS files
  differ by the dates in their headers). Run B16's sign-off passed 29
  checks and run V's 30, with release 1.2's figures (top +21.5 ps setup,
  +3.4 ps hold at SS and +4.0 ps at FF, 80.11 mW), and runs/signoff.csv's
  top rows now hold run V's figures in place of release 1.1's. The
  release record of 1.2 gives no checksums, so equality with its own
  databases is not shown.
- The ECO stage's fifth run (commit 7833827, `make eco1-final` in that
  clone) placed 65 cells and 6 hold buffers without moving a start cell,
  routed 139 nets among the kept wires with no violation left, and passed
  the second-seed comparison (5,022 points, none differing). The four runs
  before it and their causes are in runs/eco1.rst, section 5.
- Open: the sign-off of `fct_eco1` on that run
  (`make signoff-run-eco1 SIGNOFF_TOP_CORES=14`) failed three checks.
  `electrical`: 43 pins over the 320 ps slew limit at SS, up to 379.4 ps,
  all on one existing net that the copied cones load with 32 new pins
  (the stage has no slew round yet). `equiv`: 29 of 2,903 registers
  undecided, all in the hashes (`u_ingress.lk_bucket`, `lk_fp`), whose
  cones the resynthesized netlist builds differently from release 1.2's
  layout. `frozen`: `FILLER*` in `except` matched no change; it is taken
  out of signoff/fct_eco1.toml, not yet run again. The own checks on the
  hierarchy after the ECO and the release run of 1.3 have not been made.

The run records are in runs/ (runs/README.rst lists them), the review
findings in doc/design_review.rst.
