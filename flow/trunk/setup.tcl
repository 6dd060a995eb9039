# ORFS sources hooks inside procedures, so the geometry lives in a namespace
namespace eval trunk {
  variable block [ord::get_db_block]
  variable dbu [$block getDbUnitsPerMicron]
  variable die [$block getDieArea]
  variable core [$block getCoreArea]

  variable channel [expr {round($::env(TRUNK_CHANNEL) * $dbu)}]
  variable strip [expr {round($::env(TRUNK_STRIP) * $dbu)}]
  variable margin [expr {round($::env(TRUNK_MARGIN) * $dbu)}]

  # tiles, west to east by their index
  proc tiles {} {
    variable block
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "npu_tile"} {
        regexp {(\d+)$} [$inst getName] -> index
        lappend found [list $index $inst]
      }
    }
    if {[llength $found] != 8} {
      utl::error FLW 900 "expected eight npu_tile instances, found [llength $found]"
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
  }

  # position 0 is the west strip, 1 to 7 the channels and 8 the east strip,
  # each as its x range between the placed tiles or the die's edge
  proc positions {} {
    variable die
    set edges [list [$die xMin]]
    foreach tile [tiles] {
      lappend edges [[$tile getBBox] xMin] [[$tile getBBox] xMax]
    }
    lappend edges [$die xMax]
    return [lmap {left right} $edges { list $left $right }]
  }

  proc um {value} {
    variable dbu
    return [expr {double($value) / $dbu}]
  }
}
