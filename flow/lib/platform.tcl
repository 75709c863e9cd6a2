# ASAP7 platform files

set ::platform_dir $::env(FLOW_HOME)/platforms/asap7
set ::liberty_dir $::platform_dir/lib/NLDM

# LEF views
set ::tech_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
set ::macro_names {fakeram_256x64 fakeregfile_64x64}

# Vt flavours, with the first one mapping the flops
set ::vt_flavours {LVT RVT SLVT}

# corner names and their Liberty tags
set ::corner_tags {ss SS tt TT ff FF}

# cells kept out of mapping and repair
set ::dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# cell and tie choices
set ::tie_high_cell {TIEHIx1_ASAP7_75t_R H}
set ::tie_low_cell {TIELOx1_ASAP7_75t_R L}
set ::pass_buffer_cell {BUFx2_ASAP7_75t_R A Y}
set ::tap_cell TAPCELL_ASAP7_75t_R
set ::site_name asap7sc7p5t

proc vt_tag {flavour} {
  return [string map {VT {}} $flavour]
}

proc cell_lefs {} {
  set files {}
  foreach flavour $::vt_flavours {
    lappend files $::platform_dir/lef/asap7sc7p5t_28_[vt_tag $flavour]_1x_220121a.lef
  }
  return $files
}

proc macro_lefs {} {
  set files {}
  foreach name $::macro_names {
    lappend files $::platform_dir/lef/$name.lef
  }
  return $files
}

# Liberty of the standard cells at one corner (SS, TT or FF)
proc cell_liberty {tag {flavours {}}} {
  if {$flavours eq {}} {
    set flavours $::vt_flavours
  }
  set files {}
  foreach flavour $flavours {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $::liberty_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_$release.lib.gz
    }
    lappend files [flop_liberty $tag $flavour]
  }
  return $files
}

proc flop_liberty {tag flavour} {
  return $::liberty_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
}

# The macros have a typical view only, read at every corner.
proc macro_liberty {} {
  set files {}
  foreach name $::macro_names {
    lappend files $::liberty_dir/$name.lib
  }
  return $files
}
