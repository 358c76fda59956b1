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
from   = ["u_bridge.ack_core", "u_bridge.request", "u_mbist.mbist_done", "u_mbist.mbist_taken", "u_tap.mbist_start"]
reason = "two-flop synchronizers on the register bridge's request and acknowledge and on the MBIST start, done and start-taken levels"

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
reason = "set at the clk edge that sets done and cleared only with done; the test access port loads them into its own register only while its synchronized done reads 0, a tck cycle after they settle, and holds them while it reads 1"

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
# Faults of the top's RTL
# ----------------------------------------------------------------------------
# Each script damages one line or condition of rtl/ in the copy.
[[fault]]
name  = "tap_done_seen_low"
build = "sh tests/faults/tap_done_seen_low.sh"
fails = "bench:run/test=mbist"

[[fault]]
name  = "tap_fail_bits_live"
build = "sh tests/faults/tap_fail_bits_live.sh"
fails = "bench:run/test=mbist"

[[fault]]
name  = "bridge_ack_in_reset"
build = "sh tests/faults/bridge_ack_in_reset.sh"
fails = "bench:run/test=regs"

[[fault]]
name  = "regs_high_half_at_once"
build = "sh tests/faults/regs_high_half_at_once.sh"
fails = "bench:run/test=thresh"

[[fault]]
name  = "regs_held_half_kept_in_reset"
build = "sh tests/faults/regs_held_half_kept_in_reset.sh"
fails = "bench:run/test=thresh"

[[fault]]
name  = "regs_high_read_applied"
build = "sh tests/faults/regs_high_read_applied.sh"
fails = "bench:run/test=thresh"

[[fault]]
name  = "regs_high_write_wakes"
build = "sh tests/faults/regs_high_write_wakes.sh"
fails = "bench:run/test=thresh"

[[fault]]
name  = "regs_low_write_drops_held"
build = "sh tests/faults/regs_low_write_drops_held.sh"
fails = "bench:run/test=thresh"

[[fault]]
name  = "regs_held_half_cleared"
build = "sh tests/faults/regs_held_half_cleared.sh"
fails = "bench:run/test=thresh"
