# rpc_top partition views

proc read_partition_lef {} {
  global partition partition_views
  read_lef $partition_views/$partition.lef
}

# Read the partition's Liberty view at each corner.
proc read_partition_liberty {corners} {
  global partition partition_views
  foreach corner $corners {
    read_liberty -corner $corner $partition_views/${partition}_$corner.lib
  }
}
