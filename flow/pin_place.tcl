# Pin placement: read ports north, fill, ring, test, clocks and resets south,
# reconstruction bus west to east through the corridor
source flow/load.tcl
read_db $build/2_2_macro_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Macro columns and the corridor
# The columns are the x spans of the top macro row, west to east. The corridor is the
# tallest space between two macro rows.
set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
set row_bottoms [lsort -integer [dict keys $rows]]
set columns [lsort -integer -index 0 [dict get $rows [lindex $row_bottoms end]]]
set corridor {0 0}
for {set index 1} {$index < [llength $row_bottoms]} {incr index} {
  set below_top [lindex [dict get $rows [lindex $row_bottoms [expr {$index - 1}]]] 0 2]
  set above_bottom [lindex $row_bottoms $index]
  if {$above_bottom - $below_top > [lindex $corridor 1] - [lindex $corridor 0]} {
    set corridor [list $below_top $above_bottom]
  }
}

# Ports by name, in bus order
proc ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spread pins evenly along a span of the north or south edge, on track.
proc spread_pins {names edge layer from to} {
  global block dbu die
  set pitch 420
  set step [expr {max($pitch, ($to - $from) / [llength $names] / $pitch * $pitch)}]
  set x [expr {($from + ($to - $from - $step * ([llength $names] - 1)) / 2) / $pitch * $pitch}]
  set y [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -pin_size {0.2 1.0} -force_to_die_boundary
    incr x $step
  }
}

# North edge
# Each full-resolution port sits over one full-bank column and the half and quarter
# ports over the half banks, so every response leaves next to its shifter.
lassign [lindex $columns 0] column0_west column0_east
lassign [lindex $columns 1] column1_west column1_east
lassign [lindex $columns 2] column2_west column2_east
spread_pins [ports {rd_full0_* rd_restart}] north Metal4 $column0_west $column0_east
spread_pins [ports rd_full1_*] north Metal4 $column1_west $column1_east
spread_pins [ports {rd_half_* rd_quarter_*}] north Metal4 $column2_west $column2_east

# South edge
# The fill enters under the west column, where the fill and the decimators sit. The
# clocks, resets and test pins enter under the west gap, which leads the clock up to its
# root in the corridor, and the ring pins follow to the east.
spread_pins [ports fill_*] south Metal4 $column0_west [expr {$column0_east - 100 * $dbu}]
spread_pins [ports {core_clk ring_clk test_clk core_rst_n ring_rst_n test_mode scan_enable scan_frame scan_in* scan_out*}] south Metal4 \
  [expr {$column0_east - 60 * $dbu}] [expr {$column1_west + 60 * $dbu}]
spread_pins [ports cfg_*] south Metal4 [expr {$column1_west + 100 * $dbu}] [expr {$column1_west + 300 * $dbu}]

# West and east edges
# 257 pins a side do not fit one layer's tracks in the corridor, so they alternate
# between Metal3 and Metal5, two pins to each 0.48 um track step, centered in the corridor.
set track 480
foreach {edge patterns} {west {recon_in_*} east {recon_out_*}} {
  set names [ports $patterns]
  set span [expr {([llength $names] + 1) / 2 * $track}]
  set y [expr {(([lindex $corridor 0] + [lindex $corridor 1] - $span) / 2) / $track * $track}]
  set x [expr {$edge eq "west" ? [$die xMin] : [$die xMax]}]
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "Metal5" : "Metal3"}]
    place_pin -pin_name $name -layer $layer -location [list [expr {$x / double($dbu)}] [expr {($y + $index / 2 * $track) / double($dbu)}]] \
      -pin_size {1.0 0.2} -force_to_die_boundary
    incr index
  }
}

# Every signal pin must be placed.
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    error "pin [$bterm getName] is not placed"
  }
}

write_db $build/2_3_pin_place.odb
