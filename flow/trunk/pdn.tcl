# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# trunk grid: rails and M5 straps where the trunk has rows, M6 across the
# whole row of tiles, M7 straps as the supply pins
define_pdn_grid -name trunk -voltage_domains CORE -pins M7
add_pdn_stripe -grid trunk -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid trunk -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at half the tile's strap pitch. The channels' rails are about 8 um
# long, and at 5.4 um one strap of each net fed a rail segment from up to
# 5.3 um away, where the tiles' clock drivers stand at the channel's east end.
add_pdn_stripe -grid trunk -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid trunk -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid trunk -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_connect -grid trunk -layers {M1 M2}
add_pdn_connect -grid trunk -layers {M2 M5}
add_pdn_connect -grid trunk -layers {M5 M6}

# V6 cuts at the default pitch stand 34 nm apart, under the 45 nm that the
# rules ask for
add_pdn_connect -grid trunk -layers {M6 M7} -cut_pitch {0.08 0.08}

# tiles: their M5 supply pins join the M6 straps above them. The rows stop
# 2 um short of a tile, so a halo of 2 um below and above ended the trunk's M5
# straps at the top rail of the margin under the tiles (y = 5.94 um), which
# got no via stack and was fed along M1 and M2 from the channels; at 1 um
# every rail of the margins has its stacks.
define_pdn_grid -name tiles -macro -cells npu_tile -voltage_domains CORE -halo {2 1 2 1}
add_pdn_connect -grid tiles -layers {M5 M6}
