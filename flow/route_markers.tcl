# Detailed routing's start and end counts

# Detailed route that returns its markers
#
# Runs detailed_route with the given arguments and returns the number of markers that its
# last pass left, read from the router's own report line (DRT-0199), or else counted in
# the marker report that -output_drc names. A route that leaves neither stops the stage.
proc route_counting_markers {args} {
  set report [lindex $args [expr {[lsearch -exact $args -output_drc] + 1}]]
  file delete $report
  utl::teeStringBegin
  detailed_route {*}$args
  set log [utl::teeStringEnd]
  set counts [regexp -all -inline {Number of violations = (\d+)} $log]
  if {[llength $counts]} {
    return [lindex $counts end]
  }
  if {![file exists $report]} {
    error "detailed route: no count of violations in the router's output and no $report"
  }
  set markers 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $file
  return $markers
}

# Stops unless the global route left no overflow: flow/global_route.tcl writes a congestion
# report for each of its routes that overflowed, into the folder reports.
proc require_no_overflow {reports} {
  set congested [lsort [glob -nocomplain [file join $reports 5_1_congestion*.rpt]]]
  if {[llength $congested]} {
    error "detailed route: the global route overflowed ([join $congested {, }])"
  }
}

# Ends an incremental global route and records any overflow that it leaves in report,
# which require_no_overflow reads.
#
# With -allow_congestion an incremental route keeps whatever overflow the changed nets
# make: the last incremental routes of runs G28 and G30 warned of it (GRT-0115) without
# a count, and wrote no congestion report. Without that flag the router reroutes the
# nets of the overflowing edges, and stops (an error) only when overflow is left. So
# the route ends here without -allow_congestion and with -verbose, which prints the
# congestion table; an error, GRT-0115 or a nonzero total in that table is written to
# report. An error also stops the stage, since the router then keeps no routes (run
# G32: check_antennas found none after GRT-0232).
proc end_incremental_route {report args} {
  utl::teeStringBegin
  set failed [catch {global_route -end_incremental -verbose {*}$args} message]
  set log [utl::teeStringEnd]
  set found {}
  if {$failed} {
    lappend found "stopped: $message"
  }
  if {[string match "*GRT-0115*" $log]} {
    lappend found "GRT-0115, the incremental route ended with overflow"
  }
  foreach {line total} [regexp -all -line -inline {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $log] {
    if {$total > 0} {
      lappend found "congestion table: total overflow $total"
    }
  }
  if {[llength $found]} {
    set file [open $report a]
    foreach item $found {
      puts $file "global_route -end_incremental: $item"
    }
    close $file
    puts "Incremental global route: [join $found {; }]"
    if {$failed} {
      error "incremental global route stopped ($message); the routes are lost, see $report"
    }
  } else {
    puts "Incremental global route: no overflow"
  }
}

# The detailed router's keep-out round a Metal5 obstruction, for a track's centre: the
# layer's spacing plus half a wire width (flow/global_route.tcl, close_pad_rows).
proc pad_row_margin {} {
  set metal5 [[[ord::get_db] getTech] findLayer Metal5]
  return [expr {[$metal5 getSpacing] + [$metal5 getWidth] / 2}]
}

# Shrinks each Metal5 pad row over an upright bank (an obstruction as wide as the bank) by
# margin on either side, back to the pads, and returns how many it shrank. It stops when
# it finds none, or a row no wider than twice the margin.
proc open_pad_row_margins {margin} {
  set block [ord::get_db_block]
  set metal5 [[[ord::get_db] getTech] findLayer Metal5]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] in {R90 R270}} {
      lappend banks [$inst getBBox]
    }
  }
  set shrunk 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $metal5} continue
    foreach bank $banks {
      if {[$box xMin] == [$bank xMin] && [$box xMax] == [$bank xMax]} {
        set low [expr {[$box yMin] + $margin}]
        set high [expr {[$box yMax] - $margin}]
        if {$high <= $low} {
          error "pad row at y [$box yMin] is narrower than twice its margin"
        }
        odb::dbObstruction_destroy $obstruction
        odb::dbObstruction_create $block $metal5 [$bank xMin] $low [$bank xMax] $high
        incr shrunk
        break
      }
    }
  }
  if {$shrunk == 0} {
    error "no closed pad row found over the upright banks"
  }
  return $shrunk
}
