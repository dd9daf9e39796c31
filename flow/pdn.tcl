# Power grid: Metal1 rails, TopMetal1 upright, TopMetal2 across, Metal5 over the quarter banks
source flow/load.tcl
read_db $build/2_3_pin_place.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Supply nets
# VDDARRAY! of the SRAMs joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal2 straps come in VDD and VSS pairs, with a pitch chosen so that the first pair
# sits at the south edge of the core and the last at the north edge. The straps are wide
# because the six taps a net feed the whole core, and full-toggle shift with 6 um straps on
# both top metals dropped 2.4% on VDD. The top metals' density must also reach 25%.
set strap_width 16.0
set strap_spacing 4.0
set strap_pitch 60.0
set core [$block getCoreArea]
set core_height [expr {[$core dy] / double($dbu)}]
set pair_height [expr {2 * $strap_width + $strap_spacing}]
set top_offset 6.0
set top_pitch [expr {($core_height - 2 * $top_offset - $pair_height) / round(($core_height - 2 * $top_offset - $pair_height) / $strap_pitch)}]
set top_pitch [expr {floor($top_pitch * 100) / 100}]

define_pdn_grid -name core_grid -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_width -spacing [expr {$tm1_pitch / 2 - $tm1_width}] \
  -pitch $tm1_pitch -offset $tm1_offset -starts_with POWER -extend_to_boundary
# pdngen places a strap's centre line at the offset, so half a width is added to keep the
# first and last straps 6 um inside the core and clear of the supply pins. At the bare offset
# the first VDD strap overlapped the south VSS pins.
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -spacing $strap_spacing \
  -pitch $top_pitch -offset [expr {$top_offset + $strap_width / 2}]
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Upright banks
# Turned, the SRAMs' Metal4 supply pins run east to west, so the TopMetal1 straps cross them
# and reach them through stacked vias. Metal5 stays free over these banks for signals.
define_pdn_grid -name upright_bank_grid -macro -orient {R90 R270} \
  -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid upright_bank_grid -layers {Metal4 TopMetal1}

# Quarter banks
# In their own orientation the supply pins run upright on Metal4, so Metal5 straps cross
# them and carry the supply up to TopMetal1.
define_pdn_grid -name quarter_bank_grid -macro -orient {R0 MX} -cells {RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid quarter_bank_grid -layer Metal5 -width 3.0 -spacing 3.0 -pitch 14.0 -offset 4.0
add_pdn_connect -grid quarter_bank_grid -layers {Metal4 Metal5}
add_pdn_connect -grid quarter_bank_grid -layers {Metal5 TopMetal1}

pdngen

# Via thinning over the upright banks
# Each via stack from a bank's Metal4 supply stripe to TopMetal1 leaves a Metal5 pad, and the
# stripes repeat every 5.6 um, so a wire crossing a bank on Metal5 loses about 60% of its
# tracks to them. Metal5 is the only free layer across the banks, so the stacks on every
# second stripe of each net are removed. The stripes of one supply pin are joined inside the
# SRAM, and each bank keeps over 30 stacks a net.
set stripe_pitch [expr {int(11.24 * $dbu)}]
set upright {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] in {R90 R270}} {
    lappend upright [$inst getBBox]
  }
}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      set bottom [expr {$via eq "NULL" ? [[$box getTechVia] getBottomLayer] : [$via getBottomLayer]}]
      if {[$bottom getName] ni {Metal4 Metal5}} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach bank $upright {
        if {$x > [$bank xMin] && $x < [$bank xMax] && $y > [$bank yMin] && $y < [$bank yMax]} {
          if {int(($y - [$bank yMin]) / $stripe_pitch) % 2} {
            odb::dbSBox_destroy $box
          }
          break
        }
      }
    }
  }
}

# Supply pins
# Each net enters at three TopMetal2 pins on the north edge and three on the south edge.
# A pin lies at the die's edge, over a TopMetal1 strap of its net, which runs to the edge,
# and joins it through TopVia2 cuts. The first and last TopMetal2 straps stand 6 um inside
# the core, so that a 7.5 um pin keeps its spacing to them and holds 12 cuts.
set pin_height 7.5
set via [$tech findVia TopVia2EWNS]
set cut_pitch 1.96
set die [$block getDieArea]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1"} continue
      if {[$sbox yMax] == [$die yMax] && [$sbox yMin] == [$die yMin]} {
        lappend straps [list [$sbox xMin] [$sbox xMax]]
      }
    }
  }
  set straps [lsort -integer -index 0 -unique $straps]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set layer [$tech findLayer TopMetal2]
  foreach fraction {0.1667 0.5 0.8333} {
    set target [expr {[$die xMin] + $fraction * [$die dx]}]
    set best {}
    foreach strap $straps {
      set distance [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2 - $target)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance {*}$strap]
      }
    }
    lassign $best distance x_min x_max
    foreach {y_min y_max} [list [$die yMin] [expr {[$die yMin] + int($pin_height * $dbu)}] \
                                [expr {[$die yMax] - int($pin_height * $dbu)}] [$die yMax]] {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer $x_min $y_min $x_max $y_max
      $bpin setPlacementStatus FIRM
      odb::dbSBox_create $swire $layer $x_min $y_min $x_max $y_max STRIPE
      set columns [expr {int((($x_max - $x_min) / double($dbu) - 1.0 - 0.9) / $cut_pitch) + 1}]
      set rows [expr {int(($pin_height - 1.0 - 0.9) / $cut_pitch) + 1}]
      set x0 [expr {($x_min + $x_max) / 2 - int(($columns - 1) * $cut_pitch * $dbu / 2)}]
      set y0 [expr {($y_min + $y_max) / 2 - int(($rows - 1) * $cut_pitch * $dbu / 2)}]
      for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
          odb::dbSBox_create $swire $via [expr {$x0 + int($column * $cut_pitch * $dbu)}] [expr {$y0 + int($row * $cut_pitch * $dbu)}] STRIPE
        }
      }
    }
  }
}

# Every supply pin must be on its net, and each net must reach its pins. Cells are not
# placed yet, so only the macros are held to the grid here.
check_supplies
check_bank_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/2_4_pdn.odb
