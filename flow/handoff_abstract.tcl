# Abstract and netlists of the routed block
set_thread_count $::env(NUM_CORES)
set build $::env(FLOW_BUILD)
set handoff $build/handoff
read_db $build/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Netlists
write_verilog $handoff/sws.v
write_verilog -include_pwr_gnd $handoff/sws_pg.v

# Abstract
# With -bloat_occupied_layers every layer that the block uses is obstructed over the
# whole die, its own pins included, and a chip router can't reach a pin under an
# obstruction. The obstruction is therefore written again with a cut-out at each pin,
# wider than the pin by the layer's minimum spacing on either side along its edge and as
# deep as the pin. A track pitch would be too wide, because the block's own wires next to
# some pins lie within it.
set lef $handoff/sws.lef
write_abstract_lef -bloat_occupied_layers $lef
set in [open $lef]
set text [read $in]
close $in
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstruction]} {
  error "$lef: no obstruction"
}
set layers [regexp -all -inline -line {^\s*LAYER (\S+) ;} $obstruction]
set layers [lmap {line layer} $layers {set layer}]

# Cut-outs by layer and side, in database units along the edge
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set spacing [$layer getSpacing]
      if {[$box yMin] == [$die yMin]} {
        set side south
        set depth [$box yMax]
      } elseif {[$box yMax] == [$die yMax]} {
        set side north
        set depth [expr {[$die yMax] - [$box yMin]}]
      } elseif {[$box xMin] == [$die xMin]} {
        set side west
        set depth [$box xMax]
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
        set depth [expr {[$die xMax] - [$box xMin]}]
      } else {
        error "pin [$bterm getName] is not on the die edge"
      }
      if {$side in {south north}} {
        set start [expr {max([$die xMin], [$box xMin] - $spacing)}]
        set end [expr {min([$die xMax], [$box xMax] + $spacing)}]
      } else {
        set start [expr {max([$die yMin], [$box yMin] - $spacing)}]
        set end [expr {min([$die yMax], [$box yMax] + $spacing)}]
      }
      set key [$layer getName],$side
      if {[info exists depths($key)] && $depths($key) != $depth} {
        error "pins on [$layer getName] at the $side edge differ in depth"
      }
      set depths($key) $depth
      lappend cuts($key) [list $start $end]
    }
  }
}

# The gaps between the cut-outs along one edge
proc edge_spans {cuts first last} {
  set spans {}
  set position $first
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut start end
    if {$start > $position} {
      lappend spans [list $position $start]
    }
    set position [expr {max($position, $end)}]
  }
  if {$position < $last} {
    lappend spans [list $position $last]
  }
  return $spans
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

set x_min [$die xMin]
set y_min [$die yMin]
set x_max [$die xMax]
set y_max [$die yMax]
set obstruction "  OBS\n"
foreach layer $layers {
  foreach side {south north west east} {
    set band($side) 0
    if {[info exists depths($layer,$side)]} {
      set band($side) $depths($layer,$side)
    }
  }
  set rects {}
  set inner_x_min [expr {$x_min + $band(west)}]
  set inner_y_min [expr {$y_min + $band(south)}]
  set inner_x_max [expr {$x_max - $band(east)}]
  set inner_y_max [expr {$y_max - $band(north)}]
  lappend rects [list $inner_x_min $inner_y_min $inner_x_max $inner_y_max]
  if {$band(south)} {
    foreach span [edge_spans $cuts($layer,south) $x_min $x_max] {
      lappend rects [list [lindex $span 0] $y_min [lindex $span 1] $inner_y_min]
    }
  }
  if {$band(north)} {
    foreach span [edge_spans $cuts($layer,north) $x_min $x_max] {
      lappend rects [list [lindex $span 0] $inner_y_max [lindex $span 1] $y_max]
    }
  }
  if {$band(west)} {
    foreach span [edge_spans $cuts($layer,west) $inner_y_min $inner_y_max] {
      lappend rects [list $x_min [lindex $span 0] $inner_x_min [lindex $span 1]]
    }
  }
  if {$band(east)} {
    foreach span [edge_spans $cuts($layer,east) $inner_y_min $inner_y_max] {
      lappend rects [list $inner_x_max [lindex $span 0] $x_max [lindex $span 1]]
    }
  }
  append obstruction "    LAYER $layer ;\n"
  foreach rect $rects {
    append obstruction "      RECT [join [lmap value $rect {microns $value}]] ;\n"
  }
}
append obstruction "  END\n"
regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstruction" text
set out [open $lef w]
puts -nonewline $out $text
close $out
