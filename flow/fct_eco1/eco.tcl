# ============================================================================
# eco.tcl
# Functional ECO 1 on the routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_start.odb 5_4_start.sdc
source $::env(FCT_BLOCK_DIR)/setup.tcl
source $::env(FCT_ROOT)/flow/fct/names.tcl
source $::env(FCT_ROOT)/flow/fct_eco1/sites.tcl
source $::env(FCT_ROOT)/flow/fct_eco1/route.tcl
package require json
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report_dir $::env(REPORTS_DIR)
file mkdir $report_dir

# ---- names
# The patch names instances and nets as the netlist writer prints them,
# without the database's escapes ahead of brackets.
proc eco_find {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [expr {$kind eq "inst" ? [$block findInst $candidate] : [$block findNet $candidate]}]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "ECO: no $kind $name in the database"
}

proc eco_db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# ---- start figures
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

# ---- netlist patch
# The operations come from tools/eco/functional_eco.py on this database's
# netlist. The incremental route is opened first, so that it follows every
# change of connection.
global_route -start_incremental

set in [open $::env(FCT_ECO1_EDITS)]
set ops [dict get [json::json2dict [read $in]] ops]
close $in

set created {}
set anchors [dict create]
set removed 0
foreach op $ops {
  switch [dict get $op op] {
    create_net {
      odb::dbNet_create $block [eco_db_name [dict get $op net]]
    }
    create_inst {
      set master [[ord::get_db] findMaster [dict get $op master]]
      if {$master eq "NULL"} {
        error "ECO: no master [dict get $op master]"
      }
      set inst [odb::dbInst_create $block $master [eco_db_name [dict get $op inst]]]
      lappend created $inst
      dict set anchors [$inst getName] [eco_find inst [dict get $op anchor]]
    }
    connect {
      set iterm [[eco_find inst [dict get $op inst]] findITerm [dict get $op pin]]
      if {$iterm eq "NULL"} {
        error "ECO: no pin [dict get $op pin] on [dict get $op inst]"
      }
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect [eco_find net [dict get $op net]]
    }
    disconnect {
      [[eco_find inst [dict get $op inst]] findITerm [dict get $op pin]] disconnect
    }
    remove_inst {
      odb::dbInst_destroy [eco_find inst [dict get $op inst]]
      incr removed
    }
    default {
      error "ECO: unknown operation [dict get $op op]"
    }
  }
}
puts "ECO patch: [llength $ops] operations, [llength $created] cells added, $removed removed"

# ---- scan stitching
# The chains are read backwards from each top chain's output buffer: a scan
# input's net leads back, through any repeaters, to the flop before it or to
# the chain's input buffer. Each new flop joins the chain that holds most of
# the registers it was clocked after, right behind the chain flop nearest to
# it whose output feeds the next scan input directly. A chain inverts at
# every flop, and an even number of new flops keeps the data's polarity at
# its end.
proc eco_scan_source {iterm} {
  # Whether the flop found drives the first pin itself, with no repeater
  # between: the walk below moves iterm back through repeaters.
  set first $iterm
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "ECO: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is open"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "ECO: net [$net getName] on a scan path has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match scan_in_port_* [$inst getName]]} {
      return [list $inst [expr {[$first getNet] eq [[$inst findITerm [expr {[string match SDFH* $master] ? "QN" : "Y"}]] getNet]}]]
    }
    if {![regexp {^(BUF|HB)} $master]} {
      error "ECO: scan path through [$inst getName] ($master)"
    }
    set iterm [$inst findITerm A]
  }
}

set chains [dict create]
for {set chain 32} {$chain < 40} {incr chain} {
  set exit [$block findInst scan_out_port_$chain]
  if {$exit eq "NULL"} {
    error "ECO: no output buffer of chain $chain"
  }
  set order {}
  set iterm [$exit findITerm A]
  while {1} {
    lassign [eco_scan_source $iterm] source direct
    if {[string match scan_in_port_* [$source getName]]} {
      break
    }
    # Flop, and whether its output net is the next scan input's own
    lappend order [list $source $direct $iterm]
    set iterm [$source findITerm SI]
    if {[llength $order] > 2000} {
      error "ECO: chain $chain does not end"
    }
  }
  dict set chains $chain [lreverse $order]
}
set chain_of [dict create]
dict for {chain order} $chains {
  foreach step $order {
    dict set chain_of [[lindex $step 0] getName] $chain
  }
}

set new_flops [lmap name [lsort -dictionary [lmap inst $created {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]] {$block findInst $name}]
set votes [dict create]
foreach flop $new_flops {
  set donor [[dict get $anchors [$flop getName]] getName]
  if {![dict exists $chain_of $donor]} {
    error "ECO: $donor, the clock donor of [$flop getName], is on no chain of the top"
  }
  dict incr votes [dict get $chain_of $donor]
}
set chain [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
set chain_members {}
foreach step [dict get $chains $chain] {
  lassign $step member direct successor
  if {$direct && [[$successor getInst] getName] ne "scan_out_port_$chain"} {
    lappend chain_members [list $member $successor]
  }
}
puts "ECO scan: [llength $new_flops] new flops into chain $chain of [llength [dict get $chains $chain]] flops (donor chains: $votes), [llength $chain_members] places with a direct link"

# ---- placement
# Each new cell goes to free sites near its anchor, the register or gate it
# takes over from or feeds (sites.tcl): fill only, two sites clear of any
# other cell, no other net's M1 or via on the pin layer across it, and few
# M2 tracks of other nets over it, so that the new pins get access points
# without moving any wire around them. Only the fill under a new cell is
# removed, and no start cell moves. The first run of this stage, which
# legalized the new cells into a 6 um window cleared of fill, left 868
# violations after the router's first pass.
set points [lmap inst $created {
  set box [[dict get $anchors [$inst getName]] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}]
eco_sites::index $points 8.0
set fill_removed 0
set far 0
set over_most 0
foreach inst $created point $points {
  lassign [eco_sites::place $inst $point] distance removed over
  incr fill_removed $removed
  set far [expr {max($far, $distance)}]
  set over_most [expr {max($over_most, $over)}]
}
puts [format "ECO placement: %d fill cells removed, new cells at most %.2f um from their anchors, at most %.1f M2 tracks of other nets over one" \
  $fill_removed $far $over_most]

# ---- stitch
set used {}
foreach flop $new_flops {
  set box [$flop getBBox]
  set best ""
  set best_distance 0
  foreach pair $chain_members {
    lassign $pair member successor
    if {$member in $used} {
      continue
    }
    set other [$member getBBox]
    set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
    # A flop on the new flop's own clock net comes first, for the shift
    # path's hold.
    if {[[$member findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
      incr distance [fct::dbu 1000.0]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $pair
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: chain $chain has no place left to stitch [$flop getName] into"
  }
  lassign $best member successor
  lappend used $member
  set source [[$member findITerm QN] getNet]
  $successor disconnect
  [$flop findITerm SI] connect $source
  $successor connect [[$flop findITerm QN] getNet]
  puts [format "ECO scan: %s behind %s (%.2f um%s), before %s" [$flop getName] [$member getName] \
    [fct::um [expr {$best_distance % [fct::dbu 1000.0]}]] \
    [expr {$best_distance >= [fct::dbu 1000.0] ? ", on another clock net" : ""}] [[$successor getInst] getName]]
}
global_connect

# ---- hold on the new paths
# The new nets are routed globally first, and hold is read on the global
# routes: the placement estimate of the first run read the stitched scan
# inputs 20 ps worse than the global route did (down to -23.0 ps at FF,
# where the global route read +1.8 ps) and put in 15 buffers that the
# route would not have needed. Every input pin on a net that a new cell
# drives, and every input of a new cell, that comes under the target at
# either corner gets a BUFx2 ahead of it on free sites beside it, in up to
# three rounds. The target leaves 4 ps over release 1.2's worst hold at the
# top (+4.0 ps at FF) for the estimate's error.
set hold_target 8.0
global_route -end_incremental

proc eco_hold_pins {created} {
  set pins {}
  foreach inst $created {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend pins $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [[$load getMTerm] getName] ne "CLK"} {
            lappend pins $load
          }
        }
      }
    }
  }
  return [lsort -unique $pins]
}

# The timer's pin of a database pin: the timer's names of escaped brackets
# differ from the database's, so the cell is found by pattern.
proc eco_sta_pin {iterm} {
  set pattern [string map {\\[ * \\] *} [[$iterm getInst] getName]]
  foreach candidate [get_pins -quiet -of_objects [get_cells -quiet $pattern] \
                       -filter "name == [[$iterm getMTerm] getName]"] {
    if {[sta::sta_to_db_pin $candidate] eq $iterm} {
      return $candidate
    }
  }
  error "ECO: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] not found by the timer"
}

set hold_buffers {}
set hold_worst {}
set hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -global_routing
  set short {}
  set worst ""
  foreach iterm [eco_hold_pins $created] {
    set pin [eco_sta_pin $iterm]
    set slack [get_property $pin slack_min]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < $hold_target} {
      lappend short [list $iterm $pin $slack]
    }
  }
  lappend hold_worst $worst
  puts [format "ECO hold: round %d, worst %.1f ps on the global routes, %d pins under %.1f ps" \
    $round $worst [llength $short] $hold_target]
  if {![llength $short]} {
    break
  }
  global_route -start_incremental
  eco_sites::index [lmap item $short {lrange [[lindex $item 0] getAvgXY] 1 2}] 8.0
  foreach item $short {
    lassign $item iterm pin slack
    lassign [$iterm getAvgXY] found x y
    set count [expr {[llength $hold_buffers] + 1}]
    # The buffer is made in the database: the resizer's insert_buffer
    # legalizes through the detailed placer, which this session never
    # starts (a floating point exception in pointOffMacro on the first
    # try).
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $hold_master eco1_hold_$count]
    set hold_net [odb::dbNet_create $block eco1_hold_net_$count]
    $iterm disconnect
    $iterm connect $hold_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $hold_net
    lassign [eco_sites::place $buffer [list $x $y]] distance removed over
    incr fill_removed $removed
    lappend hold_buffers $buffer
    lappend created $buffer
    puts [format "ECO hold: %s/%s at %.1f ps, BUFx2 %.2f um from it" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $slack $distance]
  }
  global_connect
  global_route -end_incremental
}
puts "ECO hold: [llength $hold_buffers] buffers for a target of $hold_target ps"

# ---- nets to route
# Those whose pins changed, and any that the incremental route left
# without a wire.
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend touched $name
  } elseif {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "ECO route: $name lost its wire in the incremental route"
    lappend touched $name
  }
}
puts "ECO route: [llength $touched] nets whose pins changed or lost their wires"

# ---- timing of the touched paths ahead of the route
estimate_parasitics -global_routing
# The timer is given the new cells by pattern: their database names hold
# escaped brackets.
set endpoints [get_pins -quiet -of_objects [get_cells [list u_regs.byte_thresh_hi_held* eco1_cell_* eco1_hold_*]] \
  -filter "direction == input"]
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay min -through $endpoints -format end -endpoint_path_count 10
  report_checks -corner $corner -path_delay max -through $endpoints -format end -endpoint_path_count 10
}

# ---- detailed route
# FCT_ECO1_ROUTE_ALL=1 routes every signal net again on its guides, as the
# top's own ECO does, in one run: on release 1.2's top each pass of the
# router among the kept wires took about 14 minutes at six threads, twice a
# pass of the whole top's route, and a run of six passes left 364
# violations, most between nets that the ECO does not touch.
set route_names $touched
set route_args {}
if {[info exists ::env(FCT_ECO1_ROUTE_ALL)] && $::env(FCT_ECO1_ROUTE_ALL)} {
  set route_names {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend route_names [$net getName]
    }
  }
  set route_args {6 1 {}}
}
lassign [eco_route::run $route_names [lmap inst $created {$inst getName}] $report_dir/5_4_eco1_drc.rpt \
  $::env(LOG_DIR)/5_4_eco1.log {*}$route_args] left standing routed
puts "ECO route: $left violations left on the ECO's nets and cells, $standing between other nets alone, [llength $routed] nets routed again"
if {$left != 0} {
  write_db $::env(RESULTS_DIR)/5_4_eco1_unfinished.odb
  error "ECO route: $left violations left (database in 5_4_eco1_unfinished.odb)"
}

# ---- fill and result
# New fill takes a prefix of its own, so that its names never meet those of
# the fill that stayed.
filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
if {$unrouted} {
  error "ECO left $unrouted nets without wires"
}
puts "ECO result: [llength $created] cells added, $removed removed, $fill_removed fill cells removed, [llength $touched] nets with pins changed, [llength $routed] nets routed again"
write_db $::env(RESULTS_DIR)/5_route.odb
