# ============================================================================
# reroute.tcl
# Nets that detailed routing left with violations, routed again
# ============================================================================

# Run H's detailed route kept one short through its last passes: the net
# u_bridge.start_clk, whose M6 guide came down at u_sub1's east edge, met
# the M6 obstruction over the copy (x 216.57 um); the passes before had
# held five, a stack of vias from M2 to M6 at the same place. Each net
# named in the router's last report loses its wires and is given new
# guides, with the clock layer range of the global route stage (M6 and M7)
# opened to every routing layer; every other net keeps its wires and loses
# its guides, so that the detailed router leaves it as it is. A net still
# in violation after that stops the stage.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $report]} {
  error "no report of the detailed route: $report"
}
set bad [dict create]
set markers 0
set stream [open $report]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    incr markers
    foreach {whole name} [regexp -all -inline {net:(\S+)} $sources] {
      dict set bad $name 1
    }
  }
}
close $stream
puts "Detailed-route markers: $markers, on nets: [dict keys $bad]"
if {$markers && ![dict size $bad]} {
  error "the detailed route left $markers markers on no net"
}

set block [ord::get_db_block]
if {[dict size $bad]} {
  foreach name [dict keys $bad] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name of the report is not in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $layers -clock $layers
  global_route -allow_congestion
  foreach net [$block getNets] {
    if {![dict exists $bad [$net getName]]} {
      $net clearGuides
    }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_reroute_drc.rpt -verbose 1
  set left 0
  set stream [open $::env(REPORTS_DIR)/5_3_reroute_drc.rpt]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*srcs:} $line]} {
      incr left
    }
  }
  close $stream
  puts "Markers after the nets were routed again: $left"
  if {$left} {
    error "$left markers left after routing [dict keys $bad] again"
  }
}

# ---- every signal net still routed
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
if {$unrouted} {
  error "$unrouted nets without wires after the reroute"
}
orfs_write_db $::env(RESULTS_DIR)/5_3_reroute.odb
