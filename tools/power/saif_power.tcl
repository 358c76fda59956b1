# ============================================================================
# saif_power.tcl
# Cell power from a gate-level SAIF, by instance
# ============================================================================

# ---- design
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(POWER_ODB)
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
}
foreach sdc $::env(POWER_SDC) { read_sdc $sdc }

set out_dir $::env(POWER_OUT)

# ---- activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
sta::redirect_file_begin $out_dir/annotation.txt
report_activity_annotation -report_unannotated
sta::redirect_file_end

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

proc is_block {inst} {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  expr {[$master isBlock]}
}

proc output_nets {inst} {
  set nets {}
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL}} { lappend nets $net }
  }
  return $nets
}

# ---- clock network
# Walked from each clock port. Buffers and inverters before the first gate
# run whenever the clock does, so they are kept apart from those behind a
# gate. A register takes the state of the net at its clock pin.
set kind [dict create]
set trunk [dict create]
set visited [dict create]
set frontier {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [get_nets -quiet [get_full_name $source]]
    if {$net ni {"" NULL}} { lappend frontier [list $net 0 [get_name $clock]] }
  }
}
while {[llength $frontier]} {
  set current $frontier
  set frontier {}
  foreach item $current {
    lassign $item net gated clock
    set key [plain $net]
    if {[dict exists $visited $key]} continue
    dict set visited $key 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst in {"" NULL} || [is_block $inst]} continue
      set name [plain $inst]
      set libcell [get_property $inst liberty_cell]
      if {$libcell in {"" NULL}} continue
      if {[get_property $inst is_clock_gate]} {
        dict set kind $name clock_gate
        foreach next [output_nets $inst] { lappend frontier [list $next 1 $clock] }
      } elseif {[$libcell is_buffer] || [$libcell is_inverter]} {
        if {![dict exists $kind $name]} {
          dict set kind $name [expr {$gated ? "clock_gated" : "clock_free"}]
          dict set trunk $name $clock
        }
        foreach next [output_nets $inst] { lappend frontier [list $next $gated $clock] }
      } elseif {[get_property $pin is_register_clock]} {
        dict set kind $name [expr {$gated ? "register_gated" : "register_free"}]
      }
    }
  }
}

# ---- module of each instance
# Registers, macros and cells that keep an RTL name take its first level,
# and a partition copy at the top the name of its pins. Cells that synthesis
# renamed take the module that they feed, the nearest first, so repair
# buffers and gated clock buffers follow their loads. Cells that feed only
# output ports are put with the ports.
set module [dict create]
set frontier {}
foreach inst [get_cells *] {
  set name [plain $inst]
  if {[dict exists $kind $name] && [dict get $kind $name] eq "clock_free"} continue
  if {[regexp {^((u|g)_[A-Za-z0-9_]+)(\[[0-9]+\])?\.} $name -> first]} {
    dict set module $name $first
  } elseif {[is_block $inst]} {
    dict set module $name "[regsub {[0-9]+$} $name {}]_pins"
  } elseif {[regexp {\$_[A-Z0-9_]+_$} $name]} {
    dict set module $name own
  } else {
    continue
  }
  lappend frontier $inst
}
foreach port [get_ports -quiet *] {
  if {[get_property $port direction] ne "output"} continue
  set net [get_nets -quiet [get_full_name $port]]
  if {$net in {"" NULL}} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set source [get_cells -quiet -of_objects $driver]
    if {$source in {"" NULL} || [dict exists $module [plain $source]]} continue
    dict set module [plain $source] ports
    lappend frontier $source
  }
}
while {[llength $frontier]} {
  set current $frontier
  set frontier {}
  foreach inst $current {
    set label [dict get $module [plain $inst]]
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL}} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set source [get_cells -quiet -of_objects $driver]
        if {$source in {"" NULL} || [is_block $source]} continue
        set name [plain $source]
        if {[dict exists $module $name]} continue
        if {[dict exists $kind $name] && [dict get $kind $name] eq "clock_free"} continue
        dict set module $name $label
        lappend frontier $source
      }
    }
  }
}

# ---- power by instance
set scene [sta::cmd_scene]
set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tkind\tmodule\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set totals [dict create cells 0.0 macros 0.0 internal 0.0 switching 0.0 leakage 0.0]
set instances 0
foreach inst [get_cells *] {
  set libcell [get_property $inst liberty_cell]
  if {$libcell in {"" NULL}} continue
  set name [plain $inst]
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  if {[is_block $inst]} {
    set class macro
    set owner macro
    dict set totals macros [expr {[dict get $totals macros] + $total}]
  } else {
    if {[dict exists $kind $name]} {
      set class [dict get $kind $name]
    } elseif {[string match hold* $name]} {
      set class hold
    } else {
      set class logic
    }
    if {$class eq "clock_free"} {
      set owner clock_trunk/[dict get $trunk $name]
    } elseif {[dict exists $module $name]} {
      set owner [dict get $module $name]
    } else {
      set owner unattributed
    }
    dict set totals cells     [expr {[dict get $totals cells] + $total}]
    dict set totals internal  [expr {[dict get $totals internal] + $internal}]
    dict set totals switching [expr {[dict get $totals switching] + $switching}]
    dict set totals leakage   [expr {[dict get $totals leakage] + $leakage}]
  }
  puts $table "$name\t[get_property $inst ref_name]\t$class\t$owner\t$internal\t$switching\t$leakage\t$total"
  incr instances
}
puts $table end
close $table

# ---- summary
set summary [open $out_dir/summary.txt w]
puts $summary "activity         $::env(POWER_SAIF) scope $::env(POWER_SCOPE)"
puts $summary [format "cells_mw         %.6f" [expr {[dict get $totals cells] * 1e3}]]
puts $summary [format "internal_mw      %.6f" [expr {[dict get $totals internal] * 1e3}]]
puts $summary [format "switching_mw     %.6f" [expr {[dict get $totals switching] * 1e3}]]
puts $summary [format "leakage_mw       %.6f" [expr {[dict get $totals leakage] * 1e3}]]
puts $summary [format "macros_mw        %.6f" [expr {[dict get $totals macros] * 1e3}]]
puts $summary "instances        $instances"
close $summary
puts "POWER-DONE"
