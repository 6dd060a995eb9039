# macro instances by master, sorted by name
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {![llength $found]} {
    error "no instance of $master_name"
  }
  return [lmap pair [lsort -index 0 $found] {lindex $pair 1}]
}

# the one instance of a list whose name matches a glob pattern
proc pick_inst {insts pattern} {
  set matched [lmap inst $insts {
    if {![string match $pattern [$inst getName]]} continue
    set inst
  }]
  if {[llength $matched] != 1} {
    error "$pattern matches [llength $matched] instances"
  }
  return [lindex $matched 0]
}

# place a macro with its lower-left corner at x, y and fix it there
proc place_macro_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  utl::info FLW 901 [format "%s %s at %.3f %.3f" [$inst getName] $orient \
    [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]
}

# a rectangle in microns as database units
proc to_dbu {values} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value $values {expr {round($value * $units)}}]
}
