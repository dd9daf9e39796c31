# Registers and tie cells placed beside the pins they serve, ahead of global placement
#
# In a mixed-size placement the density force pushes cells off the turned banks to the
# nearer side, whatever their nets say, and in run R12 whole register files ended in the
# channel behind their bank (bank 2's read data 250 um east of its pins, its write data
# 900 um west), so that every one of their nets crossed a bank on Metal5. The cells that
# meet a macro pin or an edge pin are therefore placed in the first rows beside that pin
# and held there while the rest is placed around them.

# Row segments by their lower edge
proc anchor_rows {} {
  global anchor_segments anchor_cursor anchor_used
  array unset anchor_segments
  array unset anchor_cursor
  array unset anchor_used
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend anchor_segments([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
  }
}

# Places inst in the row nearest y, in the segment that starts (direction 1) or ends
# (direction -1) nearest the edge x, packing cells away from the edge. Cells packed from
# both ends of a segment never overlap, and a row whose packing would pass depth from the
# edge is skipped for the next nearest.
proc anchor_place {inst edge y direction depth} {
  global anchor_segments anchor_cursor
  if {[$inst getPlacementStatus] eq "FIRM"} {
    return 0
  }
  set width [[$inst getMaster] getWidth]
  set rows {}
  foreach row_y [array names anchor_segments] {
    lappend rows [list [expr {abs($row_y - $y)}] $row_y]
  }
  foreach candidate [lsort -integer -index 0 $rows] {
    set row_y [lindex $candidate 1]
    set best {}
    foreach segment $anchor_segments($row_y) {
      lassign $segment x_min x_max orient
      set gap [expr {$direction > 0 ? $x_min - $edge : $edge - $x_max}]
      if {$gap < 0} continue
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $x_min $x_max $orient]
      }
    }
    if {$best eq ""} continue
    lassign $best gap x_min x_max orient
    set key $row_y,$x_min
    if {![info exists anchor_cursor($key,1)]} {
      set anchor_cursor($key,1) $x_min
      set anchor_cursor($key,-1) $x_max
    }
    set x [expr {$direction > 0 ? $anchor_cursor($key,1) : $anchor_cursor($key,-1) - $width}]
    if {$x < $anchor_cursor($key,1) || $x + $width > $anchor_cursor($key,-1)} continue
    if {abs(($direction > 0 ? $x + $width : $x) - ($direction > 0 ? $x_min : $x_max)) > $depth} continue
    set anchor_cursor($key,$direction) [expr {$direction > 0 ? $x + $width : $x}]
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    return 1
  }
  error "no row beside [format %.1f [expr {$edge / 1000.0}]] um has room for [$inst getName]"
}

proc anchor_candidate {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^sg13g2_(s?dfrbpq?_[12]|tiehi|tielo)$} $master]
}

# Flops whose data input a load pin reaches, directly or through up to depth gates (the
# read data passes the two gates of the test bypass on its way to its register)
proc data_flops {load {depth 2}} {
  set inst [$load getInst]
  if {[anchor_candidate $inst]} {
    return [expr {[[$load getMTerm] getName] eq "D" ? [list $inst] : {}}]
  }
  if {[[$inst getMaster] isBlock] || $depth == 0} {
    return {}
  }
  set flops {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach next [[$output getNet] getITerms] {
      if {[$next isInputSignal]} {
        lappend flops {*}[data_flops $next [expr {$depth - 1}]]
      }
    }
  }
  return $flops
}

# Each macro's registers and tie cells: the flop or tie that drives one of its input pins,
# and the flop whose data input one of its output pins reaches. The first rows beside a
# turned bank start at its halo, so depth counts from there; above a quarter bank it counts
# from the macro's edge.
proc anchor_macro_cells {depth} {
  set block [ord::get_db_block]
  set anchored 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set upright [expr {[$macro getOrient] in {R90 R270}}]
    array unset pin_at
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} continue
      set at [expr {$upright ? $y : $x}]
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq $macro} continue
        if {[$iterm isInputSignal]} {
          if {[anchor_candidate $inst] && [$other isOutputSignal]} {
            lappend pin_at($inst) $at
          }
        } else {
          foreach flop [data_flops $other] {
            lappend pin_at($flop) $at
          }
        }
      }
    }
    set order {}
    foreach inst [array names pin_at] {
      set sum 0
      foreach at $pin_at($inst) {
        incr sum $at
      }
      lappend order [list [expr {$sum / [llength $pin_at($inst)]}] $inst]
    }
    foreach entry [lsort -integer -index 0 $order] {
      lassign $entry at inst
      if {!$upright} {
        incr anchored [anchor_place_above $inst $at [$box yMax] $depth]
      } elseif {[$macro getOrient] eq "R270"} {
        incr anchored [anchor_place $inst [$box xMin] $at -1 $depth]
      } else {
        incr anchored [anchor_place $inst [$box xMax] $at 1 $depth]
      }
    }
  }
  return $anchored
}

# Places inst in the rows above a macro whose pins face north, as close to x as the cells
# already there allow, within depth of the macro's edge.
proc anchor_place_above {inst x edge depth} {
  global anchor_segments anchor_used
  if {[$inst getPlacementStatus] eq "FIRM"} {
    return 0
  }
  set width [[$inst getMaster] getWidth]
  set site [expr {int(0.48 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach row_y [lsort -integer [array names anchor_segments]] {
    if {$row_y < $edge || $row_y - $edge > $depth} continue
    foreach segment $anchor_segments($row_y) {
      lassign $segment x_min x_max orient
      if {$x < $x_min || $x > $x_max} continue
      set used [expr {[info exists anchor_used($row_y)] ? $anchor_used($row_y) : {}}]
      set start [expr {$x_min + ($x - $width / 2 - $x_min) / $site * $site}]
      for {set step 0} {$step < 200} {incr step} {
        foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
          if {$candidate < $x_min || $candidate + $width > $x_max} continue
          set free 1
          foreach interval $used {
            if {$candidate < [lindex $interval 1] && $candidate + $width > [lindex $interval 0]} {
              set free 0
              break
            }
          }
          if {!$free} continue
          lappend anchor_used($row_y) [list $candidate [expr {$candidate + $width}]]
          $inst setOrient $orient
          $inst setLocation $candidate $row_y
          $inst setPlacementStatus FIRM
          return 1
        }
      }
    }
  }
  error "no row above [format %.1f [expr {$edge / 1000.0}]] um has room for [$inst getName]"
}

# Flops that take a west-edge input port or drive an east-edge output port, beside the pin
proc anchor_edge_cells {depth} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set order {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set box [lindex [$bterm getBPins] 0]
    if {$box eq ""} continue
    set pin_box [lindex [$box getBoxes] 0]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {$x == [$die xMin] || [$pin_box xMin] == [$die xMin]} {
      set side west
    } elseif {[$pin_box xMax] == [$die xMax]} {
      set side east
    } else {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![anchor_candidate $inst]} continue
      set pin [[$iterm getMTerm] getName]
      if {($side eq "west" && $pin eq "D") || ($side eq "east" && [$iterm isOutputSignal])} {
        lappend order [list $y $side $inst]
      }
    }
  }
  set anchored 0
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry y side inst
    set edge [expr {$side eq "west" ? [$die xMin] : [$die xMax]}]
    incr anchored [anchor_place $inst $edge $y [expr {$side eq "west" ? 1 : -1}] $depth]
  }
  return $anchored
}

# Anchored cells move freely again once the rest is placed.
proc release_anchors {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
}
