# Clock-first global routing
#
# In one global route of every net, the congestion passes rip up and reroute the clock
# tree's nets like any other, and over the upright banks, where Metal5 is the only layer
# across, the router sent upper tree nets round whole pairs of banks (run G8: one net's
# guides spread over 1.4 mm, 2.3 ns late at the fast corner). Here the clock network is
# routed alone first, on an empty grid, and its guides stay in the database; the other
# nets are then routed without it, and both sets of routes are loaded together, so that
# parasitics and detailed routing see every net. The second route cannot count the clock's
# use of each gcell edge: marking the other nets for an incremental route on top of the
# clock's crashes the router (signal 11 in GlobalRouter::addDirtyNet, on a net it has not
# routed). Instead each layer's adjustment in the second route grows by the share of that
# layer that the clock route used.

# The clock network: every net that the database types CLOCK, every net on a register's or
# macro's clock pin, and upward from there every net that reaches such a net through a
# buffer, an inverter, a clock gate's CLK pin or a clock multiplexer's data pins.
proc clock_network_nets {} {
  set block [ord::get_db_block]
  set pending {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend pending $net
    }
  }
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pending $net
    }
  }
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set name [$net getName]
    if {[dict exists $seen $name] || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set seen $name $net
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inputs {}
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs $input
        }
      }
      set master [[[$iterm getInst] getMaster] getName]
      foreach input $inputs {
        set pin [[$input getMTerm] getName]
        if {[llength $inputs] == 1 || $pin eq "CLK" || ([string match sg13g2_mux2* $master] && $pin in {A0 A1})} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return [dict values $seen]
}

# Layer use of the last global route, from its congestion report: {layer fraction ...}
proc route_usage {report} {
  set usage {}
  foreach line [split $report "\n"] {
    if {[regexp {^(Metal\d|TopMetal\d)\s+(\d+)\s+(\d+)\s+([0-9.]+)%} $line -> layer resource demand percent]} {
      dict set usage $layer [expr {$percent / 100.0}]
    }
  }
  if {![dict size $usage]} {
    error "clock-first routing: no layer usage in the clock route's report"
  }
  return $usage
}

# Routes the clock network, then every other signal net, and loads both routes.
# adjustments holds each layer's own adjustment {layer value ...}; the remaining arguments
# are those of global_route for each of the two routes.
proc global_route_clock_first {report_prefix adjustments args} {
  global build
  set block [ord::get_db_block]
  set clock_nets [clock_network_nets]
  set clock_names [dict create]
  foreach net $clock_nets {
    dict set clock_names [$net getName] 1
    grt::add_net_to_route $net
  }
  puts "Clock-first routing: [llength $clock_nets] clock network nets"
  dict for {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  utl::teeStringBegin
  global_route {*}$args -congestion_report_file ${report_prefix}_clock.rpt
  set usage [route_usage [utl::teeStringEnd]]
  grt::write_segments $build/5_1_clock.segments

  # Loading the clock routes resets the router, so the second route starts on an empty grid.
  grt::read_segments $build/5_1_clock.segments
  set others 0
  foreach net [$block getNets] {
    if {[dict exists $clock_names [$net getName]] || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    grt::add_net_to_route $net
    incr others
  }
  puts "Clock-first routing: $others other nets"
  dict for {layer adjustment} $adjustments {
    set reserved [expr {min(0.95, $adjustment + [dict get $usage $layer])}]
    puts [format "Clock-first routing: %s adjustment %.3f with the clock's %.3f" $layer $reserved [dict get $usage $layer]]
    set_global_routing_layer_adjustment $layer $reserved
  }
  global_route {*}$args -congestion_report_file ${report_prefix}.rpt
  grt::write_segments $build/5_1_signal.segments

  set all [open $build/5_1_all.segments w]
  foreach part {clock signal} {
    set file [open $build/5_1_$part.segments]
    fcopy $file $all
    close $file
  }
  close $all
  grt::read_segments $build/5_1_all.segments
  grt::set_allow_congestion 1
  if {![grt::have_routes]} {
    error "clock-first routing: no routes after loading both route sets"
  }
}
