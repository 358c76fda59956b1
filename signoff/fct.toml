# ============================================================================
# fct.toml
# Sign-off configuration of the top level
# ============================================================================

include  = "signoff/fct.limits.toml"
design   = "designs/fct.json"
patience = 4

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
lef  = "build/fct_subtable/abstract/fct_subtable.lef"
gds  = "build/fct_subtable/results/6_final.gds"
lib  = { slow = "build/fct_subtable/abstract/fct_subtable_slow.lib", typical = "build/fct_subtable/abstract/fct_subtable_typical.lib", fast = "build/fct_subtable/abstract/fct_subtable_fast.lib" }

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
