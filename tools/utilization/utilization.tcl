# ============================================================================
# utilization.tcl
# Instance areas by class from a database
# ============================================================================

# Sourced by a session file that sets odb, or lefs and def, and out in ::area.
if {$::area::odb ne ""} {
  read_db $::area::odb
} else {
  foreach lef $::area::lefs { read_lef $lef }
  read_def $::area::def
}

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set table [open $::area::out w]

proc box {rect} {
  set unit $::unit
  format "%.4f\t%.4f\t%.4f\t%.4f" [expr {[$rect xMin] / $unit}] [expr {[$rect yMin] / $unit}] \
    [expr {[$rect xMax] / $unit}] [expr {[$rect yMax] / $unit}]
}
puts $table "design\t[$block getName]"
puts $table "die\t[box [$block getDieArea]]"
puts $table "core\t[box [$block getCoreArea]]"

# ---- instances by class
# Taps count as cells, fill and decap do not.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {[$master getWidth] * double([$master getHeight]) / $unit / $unit}]
  if {[$master isBlock]} {
    set class macro
  } elseif {[string match TAPCELL* $name]} {
    set class tap
  } elseif {[$master isFiller] || [regexp {^(FILLER|DECAP)} $name]} {
    set class fill
  } else {
    set class std
  }
  dict incr count($class) $name
  set area($class,$name) $size
}
foreach class {std tap fill macro} {
  if {![info exists count($class)]} continue
  dict for {name number} $count($class) {
    puts $table "master\t$class\t$name\t$number\t[format %.6f $area($class,$name)]"
  }
}
puts $table end
close $table
