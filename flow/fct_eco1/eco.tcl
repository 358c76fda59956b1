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
# Each new flop joins the chain that holds most of the registers it was
# clocked after, right behind the chain flop nearest to it whose output
# feeds the next scan input directly. A chain inverts at every flop, and an
# even number of new flops keeps the data's polarity at its end.
proc eco_scan_next {inst} {
  set net [[$inst findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list $iterm 0]
    }
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      return [list [$load findITerm Y] 1]
    }
  }
  return {}
}

proc eco_chain_of {inst} {
  for {set step 0} {$step < 2000} {incr step} {
    set next [eco_scan_next $inst]
    if {![llength $next]} {
      error "ECO: the scan path from [$inst getName] ends at no chain output"
    }
    lassign $next iterm buffered
    set load [$iterm getInst]
    if {[regexp {^scan_out_port_(\d+)$} [$load getName] -> chain]} {
      return $chain
    }
    if {$buffered} {
      set net [$iterm getNet]
      set found ""
      foreach sink [$net getITerms] {
        if {[[$sink getMTerm] getName] eq "SI" || [string match scan_out_port_* [[$sink getInst] getName]]} {
          set found [$sink getInst]
        }
      }
      if {$found eq ""} {
        error "ECO: a scan repeater after [$inst getName] feeds no scan input"
      }
      if {[regexp {^scan_out_port_(\d+)$} [$found getName] -> chain]} {
        return $chain
      }
      set inst $found
    } else {
      set inst $load
    }
  }
  error "ECO: no chain end within 2000 steps of [$inst getName]"
}

set new_flops [lsort -command {apply {{a b} {string compare -dictionary [$a getName] [$b getName]}}} \
  [lmap inst $created {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
set votes [dict create]
foreach flop $new_flops {
  dict incr votes [eco_chain_of [dict get $anchors [$flop getName]]]
}
set chain [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
puts "ECO scan: [llength $new_flops] new flops into chain $chain (donor chains: $votes)"

# Flops of that chain whose output drives the next scan input directly
set members {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $new_flops} {
    continue
  }
  set next [eco_scan_next $inst]
  if {[llength $next] && ![lindex $next 1]} {
    lappend members $inst
  }
}
set chain_members [lmap inst $members {expr {[eco_chain_of $inst] == $chain ? $inst : [continue]}}]
puts "ECO scan: chain $chain holds [llength $chain_members] flops that feed their successor directly"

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
  foreach member $chain_members {
    if {$member in $used} {
      continue
    }
    set other [$member getBBox]
    set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $member
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: chain $chain has no flop left to stitch [$flop getName] behind"
  }
  lappend used $best
  lassign [eco_scan_next $best] successor
  set source [[$best findITerm QN] getNet]
  $successor disconnect
  [$flop findITerm SI] connect $source
  $successor connect [[$flop findITerm QN] getNet]
  puts [format "ECO scan: %s behind %s (%.2f um), before %s" [$flop getName] [$best getName] \
    [fct::um $best_distance] [[$successor getInst] getName]]
}
global_connect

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
set endpoints {}
foreach inst $created {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend endpoints [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay min -through [get_pins $endpoints] -format end -endpoint_count 10
  report_checks -corner $corner -path_delay max -through [get_pins $endpoints] -format end -endpoint_count 10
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
dict for {name guides} $kept {
  set net [$block findNet $name]
  foreach guide $guides {
    odb::dbGuide_create $net {*}$guide
  }
}

# ---- fill and result
filler_placement $::env(FILL_CELLS)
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
