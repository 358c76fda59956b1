# ============================================================================
# sites.tcl
# Places new cells of an ECO on free row sites of a routed database
# ============================================================================
# A new cell goes to a stretch of a row near its anchor that holds fill
# only, a few sites clear of any other cell, and that no wire or via of
# another net crosses on the cells' pin layer (M1 and the vias from it).
# Among such stretches the one with the fewest other nets' M2 tracks over
# it is taken, traded against the distance from the anchor, so that the
# new pins keep access points without moving the wires around them. The
# fill under the chosen stretch is removed. No start cell moves.

namespace eval eco_sites {
  variable rows        ;# row yMin -> list of {x0 x1 site orient height}, one
                       ;# for each row that macros leave at that height
  variable used        ;# row yMin -> list of {x0 x1} taken by cells
  variable fill        ;# row yMin -> list of {x0 x1 inst}
  variable hard        ;# row yMin -> list of {x0 x1} of M1 and V1 shapes
  variable soft        ;# row yMin -> list of {x0 x1} of M2 shapes
  variable window      ;# search half-width, dbu
  variable bins        ;# bins of 4 * window that the search reaches
  variable base        ;# yMin of the lowest row
  variable pitch       ;# row height
}

# Reads rows, cells and wires within $window of the given points
# ({x y} in dbu), on every layer up to M2.
proc eco_sites::index {points window_um} {
  variable rows
  variable used
  variable fill
  variable hard
  variable soft
  variable window
  variable bins
  variable base
  variable pitch
  set block [ord::get_db_block]
  set window [fct::dbu $window_um]
  set bins [dict create]
  set rows [dict create]
  set used [dict create]
  set fill [dict create]
  set hard [dict create]
  set soft [dict create]
  foreach point $points {
    lassign $point x y
    for {set i -1} {$i <= 1} {incr i} {
      for {set j -1} {$j <= 1} {incr j} {
        dict set bins [expr {$x / (4 * $window) + $i}],[expr {$y / (4 * $window) + $j}] 1
      }
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {![near [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      continue
    }
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] \
      [$row getOrient] [expr {[$box yMax] - [$box yMin]}]]
    dict set used [$box yMin] {}
    dict set fill [$box yMin] {}
    dict set hard [$box yMin] {}
    dict set soft [$box yMin] {}
  }
  if {![dict size $rows]} {
    error "ECO place: no row near the anchors"
  }
  set base [tcl::mathfunc::min {*}[dict keys $rows]]
  set pitch [lindex [dict get $rows $base] 0 4]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![near [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      continue
    }
    set is_fill [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
    foreach y [rows_in [$box yMin] [$box yMax]] {
      if {$is_fill} {
        dict lappend fill $y [list [$box xMin] [$box xMax] $inst]
      } else {
        dict lappend used $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  set path [odb::new_dbWirePath]
  set item [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set walk [odb::new_dbWirePathItr]
    $walk begin $wire
    while {[$walk getNextPath $path]} {
      while {[$walk getNextShape $item]} {
        set shape [$item cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [[$via getBottomLayer] getName]
          set kind [expr {$layer eq "M1" ? "hard" : ($layer eq "M2" ? "soft" : "")}]
        } else {
          set layer [[$shape getTechLayer] getName]
          set kind [expr {$layer eq "M1" ? "hard" : ($layer eq "M2" ? "soft" : "")}]
        }
        if {$kind eq "" || ![near [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          continue
        }
        foreach y [rows_in [$shape yMin] [$shape yMax]] {
          dict lappend $kind $y [list [$shape xMin] [$shape xMax]]
        }
      }
    }
    odb::delete_dbWirePathItr $walk
  }
  return [dict size $rows]
}

# Whether the box enters a bin that the search reaches
proc eco_sites::near {x0 y0 x1 y1} {
  variable bins
  variable window
  set size [expr {4 * $window}]
  for {set i [expr {$x0 / $size}]} {$i <= $x1 / $size} {incr i} {
    for {set j [expr {$y0 / $size}]} {$j <= $y1 / $size} {incr j} {
      if {[dict exists $bins $i,$j]} {
        return 1
      }
    }
  }
  return 0
}

# Rows of the index that the span y0..y1 enters
proc eco_sites::rows_in {y0 y1} {
  variable rows
  variable base
  variable pitch
  set found {}
  for {set y [expr {$base + (($y0 - $base) / $pitch) * $pitch}]} {$y < $y1} {incr y $pitch} {
    if {$y + $pitch > $y0 && [dict exists $rows $y]} {
      lappend found $y
    }
  }
  return $found
}

# Places $inst near the point {x y} (dbu): returns the distance in um and
# the number of fill cells removed. pad: free sites kept on either side;
# track_cost: um of distance that one M2 track over the cell's width is
# worth.
proc eco_sites::place {inst point {pad 2} {track_cost 3.0}} {
  variable rows
  variable used
  variable fill
  variable hard
  variable soft
  variable window
  lassign $point ax ay
  set master [$inst getMaster]
  set width [$master getWidth]
  # A cell with metal of its own on M2 (the scan flop's pins and
  # obstruction) shorts with any other net's M2 wire across it, which the
  # router left standing on the first try of the route among the kept
  # wires (19 shorts at the new flops): for such a cell those wires block
  # the sites as the pin layer does, and are only weighed where no stretch
  # is free of them.
  set modes [expr {[has_m2 $master] ? {hard soft} : {soft}}]
  set best ""
  foreach mode $modes {
    # The search reaches twice as far where the window holds no stretch.
    foreach reach [list $window [expr {2 * $window}]] {
      foreach {y segments} $rows {
        foreach segment $segments {
          lassign $segment x0 x1 site orient height
          if {abs($y + $height / 2 - $ay) > $reach} {
            continue
          }
          if {[$master getHeight] != $height} {
            error "ECO place: [$inst getName] is [$master getHeight] high, the rows $height"
          }
          # Site columns from lo to hi, with a count of blocked columns
          set lo [expr {max($x0, $x0 + (($ax - $reach - $x0) / $site) * $site)}]
          set hi [expr {min($x1, $ax + $reach)}]
          set n [expr {($hi - $lo) / $site}]
          if {$n <= 0} {
            continue
          }
          set blocked [lrepeat $n 0]
          set tracks [lrepeat $n 0]
          set clear [expr {$pad * $site}]
          foreach span [dict get $used $y] {
            lassign $span s0 s1
            set blocked [mark $blocked $lo $site [expr {$s0 - $clear}] [expr {$s1 + $clear}] 1]
          }
          foreach span [dict get $hard $y] {
            lassign $span s0 s1
            set blocked [mark $blocked $lo $site [expr {$s0 - $site}] [expr {$s1 + $site}] 1]
          }
          foreach span [dict get $soft $y] {
            lassign $span s0 s1
            if {$mode eq "hard"} {
            set blocked [mark $blocked $lo $site $s0 $s1 1]
          } else {
            set tracks [mark $tracks $lo $site $s0 $s1 1]
          }
          }
          set cells [expr {($width + $site - 1) / $site}]
          # Prefix sums over the columns
          set bsum [list 0]
          set tsum [list 0]
          foreach b $blocked t $tracks {
            lappend bsum [expr {[lindex $bsum end] + ($b > 0)}]
            lappend tsum [expr {[lindex $tsum end] + $t}]
          }
          for {set i 0} {$i + $cells <= $n} {incr i} {
            if {[lindex $bsum [expr {$i + $cells}]] - [lindex $bsum $i] > 0} {
              continue
            }
            set x [expr {$lo + $i * $site}]
            set distance [fct::um [expr {abs($x + $width / 2 - $ax) + abs($y + $height / 2 - $ay)}]]
            set over [expr {double([lindex $tsum [expr {$i + $cells}]] - [lindex $tsum $i]) / $cells}]
            set cost [expr {$distance + $track_cost * $over}]
            if {$best eq "" || $cost < [lindex $best 0]} {
              set best [list $cost $x $y $orient $distance $over]
            }
          }
        }
      }
      if {$best ne ""} {
        break
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    error "ECO place: no free stretch for [$inst getName] within [fct::um [expr {2 * $window}]] um"
  }
  lassign $best cost x y orient distance over
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set x1 [expr {$x + $width}]
  dict lappend used $y [list $x $x1]
  set removed 0
  set kept {}
  foreach span [dict get $fill $y] {
    lassign $span s0 s1 filler
    if {$s1 > $x && $s0 < $x1} {
      odb::dbInst_destroy $filler
      incr removed
    } else {
      lappend kept $span
    }
  }
  dict set fill $y $kept
  return [list $distance $removed $over]
}

# Adds $value to every column of the list that the span s0..s1 enters
proc eco_sites::mark {columns lo site s0 s1 value} {
  set n [llength $columns]
  set i0 [expr {max(0, ($s0 - $lo) / $site)}]
  set i1 [expr {min($n - 1, ($s1 - $lo - 1) / $site)}]
  for {set i $i0} {$i <= $i1} {incr i} {
    lset columns $i [expr {[lindex $columns $i] + $value}]
  }
  return $columns
}

# Whether the master has pin or obstruction metal on M2
proc eco_sites::has_m2 {master} {
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
      return 1
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
          return 1
        }
      }
    }
  }
  return 0
}
