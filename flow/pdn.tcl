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

# Each VSS strap stands 4 um east of a VDD strap rather than half a pitch away. At half a pitch
# a VSS strap fell into the halo at the pin edge of every upright bank, where there are no rows
# to take stacks, and the bank registers beside it hung on 28 to 41 um of one-ended Metal1
# rail. Paired, the VSS strap lands on the last rows beside a turned R270 bank and within 15 um
# of them beside a turned R90 one.
set tm1_gap 4.0
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_width -spacing $tm1_gap \
  -pitch $tm1_pitch -offset $tm1_offset -starts_with POWER -extend_to_boundary

# East edge
# The partner of the last VDD strap would cross the die's edge, so pdngen leaves it out, and the
# rows east of the last VSS strap would hang on 48 um of one-ended rail. Instead a VSS strap is
# placed on the west side of that VDD strap, at the same gap.
set core_width [expr {[$core dx] / double($dbu)}]
set last_power [expr {$tm1_offset + floor(($core_width - $tm1_offset) / $tm1_pitch) * $tm1_pitch}]
set die_width [expr {([[$block getDieArea] xMax] - [$core xMin]) / double($dbu)}]
if {$last_power + $tm1_width / 2 + $tm1_gap + $tm1_width > $die_width} {
  add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_width -nets VSS -number_of_straps 1 \
    -pitch $tm1_pitch -offset [expr {$last_power - $tm1_width - $tm1_gap}] -extend_to_boundary
}

# pdngen places a strap's centre line at the offset, so half a width is added to keep the
# first and last straps 6 um inside the core and clear of the supply pins.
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
add_pdn_connect -grid upright_bank_grid -layers {Metal4 TopMetal1} -max_rows 3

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
# tracks to them. Metal5 is the only free layer across the banks. With the stacks on every
# second stripe of each net removed, 70% of the tracks crossed a bank clear of them
# (tools/route_crossings.py), and the anchored placement still overflowed there, so only the
# stacks on every fourth stripe of each net are kept, each with three rows of Via4 cuts
# (-max_rows above), whose Metal5 pad is 1.46 um high rather than 2.6 um: 85% of the tracks
# are then clear. The stripes of one supply pin are joined inside the SRAM, and each bank
# keeps 8 (half) or 17 (full) stacks a net on each of its TopMetal1 straps. Pdngen joins the stacks
# through Metal5 patches, which go with the removed stacks.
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
      if {[$box isVia]} {
        set via [$box getBlockVia]
        set bottom [expr {$via eq "NULL" ? [[$box getTechVia] getBottomLayer] : [$via getBottomLayer]}]
        if {[$bottom getName] ni {Metal4 Metal5}} continue
      } elseif {[[$box getTechLayer] getName] ne "Metal5"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach bank $upright {
        if {$x > [$bank xMin] && $x < [$bank xMax] && $y > [$bank yMin] && $y < [$bank yMax]} {
          if {int(($y - [$bank yMin]) / $stripe_pitch) % 4} {
            odb::dbSBox_destroy $box
          }
          break
        }
      }
    }
  }
}

# Supply pins
# Each net enters at three TopMetal2 pins on the north edge and three on the south edge. A pin
# lies at the die's edge, over a TopMetal1 strap of its net, which runs to the edge, and joins
# it through TopVia2 cuts. A TopMetal2 riser over that strap carries the pin on to the nearest
# TopMetal2 strap of its net, because twelve cuts alone put 0.18 ohm in series with a sixth of
# the supply current. Where a riser crosses the outer strap of the other net, that strap is
# cut 3 um clear of it. The pieces are still fed by every TopMetal1 strap that they cross.
set pin_height 7.5
set via [$tech findVia TopVia2EWNS]
set cut_pitch 1.96
set clearance [expr {int(3.0 * $dbu)}]
set layer [$tech findLayer TopMetal2]
set die [$block getDieArea]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  set top_straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set layer_name [[$sbox getTechLayer] getName]
      if {$layer_name eq "TopMetal1" && [$sbox yMax] == [$die yMax] && [$sbox yMin] == [$die yMin]} {
        lappend straps [list [$sbox xMin] [$sbox xMax]]
      } elseif {$layer_name eq "TopMetal2"} {
        lappend top_straps [list [$sbox yMin] [$sbox yMax]]
      }
    }
  }
  set straps [lsort -integer -index 0 -unique $straps]
  set top_straps [lsort -integer -index 0 -unique $top_straps]
  set other [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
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
    set south_strap [lindex $top_straps 0]
    set north_strap [lindex $top_straps end]
    foreach {y_min y_max riser_min riser_max} [list \
        [$die yMin] [expr {[$die yMin] + int($pin_height * $dbu)}] \
        [$die yMin] [expr {([lindex $south_strap 0] + [lindex $south_strap 1]) / 2}] \
        [expr {[$die yMax] - int($pin_height * $dbu)}] [$die yMax] \
        [expr {([lindex $north_strap 0] + [lindex $north_strap 1]) / 2}] [$die yMax]] {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer $x_min $y_min $x_max $y_max
      $bpin setPlacementStatus FIRM
      odb::dbSBox_create $swire $layer $x_min $riser_min $x_max $riser_max STRIPE

      # Gap in the other net's strap
      foreach other_swire [$other getSWires] {
        foreach sbox [$other_swire getWires] {
          if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} continue
          if {[$sbox yMax] <= $riser_min || [$sbox yMin] >= $riser_max} continue
          if {[$sbox xMax] <= $x_min - $clearance || [$sbox xMin] >= $x_max + $clearance} continue
          set pieces [list [$sbox xMin] [expr {$x_min - $clearance}] [expr {$x_max + $clearance}] [$sbox xMax]]
          set bottom [$sbox yMin]
          set top [$sbox yMax]
          odb::dbSBox_destroy $sbox
          foreach {piece_min piece_max} $pieces {
            if {$piece_max > $piece_min} {
              odb::dbSBox_create $other_swire $layer $piece_min $bottom $piece_max $top STRIPE
            }
          }
        }
      }

      # Cuts under the pin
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

# Top metal spacing
# The kit's deck wants 2 um between TopMetal2 shapes of different nets (TM2.b) and 1.06 um
# between TopVia2 cuts (TV2.b). Cuts of two arrays that overlap merge into one shape that is
# too wide (TV2.a), so each cut is held to that spacing from every cut of another via.
set metal {}
set cuts {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        if {[$sbox getTechLayer] eq $layer} {
          lappend metal [list $net_name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        continue
      }
      set block_via [$sbox getBlockVia]
      set boxes [expr {$block_via eq "NULL" ? [[$sbox getTechVia] getBoxes] : [$block_via getBoxes]}]
      lassign [$sbox getViaXY] x y
      set owner [llength $cuts]
      foreach box $boxes {
        if {[[$box getTechLayer] getName] ne "TopVia2"} continue
        lappend cuts [list $owner [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
}
proc check_top_spacing {shapes space what} {
  foreach first $shapes {
    lassign $first key x1 y1 x2 y2
    foreach second $shapes {
      lassign $second other_key u1 v1 u2 v2
      if {$key eq $other_key} continue
      if {$u1 < $x2 + $space && $x1 < $u2 + $space && $v1 < $y2 + $space && $y1 < $v2 + $space} {
        error [format "%s at (%.2f, %.2f) um is closer than %.2f um to another" $what \
          [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] [expr {$space / 1000.0}]]
      }
    }
  }
}
check_top_spacing $metal [expr {int(2.0 * $dbu)}] "TopMetal2 shape"
set pin_cuts [lmap cut $cuts {expr {[lindex $cut 2] < 20 * $dbu || [lindex $cut 4] > [$die yMax] - 20 * $dbu ? $cut : [continue]}}]
check_top_spacing $pin_cuts [expr {int(1.06 * $dbu)}] "TopVia2 cut"

# Every supply pin must be on its net, and each net must reach its pins. Cells are not
# placed yet, so only the macros are held to the grid here.
check_supplies
check_bank_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/2_4_pdn.odb
