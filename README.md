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

![Routed top level with its four partitions, run L](runs/fct_final_small.png)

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

    make handoff      # views for chip integration (doc/integration.rst, section 2), from the recorded runs
    make proofs       # proofs that the mutant survivors are unobservable
    make model        # the Murphi models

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

## 5 Targets and results

No level is signed off. The layouts on record are the partition's run B6
and the top's run L, both built by their make targets from the RTL above
with the flow at commit 22c5f8d (runs/fct_subtable_closure.rst, section 9;
runs/fct_closure.rst, section 11). Their sign-off runs are recorded in
runs/signoff.csv (`signoff run ... --record`): the partition's ends in
SIGNOFF OPEN (27 checks pass, one slew pin open), the top's in SIGNOFF
OPEN (slew open, and the partition level open). Paths through the banks
and the FIFO macros rest on their typical-only views, and their power on
the kit's views, so those figures are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack at 0.943 ns, every mode | at least 0 | partition +2.8 ps at SS; top +10.1 ps on the partition's views | sign-off of B6 and L |
| Hold slack | at least 0 | partition +3.2 ps at FF; top +2.3 ps at FF on the partition's views | same |
| Slew | at most 320 ps | partition 325.6 ps at SS on one pin; top 373.4 ps at SS on 2 pins (run J: 324.9 ps on 2) | same |
| Clock pin slew | at most 60 ps at TT | both levels pass (top 47.7 ps) | same |
| Port register skew | at most 47.2 ps | both levels pass (top 35.9 ps at SS; run J: 59.3 ps) | same |
| Static drop, storm run (kit's macro views) | partition 0.8%, top 1.6% | both pass: top VDD 0.844%, VSS 0.946% (run J: VSS 1.80%) | same |
| Power, storm run | reported | partition 13.727 mW, top with four copies 80.552 mW (kit's macro views: estimates) | same |
| Grid, LVS | connected, clean | both levels pass | same |
| DRC, routing | clean | both levels pass (partition 59 of 294 windows drawn, top 291 of 1,452) | same |
| Insertion delay from the corner, skew | at most 595 ps, 100 ps | 532.2 ps with 89.3 ps of skew at SS, 362.5 ps with 67.1 ps at FF, over all 11,661 registers of both levels (passes; run J: 120.7 ps of skew at SS) | `make signoff-own` (build/own) on B6 and L |
| Flat setup and hold across the hierarchy | at least 0 | passes in every mode: setup +7.2 ps at SS, hold +0.8 ps at SS and +2.3 ps at FF; every net annotated | same |
| Drop at 1.25 times the storm load (own check) | at most 3% a rail | VDD 0.982% (top 0.575% plus partition 0.407%), VSS 1.266% (0.654% plus 0.612%), with the requirement's macro charges and gate-level storm activity, both rails solved (passes; run J: 1.377% and 1.564%); maps runs/fct_ir_map.png, runs/fct_subtable_ir_map.png | same |
| Idle and quarter-load cell power | at most 15% and 40% of full | hierarchy 10.9% and 39.1% (1.834, 6.570 and 16.816 mW at TT), partition alone 3.9% and 35.9%, 100% of pins annotated from the bench run on the final netlists (passes; runs/fct_power.rst, section 5) | same |
| SLVT share of instances | at most 28% | partition 11.93%, top 7.66%, hierarchy 11.12% of 80,431 (passes) | same |
| Partition utilization | 54% | 53.72% of 28,071.3 um2 (passes) | same |
| Synthesized cells | at most 44,000 and 30,000 | partition 12,996, top 11,044 | sign-off of B6 and L |
| Placed instances, whole hierarchy | about 103,000 (estimate) | 104,284: 4 x 20,603 (16,290 cells, 4,304 taps, 9 macros) and the top's 21,872 (15,271 cells, 6,593 taps, 8 macros), fill left out | routed databases of B6 and L |
| SRAMs | 40 | 40 (36 banks in four copies, 4 FIFO macros) | routed databases |
| Macro enables | none while idle; per descriptor the four fingerprint banks and the two record banks of the matched or target slot | holds on the RTL and on the final netlists (runs/fct_memory_enables.rst, runs B5 and J; the bench checks it in every run) | bench, every run |
| MBIST through the TAP, final netlists | passes; a stuck bit fails and names its memory | passes (done after 3,450 cycles, no fail bit); with bit 37 of u_sub1 memory 3 stuck at 1 it reports that memory alone | `make own-mbist-tap`, `make mbist-tap-fault` on B6 and L |
| Scan shift through every chain, final netlists | no wrong bit | partition 8 of 8 chains (0 of 4,472 bits wrong), top 40 of 40 (0 of 23,482), every scan flop chained (passes) | `make own-scan-shift` |
| Four-state reset check, RTL and final netlist | no unknown output after reset | passes on both (1,799 and 1,774 samples) | `make own-xcheck`, `make own-xcheck-netlist` |
| Bench, gate-level simulation | passes | both levels pass every run (partition 14 items and 22, top 16 and 22); 500 descriptors per 1,000 cycles | sign-off of B6 and L |
| Coverage, lines and branches | at least 90% | passes at both levels | same |
| Mutants caught, all and control | at least 85% and 70% | partition 30 of 30 and 18 of 20 (survivors 101, 107); top 29 of 30 and 18 of 20 (survivors 17, 93, 104) | same |

## 6 Open items

Each miss of the recorded sign-off runs stands in `signoff/pending` with
its figure and cause, and each miss of the own checks in
`signoff/own_pending` (none on runs B6 and L). What is open:

- Partition slew: one pin at 325.6 ps at SS (`_13225_/C`), on a net that
  detailed routing made longer than its global route, driven by an SLVT
  AO22x1 that has no faster Vt. Resizing the driver in the ECO with a
  route of its nets alone was tried and stopped at 435,395 violations;
  the next try is a larger driver with the route of every net, as the
  top's ECO does.
- Top slew: two pins at up to 373.4 ps at SS. The ECO buffered 172 nets
  over 90% of the limit and then routed every net again, which made these
  two longer; one is the driver-side wire of one of its own buffers, put at
  its loads' centre 143 um from the driver.
- The kit's bank view charges 1.45 times, and the FIFO view 2.46 times,
  the requirement's macro power on the storm run (R7); the own drop check
  charges the macros by the requirement's rule.
- Mutant survivors: top 17 (run J's 16), 93, 104 and partition 101, 107
  (run B5's 102, 108). Each is proved unobservable at the ports by `make
  proofs` (runs/mutant_proofs.rst; run again on the new RTL, all cases as
  expected), which sign-off does not read; the clock-gate idle probe
  catches the open-gate ones outside the sign-off bench.
- `make signoff` has not been run from a clean checkout. Runs B6 and L
  were built by their make targets in the working build folder, the top's
  from synthesis while the partition was routed; run L's floorplan and
  tree stages were run three times (L1 and L2 stopped ahead of detailed
  routing) and its ECO stage twice (the first stopped on a port, mended
  at commit 22c5f8d).

The run records are in runs/ (runs/README.rst lists them), the review
findings in doc/design_review.rst.
