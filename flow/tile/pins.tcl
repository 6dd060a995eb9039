source $::env(TILE_FLOW)/setup.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $units}]

# inputs west, with the clock at mid-height between the halves of tin_data
set data [ports_like tin_data*]
set west [concat \
  [ports_like cfg_* tin_valid tin_ready tin_frame tin_line tin_last] \
  [lrange $data 0 63] core_clk [lrange $data 64 end] \
  [ports_like rst_n scan_en scan_in*]]
place_edge_pins west $west core_clk $middle 0.192 M4

# outputs east
set east [ports_like sts_idle tout_valid tout_ready tout_frame tout_line tout_last \
  tout_data* scan_out*]
place_edge_pins east $east [lindex $east [expr {[llength $east] / 2}]] $middle 0.192 M4

set placed [concat $west $east]
set signals [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
if {[lsort -unique $placed] ne [lsort $signals] || [llength $placed] != [llength $signals]} {
  error "pins.tcl: [llength $placed] pins placed for [llength $signals] ports"
}
