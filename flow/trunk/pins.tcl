source [file join [file dirname [info script]] setup.tcl]

# a row of pins along one edge, centred on a coordinate; an empty name leaves
# its slot free, and place_pin makes the pins FIRM, so that the flow's own pin
# placer leaves them alone
proc place_row {names edge centre pitch} {
  set die $trunk::die
  set layer [expr {$edge in {west east} ? "M4" : "M5"}]
  set width [trunk::um [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set length 0.192
  set start [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
  set slot 0
  foreach name $names {
    set along [expr {$start + $slot * $pitch}]
    incr slot
    if {$name eq ""} continue
    switch $edge {
      west { set location [list [trunk::um [$die xMin]] $along]; set size [list $length $width] }
      east { set location [list [trunk::um [$die xMax]] $along]; set size [list $length $width] }
      south { set location [list $along [trunk::um [$die yMin]]]; set size [list $width $length] }
      north { set location [list $along [trunk::um [$die yMax]]]; set size [list $width $length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

proc bits {name high {low 0}} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names $name\[$bit\]
  }
  return $names
}

# feature in, reset and scan in at mid-height of the west edge, beside the
# parser and tile 0's input; feature out and scan out at the east edge
set middle [trunk::um [expr {([$trunk::die yMin] + [$trunk::die yMax]) / 2}]]
set west [concat fin_valid fin_ready fin_frame fin_line fin_packet [bits fin_data 127] {""} core_rst_n scan_en [bits scan_in 15]]
set east [concat fout_valid fout_ready fout_frame fout_line fout_packet [bits fout_data 127] {""} [bits scan_out 15]]
place_row $west west $middle 0.192
place_row $east east $middle 0.192

# axi in nine groups, one over each strip and channel: W lanes 0 to 3 west of
# the centre and 4 to 7 east of it, the AW channel, the handshakes and wlast
# at the centre with the clock between them. The centre group's 87 slots
# stand two tracks apart, since at three they would span 12.4 um and reach
# over the tiles on both sides of the 12 um channel.
set pitch 0.144
set centre_pitch 0.096
set positions [trunk::positions]
for {set index 0} {$index < 9} {incr index} {
  lassign [lindex $positions $index] left right
  set centre [trunk::um [expr {($left + $right) / 2}]]
  foreach side {axn axs} edge {north south} {
    if {$index == 4} {
      set centre_group [concat ${side}_awvalid ${side}_awready [bits ${side}_awid 7] [bits ${side}_awaddr 39] \
        [bits ${side}_awlen 7] [bits ${side}_awsize 2] [bits ${side}_awburst 1] ${side}_awlock [bits ${side}_awcache 3] \
        [bits ${side}_awprot 2] [bits ${side}_awqos 3] [bits ${side}_awregion 3] ${side}_wvalid ${side}_wready ${side}_wlast]
      if {$side eq "axn"} {
        set clock {fabric_rst_n "" fabric_clk ""}
      } else {
        set clock {"" "" core_clk ""}
      }
      set names [concat [lrange $centre_group 0 40] $clock [lrange $centre_group 41 end] {""}]
      place_row $names $edge $centre $centre_pitch
    } else {
      set lane [expr {$index < 4 ? $index : $index - 1}]
      set names [concat [bits ${side}_wdata [expr {64 * $lane + 63}] [expr {64 * $lane}]] [bits ${side}_wstrb [expr {8 * $lane + 7}] [expr {8 * $lane}]]]
      place_row $names $edge $centre $pitch
    }
  }
}

# every port has its pin
set unplaced {}
foreach bterm [$trunk::block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 901 "pins without a place: [lrange $unplaced 0 9]"
}
