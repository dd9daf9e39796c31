# Timing repair on the routed database
#
# Setup and hold are repaired on parasitics extracted from the detailed routes, and the
# block is then routed again in the global route's guides, with the new and moved cells'
# nets routed again globally. The flow's SDC holds the test-mode ports to their shift and
# capture minimum delays, so the hold repair covers those modes' port paths as well.
source flow/load.tcl
source flow/loadless.tcl
source flow/clock_taps.tcl
source flow/clock_fanout.tcl
source flow/corner_spef.tcl
read_db $build/5_2_route.odb
source $platform_dir/setRC.tcl

# Parasitics
# Timing sees extracted parasitics only once they are read back from SPEF: straight after
# extract_parasitics, run E38 read setup +0.353 ns and hold -0.208 ns at the slow corner
# where the final stage, from its SPEF, read -0.820 ns and +0.075 ns on the same routes.
# Each corner reads it with sign-off's scale (flow/corner_spef.tcl). The constraints
# follow, since their port delays take the clock arrivals then in force.
# Setup repair builds its buffer trees from the parasitics' source, and after read_spef
# alone there is none: every buffering move failed (RSZ-0075) and run E43's repair ended
# at -0.648 ns by resizing alone. Estimated from placement first and then overwritten by
# the SPEF, the nets keep their extracted parasitics, and the nets that the repair changes
# are estimated from placement (probe on R36: -1.440 to -0.114 ns, 86 buffers inserted).
# The fillers go first, since removing them after the estimate leaves its state
# inconsistent (EST-0104).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build/5_3_eco_routed.spef
remove_fillers
estimate_parasitics -placement
read_corner_spefs $build/5_3_eco_routed.spef
set ::clock_tree_built 1
read_constraints constraints/sws_flow.sdc
# Test-mode output hold
# Sign-off's capture mode holds the outputs to u_ring_node.reg_addr[7], behind the ring
# tree's delay cells, and times that reference late where the flow's timer takes it early
# (F36: -0.120 ns at recon_out_data). Held to it at -0.25 ns, which reads sign-off's figure
# at the slow corner, the repair put 270 hold buffers among the reconstruction stages at
# the east edge, and the global route there then ended with 613 overflows (run E45). The
# outputs are therefore left to the flow SDC's own reference here.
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

report_slack "before repair"

# Where each cell stood and what it was, to find the nets that the repair touches
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Pad rows
# The global route must see the supply pad rows over the banks as the detailed router
# will, as in flow/global_route.tcl. The routed database holds them at the pads, and
# without the router's keep-out the first pass of E41's detailed route counted 35,736 Metal5
# shorts (R36: 4,565).
source flow/route_markers.tcl
puts "ECO pad rows widened by the keep-out: [open_pad_row_margins [expr {-[pad_row_margin]}]]"

# Slew, load and fanout first: global routing lengthened some nets beyond their drivers
# (run G11: an inv_1 on 0.59 pF with a 3.6 ns edge).
repair_design
# The clock tree is not touched. Setup next, then hold with a small margin at both corners,
# with the shortest delay cell only (see flow/cts.tcl).
set ahead [lmap inst [$block getInsts] {$inst getName}]
repair_timing -setup -setup_margin 0.05 -repair_tns 100
set_dont_use {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
report_slack "after setup and hold repair"
# Setup repair also removes buffers, which can leave a driver over the fanout limit, so the
# design rules are repaired once more when it removed any cell. That repair builds its trees
# from the incremental global route, which on a routed database holds each net's guides: run
# E37, with estimated parasitics, stopped there on RSZ-0074 (a net's guides reaching 1 of its
# 8 pins), so it runs only when it has something to repair.
set removed [llength [lmap name $ahead {
  if {[$block findInst $name] ne "NULL"} continue
  set name
}]]
puts "ECO: setup and hold repair removed $removed cells"
if {$removed > 0} {
  repair_design
}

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

# Every net is routed again
# The detailed router cannot take over its own routes: on R36's database it stopped on
# DRT-1010 (non-orthogonal wires) at the jogs onto off-track bank pins and ports, which it
# stores as points with an extension, and with those 3,925 nets rerouted its first pass
# counted 1.1 million violations on a route of the same length (run E37). So every wire is
# removed and the router routes the whole block again in the global route's guides.
set removed_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed_wires
  }
}
puts "ECO: every net routed again ($removed_wires wires removed)"

# Global route
# Every net is routed again from the start, clock first, with the adjustments of
# flow/global_route.tcl. An incremental route on the routed database changed the guides of
# nets it had not touched: E42's detailed route then started from 108,915 violations
# (36,332 Metal5 shorts) on 6.51 m of wire, where R36 started from 57,859 (4,565) on 5.71 m.
source flow/clock_route.tcl
set adjustments {Metal2 0.3 Metal3 0.25 Metal4 0.1 Metal5 0.05 TopMetal1 0.05}
set congestion $build/reports/eco_route
file delete -force $congestion
file mkdir $congestion
pin_access
global_route_clock_first $congestion/5_1_congestion $adjustments \
  -congestion_iterations 50 -allow_congestion -verbose

# The diodes need a route that the router has loaded itself and parasitics estimated
# from it (runs G26 and G35d), as in flow/global_route.tcl.
estimate_parasitics -global_routing
global_route -start_incremental
end_incremental_route $congestion/5_1_congestion_loaded.rpt
require_no_overflow $congestion

# Antennas
# Diodes go in on the global route, ahead of the detailed route, with the margin of
# flow/global_route.tcl. A repair after the detailed route would need a second detailed
# route that takes over the first one's wires, which the router cannot do (E37).
set start [clock seconds]
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 -diode_only -allow_congestion
puts "ECO antenna repair: [expr {[clock seconds] - $start}] s"

puts "ECO pad rows shrunk to the pads: [open_pad_row_margins [pad_row_margin]]"
set markers [route_counting_markers -output_drc $build/reports/5_3_eco_drc.rpt \
  -droute_end_iter 20 -drc_report_iter_step 5 -verbose 1]
puts "ECO detailed route: $markers markers"
check_antennas -report_file $build/reports/5_3_antennas.rpt

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supplies

extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build/5_3_eco.spef
read_corner_spefs $build/5_3_eco.spef
report_slack "after repair"
write_db $build/5_3_eco.odb
