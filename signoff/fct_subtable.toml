# ============================================================================
# fct_subtable.toml
# Sign-off configuration of the partition
# ============================================================================

include = "signoff/fct_subtable.limits.toml"
design  = "designs/fct_subtable.json"
patience = 3

[files]
synth = "build/fct_subtable/results/1_2_yosys.v"
odb   = "build/fct_subtable/results/6_final.odb"
gds   = "build/fct_subtable/results/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fct_subtable_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fct_subtable_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/fct_subtable_mbist.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The partition's share of each boundary cycle, derived from the d-left
# choice cycle in the floorplan specification, section 3.2. Every port is
# driven and loaded by one of the top's repeaters.
[[timing.port]]
name      = "clk"
driver    = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name      = "scan_en"
input_ns  = [0.0, 0.0]
driver    = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name      = "bist_run"
input_ns  = [0.0, 0.443]
driver    = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name      = "bist_*"
output_ns = [0.0, 0.300]
load_ff   = 5

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 5.0]
load_ff   = 5

# The minimum input delay of 20 ps is the top's launch at the lk_, cmd_, cfg_
# and rst_n pins, which the top registers: flat timing of the first routed
# hierarchy at FF gave 23.6 ps more hold slack through cfg_inject_kind than
# the partition alone at 0 ps, and 33 ps or more through the others. The
# named entries below keep 0 ps for the other inputs.
[[timing.port]]
name      = "*"
input_ns  = [0.02, 0.743]
output_ns = [0.0, 0.743]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL declares the ports with outputs tied low"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The eviction storm, in which u_sub0 takes every eviction, sets the drop.
# The grid is fed over the partition's M6 supply pins.
[power]
workload = "test=storm"
