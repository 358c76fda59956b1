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
input_ns  = [0.02, 5.0]
driver    = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 5.0]
load_ff   = 5

# The minimum input delays are the top's launch, which the top registers.
# At 20 ps on every input, the hold buffers of run B5 took the cmd_key
# inputs 25 ps past their share at SS. Flat timing of run J with run B5 at
# FF gave 33 ps or more of hold slack above the partition's own through
# every cmd_ and cfg_ port, 12.8 ps through lk_bucket and 40.9 ps through
# scan_in above its 0 ps. So cmd_ and cfg_ take 40 ps, and lk_, rst_n and
# scan_in 20 ps. The named entries above keep 0 ps for the test inputs.
[[timing.port]]
name      = "cmd_*"
input_ns  = [0.04, 0.743]
driver    = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name      = "cfg_*"
input_ns  = [0.04, 0.743]
driver    = "BUFx4_ASAP7_75t_L"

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
# Its window leaves out the table fill that comes first. The grid is fed
# over the partition's M6 supply pins.
[power]
workload = "test=storm"
from_ns  = "storm_evict_start_ns"
to_ns    = "storm_evict_end_ns"
