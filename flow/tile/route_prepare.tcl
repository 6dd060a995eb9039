source $::env(TILE_FLOW)/setup.tcl
source $::env(TILE_FLOW)/gap.tcl

# Repair after placement may have taken gap buffers out or added nets
# across the columns. The tree builder's own topology crosses the columns
# on about 30 clock nets, whose far sinks get a strong buffer in the gap.
# Buffers added to the tree before it was built gave the tree builder
# branches that it balanced 150 ps apart.
gap_buffers $::env(GAP_BUFFER) signal
gap_buffers $::env(GAP_CLOCK_BUFFER) clock
detailed_placement
global_connect

# The gap is the only horizontal passage between the strips, and its east
# mouth still overflowed by about 60 with the platform's 25% of every layer
# held back. The horizontal layers hold back 15% instead.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M4 0.15
