# one corner a session: with several corners loaded, every view gets the slow
# corner's clock-to-output

foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)
set design [[ord::get_db_block] getName]
set corner $::env(ABSTRACT_CORNER)

# a block with its clock tree is timed with propagated clocks
set ::clock_tree_built [expr {[info exists ::env(ABSTRACT_CLOCK_TREE)] && $::env(ABSTRACT_CLOCK_TREE)}]

# write_timing_model counts a port's driving cell into every arc, so the
# views are written from the block's constraints without one
rename ::set_driving_cell ::abstract_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc $::env(ABSTRACT_SDC)
rename ::set_driving_cell ""
rename ::abstract_set_driving_cell ::set_driving_cell

source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# the level above adds its own source latency
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(ABSTRACT_OUT)
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(ABSTRACT_OUT)/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_OUT)/$design.lef
