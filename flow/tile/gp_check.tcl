source $::env(SCRIPTS_DIR)/util.tcl
source $::env(TILE_FLOW)/setup.tcl

# the committed constraints in one mode, as sign-off reads them
set mode $::env(CHECK_MODE)
set sdc [dict get {func tile.sdc shift tile_shift.sdc} $mode]
set ::env(SIGNOFF_MODE) $mode

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# would leave every gated register unclocked in shift. The shift check leaves
# scan_en free instead; sign-off times those registers with it held.
if {$mode eq "func"} {
  unset -nocomplain ::env(SCAN_EN_FREE)
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

set problems {}
foreach line [logged_problems {read_sdc $::env(PROJECT_ROOT)/constraints/$sdc}] {
  lappend problems "sdc: $line"
}
estimate_parasitics -placement
foreach line [setup_problems] {
  lappend problems "check_setup: $line"
}
foreach line [macro_problems] {
  lappend problems "macro: $line"
}
foreach line [supply_problems] {
  lappend problems "supply: $line"
}
foreach net {VDD VSS} {
  foreach line [logged_problems {check_power_grid -net $net -floorplanning}] {
    lappend problems "grid: $line"
  }
}

foreach problem $problems {
  puts "GP-CHECK FAIL $mode $problem"
}
if {[llength $problems]} {
  puts "GP-CHECK FAIL $mode: [llength $problems] problems in [file tail $::env(CHECK_ODB)]"
  exit 1
}
puts "GP-CHECK PASS $mode: [file tail $::env(CHECK_ODB)]"
