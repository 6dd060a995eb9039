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

# Obstructions cover the whole die on the routing and cut layers and
# nothing else. As written, they follow the extent of the occupied shapes
# and of each threshold flavour's cells, so a repair or ECO round that
# placed or swapped a cell near the edge changed the LEF that the level
# above was built with (sign-off's macros check on the trunk: 11
# differences, from LVTN to M5, the top edge at 399.614 against 399.119 um).
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_rect [format "     RECT  %g %g %g %g ;" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set lef [open $::env(ABSTRACT_OUT)/$design.lef]
set lines [split [read $lef] \n]
close $lef
set kept {}
set in_obs 0
set skip 0
foreach line $lines {
  if {[regexp {^\s*OBS\y} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\y} $line]} {
    set in_obs 0
    set skip 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer_name]} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set skip [expr {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}}]
    if {!$skip} {
      lappend kept $line $die_rect
    }
    continue
  } elseif {$in_obs} {
    continue
  }
  if {!$skip} {
    lappend kept $line
  }
}
set lef [open $::env(ABSTRACT_OUT)/$design.lef w]
puts -nonewline $lef [join $kept \n]
close $lef
