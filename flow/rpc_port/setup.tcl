# rpc_port design settings

set design rpc_port

# outline
# The die is a whole number of 0.432 um (site and M5 pitch) wide and of
# 2.16 um (row and M4 pitch) high, so that the top can place every copy of
# the partition on its rows and tracks.
set die_width 158.112
set die_height 75.600
set core_margin 1.080
set utilization_target 54

# macros
# Each way's SRAM keeps its pins toward the compare channel that it shares
# with its neighbour, and the VLAN pool SRAM faces the VLAN match.
set macro_orientations {R0 MY}
set macro_halo 2.160
set compare_channel 19.440
set way_orientations {MY R0 MY R0}
set vlan_orientation R0

# routing and supply layers
set min_routing_layer M2
set max_routing_layer M5
set supply_pin_layer M5

# pins by edge: west and east on M4, south on M5
set horizontal_pin_layer M4
set vertical_pin_layer M5
set pin_sides {
  west {desc_valid desc_ready desc_data}
  east {tbl_req_valid tbl_req_write tbl_req_table tbl_req_index tbl_req_data
        tbl_rsp_valid tbl_rsp_busy tbl_rsp_data
        lkp_valid lkp_kind lkp_hit lkp_pool lkp_bypass lkp_tagged lkp_vid
        lkp_vlan_pools lkp_loopback lkp_src_pool lkp_smac
        mc_valid mc_bin mc_stall}
  south {clk rst_n scan_en scan_in scan_out}
}

# taps
set tap_distance 25

# placement
set place_density 0.50
set scan_chains 8
set slvt_limit 25
