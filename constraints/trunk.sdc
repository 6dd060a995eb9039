set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set core_clk_period [expr {[info exists ::env(CORE_CLK_PERIOD)] ? $::env(CORE_CLK_PERIOD) : 925.9}]
set fabric_clk_period 1250.0
if {$mode eq "shift"} {
  set core_clk_period 10000.0
  set fabric_clk_period 10000.0
}

# clocks
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_clk_period [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# core_clk and fabric_clk come from unrelated sources, yet they need no clock
# groups: no path joins them, since each reset input has its own synchronizer
# and bound below and the axi slices touch no core_clk logic, and sign-off
# refuses an exception that matches no path

# scan_en holds the scan muxes and the clock gates' test enables in each mode.
# The flow sets SCAN_EN_FREE to leave it unset, so that hold repair sees the
# shift paths between the trunk's scan flops next to the functional ones.
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
} else {
  # scan_en is constant in every mode. Left free, its own paths into the
  # scan enables of every flop and tile would be timed as well, even into
  # fabric_clk, and repair would chase them, so the flow cuts them.
  set_false_path -from [get_ports scan_en]
}

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the srams have only a typical view; at this level they sit inside the
# tile's timing model, whose arcs were written with 10% on them, and the tile
# instances take the 5% above; flat timing loads the macro itself and gets
# the 10% here
set sram_cells [get_lib_cells -quiet */fakeram_256x128]
if {[llength $sram_cells]} {
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set fabric_ref [at_mean_arrival fabric_clk]

set fin_in [get_ports -filter "direction == input" fin_*]
set fin_out [get_ports -filter "direction == output" fin_*]
set fout_in [get_ports -filter "direction == input" fout_*]
set fout_out [get_ports -filter "direction == output" fout_*]
set axi_in [get_ports -filter "direction == input" {axn_* axs_*}]
set axi_out [get_ports -filter "direction == output" {axn_* axs_*}]

# chains 0 to 13 shift on core_clk, 14 and 15 on fabric_clk
set core_chains {}
set fabric_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain < 14} {
    lappend core_chains $chain
  } else {
    lappend fabric_chains $chain
  }
}
set core_scan_in [get_ports [lmap chain $core_chains { string cat scan_in\[$chain\] }]]
set core_scan_out [get_ports [lmap chain $core_chains { string cat scan_out\[$chain\] }]]
set fabric_scan_in [get_ports [lmap chain $fabric_chains { string cat scan_in\[$chain\] }]]
set fabric_scan_out [get_ports [lmap chain $fabric_chains { string cat scan_out\[$chain\] }]]

if {$mode eq "shift"} {
  set core_port [expr {0.40 * $core_clk_period}]
  set fabric_port [expr {0.40 * $fabric_clk_period}]

  set_input_delay {*}$core_ref -max $core_port [concat $fin_in $fout_in $core_scan_in [get_ports scan_en]]
  set_input_delay {*}$core_ref -min 0 [concat $fin_in $fout_in $core_scan_in [get_ports scan_en]]
  set_output_delay {*}$core_ref -max $core_port [concat $fin_out $fout_out $core_scan_out]
  set_output_delay {*}$core_ref -min 0 [concat $fin_out $fout_out $core_scan_out]

  set_input_delay {*}$fabric_ref -max $fabric_port [concat $axi_in $fabric_scan_in]
  set_input_delay {*}$fabric_ref -min 0 [concat $axi_in $fabric_scan_in]
  set_output_delay {*}$fabric_ref -max $fabric_port [concat $axi_out $fabric_scan_out]
  set_output_delay {*}$fabric_ref -min 0 [concat $axi_out $fabric_scan_out]
} else {
  # feature in, west edge
  set_input_delay {*}$core_ref -max [expr {0.40 * $core_clk_period}] $fin_in
  set_input_delay {*}$core_ref -min 0 $fin_in
  set_output_delay {*}$core_ref -max [expr {0.40 * $core_clk_period}] $fin_out
  set_output_delay {*}$core_ref -min 0 $fin_out

  # feature out, east edge
  set_input_delay {*}$core_ref -max [expr {0.45 * $core_clk_period}] $fout_in
  set_input_delay {*}$core_ref -min 0 $fout_in
  set_output_delay {*}$core_ref -max [expr {0.45 * $core_clk_period}] $fout_out
  set_output_delay {*}$core_ref -min 0 $fout_out

  # axi, north in and south out
  set_input_delay {*}$fabric_ref -max 675 $axi_in
  set_input_delay {*}$fabric_ref -min 0 $axi_in
  set_output_delay {*}$fabric_ref -max 625 $axi_out
  set_output_delay {*}$fabric_ref -min 0 $axi_out

  # scan
  set_input_delay {*}$core_ref -max [expr {0.40 * $core_clk_period}] [concat $core_scan_in [get_ports scan_en]]
  set_input_delay {*}$core_ref -min 0 [concat $core_scan_in [get_ports scan_en]]
  set_output_delay {*}$core_ref -max [expr {0.40 * $core_clk_period}] $core_scan_out
  set_output_delay {*}$core_ref -min 0 $core_scan_out
  set_input_delay {*}$fabric_ref -max [expr {0.40 * $fabric_clk_period}] $fabric_scan_in
  set_input_delay {*}$fabric_ref -min 0 $fabric_scan_in
  set_output_delay {*}$fabric_ref -max [expr {0.40 * $fabric_clk_period}] $fabric_scan_out
  set_output_delay {*}$fabric_ref -min 0 $fabric_scan_out
}

# The tile chains' inputs reach u_tile_0's first scan flops through port
# and hold buffers alone. Flat timing, which reads the tile's own tree with
# its 5% and takes the mean arrival over the tiles' flops too, read hold there
# 21.2 ps worse than the trunk on the tile's timing model, so the flow sets
# this extra margin (ps) for its hold repair. Sign-off reads min 0.
if {[info exists ::env(TRUNK_TILE_SCAN_HOLD_MARGIN)]} {
  set tile_scan_in [get_ports [lmap chain {0 1 2 3 4 5 6 7} { string cat scan_in\[$chain\] }]]
  set_input_delay {*}$core_ref -min [expr {-$::env(TRUNK_TILE_SCAN_HOLD_MARGIN)}] $tile_scan_in
}

# resets
set core_reset_sync [get_fanout -from [get_ports core_rst_n] -endpoints_only -flat]
set fabric_reset_sync [get_fanout -from [get_ports fabric_rst_n] -endpoints_only -flat]

# core_rst_n is asynchronous to core_clk and reaches only the first stage of
# its synchronizer; the bound keeps the wire from the west edge short, and an
# input without a clock has no hold edge to meet
set_max_delay 900 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_sync
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_sync

# fabric_rst_n is asynchronous to fabric_clk and reaches only the first stage
# of its synchronizer at the north centre, for the same reasons
set_max_delay 900 -ignore_clock_latency -from [get_ports fabric_rst_n] -to $fabric_reset_sync
set_false_path -hold -from [get_ports fabric_rst_n] -to $fabric_reset_sync
