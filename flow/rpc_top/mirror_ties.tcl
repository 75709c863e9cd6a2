# Mirroring ties of the top's placement
#
# optimize_mirroring flips cells about their vertical axis where that
# shortens their nets. On revision A, scan_en_branch_1_12 drives
# scan_en_branch_0_30 alone, the two stand at the same x in adjacent rows,
# and their other nets gain the same either way, so the pair comes out
# N and S or FN and FS by the order in which the step visits them. That
# order follows the process's memory layout: with the same database and
# scripts, a results path of another length (not other characters) gave
# the other pair (r32), and release 1.0 was built with FN and FS, which
# this machine's rebuilds did not take. Every later stage of revision A
# follows the pair; with FN and FS it rebuilds release 1.0's final netlist
# and DEF byte for byte (r32).
#
# Each entry sets a cell of a tie to the orientation that release 1.0 has.
# An entry applies to the layout whose die has the given width (revision A
# is 431.568 um wide). The stage stops if a listed cell is missing, stands
# elsewhere, or has an orientation that is not its entry's or the mirror
# of it, since the tie would then not be the one that was studied.

# die width (um), cell, location of its lower left corner (um), orientation
set mirror_ties {
  431.568 scan_en_branch_1_12 338.850 172.530 FN
  431.568 scan_en_branch_0_30 338.850 172.800 FS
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
