# mode and period in ps, the unit of the ASAP7 Liberty; tile_shift.sdc sets
# the mode before it reads this file
if {![info exists tile_mode]} {
  set tile_mode func
  if {[info exists ::env(SIGNOFF_MODE)]} {
    set tile_mode $::env(SIGNOFF_MODE)
  }
}
if {$tile_mode ni {func shift}} {
  error "tile.sdc: unknown mode $tile_mode"
}
set period [dict get {func 925.9 shift 10000.0} $tile_mode]
if {$tile_mode eq "func" && [info exists ::env(CORE_CLK_PERIOD)]} {
  set period $::env(CORE_CLK_PERIOD)
}

# core_clk
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the SRAM has a typical view only, so it gets the wider derate at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# scan_en selects the scan path in shift and the functional path otherwise.
# The flow sets SCAN_EN_FREE to leave it unset, so that timing repair sees the
# shift paths next to the functional ones.
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis [expr {$tile_mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets count from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Every port meets a register of the trunk's hop in the channel beside the
# tile. A budget is up to 30 ps of skew to that register, its clock-to-output
# (70 ps at SS) or setup (20 ps), the hop's gates, and the wire. The driving
# cell stands for the channel buffer ahead of the tile's pin.
set slice_inputs [get_ports {tin_data[*] tin_frame tin_line tin_last}]
set_input_delay {*}$outside -max 110 $slice_inputs
set_input_delay {*}$outside -min 0 $slice_inputs

# these come from the hop east of the tile and may cross over it (80 ps)
set crossing_inputs [get_ports {tin_valid cfg_* rst_n}]
set_input_delay {*}$outside -max 200 $crossing_inputs
set_input_delay {*}$outside -min 0 $crossing_inputs

# slice ready gated by the bypass bit
set_input_delay {*}$outside -max 140 [get_ports tout_ready]
set_input_delay {*}$outside -min 0 [get_ports tout_ready]

# The hop's bypass multiplexer and slice entry add three gate levels. The
# handshakes also fan out to the enables of the slice's 131 registers, and
# tin_ready crosses over the tile to the slice west of it.
set_output_delay {*}$outside -max 150 [get_ports {tout_data[*] tout_frame tout_line tout_last}]
set_output_delay {*}$outside -max 250 [get_ports tout_valid]
set_output_delay {*}$outside -max 300 [get_ports tin_ready]
set_output_delay {*}$outside -max 100 [get_ports sts_idle]

# hold at the hop's register: 7 ps at FF and 30 ps of skew, less 12 ps of gates
set_output_delay {*}$outside -min -25 [get_ports {tout_valid tout_data[*] tout_frame tout_line tout_last tin_ready sts_idle}]

# Scan runs from tile to tile through the channel without a register. With
# scan_en free the flow times the scan ports at the functional period, while
# they only move in shift at 10 ns, so there the flow gives them no budget.
set scan_budget [expr {0.40 * $period}]
if {[info exists ::env(SCAN_EN_FREE)]} {
  set scan_budget 0
}
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
