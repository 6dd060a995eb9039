set eco_sdc $::env(TRUNK_SDC)
set eco_slvt_limit 32
set eco_layer_adjustments {}

# Base revision, last stage. Timing repair stops after the second clock
# balance (EST-0104 on the incrementally routed chains), so the routed
# trunk still misses hold between neighbouring hops and carries slew
# misses on its long crossings. The hold margin covers the 4 to 6 ps by
# which flat timing reads worse than the level alone. Hold buffers on the
# fout_ready inputs took those paths from +10.0 to -24.6 ps of setup by
# estimate, so hold repair keeps 20 ps of setup slack and sizing follows it.
dict set eco_rounds repair {
  repair_slew -slew_margin 10 -cap_margin 10 -verbose
  repair_timing -setup -setup_margin 5 -sequence vt_swap,sizeup -verbose
  repair_timing -hold -hold_margin 10 -setup_margin 20 -verbose
  repair_hold_loads 10
  repair_timing -setup -setup_margin 0 -sequence vt_swap,sizeup -verbose
}

# ECO revision at 888.9 ps on the ECO tile's views. Setup takes Vt swaps,
# which keep every pin, and sizing. Slew repair then buffers, and hold is
# repaired last.
dict set eco_rounds setup {
  repair_timing -setup -setup_margin 5 -sequence vt_swap,sizeup -verbose
  repair_slew -slew_margin 10 -cap_margin 10 -verbose
  repair_timing -hold -hold_margin 10 -setup_margin 20 -verbose
  repair_hold_loads 10
  repair_timing -setup -setup_margin 0 -sequence vt_swap,sizeup -verbose
}

# the second round on the first round's extracted parasitics
dict set eco_rounds hold {
  repair_timing -setup -setup_margin 0 -sequence vt_swap,sizeup -verbose
  repair_timing -hold -hold_margin 10 -setup_margin 20 -verbose
  repair_hold_loads 10
}
