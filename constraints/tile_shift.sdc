# the tile's constraints with the 10 ns shift clock and scan_en at 1
set tile_mode shift
source [file join [file dirname [info script]] tile.sdc]
