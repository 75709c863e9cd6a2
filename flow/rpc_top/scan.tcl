# rpc_top scan chains

# Return the port at the root of a clock net, through clock gates.
proc clock_root {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return ""
}

# Link the flops of one segment from a start net, in the order given, and
# return the net of the last QN.
proc link_segment {start flops} {
  set previous $start
  foreach flop $flops {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [block] "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }
  return $previous
}

# Order flops in a serpentine grouped by clock net, with each pass-through
# stage a group of its own: the tree stage gives each stage a tree of its
# own, and a chain that linked a stage 1 flop to a policy flop missed hold
# by 163 ps at global route (r14).
proc stage_group {flop net} {
  set name [$flop getName]
  if {[string match u_htx.stage1_* $name]} {
    return stage1
  }
  if {[regexp {^htx_out_(data|side)\\?\[\d+\\?\]_reg} $name]} {
    return stage2
  }
  return $net
}

proc serpentine {entries} {
  return [clock_grouped_serpentine [lsort -real -index 1 $entries] stage_group]
}

# Read a chain order that stitch_top_chains wrote: one Tcl list a chain,
# its number and then its flops from scan_in to scan_out.
proc read_chain_order {file} {
  set channel [open $file r]
  set order [dict create]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] ne ""} {
      dict set order [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $channel
  return $order
}

# Return the flops of a chain in the order that a reference gives. Each
# must be one of the flops given, a dict of the chains' flops by name, and
# is taken out of it, so that a name given twice fails.
proc reference_segment {order chain flops_var} {
  upvar 1 $flops_var flops
  if {![dict exists $order $chain]} {
    error "scan: the chain order has no chain $chain"
  }
  set segment {}
  foreach name [dict get $order $chain] {
    if {![dict exists $flops $name]} {
      error "scan: flop $name of chain $chain in the chain order is not a scan flop of this clock, or is named twice"
    }
    lappend segment [dict get $flops $name]
    dict unset flops $name
  }
  return $segment
}

# Stitch the top's own chains by location. Chain k (0 to 7) runs from
# scan_in[k] through a segment of core flops into chain k of u_port0, on
# through u_port1 to u_port3, and leaves u_port3 at scan_out[k]. Chain 8
# holds the axi_clk flops alone, so that every chain has one clock.
# The order of each chain is written to order_file. With a reference, a
# file of that form, each chain takes the reference's flops in the
# reference's order instead, so that a revision placed in another outline
# keeps revision A's chains and with them its logic. Every scan flop must
# then stand in the reference once.
proc stitch_top_chains {chains partitions order_file {reference ""}} {
  set written {}
  set core_chains [expr {$chains - 1}]
  set core {}
  set axi {}
  foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch [clock_root [[$inst findITerm CLK] getNet]] {
      clk {lappend core $entry}
      axi_clk {lappend axi $entry}
      default {error "scan: [$inst getName] has no clock from a port"}
    }
  }

  if {$reference ne ""} {
    set reference_order [read_chain_order $reference]
    set core_left [dict create]
    foreach entry $core {
      dict set core_left [[lindex $entry 0] getName] [lindex $entry 0]
    }
    set axi_left [dict create]
    foreach entry $axi {
      dict set axi_left [[lindex $entry 0] getName] [lindex $entry 0]
    }
  }

  # core chains through the partitions
  set core [lsort -real -index 1 $core]
  set total [llength $core]
  set first_partition [[block] findInst [lindex $partitions 0]]
  set last_partition [[block] findInst [lindex $partitions end]]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set column [lrange $core [expr {$chain * $total / $core_chains}] [expr {($chain + 1) * $total / $core_chains - 1}]]
    set input [[block] findBTerm "scan_in\[$chain\]"]
    set partition_input [$first_partition findITerm "scan_in\[$chain\]"]
    $partition_input disconnect
    if {$reference ne ""} {
      set segment [reference_segment $reference_order $chain core_left]
      set column $segment
    } else {
      set segment [serpentine $column]
    }
    lappend written [list $chain {*}[lmap flop $segment {$flop getName}]]
    set segment_end [link_segment [$input getNet] $segment]
    $partition_input connect $segment_end

    set output [[block] findBTerm "scan_out\[$chain\]"]
    set tied [$output getNet]
    $output disconnect
    set partition_output [$last_partition findITerm "scan_out\[$chain\]"]
    if {[$partition_output getNet] eq "NULL"} {
      $partition_output connect [odb::dbNet_create [block] "scan_out_$chain"]
    }
    $output connect [$partition_output getNet]
    if {$tied ne "NULL"} {
      remove_dangling_tie $tied
    }
    puts "scan: chain $chain holds [llength $column] top flops, then [join $partitions { }]"
  }

  # chain of the axi_clk flops
  set input [[block] findBTerm "scan_in\[$core_chains\]"]
  set start [$input getNet]
  if {$start eq "NULL"} {
    set start [odb::dbNet_create [block] "scan_in\[$core_chains\]"]
    $input connect $start
  }
  set axi [lsort -real -index 1 $axi]
  if {$reference ne ""} {
    set segment [reference_segment $reference_order $core_chains axi_left]
    if {[dict size $core_left] + [dict size $axi_left] > 0} {
      error "scan: [expr {[dict size $core_left] + [dict size $axi_left]}] scan flops are in no chain of $reference"
    }
  } else {
    set segment [serpentine $axi]
  }
  lappend written [list $core_chains {*}[lmap flop $segment {$flop getName}]]
  set segment_end [link_segment $start $segment]
  set output [[block] findBTerm "scan_out\[$core_chains\]"]
  set tied [$output getNet]
  $output disconnect
  $output connect $segment_end
  if {$tied ne "NULL"} {
    remove_dangling_tie $tied
  }
  puts "scan: chain $core_chains holds [llength $axi] axi_clk flops"

  set channel [open $order_file w]
  puts $channel [join $written \n]
  close $channel
  if {$reference ne ""} {
    puts "scan: every chain in the order of $reference, written to $order_file"
  } else {
    puts "scan: chain order written to $order_file"
  }
}
