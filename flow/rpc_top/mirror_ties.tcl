# Mirroring ties of the top's placement, a step of the placement stage
#
# optimize_mirroring flips cells about their vertical axis where that
# shortens their nets. Where two cells that face each other gain the same
# either way, the pair comes out one way or the other by the order in which
# the step visits them, and that order follows the process's memory layout
# (r32). On revision A, scan_en_branch_1_12 drives scan_en_branch_0_30
# alone, one above the other: with the same database and scripts, a results
# path of another length (not other characters) gave the pair N and S, and
# so did this machine's rebuilds, where release 1.0 has FN and FS; every
# later stage of revision A follows the pair, and with FN and FS it rebuilt
# release 1.0's final netlist and DEF byte for byte. On revision B, the
# pair _42697_ and _42698_ flipped in the same way when the placement
# script only grew by a line that sourced this file.
#
# So the placement script is left as release 1.0 has it, and this step runs
# in a session of its own after it: it reads the placed database, sets each
# listed cell to the orientation that release 1.0 has, and writes the
# database and DEF again (unchanged where the pair came out as listed).
# An entry applies to the layout whose die has the given width (revision A
# is 431.568 um wide, revision B 405.672 um). The step stops if a listed
# cell is missing, stands elsewhere, or has an orientation that is neither
# its entry's nor the mirror of it, since the tie would then not be the one
# that was studied.

# die width (um), cell, location of its lower left corner (um), orientation
set mirror_ties {
  431.568 scan_en_branch_1_12 338.850 172.530 FN
  431.568 scan_en_branch_0_30 338.850 172.800 FS
  405.672 _42697_ 402.138 129.330 FN
  405.672 _42698_ 402.192 129.060 FS
}

# orientation that optimize_mirroring may give instead: the mirror about
# the vertical axis
proc mirror_of {orient} {
  return [dict get {R0 MY MY R0 R180 MX MX R180} $orient]
}

# DEF orientation names of odb's
proc odb_orient {def_orient} {
  return [dict get {N R0 FN MY S R180 FS MX} $def_orient]
}

proc set_mirror_ties {ties} {
  set die [[ord::get_db_block] getDieArea]
  set width [format %.3f [ord::dbu_to_microns [$die xMax]]]
  set set 0
  set kept 0
  foreach {die_width name x y orient} $ties {
    if {[format %.3f $die_width] ne $width} {
      continue
    }
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      error "mirror ties: $name not found"
    }
    set location [$inst getLocation]
    set at [format "%.3f %.3f" [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
    if {$at ne [format "%.3f %.3f" $x $y]} {
      error "mirror ties: $name stands at $at, not at $x $y"
    }
    set want [odb_orient $orient]
    set have [$inst getOrient]
    if {$have eq $want} {
      incr kept
      continue
    }
    if {$have ne [mirror_of $want]} {
      error "mirror ties: $name is $have, neither $want nor its mirror"
    }
    # odb keeps the lower left corner where it is when the orientation changes
    $inst setLocationOrient $want
    $inst setLocation {*}$location
    incr set
  }
  puts "mirror ties: $set cells mirrored to release 1.0's orientation, $kept already so"
}

# the step (a script that sets ::mirror_ties_procs_only first gets the
# procedures alone)
if {![info exists ::mirror_ties_procs_only]} {
  set results $::env(FLOW_RESULTS)
  puts "open: $results/3_place.odb"
  read_db $results/3_place.odb
  set_mirror_ties $mirror_ties
  puts "save: $results/3_place.odb"
  write_db $results/3_place.odb
  write_def $results/3_place.def
}
