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
