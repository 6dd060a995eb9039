set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# SRAM early branch
# A driver in the gap between the columns at mid-height and a leaf buffer
# for each column. The driver taps the clock net named by SRAM_BRANCH_TAP,
# by default the one from the port, so that the macros are clocked ahead of
# the registers. Their 50 ps hold is then met by skew, not by buffers on
# each of their 1,104 inputs.
set tap_net [$block findNet $::env(SRAM_BRANCH_TAP)]
if {$tap_net eq "NULL"} {
  error "no clock net $::env(SRAM_BRANCH_TAP) for the SRAM branch"
}
foreach entry $::sram_clock_pins {
  lassign $entry sram net
  if {$net ne [lindex $::sram_clock_pins 0 1]} {
    error "the SRAMs were on more than one clock net"
  }
}
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

proc branch_buffer {name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SRAM_BRANCH_BUFFER)]
  if {$master eq "NULL"} {
    error "no master $::env(SRAM_BRANCH_BUFFER)"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set driver [branch_buffer sram_clock_driver $middle_x $middle_y]
[$driver findITerm A] connect $tap_net
set trunk_net [clock_net sram_clock_trunk]
[$driver findITerm Y] connect $trunk_net

# One leaf for each column, 1 um outside its pin edge at mid-height, so
# that the branch crosses between the columns only through the gap. The
# leaf drives the four clock pins along the column's edge.
set offset [expr {round(1.0 * $units)}]
set columns [dict create]
foreach entry $::sram_clock_pins {
  set sram [lindex $entry 0]
  # the west column stands as placed, the east one mirrored
  dict lappend columns [expr {[$sram getOrient] eq "MY" ? "east" : "west"}] $sram
}
dict for {column srams} $columns {
  lassign [[[lindex $srams 0] findITerm clk] getAvgXY] found x y
  set x [expr {$x + ($column eq "west" ? -$offset : $offset)}]
  set leaf [branch_buffer sram_clock_leaf_$column $x $middle_y]
  [$leaf findITerm A] connect $trunk_net
  set leaf_net [clock_net sram_clock_$column]
  [$leaf findITerm Y] connect $leaf_net
  foreach sram $srams {
    [$sram findITerm clk] connect $leaf_net
  }
}
global_connect

