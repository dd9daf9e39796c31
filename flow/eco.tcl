# Timing repair on the routed database
#
# Setup and hold are repaired on parasitics extracted from the detailed routes. Cells that
# the repair adds, resizes or moves lose their nets' wires, and the detailed router then
# routes only those nets; every other wire stays as it was. The flow's SDC holds the
# test-mode ports to their shift and capture minimum delays, so the hold repair covers
# those modes' port paths as well.
source flow/load.tcl
source flow/loadless.tcl
source flow/clock_taps.tcl
source flow/clock_fanout.tcl
read_db $build/5_2_route.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_constraints constraints/sws_flow.sdc
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
file mkdir $build/reports

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "ECO %s, %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
report_slack "before repair"

# Where each cell stood and what it was, to find the nets that the repair touches
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# Slew, load and fanout first: global routing lengthened some nets beyond their drivers
# (run G11: an inv_1 on 0.59 pF with a 3.6 ns edge).
repair_design
# The clock tree is not touched. Setup next, then hold with a small margin at both corners,
# with the shortest delay cell only (see flow/cts.tcl).
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp -skip_pin_swap
set_dont_use {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
# Setup repair also removes buffers, which can leave a driver over the fanout limit.
repair_design

# Clock fanout
# The tree builder left one buffer driving all 32 registers below each of group 3's two
# reconstruction stage gates (run R20's sign-off: fanout 32 against the Liberty limit of 8).
# Each such net gets a buffer for each cluster of up to 8 of its loads. Done in the clock
# tree stage, the same split moved the global route from no overflow to 74 (run G26), so
# it is done here, on the routed block, where only the split nets are routed again.
while {[split_clock_fanout 8 sg13g2_buf_4]} {}
set fed [remove_loadless_buffers]

# Legalization
# Cells that the repair left as they were are locked, so that only new and resized cells
# move and every other net keeps its wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Touched nets: every net of a cell that is new, resized or moved, and every net without wires
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $fed {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: [dict size $touched] touched nets, $destroyed wires removed"
global_route -end_incremental -allow_congestion

# Antennas as in flow/detail_route.tcl: repaired only on a route without markers, since
# each further detailed route starts the router's pass schedule again.
source flow/route_markers.tcl
set route_args [list -droute_end_iter 20 -drc_report_iter_step 5 -verbose 1]
set markers [route_counting_markers -output_drc $build/reports/5_3_eco_drc.rpt {*}$route_args]
puts "ECO detailed route: $markers markers"
if {$markers == 0} {
  if {[repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10]} {
    set markers [route_counting_markers -output_drc $build/reports/5_3_eco_drc.rpt {*}$route_args]
    puts "ECO detailed route after antenna repair: $markers markers"
  }
} else {
  puts "ECO antenna repair: not run, the route has $markers markers"
}
check_antennas -report_file $build/reports/5_3_antennas.rpt

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supplies

extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
report_slack "after repair"
write_db $build/5_3_eco.odb
