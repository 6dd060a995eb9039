# standard cells by kind and flavor, with their area in um2
proc cell_census {} {
  set census [dict create cells 0 area 0.0 macros 0 macro_area 0.0 flops 0 gates 0 \
    buffers 0 taps 0 LVT 0 SLVT 0 RVT 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      dict incr census macros
      dict set census macro_area [expr {[dict get $census macro_area] + $area}]
      continue
    }
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      dict incr census taps
      continue
    }
    dict incr census cells
    dict set census area [expr {[dict get $census area] + $area}]
    switch -glob $name {
      SDF* - DFF* { dict incr census flops }
      ICG* { dict incr census gates }
      BUF* - INV* - HB* { dict incr census buffers }
    }
    switch -glob $name {
      *_ASAP7_75t_SL { dict incr census SLVT }
      *_ASAP7_75t_L { dict incr census LVT }
      *_ASAP7_75t_R { dict incr census RVT }
    }
  }
  return $census
}

proc census_lines {census} {
  set cells [dict get $census cells]
  set lines {}
  lappend lines [format "standard cells %d, area %.1f um2" $cells [dict get $census area]]
  lappend lines [format "  flops %d, clock gates %d, buffers and inverters %d" \
    [dict get $census flops] [dict get $census gates] [dict get $census buffers]]
  foreach flavor {LVT SLVT RVT} {
    lappend lines [format "  %s %d (%.1f%%)" $flavor [dict get $census $flavor] \
      [expr {$cells ? 100.0 * [dict get $census $flavor] / $cells : 0}]]
  }
  lappend lines [format "macros %d, area %.1f um2" [dict get $census macros] [dict get $census macro_area]]
  lappend lines [format "taps and fill %d" [dict get $census taps]]
  return $lines
}

# core area and its share taken by cells and macros
proc utilization_lines {census} {
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set used [expr {[dict get $census area] + [dict get $census macro_area]}]
  set free [expr {$core_area - [dict get $census macro_area]}]
  return [list \
    [format "core %.2f x %.2f um, %.1f um2" [microns [$core dx]] [microns [$core dy]] $core_area] \
    [format "utilization (cells + macros) / core %.1f%%" [expr {100.0 * $used / $core_area}]] \
    [format "cell density outside the macros %.1f%%" [expr {100.0 * [dict get $census area] / $free}]]]
}

proc write_lines {path lines} {
  set out [open $path w]
  foreach line $lines {
    puts $out $line
  }
  close $out
}

# the worst setup paths, one line each: slack, start, end, cells on the path
proc path_lines {count corner} {
  set lines {}
  foreach path [find_timing_paths -path_delay max -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack -scenes $corner] {
    set stages 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        incr stages
      }
    }
    lappend lines [format "%7.1f %3d  %s -> %s" [get_property $path slack] $stages \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  return $lines
}

# standard cells by top-level unit, with each convolution's MAC lanes apart
proc unit_lines {} {
  set units [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set path [split [$inst getName] /]
    set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "top"}]
    if {[string match g_lane* [lindex $path 1]]} {
      append unit " lanes"
    }
    dict incr units $unit
  }
  return [lmap {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
    format "  %-14s %6d" $unit $count
  }]
}
