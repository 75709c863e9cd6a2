# rpc_top back-end settings

# threads
# FLOW_THREADS lowers the thread count while another level routes on the
# same machine.
proc set_top_threads {} {
  if {[info exists ::env(FLOW_THREADS)]} {
    set_thread_count $::env(FLOW_THREADS)
  }
  puts "threads: [thread_count]"
}

# clock trees
# Flops are LVT, the first flavour. The tree's buffers are SLVT, because
# the LVT tree of r11 put the top's registers at a mean of 524 ps at SS,
# against the cap of 350 ps. The trunk may climb to M7 over the partitions.
set clock_layers M4-M7
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set small_gate_fanout 16
set small_gate_cell ICGx2_ASAP7_75t_SL
set large_gate_cell ICGx4_ASAP7_75t_SL
set setup_margin 5
set hold_margin 15
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_leaf_buffer BUFx8_ASAP7_75t_L
set line_tree_leaves 6
# A delay chain whose flops come more than the tolerance, in ps, off the
# target is trimmed with these cells at the pin (trim_clock_delay); a far
# flop more than its tolerance off is fed from another level of its tree
# (balance_own_leaf). On r24's trees, revision A's chains and far flops
# came within 8 and 15 ps of the target at the tree stage, and revision
# B's AXI chain 18.3 ps over and core_rst_n_reg 49.7 ps over.
set clock_trim_tolerance 10.0
set clock_trim_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_SL
  BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R}
set far_flop_tolerance 20.0

# routing
# Global routing keeps a quarter of the tracks free on M2 to M5, as global
# placement assumed. M6 and M7 keep no reserve. Over a partition the
# global router already counts only 4 of the 8.9 M6 tracks a gcell, because
# the partition obstructs M5 below, and a reserve of a tenth rounded that
# down to 3 and overflowed over the east partitions.
set route_adjustment 0.25
set upper_layers M6-M7
set upper_route_adjustment 0
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# ECO
# An ECO's detailed route stops after ten rounds.
set eco_route_rounds 10

# west strip
# Repair buffers on the paths from the west ports join the west strip, so
# that hold buffers are not legalized into a channel far from the pin and
# their wires do not turn back over the partitions. Only buffers within
# 20 um of the strip join it, and the path is followed no further than the
# first that does not: every repeater of the ports that run east to
# u_port1 and u_port3 joined it before and was legalized into the strip,
# which left one unbuffered wire from the strip to the far partition
# (desc3_data[5]: 54.5 fF and 7.2 kOhm, r22 revision B). A partition
# input's own buffer stays at its pin.
proc keep_in_west_strip {} {
  set group [[block] findGroup west_strip]
  set reach [database_units [expr {$::west_strip + 20.0}]]
  set added 0
  foreach bterm [[block] getBTerms] {
    if {![string match desc* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    set nets [list [$bterm getNet]]
    while {$nets ne {}} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        set box [$inst getBBox]
        if {[string match partition_input_* [$inst getName]] || ([$box xMin] + [$box xMax]) / 2 > $reach} {
          continue
        }
        if {[$inst getGroup] eq "NULL"} {
          $group addInst $inst
          incr added
        }
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  puts "place: $added more buffers in the west strip"
}

# hold in the shift mode
# The functional SDC holds scan_en at 0, so that repair never sees the scan
# paths, and five of them missed hold by 4.5 ps at FF in the shift mode
# (r19). Hold is repaired again with the shift mode's SDC, which defines
# every clock, case and port delay that the functional SDC defines, and the
# functional SDC is then read back over it.
proc repair_shift_hold {margin} {
  read_constraints [file rootname $::env(FLOW_SDC)]_shift.sdc
  repair_timing -hold -hold_margin $margin
  read_constraints $::env(FLOW_SDC)
}
