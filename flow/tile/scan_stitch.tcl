source $::env(TILE_FLOW)/setup.tcl

# Eight chains by the global placement, each a serpentine of 2.7 um strips
# through the west strip and then the east one. They cross between the macro
# columns once, at the core's centre line.
set chains [llength [ports_like scan_in*]]
set core [[ord::get_db_block] getCoreArea]
set centre [expr {([$core xMin] + [$core xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
set order [scan_order_by_side $chains 2.7 $centre]
scan_stitch $order "scan_in\[%d\]" "scan_out\[%d\]"
write_scan_chains $order $::env(RESULTS_DIR)/scan_chains.txt
foreach flops $order {
  lappend lengths [llength $flops]
}
utl::info FLW 911 "scan chains of $lengths flops"

# the placer's buffers join the supply nets
global_connect
estimate_parasitics -placement
