# Macro placement: two decks of banks around the corridor, quarter banks in the south band
source flow/load.tcl
read_db $build/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# Banks by master and instance name
# Full bank b holds rows of parity b/4, so banks 0 to 3 form the upper deck and 4 to 7
# the lower one. Half banks 0 and 1 join the upper deck and 2 and 3 the lower one.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^g_(full|half|quarter)_bank\\?\[(\d+)\\?\]\.} [$inst getName] -> level index]} continue
  if {$level eq "full" && $master ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} continue
  if {$level ne "full" && $master ne "RM_IHPSG13_1P_256x32_c2_bm_bist"} continue
  set bank($level,$index) $inst
}
if {[array size bank] != 14} {
  error "found [array size bank] of the 14 banks: [lsort [array names bank]]"
}

set full_width [expr {[[$bank(full,0) getMaster] getWidth] / double($dbu)}]
set half_width [expr {[[$bank(half,0) getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[$bank(full,0) getMaster] getHeight] / double($dbu)}]

# Columns
# Each row is full bank, gap, full bank, gap, half bank, flush with the west and east
# edges of the core so that no sliver of rows is left beside the macros. The two gaps
# share the rest of the width, at least 120 um each. They line up through both decks
# and carry the lower deck's read data and the fill's write data north.
set halo 20.0
set site_width 0.48
set row_height 3.78
proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}
set bank_gap [expr {max(120.0, floor(($core_width - 2 * $full_width - $half_width) / 2 / $site_width) * $site_width)}]
set column_x(0) $core_x
set column_x(1) [expr {$column_x(0) + $full_width + $bank_gap}]
set column_x(2) [expr {$column_x(1) + $full_width + $bank_gap}]

# Rows
# A deck is a row with its pins down over a row with its pins up, both facing the
# channel between them where the bank registers sit. The corridor between the decks
# has no macro, so the reconstruction bus and the clock trunk cross it freely. The
# north band holds the read ports and the south band the fill, the decimators, the
# quarter banks, BIST, the ring and the clocking, sharing the height left over
# in the ratio 250 to 240.
set channel 90.0
set corridor 110.0
set deck_height [expr {2 * $macro_height + $channel}]
set band_height [expr {$core_height - 2 * $deck_height - $corridor}]
set south_band [snap [expr {$band_height * 240.0 / 490.0}] $row_height]
set row_y(lower_bottom) [expr {$core_y + $south_band}]
set row_y(lower_top) [expr {$row_y(lower_bottom) + [snap [expr {$macro_height + $channel}] $row_height]}]
set row_y(upper_bottom) [expr {$row_y(lower_top) + [snap [expr {$macro_height + $corridor}] $row_height]}]
set row_y(upper_top) [expr {$row_y(upper_bottom) + [snap [expr {$macro_height + $channel}] $row_height]}]

# The quarter banks sit one halo below the lower deck with their pins down into the
# south band. Quarter bank 1 is under the half banks and quarter bank 0 left of it, so
# the east gap runs on between them.
set row_y(quarter) [expr {$row_y(lower_bottom) - [snap [expr {$macro_height + $halo}] $row_height]}]

set deck_row(0) upper
set deck_row(1) lower
foreach {level index} {full 0 full 1 full 2 full 3 full 4 full 5 full 6 full 7 half 0 half 1 half 2 half 3} {
  if {$level eq "full"} {
    set deck $deck_row([expr {$index / 4}])
    set row [expr {($index % 4) / 2 == 0 ? "top" : "bottom"}]
    set column [expr {$index % 2}]
  } else {
    set deck $deck_row([expr {$index / 2}])
    set row [expr {$index % 2 == 0 ? "top" : "bottom"}]
    set column 2
  }
  set orientation [expr {$row eq "top" ? "R0" : "MX"}]
  place_macro -macro_name [$bank($level,$index) getName] -location [list $column_x($column) $row_y(${deck}_$row)] -orientation $orientation -exact
}
place_macro -macro_name [$bank(quarter,1) getName] -location [list $column_x(2) $row_y(quarter)] -orientation R0 -exact
place_macro -macro_name [$bank(quarter,0) getName] -location [list [expr {$column_x(2) - $bank_gap - $half_width}] $row_y(quarter)] -orientation R0 -exact

foreach name [array names bank] {
  $bank($name) setPlacementStatus FIRM
}

# Keep-outs
# No cell sits within a halo of a macro. Soft blockages cover each bank gap from the
# bottom of a deck to its top, the channel's mouth into the gap included, where the
# placer would crowd cells between the macros and block the vertical buses. Buffers
# may still go there.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 10
foreach name [array names bank] {
  set box [$bank($name) getBBox]
  foreach other [array names bank] {
    set other_box [$bank($other) getBBox]
    if {[$other_box yMin] != [$box yMin]} continue
    set gap [expr {([$other_box xMin] - [$box xMax]) / double($dbu)}]
    if {$gap <= 0 || $gap > $bank_gap + 1} continue
    set top [$box yMax]
    foreach above [array names bank] {
      set above_box [$bank($above) getBBox]
      set rise [expr {([$above_box yMin] - [$box yMax]) / double($dbu)}]
      if {[$above_box xMin] == [$box xMin] && $rise > 2 * $halo && $rise <= $channel + 1} {
        set top [$above_box yMax]
      }
    }
    set blockage [odb::dbBlockage_create $block [expr {[$box xMax] + int($halo * $dbu)}] [$box yMin] \
      [expr {[$other_box xMin] - int($halo * $dbu)}] $top]
    $blockage setSoft
  }
}

check_macros

write_db $build/2_2_macro_place.odb
