# one mode's constraints as a plain SDC, with the mode and period that the
# environment gives, for the hand-off views
foreach lib $::env(MODE_SDC_LIBS) {
  read_liberty $lib
}
read_db $::env(MODE_SDC_ODB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(MODE_SDC_MODE)
read_sdc $::env(MODE_SDC_SOURCE)
write_sdc -no_timestamp $::env(MODE_SDC_OUT)
