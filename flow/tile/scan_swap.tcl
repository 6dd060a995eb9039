source $::env(TILE_FLOW)/setup.tcl

set swapped [scan_swap scan_en]
utl::info FLW 910 "$swapped flops swapped for scan flops"

# one flop a chain meets the scan ports until placement gives the order
set chains [llength [ports_like scan_in*]]
set order [lmap flop [lrange [scan_flops] 0 [expr {$chains - 1}]] {list $flop}]
scan_stitch $order "scan_in\[%d\]" "scan_out\[%d\]"
