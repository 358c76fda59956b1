# ============================================================================
# tree_power.tcl
# Clock power ahead of the gates on a placed tree
# ============================================================================

foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -signal -layer M3
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Data held still, so that only the clock toggles.
set_power_activity -global -activity 0.0 -duty 0.5

# ---- walk from the clock port
# Buffers are followed. A gate or a register ends the walk and counts, since
# its clock pin toggles whatever the enable.
set corner [sta::cmd_scene]
set rows {}
set port_net [[[ord::get_db_block] findBTerm $::env(POWER_CLOCK)] getNet]
set frontier [list [get_nets [$port_net getName]]]
set seen [dict create]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set master [get_property $inst ref_name]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set kind buffer
      lappend frontier {*}[get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
    } elseif {[string match ICG* $master]} {
      set kind gate
    } elseif {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      continue
    } else {
      set kind register
    }
    lassign [sta::instance_power $inst $corner] internal switching leakage total
    lappend rows [list $kind $master $name $internal $switching $leakage]
  }
}

# ---- report
set out [open $::env(POWER_OUT) w]
foreach row $rows {
  lassign $row kind master name internal switching leakage
  puts $out [format "%s\t%s\t%s\t%.4e\t%.4e\t%.4e" $kind $master $name $internal $switching $leakage]
}
close $out
puts "tree_power: [llength $rows] cells on the clock ahead of the gates written to $::env(POWER_OUT)"
