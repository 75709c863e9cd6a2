# rpc_port placement regions

# Each way's key copy and compare registers must sit at its SRAM's pins.
# Wirelength alone pulls them to the middle, where the read-back mux takes
# every way's read data, so each compare channel is a region that holds the
# registers of the two ways that face it.
set ways [instances_of fakeram_256x64]
set macro_bottom [microns [[[lindex $ways 0] getBBox] yMin]]
set region_low [expr {$macro_bottom - 2 * $macro_halo}]
set region_high [expr {$die_height - $core_margin}]

foreach {west east} {0 1 2 3} {
  set low_x [expr {[microns [[[lindex $ways $west] getBBox] xMax]] + $macro_halo}]
  set high_x [expr {[microns [[[lindex $ways $east] getBBox] xMin]] - $macro_halo}]
  set region [odb::dbRegion_create [block] compare_$west$east]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [database_units $low_x] [database_units $region_low] \
    [database_units $high_x] [database_units $region_high]
  set group [odb::dbGroup_create $region compare_$west$east]

  set members 0
  foreach inst [[block] getInsts] {
    if {[regexp {^g_way\\\[(\d)\\\]\.u_way\.} [$inst getName] -> way] && $way in [list $west $east]
        && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "regions: compare_%s%s %.2f %.2f %.2f %.2f holds %d cells" \
    $west $east $low_x $region_low $high_x $region_high $members]
}

# Drop the regions once global placement has put the registers in place.
# Legalization treats a region as a fence, which would keep the SRAM input
# drivers and hold buffers out of the channels.
proc release_regions {} {
  foreach group [[block] getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
      odb::dbRegion_destroy $region
    }
  }
  puts "regions: released"
}
