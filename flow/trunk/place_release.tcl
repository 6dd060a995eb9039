# the guides serve global placement only: repair buffers belong to no group,
# and the legalizer would keep them out of every region
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set region [$group getRegion]
  set inside 0
  set members [$group getInsts]
  set box [lindex [$region getBoundaries] 0]
  foreach inst $members {
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      incr inside
    }
  }
  puts "guide [$group getName]: $inside of [llength $members] cells inside"
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# the axi repeaters were held in place for global placement only
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [regexp {^(axn_wvalid|axs_wready)_|^input|^axi_input_} [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
