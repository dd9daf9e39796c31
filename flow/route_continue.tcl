# Detailed route, continued from the first passes
#
# The router runs its passes in one session and writes its database only at the end, and
# on this block its late passes take 35 to 50 minutes each (run R85), so a route of every
# pass does not fit a working session. This stage reads the database of the first passes
# (flow/detail_route.tcl, bound by flow/flow.mk), and routes on from it. A database that
# holds wires puts the router in its incremental mode: its first three passes, which
# otherwise rip up and route every net, route only the nets without wires and count the
# markers, and its repair passes then start on the markers that the first passes left. A
# database is written after every pass (the router's snapshot), and FLOW_ROUTE_FROM names
# one of them, or any routed database, to go on from there.
source flow/load.tcl
set from $build/5_2_route.odb
if {[info exists ::env(FLOW_ROUTE_FROM)] && $::env(FLOW_ROUTE_FROM) ne ""} {
  set from $::env(FLOW_ROUTE_FROM)
}
puts "Detailed route continued from $from"
read_db $from
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_constraints constraints/sws_flow.sdc
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
source flow/route_markers.tcl

# Fill cells
# The first passes' database carries plain fill; it is taken out for the route and put
# back after it.
set block [ord::get_db_block]
set fills 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fills
  }
}
set routed 0
set open 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] ne "NULL"} {
    incr routed
  } else {
    incr open
  }
}
puts "Fill cells taken out: $fills; nets with wires: $routed, without: $open"
if {$routed == 0} {
  error "detailed route continued: $from holds no routed net"
}

# Routing
# FLOW_ROUTE_MORE_PASSES bounds the passes (20 by default, the three counting passes
# included). The snapshots go to a folder named after the database read, so that a run
# resumed from a snapshot keeps the snapshots it started from.
set passes [expr {[info exists ::env(FLOW_ROUTE_MORE_PASSES)] ? $::env(FLOW_ROUTE_MORE_PASSES) : 20}]
set snapshots $build/5_2_route_passes/[file rootname [file tail $from]]
file delete -force $snapshots
file mkdir $snapshots
detailed_route_debug -snapshot_dir $snapshots
set_debug_level DRT snapshot 1
set start [clock seconds]
set markers [route_counting_markers -output_drc $build/reports/5_2_route_cont_drc.rpt \
  -droute_end_iter $passes -drc_report_iter_step 5 -verbose 1]
set_debug_level DRT snapshot 0
puts "Detailed route continued: [expr {[clock seconds] - $start}] s, $markers markers"

# Antennas and fill, as flow/detail_route.tcl
check_antennas -report_file $build/reports/5_2_route_cont_antennas.rpt
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supplies

write_db $build/5_2_route_cont.odb
