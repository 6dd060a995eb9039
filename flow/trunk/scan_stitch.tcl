# the guides go first, then the chains follow the global placement
source [file join [file dirname [info script]] place_release.tcl]
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

# Chains 8 to 15 hold the trunk's own flops, apart for each clock, and the
# chains go to the clocks by their flop counts. The constraints time
# chains 14 and 15 on fabric_clk.
set core [trunk_clock_flops core_clk]
set fabric [trunk_clock_flops fabric_clk]
set fabric_chains [expr {max(1, round(8.0 * [llength $fabric] / ([llength $core] + [llength $fabric])))}]
if {$fabric_chains != 2} {
  utl::error FLW 924 "[llength $fabric] fabric_clk and [llength $core] core_clk flops give $fabric_chains fabric_clk chains, the constraints have 2"
}
set order [concat [trunk_scan_order $core 6] [trunk_scan_order $fabric 2]]
trunk_scan_stitch $order 8

set tiles [trunk::tiles]
trunk_write_chains $::env(TRUNK_TILE_CHAINS) $tiles $order 8 $::env(RESULTS_DIR)/scan_chains.txt
set lengths [lmap flops $order {llength $flops}]
utl::info FLW 925 "trunk chains 8 to 15 of $lengths flops"

# the placer's buffers join the supply nets
global_connect
estimate_parasitics -placement
