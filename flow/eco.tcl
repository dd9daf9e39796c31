# Timing repair on the routed database
#
# Setup and hold are repaired on parasitics extracted from the detailed routes. The nets of
# new, resized, moved and reconnected cells are then routed again, globally and in detail,
# while every other net keeps its wires.
#
# The stage runs in rounds (flow/flow.mk), each on the database of the one before: ECO_IN
# names the database it reads (5_2_route_cont in the first round) and ECO_OUT the one it
# writes (ECO_OUT_routed.odb, then flow/eco_antennas.tcl writes ECO_OUT.odb). A round's
# repair estimates the nets that it changes from placement, and their routes then come out
# longer: E50's repair read -0.126 ns and its routes -1.033 ns at sign-off; the next round
# repairs on those routes.
source flow/load.tcl
source flow/loadless.tcl
source flow/clock_taps.tcl
source flow/clock_fanout.tcl
source flow/corner_spef.tcl
source flow/router_wires.tcl
source flow/route_markers.tcl
source flow/macro_pins.tcl
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "5_2_route_cont"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "5_3_eco"}]
puts "ECO round: $eco_in to $eco_out"
read_db $build/$eco_in.odb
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
write_spef $build/${eco_out}_routed.spef
# The nets that the repair changes are estimated with the wire RC scaled to the extraction
# (flow/corner_spef.tcl, probe P60). With the platform's values, E57's repair read
# +0.052 ns and its routes -0.565 ns; with the scaled ones, E60's read +0.015 ns, its
# touched nets' global routes +0.054 ns and its routes -0.581 ns, the loss then being in
# the kept wires that the detailed router moves (below).
remove_fillers
set_corner_wire_rc
estimate_parasitics -placement
read_corner_spefs $build/${eco_out}_routed.spef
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

# Where each cell stood, what it was and what it connected, to find the nets that the
# repair touches. Pin swaps and removed buffers change a cell's nets without moving it.
proc instance_state {inst} {
  set nets [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
  }]
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [instance_state $inst]
}

# Pad rows
# The global route must see the supply pad rows over the banks as the detailed router
# will, as in flow/global_route.tcl. The routed database holds them at the pads, and
# without the router's keep-out the first pass of E41's detailed route counted 35,736 Metal5
# shorts (R36: 4,565).
puts "ECO pad rows widened by the keep-out: [open_pad_row_margins [expr {-[pad_row_margin]}]]"

# Slew, load and fanout first: global routing lengthened some nets beyond their drivers
# (run G11: an inv_1 on 0.59 pF with a 3.6 ns edge).
repair_design
# Bank pins (flow/macro_pins.tcl), ahead of setup repair, which then sees their buffers'
# delay. E53a put them in after it: its repair read -0.196 ns and its routes -1.127 ns,
# against E52's -0.646 ns on the same repair without them.
puts "ECO buffers at bank pins: [buffer_macro_pins [macro_pin_violators] sg13g2_buf_4]"
puts "ECO bank pins over a limit after their buffers: [llength [macro_pin_violators]]"
# Drivers that design repair left over the slew limit on long routes (flow/macro_pins.tcl)
puts "ECO buffers beside slow drivers: [buffer_slow_nets [slow_nets] sg13g2_buf_4]"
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

# Touched nets: every net of a cell that is new, resized or moved, both nets of each pin of
# a cell that stayed but was reconnected (pin swaps, buffers put in or taken out; a bank
# with one pin buffered keeps its other nets' wires), and every net without wires
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [instance_state $inst]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [lrange $now 0 2]} {
    foreach old [lindex [dict get $before $name] 3] new [lindex $now 3] {
      if {$old eq $new} continue
      foreach net_name [list $old $new] {
        set net [expr {$net_name eq "" ? "NULL" : [$block findNet $net_name]}]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched $net_name $net
        }
      }
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
  if {[dict exists $before $name]} {
    foreach net_name [lindex [dict get $before $name] 3] {
      set net [expr {$net_name eq "" ? "NULL" : [$block findNet $net_name]}]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched $net_name $net
      }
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

# Global route of the touched nets
# Only the touched nets are routed. Every other net keeps its wires, which the global router
# counts as blockages, and the guides that the routed database holds. The global-route
# stage's adjustments stand for track use that guides don't show (pin access, the detailed
# router's jogs); here the kept wires show it, and with the adjustments on top of them the
# touched nets took long detours (E48: 1.23 m of guides for 3,201 nets whose pins span
# 0.64 m, 116 of them over 300 um longer than their pins' box, setup -8.430 ns at
# sign-off). Routed from a full route of every net instead (E49), their guides crossed
# full kept wires and the detailed route did not converge. Probe P50 on E48's nets: with
# no adjustment and 5 congestion passes the guides come to 0.85 m with 1 net over 300 um
# and 151 overflowing gcell edges against the kept wires (E48's route ended with 169 and
# its detailed route with 4 markers); 50 passes detour again (1.00 m, 43 nets), none
# leaves 2,438 overflows. See runs/closure.rst, P50.
set adjustments {Metal2 0 Metal3 0 Metal4 0 Metal5 0 TopMetal1 0}
foreach {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set kept {}
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[dict exists $touched [$net getName]]} {
    if {[$net getITermCount] + [$net getBTermCount] >= 2} {
      grt::add_net_to_route $net
      incr routed
    }
  } elseif {[$net getWire] ne "NULL"} {
    lappend kept [$net getName]
  }
}
set congestion $build/reports/eco_route
file delete -force $congestion
file mkdir $congestion
# No pin_access here: run on the kept wires, it left the detailed route reading 52 of them
# as diagonal runs at off-track pins (DRT-1010, run E50a), as extraction's ordering did.
set start [clock seconds]
global_route -allow_congestion -verbose -congestion_iterations 5 \
  -congestion_report_file $congestion/${eco_out}_congestion.rpt
puts "ECO global route of $routed touched nets: [expr {[clock seconds] - $start}] s"

# Timing on the touched nets' global routes
# Every touched net is estimated from its global route and every other net keeps its
# extracted parasitics (the input's SPEF without the touched nets' sections), which shows
# how far the routes of the changed nets fall from the repair's estimate of them.
set listing $build/reports/${eco_out}_touched_nets.txt
set out [open $listing w]
puts $out [join [dict keys $touched] "\n"]
close $out
puts [exec python3 flow/spef_without.py $build/${eco_out}_routed.spef $listing $build/${eco_out}_kept.spef]
estimate_parasitics -global_routing
read_corner_spefs $build/${eco_out}_kept.spef
report_slack "touched nets on their global routes"
puts "ECO guides of untouched nets restored: [restore_router_guides $build/$eco_in.odb $kept]"
puts "ECO pad rows shrunk to the pads: [open_pad_row_margins [pad_row_margin]]"

# Kept wires
# extract_parasitics orders every wire (odb::orderWires), and the detailed router misreads
# ordered wires: a turn onto an off-track pin's extended point reads as one diagonal run
# (DRT-1010, run E37), vias after the first in a path take the wrong layer, and the patches
# are dropped. The kept wires are copied back from the routed database as the router wrote
# them, so the detailed route starts from R36's routes and only routes the touched nets.
puts "ECO wires restored from the routed database: [restore_router_wires $build/$eco_in.odb $kept]"

# Kept wires that the router moves
# The detailed router rips up kept wires where the touched nets' routes meet them and
# reroutes them longer: in E60 the 295 touched nets read +0.054 ns on their global routes
# with every other net at its extraction, and -0.581 ns once routed; with the kept nets put
# back at their input parasitics the routed block read +0.054 ns again (probe P61: 1,809
# kept nets changed by more than 0.5 fF, 50 by more than 10 fF). Written as fixed wiring,
# the kept wires could not be moved, but the router then left markers (E61 to E66) or
# sent touched nets on detours (E70: a nand3_1 on 157 fF where E56 had 38, -2.135 ns),
# so the kept wires stay movable. See runs/closure.rst.
set markers [route_counting_markers -output_drc $build/reports/${eco_out}_drc.rpt \
  -droute_end_iter 20 -drc_report_iter_step 5 -verbose 1]
puts "ECO detailed route: $markers markers"

check_antennas -report_file $build/reports/${eco_out}_antennas_routed.rpt
write_db $build/${eco_out}_routed.odb
