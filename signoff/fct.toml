# ============================================================================
# fct.toml
# Sign-off configuration of the top level
# ============================================================================

include  = ["signoff/fct.limits.toml", "signoff/fct.power.toml"]
design   = "designs/fct.json"
patience = 4

# The partition's views: those of the routed partition, or "abstract" for
# the placed one's, which CI builds (-D views=abstract).
[vars]
views = "abstract_routed"

[files]
synth = "build/fct/results/1_2_yosys.v"
odb   = "build/fct/results/6_final.odb"
gds   = "build/fct/results/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fct_subtable"
lef  = "build/fct_subtable/$views/fct_subtable.lef"
gds  = "build/fct_subtable/results/6_final.gds"
lib  = { slow = "build/fct_subtable/$views/fct_subtable_slow.lib", typical = "build/fct_subtable/$views/fct_subtable_typical.lib", fast = "build/fct_subtable/$views/fct_subtable_fast.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fct_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fct_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/fct_mbist.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL declares the ports with outputs tied low"

# ----------------------------------------------------------------------------
# Ports without a budget in the limits
# ----------------------------------------------------------------------------
[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.471]
output_ns = [0.0, 0.471]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "tms"
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "tdi"
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "tdo"
output_ns = [0.0, 2.5]
load_ff = 5

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "exp_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
