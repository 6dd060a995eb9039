source $::env(TILE_FLOW)/gap.tcl
# the buffers join the supply nets before they are kept from repair, which
# would otherwise remove them again
gap_buffers $::env(GAP_BUFFER) signal
global_connect
set_dont_touch [get_cells gap_buffer_*]
estimate_parasitics -placement

# setup repair on the placed netlist, with a margin for legalization; hold
# waits for the clock tree. The repair buffers then join the supply nets.
repair_timing_helper -setup -setup_margin 15
global_connect

# Later repair may take the gap buffers out again; the global route stage
# adds them back where a net crosses. Hold repair stops (RSZ-3009) on a
# net whose loads are all kept from it.
unset_dont_touch [get_cells gap_buffer_*]
