# Buffers at the banks' own pins
#
# The SRAM views give their outputs no max_capacitance, only tables up to 64 fF, and
# their inputs a max_transition of 0.595 ns. repair_design sees both limits but leaves
# most of these pins over them: in run E52, on E50's routes, it found 79 capacitance
# violations, and 73 were left after the repair, all at bank pins (a bank's A_DOUT driving
# a register 330 um away across its pair's channel, 108.4 fF on run E50). Each such pin
# gets a buffer of its own just outside the bank: an output drives the buffer, which drives
# the net; the bank inputs of a net that misses their slew limit are driven by a buffer
# beside them.

# Pins of macros that break a slew or capacitance limit in the current timing, as a list
# of {check pin} with check max_slew or max_capacitance. Every row of the report that names
# a violation must parse.
proc macro_pin_violators {} {
  global build
  set report $build/reports/macro_pin_checks.txt
  report_check_types -max_slew -max_capacitance -violators -no_line_splits > $report
  set file [open $report]
  set text [read $file]
  close $file
  set block [ord::get_db_block]
  set check ""
  set found [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^max slew} $line]} {
      set check max_slew
      continue
    }
    if {[regexp {^max capacitance} $line]} {
      set check max_capacitance
      continue
    }
    if {![string match "*VIOLATED*" $line]} continue
    if {![regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \(VIOLATED\)\s*$} $line -> pin]} {
      error "macro_pin_violators: unparsed line in $report: $line"
    }
    if {$check eq ""} {
      error "macro_pin_violators: violation before any section in $report: $line"
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      # Ports and pins that odb names differently are not bank pins.
      set sta_pin [get_pins -quiet $pin]
      if {[llength $sta_pin] != 1} continue
      set iterm [sta::sta_to_db_pin $sta_pin]
      if {$iterm eq "" || $iterm eq "NULL"} continue
    }
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    dict set found [list $check [$iterm getInst] [[$iterm getMTerm] getName]] $iterm
  }
  return [dict values $found]
}

# A point just outside the macro's edge nearest to the iterm, in microns.
proc outside_macro {iterm} {
  set bbox [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    error "outside_macro: no shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set gap 3000
  set distances [list \
    [expr {$x - [$bbox xMin]}] [list [expr {[$bbox xMin] - $gap}] $y] \
    [expr {[$bbox xMax] - $x}] [list [expr {[$bbox xMax] + $gap}] $y] \
    [expr {$y - [$bbox yMin]}] [list $x [expr {[$bbox yMin] - $gap}]] \
    [expr {[$bbox yMax] - $y}] [list $x [expr {[$bbox yMax] + $gap}]]]
  set best ""
  foreach {distance point} $distances {
    if {$best eq "" || $distance < $best} {
      set best $distance
      set where $point
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[lindex $where 0] / double($dbu)}] [expr {[lindex $where 1] / double($dbu)}]]
}

# Puts a buffer of cell at each violating macro pin, and returns how many it inserted.
proc buffer_macro_pins {violators cell} {
  set inserted 0
  set inputs [dict create]
  foreach iterm $violators {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -location [outside_macro $iterm] \
        -buffer_name eco_macro_out_$inserted -net_name eco_macro_out_net_$inserted
      incr inserted
    } elseif {[$iterm isInputSignal]} {
      dict lappend inputs [$net getName] $iterm
    }
  }
  dict for {net_name iterms} $inputs {
    set pins [lmap iterm $iterms {
      get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
    insert_buffer -buffer_cell $cell -net [get_nets $net_name] -load_pins $pins \
      -location [outside_macro [lindex $iterms 0]] \
      -buffer_name eco_macro_in_$inserted -net_name eco_macro_in_net_$inserted
    incr inserted
  }
  return $inserted
}

# Drivers over the flow's slew limit
# repair_design also leaves cells over the flow SDC's 1 ns slew limit on long routed nets
# when it has no larger cell of the kind: on E52 and E54 the worst setup path went through
# an o21ai_1 (the only size) on 85 fF with a 1.30 ns edge, 1.05 ns of cell delay. Each such
# net gets a buffer beside its driver, ahead of setup repair (E56: 22 buffers, -0.507 ns
# after the round against E55's -0.560 ns without them). Clock nets, and nets driven by a
# port or a bank, are left alone.

# Nets whose driver, or any load, breaks the max_slew limit in the current timing.
proc slow_nets {} {
  global build
  set report $build/reports/slow_net_checks.txt
  report_check_types -max_slew -violators -no_line_splits > $report
  set file [open $report]
  set text [read $file]
  close $file
  set block [ord::get_db_block]
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    if {![regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \(VIOLATED\)\s*$} $line -> pin]} {
      error "slow_nets: unparsed line in $report: $line"
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    dict set nets [$net getName] $net
  }
  return [dict values $nets]
}

# Puts a buffer of cell beside the driver of each net that is not a clock net and is driven
# by a standard cell, and returns how many it inserted.
proc buffer_slow_nets {nets cell} {
  set clock_nets [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "" && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set clock_nets [[$iterm getNet] getName] 1
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inserted 0
  foreach net $nets {
    if {[dict exists $clock_nets [$net getName]] || [$net getBTermCount] > 0} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
    lassign [$driver getAvgXY] ok x y
    if {!$ok} continue
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_slow_$inserted -net_name eco_slow_net_$inserted
    incr inserted
  }
  return $inserted
}
