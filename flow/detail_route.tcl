# Detailed route, antenna repair and fill
source flow/load.tcl
file mkdir $build/reports

# Bank rows
# Over an upright bank the router has Metal5 only, and the global route's incremental
# routes leave rows of cells there with more crossings than tracks (run G80: 66 rows, 162
# crossings in excess), which the track assignment overlaps and the router cannot undo
# (run R80: 5,105 Metal5 shorts over the banks after pass 5). flow/balance_bank_rows.py
# moves crossings out of those rows, into nearby rows with two tracks to spare.
puts [exec [info nameofexecutable] -python -no_init -exit flow/balance_bank_rows.py \
  $build/5_1_grt.odb $build/5_2_balanced.odb $build/reports/5_2_bank_rows.txt 2>@1]
read_db $build/5_2_balanced.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_constraints constraints/sws_flow.sdc
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# The stage starts only from a global route without overflow.
source flow/route_markers.tcl
require_no_overflow $build/reports

# Pad rows
# The global route saw each closed pad row over a bank as wide as the detailed router's
# keep-out (flow/global_route.tcl, pad_row_margin); the detailed router keeps its own
# spacing, so the rows shrink back to the pads.
puts "Pad rows shrunk to the pads: [open_pad_row_margins [pad_row_margin]]"

# Routing
# Twenty passes bound a run that does not converge, well inside the router's default of
# 64. FLOW_ROUTE_PASSES sets a lower bound for a run that must end within a set time: on
# the route of run G20 each of the first two passes took 25 to 30 minutes on 8 threads.
# A bound of N runs N + 1 passes.
set passes [expr {[info exists ::env(FLOW_ROUTE_PASSES)] ? $::env(FLOW_ROUTE_PASSES) : 20}]
set route_args [list -droute_end_iter $passes -drc_report_iter_step 5 -verbose 1]
# FLOW_ROUTE_SCHEDULE names a pass table of flow/route_schedule.tcl; without it the router
# runs its own.
source flow/route_schedule.tcl
set schedule [expr {[info exists ::env(FLOW_ROUTE_SCHEDULE)] ? $::env(FLOW_ROUTE_SCHEDULE) : ""}]
set start [clock seconds]
if {$schedule eq ""} {
  set markers [route_counting_markers -output_drc $build/reports/5_2_route_drc.rpt {*}$route_args]
} else {
  set markers [route_by_schedule $schedule $passes $build/reports/5_2_route_drc.rpt \
    -drc_report_iter_step 5 -verbose 1]
}
puts "Detailed route: [expr {[clock seconds] - $start}] s, $markers markers"

# Antennas
# Only counted here. The ECO stage routes the block again after its repair and puts its
# diodes in on that global route, and a second detailed route here would have to take
# over this one's wires, which the router cannot do (run E37: DRT-1010).
check_antennas -report_file $build/reports/5_2_antennas.rpt

# Fill
# Plain fill cells only, since the decap cells break M1.b beside some cells.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supplies

write_db $build/5_2_route.odb
