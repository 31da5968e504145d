# Faults of the checker's report, each as the signal nets at it and its box in database units.
proc router_faults {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set faults {}
  set names {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set names {}
      foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend names $name
        }
      }
    } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend faults [list $names [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]]
    }
  }
  close $channel
  return $faults
}

# Cells of the given nets whose outline touches the box.
proc cells_at {names box} {
  set block [ord::get_db_block]
  lassign $box x0 y0 x1 y1
  set cells {}
  foreach name $names {
    foreach pin [[$block findNet $name] getITerms] {
      set inst [$pin getInst]
      set outline [$inst getBBox]
      if {[$outline xMin] <= $x1 && [$outline xMax] >= $x0 && [$outline yMin] <= $y1 && [$outline yMax] >= $y0
          && [[$inst getMaster] getType] eq "CORE" && $inst ni $cells} {
        lappend cells $inst
      }
    }
  }
  return $cells
}

proc destroy_wire {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Moves the cells two sites and legalizes them with every other cell held, and takes up their nets' wires. Runs
# inside an incremental global route.
proc move_cells {cells} {
  set block [ord::get_db_block]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  remove_fillers
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $cells} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  foreach inst $cells {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 2 * $site}] $y
    puts "eco: [$inst getName] moves from a fault that came back"
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  foreach inst $cells {
    foreach pin [$inst getITerms] {
      destroy_wire [$pin getNet]
    }
  }
}

# ROUTER VIOLATIONS
# Faults that a detailed route leaves are cleared in rounds: the wires of the nets at each fault are taken up and
# routed again around the finished wiring, until the checker finds none. A fault that comes back at the same
# place lies in a cell's own pin access (in release 1.2's first build a short between the input and the output
# of a port buffer on M2 came back after three rounds), so the cells of its nets under it move two sites and are
# legalized, with every other cell held, before their nets are routed again.
proc clear_router_faults {tag rounds} {
  set block [ord::get_db_block]
  set reports $::env(TOP_REPORTS)
  set seen {}
  for {set round 1} {$round <= $rounds} {incr round} {
    detailed_route -check_only -output_drc $reports/8_eco_check_${tag}_$round.rpt
    set faults [router_faults $reports/8_eco_check_${tag}_$round.rpt]
    set names [lsort -unique [concat {*}[lmap fault $faults { lindex $fault 0 }]]]
    puts "eco: $tag, round $round, [llength $faults] router violations on [llength $names] nets"
    if {[llength $faults] == 0} {
      return 0
    }
    set moved {}
    foreach fault $faults {
      if {$fault in $seen} {
        foreach inst [cells_at {*}$fault] {
          if {$inst ni $moved} {
            lappend moved $inst
          }
        }
      }
    }
    set seen $faults

    global_route -start_incremental
    if {[llength $moved]} {
      move_cells $moved
    }
    foreach name $names {
      destroy_wire [$block findNet $name]
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/8_eco_drc_${tag}_$round.rpt \
      -bottom_routing_layer $::MIN_ROUTING_LAYER -top_routing_layer $::MAX_ROUTING_LAYER
  }
  detailed_route -check_only -output_drc $reports/8_eco_check_${tag}_last.rpt
  return [llength [router_faults $reports/8_eco_check_${tag}_last.rpt]]
}
