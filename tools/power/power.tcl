# ============================================================================
# power.tcl
# Standard-cell power from the bench's activity
# ============================================================================

# ---- design
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(POWER_ODB)
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
}
foreach sdc $::env(POWER_SDC) { read_sdc $sdc }

set out_dir $::env(POWER_OUT)
set prefix  $::env(POWER_PREFIX)

# ---- activity table
# Names are relative to the bench's dut; the prefix selects one copy of a
# partition and is stripped.
set table [dict create]
set stream [open $::env(POWER_ACTIVITY)]
set header [gets $stream]
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] name activity duty
  if {$prefix ne ""} {
    if {[string first $prefix $name] != 0} continue
    set name [string range $name [string length $prefix] end]
  }
  dict set table $name [list $activity $duty]
}
close $stream
if {[dict size $table] == 0} {
  puts "POWER-FAIL no activity under prefix '$prefix' in $::env(POWER_ACTIVITY)"
  exit 1
}

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

# ---- annotation
# Every pin of an annotated net gets the net's activity, loads included,
# so that the clock pins behind a gate carry the gate's own rate.
set annotated [dict create]
set frontier {}
set how [dict create name 0 register 0 pin 0 port 0 traced 0 capped 0]

proc annotate {net activity duty source} {
  global annotated how frontier
  set key [plain $net]
  if {[dict exists $annotated $key]} { return 0 }
  dict set annotated $key [list $activity $duty]
  lappend frontier [list $net $activity $duty]
  dict incr how $source
  foreach pin [get_pins -quiet -of_objects $net] {
    set_power_activity -pins $pin -activity $activity -duty $duty
  }
  return 1
}

# Input ports, then nets by name. A port's net carries the port's name, and
# a clock port keeps its clock's own activity.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [plain $source] }
}
foreach port [get_ports *] {
  set name [plain $port]
  if {[get_property $port direction] ne "input" || ![dict exists $table $name]} continue
  if {$name in $clock_ports} continue
  lassign [dict get $table $name] activity duty
  set_power_activity -input_ports $port -activity $activity -duty $duty
  dict incr how port
}
foreach net [get_nets *] {
  set name [plain $net]
  if {[dict exists $table $name]} {
    annotate $net {*}[dict get $table $name] name
  }
}

# Registers keep the RTL name with a $_DFF suffix. A scan flop drives QN,
# so its duty is the complement of the register's.
foreach inst [get_cells *] {
  set name [plain $inst]
  set libcell [get_property $inst liberty_cell]
  if {$libcell in {"" NULL}} continue
  set register ""
  regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} continue
    set port [get_property $pin lib_pin_name]
    if {[dict exists $table "$name.$port"]} {
      annotate $net {*}[dict get $table "$name.$port"] pin
    } elseif {$register ne "" && [dict exists $table $register]} {
      lassign [dict get $table $register] activity duty
      if {$port eq "QN"} { set duty [expr {1.0 - $duty}] }
      annotate $net $activity $duty register
    }
  }
}

# Buffers and inverters pass their input's rate on. This carries the rates
# through the clock trees behind each gate and through repair buffers.
while {[llength $frontier]} {
  set current $frontier
  set frontier {}
  foreach item $current {
    lassign $item source_net activity duty
    foreach pin [get_pins -quiet -of_objects $source_net -filter "direction == input"] {
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst in {"" NULL}} continue
      set libcell [get_property $inst liberty_cell]
      if {$libcell in {"" NULL}} continue
      set inverter [$libcell is_inverter]
      if {![$libcell is_buffer] && !$inverter} continue
      foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $output]
        if {$net in {"" NULL}} continue
        set value [expr {$inverter ? 1.0 - $duty : $duty}]
        annotate $net $activity $value traced
      }
    }
  }
}

# ---- cap on propagated rates
# Propagation adds the input rates of each XOR, so hash and compare trees
# reach several transitions a cycle. Without glitches a data net of a
# one-clock design moves at most once a cycle, so such nets are held to
# that, a few rounds deep, because each round lowers the rates behind it.
# Clock nets keep their clock's rate.
set period_s [expr {$::env(POWER_PERIOD_NS) * 1e-9}]
set limit [expr {1.0 / $period_s}]
for {set round 0} {$round < 20} {incr round} {
  set over {}
  foreach net [get_nets *] {
    if {[dict exists $annotated [plain $net]]} continue
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} continue
    lassign [get_property $driver activity] density duty origin
    if {$origin eq "clock"} continue
    if {$density > $limit * 1.0001} { lappend over [list $net $duty] }
  }
  if {![llength $over]} break
  foreach item $over {
    lassign $item net duty
    annotate $net 1.0 $duty capped
  }
  set frontier {}
}
if {$round == 20} {
  puts "POWER-FAIL rates above one a cycle remain after 20 rounds"
  exit 1
}

# ---- coverage of the signal nets
set signal_nets 0
foreach net [get_nets *] {
  if {[llength [get_pins -quiet -of_objects $net]]} { incr signal_nets }
}

# ---- power by instance
# Macros are counted apart: the figure that is judged is the standard cells'.
set scene [sta::cmd_scene]
set table_out [open $out_dir/instances.tsv w]
puts $table_out "instance\tcell\tkind\ttotal_w"
set totals [dict create cells 0.0 macros 0.0 internal 0.0 switching 0.0 leakage 0.0]
foreach inst [get_cells *] {
  set libcell [get_property $inst liberty_cell]
  if {$libcell in {"" NULL}} continue
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  puts $table_out "[$db_inst getName]\t[get_property $inst ref_name]\t$kind\t$total"
  if {$kind eq "macro"} {
    dict set totals macros [expr {[dict get $totals macros] + $total}]
  } else {
    dict set totals cells     [expr {[dict get $totals cells] + $total}]
    dict set totals internal  [expr {[dict get $totals internal] + $internal}]
    dict set totals switching [expr {[dict get $totals switching] + $switching}]
    dict set totals leakage   [expr {[dict get $totals leakage] + $leakage}]
  }
}
close $table_out

# ---- summary
set summary [open $out_dir/summary.txt w]
puts $summary "activity         $header"
puts $summary [format "cells_mw         %.6f" [expr {[dict get $totals cells] * 1e3}]]
puts $summary [format "internal_mw      %.6f" [expr {[dict get $totals internal] * 1e3}]]
puts $summary [format "switching_mw     %.6f" [expr {[dict get $totals switching] * 1e3}]]
puts $summary [format "leakage_mw       %.6f" [expr {[dict get $totals leakage] * 1e3}]]
puts $summary [format "macros_mw        %.6f" [expr {[dict get $totals macros] * 1e3}]]
puts $summary "signal_nets      $signal_nets"
dict for {source count} $how {
  puts $summary [format "%-16s %d" nets_$source $count]
}
puts $summary "nets_annotated   [dict size $annotated]"
close $summary
puts "POWER-DONE"
