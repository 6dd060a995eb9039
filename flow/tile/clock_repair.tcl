source $::env(TILE_FLOW)/setup.tcl
source $::env(TILE_FLOW)/sram_branch.tcl
write_db $::env(RESULTS_DIR)/4_1_tree.odb

# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
