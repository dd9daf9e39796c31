# Scan chain procedures shared by scan insertion and placement

set group_gates {
  u_clocking.u_core_group_gate_0.u_cell 0
  u_clocking.u_core_group_gate_1.u_cell 1
  u_clocking.u_core_group_gate_2.u_cell 2
  u_clocking.u_core_group_gate_3.u_cell 3
  u_clocking.u_ring_group_gate.u_cell 3
}

# Driver of a net: {inst ITERM} or {port NAME}, empty when nothing drives it
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst $iterm]
    }
  }
  return {}
}

# Scan group of a clock net: the group gate that it comes from, through clock gates and
# buffers, with the ring gate flagged; empty for a net that no group gate drives.
proc clock_group {net} {
  global group_gates clock_group_of
  set key [$net getName]
  if {[info exists clock_group_of($key)]} {
    return $clock_group_of($key)
  }
  set group {}
  set driver [net_driver $net]
  if {[lindex $driver 0] eq "inst"} {
    set inst [[lindex $driver 1] getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $group_gates $name]} {
      set group [list [dict get $group_gates $name] [string match *ring* $name]]
    } elseif {[regexp {^sg13g2_(s?lgcp|buf|inv|clkbuf|clkinv)} $master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A} && [$iterm getNet] ne "NULL"} {
          set group [clock_group [$iterm getNet]]
        }
      }
    }
  }
  set clock_group_of($key) $group
  return $group
}

proc is_flop {inst} {
  return [regexp {^sg13g2_s?dfrbpq?_[12]$} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [regexp {^sg13g2_sdfrbpq?_[12]$} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Order a chain by location: a nearest-neighbour walk from the scan input pin. In a
# group that mixes the core and the ring, the chain starts and ends on core flops so
# that functional mode sees no crossing at the chain pins, and no chain ends on a
# synchronizer's first stage.
proc order_chain {flops start ring_flops} {
  set points {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend points [list $inst [$box xMin] [$box yMin] [dict exists $ring_flops $inst]]
  }
  lassign $start x y
  set order {}
  while {[llength $points]} {
    set best -1
    set best_distance 0
    set index 0
    foreach point $points {
      lassign $point inst flop_x flop_y ring
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {!([llength $order] == 0 && $ring) && ($best < 0 || $distance < $best_distance)} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    if {$best < 0} {
      set best 0
    }
    lassign [lindex $points $best] inst x y
    lappend order $inst
    set points [lreplace $points $best $best]
  }
  for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
    set inst [lindex $order $index]
    if {![dict exists $ring_flops $inst] && ![string match {*_sync.stage1_q*} [$inst getName]]} break
  }
  set last [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $last]]
}

# Stitch a chain in order between its scan pins.
proc connect_chain {chain order} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    set iterm [$inst findITerm SCD]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    set net [output_net $inst]
  }
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL" && $old ne $net} {
    set driver [net_driver $old]
    if {[llength [$old getITerms]] == 1 && ![llength [$old getBTerms]] && [lindex $driver 0] eq "inst"} {
      set tie [[lindex $driver 1] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
}

# Chains as stitched: from each scan input, follow SCD to Q until the scan output,
# through any buffer that repair has put on the way.
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $inst
    }
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set found [next_flop [[$inst findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return {}
}

proc chain_members {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while {[set next [next_flop $net]] ne ""} {
    lappend members $next
    set net [[$next findITerm Q] getNet]
  }
  return $members
}

proc write_chains {file chains} {
  set out [open $file w]
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set order [lindex $chains $chain]
    puts $out "chain $chain group [expr {$chain / 4}] length [llength $order] scan_in\[$chain\] scan_out\[$chain\]"
    foreach inst $order {
      puts $out "  [$inst getName]"
    }
  }
  close $out
}

proc pin_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}
