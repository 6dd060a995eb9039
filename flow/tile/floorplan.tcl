source $::env(TILE_FLOW)/setup.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach side {xMin yMin xMax yMax} {
  set $side [expr {double([$core $side]) / $units}]
}

set srams [macros_of fakeram_256x128]
set master [[lindex $srams 0] getMaster]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]

# two columns back to back at the core's centre, pins outwards
set middle [nearest_track M5 x [expr {($xMin + $xMax) / 2}]]
set columns [list \
  west u_conv1 u_skip*bank0* R0 [expr {$middle - $width}] \
  east u_conv2 u_skip*bank1* MY $middle]

# from the top: row buffer 0, skip bank, the gap, weights, row buffer 1,
# flush with the core's top and bottom edges
set levels [list \
  [expr {$yMax - $height}] \
  [expr {$yMax - 2 * $height}] \
  [expr {$yMin + $height}] \
  $yMin]
set gap [expr {$yMax - $yMin - 4 * $height}]
utl::info FLW 902 [format "macro gap at mid-height %.2f um" $gap]

foreach {side conv skip orient x} $columns {
  set stack [list \
    [pick_inst $srams $conv*row0*] \
    [pick_inst $srams $skip] \
    [pick_inst $srams $conv*weight*] \
    [pick_inst $srams $conv*row1*]]
  foreach inst $stack y $levels {
    place_macro_at $inst $x $y $orient
  }
}
