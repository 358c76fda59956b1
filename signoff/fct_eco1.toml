# ============================================================================
# fct_eco1.toml
# Sign-off configuration of the top after functional ECO 1
# ============================================================================
# ECO 1 holds a BYTE_THRESH_HI write and applies it with the next
# BYTE_THRESH_LO write (interface specification, section 4.1). Release 1.2's
# top is rebuilt as it was (signoff/fct.toml); the ECO is a scripted stage on
# its routed database (flow/fct_eco1/), and every check here takes the ECO's
# final netlist and layout. files.synth is the patched RTL synthesized in the
# top's ORFS setup, so that equiv proves the ECO netlist against the changed
# RTL, and the design's sources are the patched copy (make eco1-src).

include  = ["signoff/fct_eco1.limits.toml", "signoff/fct.power.toml"]
design   = "designs/fct_eco1.json"
patience = 4

# The partition's views: those of the routed partition, or "abstract" for
# the placed one's, which CI builds (-D views=abstract).
[vars]
views = "abstract_routed"

[files]
synth = "build/fct_eco1/results/1_2_yosys.v"
odb   = "build/fct_eco1/results/6_final.odb"
gds   = "build/fct_eco1/results/6_final.gds"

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
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address of 32-bit registers, so its two low bits select nothing"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.ack_core", "u_bridge.request", "u_mbist.mbist_done", "u_tap.mbist_start"]
reason = "two-flop synchronizers on the register bridge's request and acknowledge and on the MBIST start and done levels"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.u_sync.sync_meta"]
reason = "core reset, asserted and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["mgmt_rst_n"]
to     = ["u_mgmt_reset.u_sync.sync_meta"]
reason = "management reset, asserted and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["trst_n"]
to     = ["u_test_reset.u_sync.sync_meta"]
reason = "test reset, asserted and released through its two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.hold_we", "u_bridge.hold_addr", "u_bridge.hold_wdata"]
reason = "held on the management side from the request until the acknowledge; the core side loads them on its gate, opened by the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.rdata_core"]
reason = "held on the core side until the request falls; the management side takes it after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.mbist_fail"]
reason = "set with done; the test access port of this layout passes them only while its synchronized done is high, so a core reset, which clears them two tck edges before that done falls, can be captured as done with no fail bits"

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

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# The start is release 1.2's final top as make rebuilds it. The netlist and
# the logic change by design, so they are not kept. The new registers are
# added sinks of the clock tree, and fill cells give way to the new cells
# around their anchors; filler_placement fills the gaps again.
[frozen]
start  = "build/fct/results/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.byte_thresh_hi_held*"]
reason = "ports, pins, outline and every start cell's place are those of release 1.2; the 16 byte_thresh_hi_held flops are new sinks of the configuration clock (fill under the new cells is removed, which the placement item does not count: FILLER* in except matched no change on the stage's fifth run)"

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------
[[goal]]
figure = "cells_moved"
max    = 0

# The change's own nets: 137 nets gain or lose a pin when the patch and the
# scan stitching were tried on release 1.2's routed top (136 after its tree
# stage), and each hold buffer adds its own net; the tree-stage trial of the
# hold round took 17. Only those nets are routed again.
[[goal]]
figure = "nets_rerouted"
max    = 154

# ----------------------------------------------------------------------------
# Faults of the held byte threshold
# ----------------------------------------------------------------------------
# Each script damages one new line of the patched register file in the
# copy that make eco1-src lays out.
[[fault]]
name  = "eco1_high_half_at_once"
build = "make --no-print-directory eco1-src && sh tests/faults/eco1_high_half_at_once.sh"
fails = "bench"

[[fault]]
name  = "eco1_held_half_kept_in_reset"
build = "make --no-print-directory eco1-src && sh tests/faults/eco1_held_half_kept_in_reset.sh"
fails = "bench"

[[fault]]
name  = "eco1_high_read_applied"
build = "make --no-print-directory eco1-src && sh tests/faults/eco1_high_read_applied.sh"
fails = "bench"

[[fault]]
name  = "eco1_high_write_wakes"
build = "make --no-print-directory eco1-src && sh tests/faults/eco1_high_write_wakes.sh"
fails = "bench"

[[fault]]
name  = "eco1_low_write_drops_held"
build = "make --no-print-directory eco1-src && sh tests/faults/eco1_low_write_drops_held.sh"
fails = "bench"

[[fault]]
name  = "eco1_held_half_cleared"
build = "make --no-print-directory eco1-src && sh tests/faults/eco1_held_half_cleared.sh"
fails = "bench"
