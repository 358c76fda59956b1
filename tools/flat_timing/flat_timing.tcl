# ============================================================================
# flat_timing.tcl
# Flat slack and clock arrivals in one OpenSTA session
# ============================================================================

# Sourced by a session file that sets libs, netlists, top, spefs, sdc, root,
# out, clock, typical_only and derated in ::flat.
fconfigure stdout -buffersize 1000000
suppress_msg 1212

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lib $::flat::libs { read_liberty $lib }
foreach netlist $::flat::netlists { read_verilog $netlist }
link_design $::flat::top

proc read_parasitics {pairs} {
  foreach {path file} $pairs {
    if {$path eq ""} {
      read_spef $file
    } else {
      read_spef -path $path $file
    }
  }
}
read_parasitics $::flat::spefs

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
cd $::flat::root
foreach file $::flat::sdc { source $file }
cd $::flat::out

foreach defined [all_clocks] {
  if {![$defined is_virtual]} { set_propagated_clock $defined }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# A block's own constraints are not read here, so the 10% derate that they
# give their typical-only macros is given again.
foreach cell $::flat::derated {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$cell]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$cell]
}

# Port loads set by the constraints reach the nets only once the parasitics
# are read again. The top's file alone would replace the nets that cross into
# a block by their top part, so every file is read again, the top first.
read_parasitics $::flat::spefs

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set table [open $::flat::out/session.tsv w]
proc emit {args} { puts $::table [join $args \t] }
proc ps {seconds} { format %.3f [expr {$seconds * 1e12}] }
proc typical {pin} {
  if {$pin eq "NULL" || [$pin is_top_level_port]} { return 0 }
  expr {[[[$pin instance] cell] name] in $::flat::typical_only}
}

# ---- unannotated nets
# Drivers without a load (the tree's dummy loads) carry no parasitics and
# are not counted.
proc loaded {pin} {
  set found 0
  set edges [[lindex [$pin vertices] end] out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} { set found 1 }
  }
  $edges finish
  return $found
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+} $annotation] != 2} { error "cannot read report_parasitic_annotation" }
set unannotated 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne "" && ![loaded $pin]} continue
  # An input port that nothing reads (reg_addr[1:0]) has no wire to annotate.
  set net [get_nets -quiet $name]
  if {[get_ports -quiet $name] ne "" && $net ne "" && ![llength [get_pins -quiet -of_objects $net]]} continue
  if {[incr unannotated] <= 20} { emit bare $name }
}
emit unannotated $unannotated

# ---- slack
foreach {side check} {max setup min hold} {
  emit worst $check [ps [sta::worst_slack_cmd $side]] [ps [sta::total_negative_slack_cmd $side]]
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -slack_max 0.0]
  if {![llength $ends]} { set ends [sta::find_timing_paths -path_delay $side] }
  foreach end $ends {
    set start [get_property $end startpoint]
    set estimate [expr {[typical [$end pin]] || [typical $start]}]
    emit end $check [ps [$end slack]] $estimate [$end check_role] \
      [get_full_name [$end pin]] [get_full_name $start]
  }
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 > $::flat::out/$check.rpt
}

# ---- clock arrivals
# The latency of a pin is the arrival of its active edge less the time of
# the clock edge that launched it, late (max) and early (min).
proc active_edge {vertex} {
  set found ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set found [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $found
}

proc latency {vertex edge side name} {
  set found ""
  set paths [$vertex path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
    if {$clock ne $name} continue
    set source [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# all_registers takes in macros that have setup checks, so the macros' clock
# pins are gathered by name and each pin is written once.
set sinks {}
foreach pin [all_registers -clock_pins] { dict set sinks [get_full_name $pin] $pin }
foreach instance [get_cells -hierarchical *] {
  if {[[$instance cell] name] in $::flat::typical_only} {
    foreach pin [get_pins -of_objects $instance] {
      if {[sta::is_clock $pin]} { dict set sinks [get_full_name $pin] $pin }
    }
  }
}
dict for {label pin} $sinks {
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  set kind [expr {[typical $pin] ? "macro" : "register"}]
  if {$edge eq ""} {
    emit sink $kind [get_full_name $pin] - - - -
    continue
  }
  set late [latency $vertex $edge max $::flat::clock]
  set early [latency $vertex $edge min $::flat::clock]
  if {$late eq ""} {
    emit sink $kind [get_full_name $pin] $edge - - -
  } else {
    emit sink $kind [get_full_name $pin] $edge [get_property [$pin instance] ref_name] [ps $late] [ps $early]
  }
}

emit end
close $table
