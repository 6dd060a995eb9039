# run a script and return the warning and error lines that it logged
proc logged_problems {script} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $script} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error $message
  }
  return [lsearch -all -inline -regexp [split $text \n] {^\[(WARNING|ERROR|CRITICAL)|^(Warning|Error):}]
}

# lines of check_setup, which prints nothing for a clean design
proc setup_problems {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
    -no_input_delay -no_output_delay -loops -generated_clocks
  set text [utl::teeStringEnd]
  return [lsearch -all -inline -regexp [split $text \n] {\S}]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Macros must be fixed inside the core, apart, with no row under them, with
# their pins on the routing tracks and facing the nearer die edge.
proc macro_problems {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }]
  if {![llength $macros]} {
    return [list "no macro in the design"]
  }
  set problems {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name reaches outside the core"
    }
    set west [expr {[$box xMin] + [$box xMax] < 2 * $middle}]
    set orient [$inst getOrient]
    if {($west && $orient ne "R0") || (!$west && $orient ne "MY")} {
      lappend problems "$name is $orient on the [expr {$west ? "west" : "east"}] side"
    }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend problems "$name overlaps [$other getName]"
      }
    }
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax]
          && [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
        lappend problems "$name stands on row [$row getName]"
        break
      }
    }
    lappend problems {*}[off_track_pins $inst]
  }
  return $problems
}

# signal pins of an instance whose centre misses its layer's tracks
proc off_track_pins {inst} {
  set block [ord::get_db_block]
  set problems {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      set grid [$block findTrackGrid $layer]
      if {$grid eq "NULL"} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] has no tracks on [$layer getName]"
        continue
      }
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set tracks [$grid getGridY]
      } else {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set tracks [$grid getGridX]
      }
      if {$centre ni $tracks} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is off the [$layer getName] tracks"
      }
    }
  }
  return $problems
}

# Every instance's supply pins must be on VDD and VSS, and both nets must
# have pins and a grid.
proc supply_problems {} {
  set block [ord::get_db_block]
  set problems {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend problems "no net $name"
      continue
    }
    if {![$net isSpecial] || ![llength [$net getSWires]]} {
      lappend problems "$name has no grid"
    }
    set pins 0
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        if {[$pin getPlacementStatus] ne "NONE" && [llength [$pin getBoxes]]} {
          incr pins
        }
      }
    }
    if {!$pins} {
      lappend problems "$name has no placed pin"
    }
  }
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        if {[incr unconnected] <= 20} {
          lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
      }
    }
  }
  if {$unconnected > 20} {
    lappend problems "[expr {$unconnected - 20}] more supply pins unconnected"
  }
  return $problems
}
