# port names that match glob patterns, in the order of the patterns and
# highest bus bit first
proc ports_like {args} {
  set all [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]
  set names {}
  foreach pattern $args {
    set matched [lsort -dictionary -decreasing [lsearch -all -inline -glob $all $pattern]]
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

# the track of a layer nearest to a coordinate, in microns
proc nearest_track {layer_name axis value} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set tracks [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  set target [expr {round($value * $units)}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [expr {double($best) / $units}]
}

# Pins on the west or east die edge from the top down in the given order,
# spaced by pitch and with the pin named anchor on the track nearest to y.
proc place_edge_pins {edge names anchor y pitch layer} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  # place_pin centres the pin on the location, so the pin stands half its
  # length inside the edge to keep it within the die
  set inset [expr {$edge eq "west" ? 0.048 : -0.048}]
  set x [expr {double($edge eq "west" ? [$die xMin] : [$die xMax]) / $units + $inset}]
  set centre [nearest_track $layer y $y]
  set anchor_index [lsearch -exact $names $anchor]
  if {$anchor_index < 0} {
    error "place_edge_pins: $anchor is not among the pins"
  }
  set index 0
  foreach name $names {
    set pin_y [expr {$centre + ($anchor_index - $index) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x $pin_y] -pin_size {0.096 0.024}
    incr index
  }
}
