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

# Ends an incremental global route. Such a route prints no congestion table and writes no
# congestion report, but warns (GRT-0115) when it ends with overflow, as the last
# incremental routes of runs G28 and G30 did; the warning is then written to report, which
# require_no_overflow reads.
proc end_incremental_route {report args} {
  utl::teeStringBegin
  global_route -end_incremental {*}$args
  set log [utl::teeStringEnd]
  if {[string match "*GRT-0115*" $log]} {
    set file [open $report a]
    puts $file "global_route -end_incremental: GRT-0115, the incremental route ended with overflow"
    close $file
  }
}
