# setup repair on the placed netlist, with a margin for legalization; hold
# waits for the clock tree. The repair buffers then join the supply nets.
repair_timing_helper -setup -setup_margin 15
global_connect
