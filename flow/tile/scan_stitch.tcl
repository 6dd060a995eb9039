source $::env(TILE_FLOW)/setup.tcl

# eight chains by the global placement, each a serpentine of 2.7 um strips
set chains [llength [ports_like scan_in*]]
set order [scan_order $chains 2.7]
scan_stitch $order "scan_in\[%d\]" "scan_out\[%d\]"
write_scan_chains $order $::env(RESULTS_DIR)/scan_chains.txt
foreach flops $order {
  lappend lengths [llength $flops]
}
utl::info FLW 911 "scan chains of $lengths flops"

# the placer's buffers join the supply nets
global_connect
estimate_parasitics -placement
