# ============================================================================
# ir.tcl
# Static drop of each rail at given instance power
# ============================================================================

# One Liberty sets the command units. Every instance that draws current
# gets its power below, so no Liberty figure reaches the solver.
read_liberty $::env(IR_UNITS_LIB)
read_db $::env(IR_ODB)

# ---- layer resistance
# The platform's RC settings cover M1 to M7 and V1 to V8. M8 and M9 have
# none in the kit, and the solver stops without them.
source $::env(IR_PLATFORM_RC)
foreach {layer resistance} $::env(IR_LAYER_RC) {
  set_layer_rc -layer $layer -resistance $resistance
}
set block [ord::get_db_block]

# ---- outline
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
puts [format "IR-DIE %.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] \
  [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# ---- instance power
# The table holds watts for each instance, already scaled. Its names are
# those of the power reports, with the escapes of the database taken out,
# so each instance is found by that form of its name.
set by_name [dict create]
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  if {[dict exists $by_name $plain]} {
    puts "IR-FAIL instances [$inst getName] and [dict get $by_name $plain] share the name $plain"
    exit 1
  }
  dict set by_name $plain [$inst getName]
}

set powered 0
set total 0.0
set stream [open $::env(IR_POWER)]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] name watts
  if {![dict exists $by_name $name]} {
    puts "IR-FAIL instance $name of the power table is not in the database"
    exit 1
  }
  set_pdnsim_inst_power -inst [dict get $by_name $name] -power $watts
  incr powered
  set total [expr {$total + $watts}]
}
close $stream
puts [format "IR-POWER %d instances %.6f mW" $powered [expr {$total * 1e3}]]

# ---- rails
set volts $::env(IR_VOLTS)
set out_dir $::env(IR_OUT)
foreach net_name $::env(IR_NETS) {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "IR-FAIL no net $net_name"
    exit 1
  }
  set level [expr {[$net getSigType] eq "GROUND" ? 0.0 : $volts}]
  set_pdnsim_net_voltage -net $net_name -voltage $level
}

# A rail that cannot be solved is reported, and the other is still solved.
set failed 0
foreach net_name $::env(IR_NETS) {
  set options [list -net $net_name -voltage_file $out_dir/$net_name.voltage.csv]
  set sources $out_dir/$net_name.vsrc
  if {[file exists $sources]} {
    lappend options -vsrc $sources
  }
  if {[catch {analyze_power_grid {*}$options} message]} {
    puts "IR-FAIL $net_name $message"
    file delete -force $out_dir/$net_name.voltage.csv
    incr failed
  }
}
if {$failed} { exit 1 }
puts "IR-DONE"
