# latest rising arrival of the clock at a pin at one corner, in ps
proc clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock} [$path tag] -> scene] || $scene ne $corner} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$arrival eq "" || $time > $arrival} {
      set arrival $time
    }
  }
  $paths finish
  if {$arrival eq ""} {
    utl::error FLW 942 "no clock arrives at $pin at $corner"
  }
  return $arrival
}

proc mean_arrival {names corner} {
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [clock_arrival $name/CLK $corner]}]
  }
  return [expr {$sum / [llength $names]}]
}
