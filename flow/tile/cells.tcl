source $::env(SCRIPTS_DIR)/util.tcl
source $::env(TILE_FLOW)/setup.tcl

read_db $::env(CELLS_ODB)
set census [cell_census]
set lines [census_lines $census]
lappend lines "by unit:" {*}[unit_lines]

# the core width that gives 53% of (cells + macros) at the floorplan's height
lassign $::env(CORE_AREA) x0 y0 x1 y1
set height [expr {$y1 - $y0}]
set width [expr {([dict get $census area] + [dict get $census macro_area]) / 0.53 / $height}]
lappend lines [format "core width at 53%% and %.2f um height: %.2f um" $height $width]

set package [open $::env(PROJECT_ROOT)/rtl/npu_pkg.sv]
regexp {MAC_LANES\s*=\s*(\d+)} [read $package] -> lanes
close $package
set lines [linsert $lines 0 "npu_tile after synthesis and the scan swap, MAC_LANES $lanes"]

foreach line $lines {
  puts $line
}
write_lines $::env(CELLS_REPORT) $lines
if {$::env(FLOW_VARIANT) eq "base"} {
  write_lines [file join $::env(WORK_HOME) CELLS.txt] $lines
}
