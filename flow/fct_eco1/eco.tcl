# ============================================================================
# eco.tcl
# Functional ECO 1 on the routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_start.odb 5_4_start.sdc
source $::env(FCT_BLOCK_DIR)/setup.tcl
source $::env(FCT_ROOT)/flow/fct/names.tcl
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
      return [list $inst [expr {[$iterm getNet] eq [[$inst findITerm [expr {[string match SDFH* $master] ? "QN" : "Y"}]] getNet]}]]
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
# Each new cell starts on its anchor. Fill gives way in a window around the
# anchors, every other cell is locked, and the legalizer places only the
# new cells, two sites clear on either side so that neighbouring pins keep
# their access.
set window [fct::dbu 6.0]
set fill_removed 0
set boxes {}
foreach inst $created {
  set anchor [dict get $anchors [$inst getName]]
  set box [$anchor getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setOrient [$anchor getOrient]
  $inst setPlacementStatus PLACED
  lappend boxes [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
    [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $created} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set masters [lsort -unique [lmap inst $created {[$inst getMaster] getName}]]
set_placement_padding -masters $masters -left 2 -right 2
detailed_placement
set_placement_padding -masters $masters -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set far 0
foreach inst $created {
  set anchor [[dict get $anchors [$inst getName]] getBBox]
  set box [$inst getBBox]
  set far [expr {max($far, [fct::um [expr {abs([$box xMin] - [$anchor xMin]) + abs([$box yMin] - [$anchor yMin])}]])}]
}
puts [format "ECO placement: %d fill cells removed, new cells at most %.2f um from their anchors" $fill_removed $far]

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
# A new flop stitched one or two microns ahead of its successor gave that
# scan input 1.8 ps of hold at FF on the global route of the trial on the
# routed top, under the 3.4 ps of release 1.2's worst hold. Every input pin
# on a net that a new cell drives, and every input of a new cell, that comes
# under the target on the placement estimate gets a buffer ahead of it, in
# up to three rounds, and the buffers are legalized as the new cells were.
set hold_target 5.0
set new_names [lmap inst $created {$inst getName}]
set hold_pins {}
foreach inst $created {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend hold_pins $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] ne "CLK"} {
          lappend hold_pins $load
        }
      }
    }
  }
}
set hold_buffers {}
for {set round 1} {$round <= 3} {incr round} {
  set before [llength $hold_buffers]
  estimate_parasitics -placement
  foreach iterm [lsort -unique $hold_pins] {
    # The timer's names of escaped brackets differ from the database's, so
    # the cell is found by pattern and the pin by its database object.
    set pattern [string map {\\[ * \\] *} [[$iterm getInst] getName]]
    set pin ""
    foreach candidate [get_pins -quiet -of_objects [get_cells -quiet $pattern] \
                         -filter "name == [[$iterm getMTerm] getName]"] {
      if {[sta::sta_to_db_pin $candidate] eq $iterm} {
        set pin $candidate
      }
    }
    if {$pin eq ""} {
      error "ECO hold: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] not found by the timer"
    }
    set slack [get_property $pin slack_min]
    if {$slack >= $hold_target} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set count [expr {[llength $hold_buffers] + 1}]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location [list [fct::um $x] [fct::um $y]] \
      -buffer_name eco1_hold_$count -net_name eco1_hold_net_$count
    lappend hold_buffers [$block findInst eco1_hold_$count]
    puts [format "ECO hold: %s/%s at %.1f ps, BUFx2 ahead" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slack]
  }
  if {[llength $hold_buffers] == $before} {
    break
  }
}
if {[llength $hold_buffers]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $hold_buffers} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  lappend created {*}$hold_buffers
  global_connect
}
puts "ECO hold: [llength $hold_buffers] buffers for a target of $hold_target ps"

# ---- nets to route
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend touched $net
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO route: [llength $touched] nets whose pins changed"
global_route -end_incremental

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

# ---- detailed route of the touched nets
# Only nets with guides are routed, so the guides of every other net are set
# aside for the route and their wires stay as they are.
set names [lmap net $touched {$net getName}]
set kept [dict create]
foreach net [$block getNets] {
  if {[$net getName] ni $names} {
    foreach guide [$net getGuides] {
      dict lappend kept [$net getName] \
        [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    }
    $net clearGuides
  }
}
detailed_route -output_drc $report_dir/5_4_eco1_drc.rpt -verbose 1
set drc_in [open $report_dir/5_4_eco1_drc.rpt]
set left [regexp -all -line {^violation type:} [read $drc_in]]
close $drc_in
puts "ECO route: $left violations left"
dict for {name guides} $kept {
  set net [$block findNet $name]
  foreach guide $guides {
    odb::dbGuide_create $net {*}$guide
  }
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
puts "ECO result: [llength $created] cells added, $removed removed, $fill_removed fill cells removed, [llength $touched] nets routed again"
write_db $::env(RESULTS_DIR)/5_route.odb
