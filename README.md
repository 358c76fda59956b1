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

![Routed top level with its four partitions, run J](runs/fct_final_small.png)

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

    make signoff

Builds both levels first (the partition to GDS through its ECO, its LEF and
one timing view a corner each in a session of its own, then the top through
its ECO to GDS), then runs the full sign-off of both levels and the
project's own checks: flat timing across the hierarchy, insertion delay and
skew, utilization, Vt mix, standard-cell power ratios, drop at 1.25 times
the storm load, macro power, scan shift through every chain and MBIST
through the TAP on the final netlists (with a stuck-bit run that must
fail), and the four-state reset check on the netlist. The flow's stages can
be run one by one (`make help`); `make part-slack` and `make top-slack`
report setup and hold of a stage one corner a session.

    make handoff      # views for chip integration (doc/integration.rst, section 2), from the recorded runs
    make proofs       # proofs that the mutant survivors are unobservable
    make model        # the Murphi models

None of these is part of CI.

## 4 RTL

The RTL was frozen at commit 10c0392. Three changes followed, each from a
report of the closure runs (runs/fct_subtable_closure.rst, section 1):

| Commit | Change | Reason |
|---|---|---|
| 088707c | `bist_run` registered on the free clock in the partition (the March engine starts one cycle later); the FIFO's beat and read gate enables taken from registers | clock-gate enables fed from pins: -91.5 ps and -75.6 ps |
| d60e384 | four copies of the record stage's one-hot slot select, one per half word, each on its own gate | bank reads into `reccmp_*`, -70.9 ps at global route |
| 855ff41 | threshold copies load on every wake cycle, without the `cfg_we` select; the injection copy keeps it | `cfg_we` selecting 84 loads, -66.1 ps; the new threshold still applies five cycles after the write (interface specification, section 4.1) |

## 5 Targets and results

No level is signed off. The layouts on record are the partition's run B5
(flow at commit cd42e42) and the top's run J (flow at commit e00fc5c), both
built from the RTL above, with the partition's timing views written again
at commit afe933f. Their sign-off runs are recorded in runs/signoff.csv
(`signoff run ... --record`): the partition's ends in SIGNOFF OPEN (27
checks pass, slack open), the top's in SIGNOFF FAIL (23
checks pass), because three pending rows of the run before it had nothing
left under them and one miss had no row yet; signoff/pending now lists
each miss of run J. Paths through the banks and the FIFO macros rest on
their typical-only views, and their power on the kit's views, so those
figures are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack at 0.943 ns, every mode | at least 0 | partition -60.2 ps at SS (334 endpoints); top passes (+21.7 ps on the partition's views in run H2, +6.5 ps in run J) | sign-off of B5 and J |
| Hold slack | at least 0 | partition -0.7 ps at FF (one scan input); top +2.4 ps on the partition's views (flat timing: see below) | same |
| Slew | at most 320 ps | partition passes; top 324.9 ps at SS on 2 pins (run H: 427.4 ps on 21) | same |
| Clock pin slew | at most 60 ps at TT | both levels pass (run H: 85.8 ps on 22 pins) | same |
| Port register skew | at most 47.2 ps | partition passes; top 59.3 ps at SS on one register, `u_bridge.core_wdata[20]` | same |
| Static drop, storm run (kit's macro views) | partition 0.8%, top 1.6% | partition passes; top VDD passes, VSS 1.80% (run H: 2.61% and 3.00%) | same |
| Power, storm run | reported | partition 13.888 mW, top with four copies 80.986 mW (kit's macro views: estimates) | same |
| Grid, LVS | connected, clean | both levels pass | same |
| DRC, routing | clean | partition passes (59 of 294 windows drawn); top routing passes, DRC passes (291 of 1,452 windows drawn); run H had one M6 short and one V1.S.2 marker | same |
| Insertion delay from the corner, skew | at most 595 ps, 100 ps | 563.7 ps at SS with 120.7 ps of skew (fails: the bridge's write data registers), 388.5 ps with 94.7 ps at FF, over all 11,601 registers of both levels | `make signoff-own` (build/own) on B5 and J |
| Flat setup and hold across the hierarchy | at least 0 | setup -60.2 ps at SS over 1,052 endpoints, the copies' own misses; hold -5.2 ps at FF over 20 endpoints, the copies' `rec_key` outputs into the merge, which the partition's views read about 25 ps optimistic; every net annotated | same |
| Drop at 1.25 times the storm load (own check) | at most 3% a rail | VDD 1.377% (top 0.885% plus partition 0.492%), VSS 1.564% (1.042% plus 0.522%), with the requirement's macro charges and gate-level storm activity, both rails solved (passes; run H: 2.334% and 2.424%); maps runs/fct_ir_map.png, runs/fct_subtable_ir_map.png | same |
| Idle and quarter-load cell power | at most 15% and 40% of full | hierarchy 11.2% and 38.9% (1.900, 6.581 and 16.932 mW at TT), partition alone 4.3% and 35.6%, 100% of pins annotated from the bench run on the final netlists (passes; runs/fct_power.rst) | same |
| SLVT share of instances | at most 28% | partition 18.39%, top 7.82%, hierarchy 16.49% of 82,625 (passes) | same |
| Partition utilization | 54% | 53.97% of 28,071.3 um2 (passes) | same |
| Synthesized cells | at most 44,000 and 30,000 | partition 12,685 (11,906 counted by the size check), top 11,044 | sign-off of B5 and J |
| Placed instances, whole hierarchy | about 103,000 (estimate) | 106,478: 4 x 21,244 (16,931 cells, 4,304 taps, 9 macros) and the top's 21,502 (14,901 cells, 6,593 taps, 8 macros), fill left out | routed databases of B5 and J |
| SRAMs | 40 | 40 (36 banks in four copies, 4 FIFO macros) | routed databases |
| Macro enables | none while idle; per descriptor the four fingerprint banks and the two record banks of the matched or target slot | holds on the RTL and on the final netlists: 4.000 fingerprint banks and at most 2 record banks per descriptor, no enable in 4,000 idle cycles (runs/fct_memory_enables.rst) | bench, every run |
| MBIST through the TAP, final netlists | passes; a stuck bit fails and names its memory | passes (done after 3,450 cycles, no fail bit); with bit 37 of u_sub1 memory 3 stuck at 1 it reports that memory alone | `make own-mbist-tap`, `make mbist-tap-fault` on B5 and J |
| Scan shift through every chain, final netlists | no wrong bit | partition 8 of 8 chains (0 of 4,442 bits wrong), top 40 of 40 (0 of 23,362), every scan flop chained (passes) | `make own-scan-shift` |
| Four-state reset check, RTL and final netlist | no unknown output after reset | passes on both (1,799 and 1,774 samples) | `make own-xcheck`, `make own-xcheck-netlist` |
| Bench, gate-level simulation | passes | partition 14 of 14 and 22 of 22, top 16 of 16 and 22 of 22; 500 descriptors per 1,000 cycles | sign-off of B5 and J |
| Coverage, lines and branches | at least 90% | passes at both levels | same |
| Mutants caught, all and control | at least 85% and 70% | partition 30 of 30 and 18 of 20 (survivors 102, 108); top 29 of 30 and 18 of 20 (survivors 16, 93, 104) | same |

## 6 Open items

Each miss of the recorded sign-off runs stands in `signoff/pending` with
its figure and cause, and each miss of the own checks in
`signoff/own_pending`. The main ones:

- Partition setup (-60.2 ps): the banks' read data pass the slot select and
  the SEC-DED decode into `reccmp_key_data` and `reccmp_count_data` in one
  cycle, and `reccmp_forward`, clocked down its branch, selects for about
  150 loads in the next. The ECO's Vt swaps took it from -113.5 ps, and a
  move of the forwarding select's clock (run B4) was tried and dropped.
  Closing it needs a pipeline change of the record stage, which moves the
  reference model, the Murphi pipeline model, the forwarding windows and
  the 16-cycle bound with it. Its output (-1.7 ps) and scan-input hold
  (-0.7 ps) misses are small and left to the partition's next ECO.
- Flat hold at the merge (-5.2 ps at FF, 20 endpoints): the partition's
  timing views give one clock-to-output arc for early and late paths
  (OpenROAD's `write_timing_model`), so sign-off and the top's repairs,
  which time the copies through them, read these paths about 25 ps
  optimistic. A hold round on flat timing is needed.
- The bridge's write data registers are clocked late on their gated tree
  (one port register 59.3 ps off the mean, hierarchy skew 120.7 ps at SS):
  the tree stage's clock-pin slew buffers sit on them below three levels
  of buffers. Run H, whose tree differed there, had 87.5 ps.
- Top drop on the storm run: VSS 1.80% against 1.6% at the FIFO macros
  (VDD passes). The grid of run J halved the drop of run H.
- Two pins of the top 4.9 ps and 0.1 ps over the slew limit, left by the
  ECO's route of every net after its slew round.
- The kit's bank view charges 1.45 times, and the FIFO view 2.46 times,
  the requirement's macro power on the storm run (R7); the own drop check
  charges the macros by the requirement's rule.
- Mutant survivors: top 16, 93, 104 and partition 102, 108. Each is proved
  unobservable at the ports by `make proofs` (runs/mutant_proofs.rst), which
  sign-off does not read; the clock-gate idle probe catches 16, 93 and 102
  outside the sign-off bench.
- `make signoff` has not been run from a clean checkout. Run J was built by
  its make targets in a build folder of its own from run H's synthesis and
  floorplan (same sources), its ECO stage started once again with the
  route of every net (runs/fct_closure.rst, sections 9 and 10).

The run records are in runs/ (runs/README.rst lists them), the review
findings in doc/design_review.rst.
