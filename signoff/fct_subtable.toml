# ============================================================================
# fct_subtable.toml
# Sign-off configuration of the partition
# ============================================================================

include = "signoff/fct_subtable.limits.toml"
design  = "designs/fct_subtable.json"
patience = 3

[files]
synth = "build/fct_subtable/results/1_synth.v"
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
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL declares the ports with outputs tied low"
