# Metal5 crossings of each upright bank against the tracks that the detailed router can use
#
# For each row of global-route cells over each upright bank, counts the nets whose Metal5
# guide crosses the bank's middle and the Metal5 tracks whose centre keeps KEEP_OUT um (the
# detailed router's keep-out beyond an obstruction's edge) from every Metal5 obstruction and
# supply wire across that middle. DB names the database (with guides), OUT the table written
# ("BANK ROW NETS TRACKS" a line); the totals are printed. It stops when the database has no
# Metal5 guide or no upright bank.
read_db $::env(DB)
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set keep [expr {round($::env(KEEP_OUT) * 1000)}]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "report_bank_rows: $::env(DB) holds no global route"
}
set gcell [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
set pitch 420
set half_width [expr {[$metal5 getWidth] / 2}]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] in {R90 R270}} {
    set box [$inst getBBox]
    lappend banks [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
  }
}
if {![llength $banks]} {
  error "report_bank_rows: no upright bank"
}

# Blocked spans across each bank's middle
array set spans {}
foreach bank $banks {
  lassign $bank name middle
  set spans($name) {}
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $metal5} continue
  foreach bank $banks {
    lassign $bank name middle
    if {[$box xMin] <= $middle && [$box xMax] >= $middle} {
      lappend spans($name) [list [expr {[$box yMin] - $keep}] [expr {[$box yMax] + $keep}]]
    }
  }
}
set wire_keep [expr {[$metal5 getSpacing] + $half_width}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $metal5} continue
      foreach bank $banks {
        lassign $bank name middle
        if {[$box xMin] <= $middle && [$box xMax] >= $middle} {
          lappend spans($name) [list [expr {[$box yMin] - $wire_keep}] [expr {[$box yMax] + $wire_keep}]]
        }
      }
    }
  }
}

# Crossing nets per row
array set nets {}
set guides 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[$guide getLayer] ne $metal5} continue
    incr guides
    set box [$guide getBox]
    foreach bank $banks {
      lassign $bank name middle
      if {[$box xMin] <= $middle && [$box xMax] >= $middle} {
        for {set row [expr {[$box yMin] / $gcell}]} {$row * $gcell < [$box yMax]} {incr row} {
          if {![info exists nets($name,$row)]} {set nets($name,$row) 0}
          incr nets($name,$row)
        }
      }
    }
  }
}
if {$guides == 0} {
  error "report_bank_rows: no Metal5 guide in $::env(DB)"
}

set out [open $::env(OUT) w]
set total_nets 0
set total_tracks 0
set over_rows 0
set excess 0
foreach bank $banks {
  lassign $bank name middle low high
  for {set row [expr {$low / $gcell + 1}]} {($row + 1) * $gcell <= $high} {incr row} {
    set tracks 0
    for {set t [expr {($row * $gcell + $pitch - 1) / $pitch}]} {$t * $pitch < ($row + 1) * $gcell} {incr t} {
      set y [expr {$t * $pitch}]
      set free 1
      foreach span $spans($name) {
        if {$y > [lindex $span 0] && $y < [lindex $span 1]} {set free 0; break}
      }
      incr tracks $free
    }
    set used [expr {[info exists nets($name,$row)] ? $nets($name,$row) : 0}]
    puts $out "$name $row $used $tracks"
    incr total_nets $used
    incr total_tracks $tracks
    if {$used > $tracks} {
      incr over_rows
      incr excess [expr {$used - $tracks}]
    }
  }
}
close $out
puts [format "Bank rows: %d crossings on %d usable tracks; %d rows with more crossings than tracks, %d crossings in excess" \
  $total_nets $total_tracks $over_rows $excess]
