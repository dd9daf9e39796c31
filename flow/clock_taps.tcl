# Clock tree walking for the early macro clocks
# Arrivals are the late rise at the slow corner (max) or the early rise at the fast corner (min).
proc clock_arrival {pin side} {
  return [get_property $pin arrival_${side}_rise]
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc is_tree_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Register clock pins below a clock gate, through the tree's buffers
proc gated_registers {gate} {
  set pins {}
  set nets [list [[[sta::sta_to_db_inst $gate] findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        # Dummy loads that balance a cluster drive nothing
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [sta_pin $iterm]
      }
    }
  }
  return $pins
}

# Register clock pins below a group gate, through buffers and the clock gates beneath it
proc group_registers {gate} {
  set pins {}
  set nets [list [[[sta::sta_to_db_inst $gate] findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        set output [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend pins [sta_pin $iterm]
        }
        continue
      }
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return $pins
}

proc mean_arrival {pins side} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin $side]}]
  }
  return [expr {$total / [llength $pins]}]
}

# The tree net above a bank's register gate that gives its macro clock the lead closest to
# the one asked for. A net takes one more load only while it drives fewer than 8.
proc choose_macro_tap {register_gate lead} {
  set target [mean_arrival [gated_registers $register_gate] max]
  set gate_inst [sta::sta_to_db_inst $register_gate]
  set gate_delay [expr {[clock_arrival [sta_pin [$gate_inst findITerm GCLK]] max] \
    - [clock_arrival [sta_pin [$gate_inst findITerm CLK]] max]}]
  set best {}
  set iterm [$gate_inst findITerm CLK]
  for {set level 0} {1} {incr level} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set expected [expr {$target - [clock_arrival [sta_pin $driver] max] - $gate_delay}]
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads < 8 && ($best eq "" || abs($expected - $lead) < abs([lindex $best 2] - $lead))} {
      set best [list [$net getName] $level $expected]
    }
    if {![is_tree_buffer [$driver getInst]]} break
    set iterm [[$driver getInst] findITerm A]
  }
  return $best
}

# Register clock pins of a clock, macros left out
proc tree_registers {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc macro_clock_pin {bank} {
  set sram_clock [[[sta::sta_to_db_inst [get_cells $bank.u_sram_gate.u_cell]] findITerm GCLK] getNet]
  foreach iterm [$sram_clock getITerms] {
    if {[[$iterm getMTerm] getName] eq "A_CLK"} {
      return [sta_pin $iterm]
    }
  }
}

proc macro_lead {bank side} {
  set registers [gated_registers [get_cells $bank.u_register_gate.u_cell]]
  return [expr {[mean_arrival $registers $side] - [clock_arrival [macro_clock_pin $bank] $side]}]
}

# Lead of each macro clock over its bank registers
proc report_macro_leads {} {
  puts "Macro clock leads (ns): bank, slow registers, slow macro, slow lead, fast registers, fast macro, fast lead"
  foreach gate [get_cells -hierarchical *.u_register_gate.u_cell] {
    set name [get_full_name $gate]
    set bank [string range $name 0 [string first .u_register_gate $name]-1]
    set registers [gated_registers $gate]
    set macro_pin [macro_clock_pin $bank]
    set line [format "  %-24s" $bank]
    foreach side {max min} {
      set register_time [mean_arrival $registers $side]
      set macro_time [clock_arrival $macro_pin $side]
      append line [format " %6.3f %6.3f %6.3f" $register_time $macro_time [expr {$register_time - $macro_time}]]
    }
    puts $line
  }
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Register clock pins below a net, through the tree's buffers only
proc registers_below {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        lappend pins [sta_pin $iterm]
      }
    }
  }
  return $pins
}

# The net at the top of a leaf net's subtree: up through the tree's buffers to the output of
# the clock gate, root multiplexer or pin above them
proc subtree_top {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Buffer at x y (dbu) for the pins, then repeaters every spacing back towards source.
# Returns the first buffer of the chain and the number of buffers.
proc build_chain {pins x y source spacing cell} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  while {1} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clock_repeater]
    incr count
    set distance [manhattan $source [list $x $y]]
    if {$distance <= $spacing} break
    set x [expr {$x + ([lindex $source 0] - $x) * $spacing / $distance}]
    set y [expr {$y + ([lindex $source 1] - $y) * $spacing / $distance}]
    set pins [get_pins [get_full_name $buffer]/A]
  }
  return [list [sta::sta_to_db_inst $buffer] $count]
}

# Clock nets of the built tree, from the clock pins through buffers, delay cells, clock gates
# and the root multiplexers
proc clock_nets {} {
  set block [ord::get_db_block]
  set nets [lmap name {core_clk ring_clk test_clk} {$block findNet $name}]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "S"} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|dlygate|slgcp|mux2)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [dict values $found]
}

# Register and clock gate clock pins on a net whose edge is slower than limit (ns), macros
# left out
proc slow_clock_pins {net limit} {
  set iterms {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    if {[get_property [sta_pin $iterm] slew_max] > $limit} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# Repeaters for register and clock gate clock pins whose edge is slower than limit (ns). The
# slow pins of a net are taken in groups no wider than reach (um), and each group gets a
# buffer at its centre with repeaters every spacing (um) back to the net's driver. Returns the
# chains, each as {first buffer, buffers, pins, target arrival}. A register's target is the
# mean arrival of the registers of its subtree and a gate's is its own arrival, both measured
# before the first buffer goes in.
proc clock_chains {limit reach spacing cell} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {$reach * $dbu}]
  set spacing [expr {$spacing * $dbu}]
  set slow {}
  foreach net [clock_nets] {
    if {[$net getFirstOutput] eq "NULL"} continue
    set iterms [slow_clock_pins $net $limit]
    if {![llength $iterms]} continue
    set registers [registers_below [subtree_top $net]]
    set loads {}
    foreach iterm $iterms {
      if {[string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} {
        lappend loads [list $iterm [clock_arrival [sta_pin $iterm] max]]
      } else {
        lappend loads [list $iterm [mean_arrival $registers max]]
      }
    }
    lappend slow $net $loads
  }

  set chains {}
  foreach {net loads} $slow {
    set source [iterm_location [$net getFirstOutput]]
    set loads [lsort -real -decreasing -index 3 [lmap load $loads {
      set location [iterm_location [lindex $load 0]]
      list {*}$load $location [manhattan $source $location]
    }]]

    # Groups around the farthest load left
    while {[llength $loads]} {
      set seed [lindex $loads 0 2]
      set group {}
      set rest {}
      foreach load $loads {
        if {[manhattan $seed [lindex $load 2]] <= $reach} {
          lappend group $load
        } else {
          lappend rest $load
        }
      }
      set loads $rest
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2 1}]] / [llength $group]}]
      set target [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set pins [lmap load $group {sta_pin [lindex $load 0]}]
      lappend chains [list {*}[build_chain $pins $x $y $source $spacing $cell] $pins $target]
    }
  }
  return $chains
}

# The net up the chain's subtree whose arrival brings the chain's registers closest to the
# target. Each buffer that the chain would need on top is taken to cost the chain's measured
# delay per buffer. A net takes one more load only while it drives fewer than 8, counting the
# loads in added.
proc choose_chain_tap {chain spacing added} {
  upvar $added taken
  lassign $chain head count pins target
  set spacing [expr {$spacing * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set input [$head findITerm A]
  set net [$input getNet]
  set driver [$net getFirstOutput]
  set arrival [mean_arrival $pins max]
  set start [clock_arrival [sta_pin $driver] max]
  set stage [expr {($arrival - $start) / $count}]
  set location [iterm_location $input]
  set best [list $net $arrival]
  while {[is_tree_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} break
    set loads [expr {[llength [$net getITerms]] - 1 + ([dict exists $taken [$net getName]] ? [dict get $taken [$net getName]] : 0)}]
    if {$loads >= 8} continue
    set extra [expr {max(0, int(ceil(double([manhattan $location [iterm_location $driver]]) / $spacing)) - 1)}]
    set expected [expr {$arrival - $start + [clock_arrival [sta_pin $driver] max] + $extra * $stage}]
    if {abs($expected - $target) < abs([lindex $best 1] - $target)} {
      set best [list $net $expected]
    }
  }
  set net [lindex $best 0]
  if {$net eq [$input getNet]} {
    return {}
  }
  dict incr taken [$net getName]
  return [list $input $net]
}

# Repeaters from a chain's input back to its driver, once the input has moved to a net
# further up. The input moves first, outside this procedure, and parasitics are estimated
# again before any buffer goes in.
proc extend_chain {input spacing cell} {
  set spacing [expr {$spacing * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set source [iterm_location [[$input getNet] getFirstOutput]]
  set location [iterm_location $input]
  set distance [manhattan $source $location]
  if {$distance > $spacing} {
    lassign $location x y
    set x [expr {$x + ([lindex $source 0] - $x) * $spacing / $distance}]
    set y [expr {$y + ([lindex $source 1] - $y) * $spacing / $distance}]
    build_chain [list [sta_pin $input]] $x $y $source $spacing $cell
  }
}

# Whether a net reaches only register clock pins, through the tree's buffers
proc only_registers_below {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_tree_buffer $inst]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && ![only_registers_below $output]} {
        return 0
      }
    } elseif {[[$iterm getMTerm] getName] ne "CLK" || [string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# The top of a register's own branch: the highest buffer input above its clock pin below
# which there are only registers
proc branch_input {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} break
    set above [[$driver getInst] findITerm A]
    if {![only_registers_below [$above getNet]]} break
    set iterm $above
  }
  return [sta_pin $iterm]
}

# Inputs on a net, as STA pins
proc net_loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend pins [sta_pin $iterm]
    }
  }
  return $pins
}
