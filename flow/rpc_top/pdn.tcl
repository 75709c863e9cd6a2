# rpc_top power grid

connect_supplies
add_global_connection -net VDD -inst_pattern {u_port.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {u_port.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M1 and M2 rails follow the rows and reach M5 straps between the macros.
# Sign-off draws each partition's current at the middle of the partition,
# on its M5 straps, and with pairs of 0.288 um M6 straps every 5.4 um that
# current went up through the one pair at the middle, whose V5 cuts dropped
# 12.7 mV, 1.82% (r19). A pair of 0.608 um straps, 19 times the minimum
# width, crosses each partition row at its middle, and the pairs of the
# 5.4 um pattern stand half a pitch away from it; a solve of the
# partitions' current alone on r19's floorplan went from 1.82% to 0.99%
# with it.
set partition_middle [expr {$south_strip + $partition_height / 2}]
set north_middle [expr {$partition_middle + $partition_height + $horizontal_channel}]
set core_y [microns [[[block] getCoreArea] yMin]]
set m6_offset [expr {$partition_middle + 2.7 - 0.462 - 5.4 * floor(($partition_middle + 2.7 - 0.462) / 5.4)}]
set m6_wide_offset [expr {$partition_middle - 0.656 - $core_y}]
# M6 straps cross the whole die, partitions included, and M7 straps cross
# them, so the M7 straps are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $m6_offset
add_pdn_stripe -grid core -layer M6 -width 0.608 -spacing 0.096 -pitch [expr {$north_middle - $partition_middle}] \
  -offset $m6_wide_offset -number_of_straps 2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 vias out, because pdngen's default arrays put their
# cuts 34 nm apart where the DRC deck wants 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# partitions
# Their supply pins are the M5 straps, which the M6 straps join from above.
# The grid's halo is half the rows' keep-out, because the channel's top VDD
# rail lies exactly one keep-out below the north row, and at that distance
# pdngen left it without a single via stack (r11: 19.7% of drop on VDD).
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition \
  -orient $partition_orientations -halo [lrepeat 4 [expr {$partition_halo / 2}]]
add_pdn_connect -grid partitions -layers {M5 M6}

# bitmap banks
# Their VDD and VSS pins run along M4 across the macro, which M5 straps over
# each bank cross and carry up to the M6 straps.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 \
  -orient $macro_orientations -halo [lrepeat 4 $bank_halo]
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen
