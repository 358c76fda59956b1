<!-- ======================================================================= -->
<!-- fct_subtable_place.md                                                   -->
<!-- Placement record of the partition fct_subtable                          -->
<!-- ======================================================================= -->

# fct_subtable placement at SS

The partition is synthesized at the slow corner, floorplanned at 210.06 x
140.04 um with the nine `fakeram_256x128` in the bank row, and placed with
ideal clocks. Every DFFHQNx1 is replaced by its SDFHx1 twin in the floorplan
hook (`fct::scan_replace`), and the 2,208 scan flops are stitched by location
into 8 chains of 276 after the first global placement (`fct::scan_stitch`).
Each chain runs out and back within one sector around the pin window, so both
of its ends lie next to its ports. Setup is judged with the committed
functional constraints (scan and BIST held off), with 5% derates, 10% on the
banks, 28 ps of setup uncertainty and port delays from `at_mean_arrival`.
Timing repair ran against the flow's view of the same file, in which
`scan_en` and `bist_run` are free. All figures come from
`estimate_parasitics -placement`, and every bank is timed from its one
nominal Liberty view, so the macro paths are estimates.

## 1 Runs

Two runs went to `3_place.odb`. Run 1 used the RTL as found. Run 2 differs
only in `fct_record_stage.sv` (section 2). Both ran with `make part-place
NUM_CORES=6`, and run 2 took 14 min 16 s from synthesis to `3_place.odb`.

## 2 Cause and fix

Before repair, 235 of the 246 failing endpoints of run 1 were the RECQ
registers behind the record banks. The slot select `recq_slot` was decoded and
fanned out to some 930 AND gates of the 4:1 word select, which lie along the
whole 210 um bank row. The buffer tree alone took 435 ps, so the select
arrived long after the bank data (240 ps with the derate). From run 1's
`3_5_place_dp`:

    Endpoint: u_record_stage.reccmp_count_data[48]$_DFF_P_
         2    4.7   62.0   79.7   79.7 v u_record_stage.recq_slot[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        40   46.6   40.4   94.7  435.3 v wire6484/Y (BUFx16f_ASAP7_75t_R)
                               1079.1   data arrival time
                               -192.4   slack (VIOLATED)

The select is now registered one-hot (`recq_select`, four flops beside
`recq_slot`), so each bank pair's select starts from its own register. The
cycle behaviour at the ports is unchanged, and the bench passed all 14 runs
after the change. The worst path now starts at the bank. From run 2's
`3_place`, after repair:

    Endpoint: u_record_stage.reccmp_key_data[73]$_DFF_P_
         3   32.6   21.2  239.8  239.8 v g_slot[0].u_key_bank.u_macro/rd_out[19] (fakeram_256x128)
         1   12.3  208.0   96.2  466.1 ^ _11053_/Y (AOI221x1_ASAP7_75t_SL)
                                 -3.3   slack (VIOLATED)

What remains is the wire from the west banks to the logic, about 110 um, and
the SEC-DED decode (310 ps). The RECCMP paths that follow have only 13 to 18
ps after repair, so moving the correction there would not help. The
functional WNS before repair improved from -192.4 to -150.5 ps and the
synthesized netlist lost 1,379 cells. After repair both runs end within a
few ps of zero.

## 3 Results

The figures of both runs are given in the following table, in the functional
mode at SS unless marked as the flow's view.

| Figure                                   | Run 1        | Run 2        |
|------------------------------------------|--------------|--------------|
| Std cells at synthesis                   | 13,396       | 12,017       |
| Flops / buffers / ICGs at synthesis      | 2,204 / 785 / 27 | 2,208 / 719 / 27 |
| Utilization of the synthesized netlist   | 49.8%        | 49.5%        |
| WNS / TNS before repair (3_5_place_dp)   | -192.4 / -37,241 ps | -150.5 / -18,857 ps |
| Same, flow's view                        | -192.4 / -50,653 ps | -197.0 / -41,177 ps |
| WNS / TNS after repair (3_place)         | -1.4 / -4.3 ps | -3.3 / -7.8 ps |
| Same, flow's view                        | -2.3 / -14.1 ps | -3.3 / -7.8 ps |
| Failing endpoints after repair           | 7            | 8            |
| Std cells placed                         | 15,096       | 13,787       |
| Flops / buffers / inverters / ICGs       | 2,204 / 2,486 / 1,588 / 27 | 2,208 / 2,490 / 1,345 / 27 |
| Taps / macros                            | 4,352 / 9    | 4,352 / 9    |
| Placed instances                         | 19,457       | 18,148       |
| Utilization (cells, taps, banks)         | 51.6%        | 51.2%        |
| SLVT share of std cells                  | 17.0%        | 18.3%        |

The ports of the d-left choice cycle and the export record keep 200 ps of
the cycle. Their worst slack in run 2 is given in the following table.

| Ports          | Before repair | After repair | Worst path after repair                   |
|----------------|---------------|--------------|-------------------------------------------|
| `st_hit`, `st_load` | -43.8 ps | +1.9 ps      | `st_load[1]` register to port             |
| `cmd_*`        | +12.0 ps      | +11.0 ps     | `cmd_insert` to the ENA of `u_young_gate` |
| `rec_*`        | +3.1 ps       | +1.1 ps      | `rec_key[50]` register to port            |
| `lk_*`         | +71.5 ps      | +70.2 ps     | `lk_valid` to `lookup_valid`              |

The size estimate for a partition is about 22,000 placed instances. Run 2
places 18,148, which is 3,852 short, with `SLOTS` already at its largest
value of 4. The hold buffers on the bank inputs, estimated at 690 a bank in
the floorplan specification (section 2.2), come after the clock tree and are
not in this count.

The layout is in `fct_subtable_place.png`. The banks stand in the north row
as planned, and the soft blockages keep the channels nearly empty. The logic
gathers in the east half of the band, next to the pin window. In 10 um bins,
cells and taps fill at most 60% (22 of 194 occupied bins above 50%).

## 4 Commands

| Figure                        | Command                                                        |
|-------------------------------|----------------------------------------------------------------|
| Both runs to placement        | `make part-place NUM_CORES=6`                                  |
| WNS, TNS, port slacks, paths  | `make part-timing PART_STAGE=3_5_place_dp NUM_CORES=6`, and `PART_STAGE=3_6_place_repair_timing` |
| Cell counts, utilization, Vt  | `make part-report PART_STAGE=1_synth` and `PART_STAGE=3_place`  |
| Utilization at synthesis      | `floorplan.tcl`, in `logs/2_1_floorplan.log`                   |
| Early sign-off                | `signoff run signoff/fct_subtable.toml --early build/fct_subtable/results/3_place.odb --out build/signoff/part_early` |
| Bench after the RTL change    | `signoff run signoff/fct_subtable.toml --only lock,design,bench -j 3 --out build/signoff/part_bench` |
| CI stage, wall time           | `make part-gp NUM_CORES=6 PART_BUILD=build/fct_subtable_ci`, from an empty folder |
| Picture                       | `make part-image`                                              |

The reports are `timing_STAGE*.rpt` and `size_STAGE.rpt` under
`build/fct_subtable/reports`. Run 1's timing figures came from the same
script (`flow/fct_subtable/timing.tcl`) started through ORFS's `run` target
by hand, before `part-timing` was added.

## 5 Checks

The early sign-off on run 2's `3_place.odb` gave SIGNOFF PARTIAL with lock,
placement (taps), exceptions, constrained and sdc passed (29 of 29 sdc
items). Its first run failed sdc in all three modes, because no
`[[timing.port]]` entry gave the ports' delays, driver and load. The budgets
of the floorplan specification (section 3.2) were then entered in
`signoff/fct_subtable.toml`.

`make part-gp` took 7 min 34 s of wall time at 6 threads from an empty build
folder, and gave the same `3_3_place_gp.odb` as the full run.

## 6 Open items

* The clock tree, hold and routing were not run. Hold was not checked.
* Five inputs (`lk_valid`, `cmd_valid`, `cmd_insert`, `cfg_we`, `bist_run`)
  enable a clock gate directly. With ideal clocks they pass, but after the
  tree the gate's clock pin is reached before the registers' mean arrival,
  which takes that difference out of the 200 ps share.
* Every clock gate is `ICGx1_ASAP7_75t_R`, fixed by the wrapper. The
  300 ps insertion share of the floorplan specification (section 5) needs
  LVT gates.
* Many endpoints end within 20 ps of zero after repair, including every
  `st_` and `rec_` port and the RECQ and RECCMP registers, so the tree's skew
  and the routed parasitics will take the margin.
* The chains were traced in the database (8 of 276, each from `scan_in[n]`
  to `scan_out[n]`), but no shift simulation was run.
