# Scan insertion: scan flops, the registered scan enable, 16 chains in 4 groups
source flow/load.tcl
source flow/scan_chains.tcl
read_db $build/2_4_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable
# Every scan flop takes the registered scan enable, which changes only between frames.
set shift_net {}
foreach inst [$block getInsts] {
  if {[string match {u_clocking.scan_shift*} [$inst getName]] && [is_flop $inst]} {
    set shift_net [output_net $inst]
  }
}
if {$shift_net eq ""} {
  error "no scan_shift register in u_clocking"
}

# Flops left out
# The test_clk registers of the clocking must run while the chains shift, the frame
# marker toggles during the shift, and the reset synchronizers sit on the root clocks,
# which no group gate passes.
set frame_flop [[lindex [net_driver [[$block findBTerm scan_frame] getNet]] 1] getInst]
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set flops {}
set left_out {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  set group [clock_group [[$inst findITerm CLK] getNet]]
  if {$inst eq $frame_flop || $group eq ""} {
    lappend left_out [$inst getName]
  } else {
    lappend flops [list [$inst getName] {*}$group]
  }
}
puts "Scan: [llength $flops] flops scanned, [llength $left_out] left out: [lsort $left_out]"

# Scan twins
# Each flop is replaced by its scan twin under the same name and nets, with SCE on the
# scan enable.
set members {}
set ring_flops {}
foreach flop $flops {
  lassign $flop name group ring
  set inst [$block findInst $name]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set twin [$db findMaster [dict get $twins [[$inst getMaster] getName]]]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $shift_net
  dict lappend members $group $inst
  if {$ring} {
    dict set ring_flops $inst 1
  }
}
global_connect

# Chains
# A rough placement gives each flop a location. Each group is split into four chains of
# equal length by location, south and north halves, then west and east, and each chain
# is ordered from its scan input.
global_placement -skip_nesterov_place
set chains {}
set counts {}
for {set group 0} {$group < 4} {incr group} {
  set group_flops [dict get $members $group]
  lappend counts [llength $group_flops]
  set by_y [lsort -integer -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $group_flops]
  set half [expr {[llength $by_y] / 2}]
  set parts {}
  foreach part [list [lrange $by_y 0 [expr {$half - 1}]] [lrange $by_y $half end]] {
    set by_x [lsort -integer -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $part]
    set quarter [expr {[llength $by_x] / 2}]
    lappend parts [lrange $by_x 0 [expr {$quarter - 1}]] [lrange $by_x $quarter end]
  }
  foreach part $parts {
    set chain [llength $chains]
    set order [order_chain $part [pin_location "scan_in\[$chain\]"] $ring_flops]
    connect_chain $chain $order
    lappend chains $order
  }
}

# Balance
set lengths [lmap order $chains {llength $order}]
set spread [expr {100.0 * ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / [tcl::mathfunc::min {*}$lengths]}]
puts [format "Scan: flops per group %s, chain lengths %s, longest %.1f%% over shortest" $counts $lengths $spread]
if {$spread > 5.0} {
  utl::warn FLW 2 [format "Scan groups hold %s flops, so the chains differ by %.1f%%, over the 5%% balance" $counts $spread]
}

write_chains $build/scan_chains.txt $chains
write_db $build/3_1_scan.odb
