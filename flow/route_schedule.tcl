# Pass schedules of the detailed router
#
# The router repairs its markers in passes. Each pass cuts the die into square regions
# ("workers") of a set number of global-route cells, offset by a set number of cells, and
# reroutes inside each region with its pins on the region's edge held where the
# neighbouring regions left them. Its default table (the router's strategy, passes 0 to
# 24 of 65) uses regions of 7 cells, 50.4 um here.
#
# Over an upright bank no layer but Metal5 lets a wire pass (Metal4 is the SRAM's own and
# TopMetal1 is closed), so a net whose Metal5 track at a region's west edge differs from
# the one at its east edge can only step sideways on Metal5, across the tracks of the
# nets around it. A bank is 119 um wide (16.5 cells), so a crossing spans three regions of
# 7 cells, and the Metal5 shorts of runs R28 and R31 lie in rows over the banks at the only
# columns where the router draws such steps (the TopMetal1 track positions). A region at
# least as wide as a bank holds a whole crossing together with the channel on one side,
# where Metal4 can change the track.
#
# route_schedule NAME returns the list of passes for step_dr, each as the router's nine
# arguments: size, offset, maze iterations, DRC cost, marker cost, fixed-shape cost,
# marker decay, rip-up mode (0 DRC, 1 all, 2 near DRC) and whether the guides are followed.
#   default   the router's own table (passes 0 to 24)
#   wideN     the same table with every repair pass (rip-up mode DRC or near DRC) on
#             regions of N cells, the offsets scaled by N / 7
#   wideN@P   the same from pass P on, the router's own table before it

proc route_default_table {} {
  set s 8
  set m 32
  set table {}
  foreach {size offset iters drc marker fixed decay ripup guide} [list \
      7  0 3 $s 0 $s 0.95 1 1 \
      7 -2 3 $s $s $s 0.95 1 1 \
      7 -5 3 $s $s $s 0.95 1 1 \
      7  0 8 $s $m [expr {2*$s}] 0.95 0 0 \
      7 -1 8 $s $m [expr {2*$s}] 0.95 0 0 \
      7 -2 8 $s $m [expr {2*$s}] 0.95 0 0 \
      7 -3 8 $s $m [expr {2*$s}] 0.95 0 0 \
      7 -4 8 $s $m [expr {2*$s}] 0.95 0 0 \
      7 -5 8 $s $m [expr {2*$s}] 0.95 0 0 \
      7 -6 8 $s $m [expr {2*$s}] 0.95 0 0 \
      7  0 8 [expr {2*$s}] $m [expr {3*$s}] 0.95 0 0 \
      7 -1 8 [expr {2*$s}] $m [expr {3*$s}] 0.95 0 0 \
      7 -2 8 [expr {2*$s}] $m [expr {3*$s}] 0.95 0 0 \
      7 -3 8 [expr {2*$s}] $m [expr {3*$s}] 0.95 0 0 \
      7 -4 8 [expr {2*$s}] $m [expr {3*$s}] 0.95 0 0 \
      7 -5 8 [expr {2*$s}] $m [expr {4*$s}] 0.95 0 0 \
      7 -6 8 [expr {2*$s}] $m [expr {4*$s}] 0.95 0 0 \
      7 -3 8 $s $m [expr {4*$s}] 0.95 1 0 \
      7  0 8 [expr {4*$s}] $m [expr {4*$s}] 0.95 0 0 \
      7 -1 8 [expr {4*$s}] $m [expr {4*$s}] 0.95 0 0 \
      7 -2 8 [expr {4*$s}] $m [expr {10*$s}] 0.95 0 0 \
      7 -3 8 [expr {4*$s}] $m [expr {10*$s}] 0.95 0 0 \
      7 -4 8 [expr {4*$s}] $m [expr {10*$s}] 0.95 0 0 \
      7 -5 8 $s $m [expr {10*$s}] 0.95 2 0 \
      7 -6 8 [expr {4*$s}] $m [expr {10*$s}] 0.95 0 0] {
    lappend table [list $size $offset $iters $drc $marker $fixed $decay $ripup $guide]
  }
  return $table
}

proc route_schedule {name} {
  set table [route_default_table]
  if {$name eq "default"} {
    return $table
  }
  set from 0
  if {![regexp {^wide(\d+)(?:@(\d+))?$} $name -> width from] || $width < 7} {
    error "route_schedule: unknown schedule '$name' (default, wideN or wideN@P with N of 7 or more)"
  }
  if {$from eq ""} {
    set from 0
  }
  set wide {}
  set index -1
  foreach pass $table {
    lassign $pass size offset iters drc marker fixed decay ripup guide
    incr index
    if {$ripup != 1 && $index >= $from} {
      set size $width
      set offset [expr {int(round($offset * $width / 7.0))}]
    }
    lappend wide [list $size $offset $iters $drc $marker $fixed $decay $ripup $guide]
  }
  return $wide
}

# Routes with the passes of schedule, at most passes + 1 of them, and returns the count
# of markers left. It stops early when a pass leaves none. The report of each fifth pass
# and of the end are written as detailed_route writes them.
proc route_by_schedule {schedule passes report args} {
  file delete $report
  detailed_route -single_step_dr -output_drc $report {*}$args
  set pass 0
  set markers -1
  foreach step [route_schedule $schedule] {
    if {$pass > $passes} break
    set start [clock seconds]
    drt::step_dr {*}$step
    set markers [detailed_route_num_drvs]
    puts [format "Detailed route pass %d (%s): %d markers, %d s" $pass $step $markers \
      [expr {[clock seconds] - $start}]]
    incr pass
    if {$markers == 0} break
  }
  drt::step_end
  if {$markers < 0} {
    error "detailed route: schedule $schedule ran no pass"
  }
  return $markers
}
