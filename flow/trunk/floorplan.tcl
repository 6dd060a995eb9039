source [file join [file dirname [info script]] setup.tcl]

# tiles in one row, u_tile_0 at the west edge
set tile_master [[lindex [trunk::tiles] 0] getMaster]
set tile_pitch [expr {[$tile_master getWidth] + $trunk::channel}]
set tile_y [expr {[$trunk::die yMin] + $trunk::margin}]
set index 0
foreach tile [trunk::tiles] {
  set tile_x [expr {[$trunk::die xMin] + $trunk::strip + $index * $tile_pitch}]
  place_macro -macro_name [$tile getName] -location [list [trunk::um $tile_x] [trunk::um $tile_y]] -orientation R0
  $tile setPlacementStatus FIRM
  incr index
}
