# OpenROAD session setup

source [file join [file dirname [info script]] platform.tcl]

# Read LEF views, and Liberty for each corner named (ss, tt, ff).
proc read_platform {corners} {
  # Pin the threads so that runs repeat exactly. FLOW_THREADS lowers the
  # count while another run shares the machine.
  set threads 8
  if {[info exists ::env(FLOW_THREADS)]} {
    set threads $::env(FLOW_THREADS)
  }
  set_thread_count $threads
  suppress_message STA 1212

  read_lef $::tech_lef
  foreach file [concat [cell_lefs] [macro_lefs]] {
    read_lef $file
  }

  define_corners {*}$corners
  set ::flow_corners $corners
  foreach corner $corners {
    set tag [dict get $::corner_tags $corner]
    foreach file [concat [cell_liberty $tag] [macro_liberty]] {
      read_liberty -corner $corner $file
    }
  }
}

# Read an SDC with every STA warning raised as an error, so that a
# constraint whose name matches nothing stops the stage.
proc read_constraints {sdc} {
  puts "constraints: $sdc"
  rename ::sta::sta_warn ::sta::sta_warn_relaxed
  proc ::sta::sta_warn {id message} {
    error "STA-$id $message"
  }
  set failed [catch {uplevel #0 [list source $sdc]} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_relaxed ::sta::sta_warn
  if {$failed} {
    error "constraints: $sdc failed: $result"
  }
}

# Estimate wires with the platform's layer RC. The clock takes the RC of M5,
# where its trunks run, in place of the platform's clock estimate of 51
# ohm/um, which is more than twice that of M5.
proc set_wire_parasitics {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Open a stage's database with its corners and constraints.
proc open_stage {database corners sdc} {
  read_platform $corners
  puts "open: $database"
  read_db $database
  set_dont_use $::dont_use_cells
  read_constraints $sdc
  set_wire_parasitics
}

proc save_stage {results name} {
  puts "save: $results/$name.odb"
  write_db $results/$name.odb
}

# Connect every cell's supply pins to VDD and VSS.
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc block {} {
  return [ord::get_db_block]
}

proc instances_of {pattern} {
  set found [dict create]
  foreach inst [[block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

proc microns {value} {
  return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc database_units {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}
