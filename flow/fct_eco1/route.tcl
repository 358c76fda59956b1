# ============================================================================
# route.tcl
# Detailed route of an ECO's nets among the routed ones
# ============================================================================
# The detailed router takes every net with guides as its own, so only the
# nets to route keep their guides and every other wire stays as it is. A
# wire that stands in the way of a new route can then not move: such
# routes stalled with violations on release 1.2's top (2,040 to 270 in two
# passes, and 868 after the first pass of this ECO's first run). So the
# route grows: a short run, then every other net named in a violation that
# is left has its wire taken off and its guides back, and the router runs
# again, until no violation is left or the last run has ended. A pin that
# loses its access point (DRT-1231) has its net routed again the same way.

namespace eval eco_route {}

# names: the nets to route. cells: the new cells. report: the router's
# violation report. log: the session's log, where the router's errors are
# read. short_iters: passes of each run ahead of the last. runs: most runs.
# last_iters: passes of the last run, or none for the router's own end.
# A violation counts against the ECO where it names a net routed here or a
# new cell; one between other nets and cells alone stands in wiring that
# this stage keeps as it was, and is counted apart.
# Returns {violations standing routed_names}.
proc eco_route::run {names cells report log {short_iters 6} {runs 4} {last_iters 12}} {
  set block [ord::get_db_block]
  set routed [dict create]
  foreach name $names {
    dict set routed $name 1
  }
  set new [dict create]
  foreach name $cells {
    dict set new $name 1
  }
  # The other nets' guides are set aside for the runs, and so are their
  # non-default rules: the checker then measures a kept clock wire with the
  # rule's double spacing against wiring that the first route laid at the
  # rule's exceptions, and on a routed partition 141 of 171 violations left
  # after the first pass named clock nets that no run touched.
  set kept [dict create]
  set rules [dict create]
  foreach net [$block getNets] {
    if {[dict exists $routed [$net getName]]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        # A net left with one pin is a cell left dangling by the edit (the
        # first try of the stitch left four of release 1.2's hold buffers
        # so), which no route mends.
        error "ECO route: net [$net getName] is left with one pin"
      }
      if {![llength [$net getGuides]]} {
        error "ECO route: net [$net getName] ([llength [$net getITerms]] pins, [llength [$net getBTerms]] ports) has no guides"
      }
      continue
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
      dict set rules [$net getName] [$net getNonDefaultRule]
      $net setNonDefaultRule NULL
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    }
    if {[llength $guides]} {
      dict set kept [$net getName] $guides
      $net clearGuides
    }
  }
  set left -1
  set standing -1
  set failed 0
  for {set attempt 1} {$attempt <= $runs} {incr attempt} {
    set last [expr {$attempt == $runs}]
    set args [list -output_drc $report -verbose 1]
    set iters [expr {$last ? $last_iters : $short_iters}]
    if {$iters ne ""} {
      lappend args -droute_end_iter $iters
    }
    puts "ECO route: run $attempt on [dict size $routed] nets[expr {$iters eq "" ? "" : ", $iters passes"}]"
    set more {}
    if {[catch {detailed_route {*}$args} message]} {
      # The error's text reaches the log, not the Tcl result.
      set pin_name ""
      if {$message eq "DRT-1231"} {
        set log_in [open $log]
        foreach line [split [read $log_in] \n] {
          regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name
        }
        close $log_in
      }
      if {$pin_name eq "" || ![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name]} {
        error "ECO route: detailed_route failed: $message"
      }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [[$inst findITerm $term_name] getNet] eq "NULL"} {
        error "ECO route: DRT-1231 on $pin_name, which is not in the database"
      }
      set net [[$inst findITerm $term_name] getNet]
      if {[dict exists $routed [$net getName]]} {
        error "ECO route: DRT-1231 on $pin_name of [$net getName], a net routed already"
      }
      puts "ECO route: $pin_name has no access point, [$net getName] is routed again"
      lappend more [$net getName]
      # A failed run counts as no run, up to four of them.
      if {[incr failed] > 4} {
        error "ECO route: four runs failed on pins without access points"
      }
      incr runs
    } else {
      set drc_in [open $report]
      set text [read $drc_in]
      close $drc_in
      set left 0
      set standing 0
      foreach item [lrange [split [regsub -all -line {^\s*violation type:} $text "\x01"] "\x01"] 1 end] {
        set nets [lmap {match name} [regexp -all -inline {net:(\S+)} $item] {set name}]
        set insts [lmap {match name} [regexp -all -inline {inst:(\S+)} $item] {set name}]
        set ours 0
        foreach name $nets {
          if {[dict exists $routed $name]} {
            set ours 1
          }
        }
        foreach name $insts {
          if {[dict exists $new $name]} {
            set ours 1
          }
        }
        if {!$ours} {
          incr standing
          continue
        }
        incr left
        foreach name $nets {
          if {![dict exists $routed $name] && [lsearch -exact $more $name] < 0} {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
              lappend more $name
            }
          }
        }
      }
      puts "ECO route: run $attempt left $left violations on the ECO's nets and cells, $standing between other nets alone"
      if {$left == 0 || $last} {
        break
      }
      puts "ECO route: [llength $more] more nets named in the violations"
      if {![llength $more]} {
        # Nothing more to free: the next run is the last.
        set runs [expr {$attempt + 1}]
      }
    }
    foreach name $more {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {[dict exists $kept $name]} {
        foreach guide [dict get $kept $name] {
          odb::dbGuide_create $net {*}$guide
        }
        dict unset kept $name
      }
      if {[dict exists $rules $name]} {
        $net setNonDefaultRule [dict get $rules $name]
        dict unset rules $name
      }
      dict set routed $name 1
    }
  }
  dict for {name guides} $kept {
    set net [$block findNet $name]
    foreach guide $guides {
      odb::dbGuide_create $net {*}$guide
    }
  }
  dict for {name rule} $rules {
    [$block findNet $name] setNonDefaultRule $rule
  }
  puts "ECO route: [dict size $rules] kept nets' non-default rules set back"
  return [list $left $standing [dict keys $routed]]
}
