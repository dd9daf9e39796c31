# Detailed route, antenna check and fill
source flow/load.tcl
read_db $build/5_1_grt.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_constraints constraints/sws_flow.sdc
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Routing
# Search and repair ends with pass 5 (-droute_end_iter 5 runs passes 0 to 5). On run G11's
# guides the first passes took 12 to 17 minutes each and left 65,267, 33,488 and 31,413
# markers, so twenty would not end in a working session. Run R12's six passes left 7,920,
# nearly all Metal5 shorts over the middle pairs of banks: those are the global route's and
# the floorplan's to remove, and are listed as misses.
file mkdir $build/reports
set route_args [list -output_drc $build/reports/5_2_route_drc.rpt \
  -droute_end_iter 5 -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# Antennas
# A repair here reroutes the touched nets in another five passes over the whole block, so
# with markers still open it is left for the clean route; the violations are reported.
check_antennas -report_file $build/reports/5_2_antennas.rpt

# Fill
# Plain fill cells only, since the decap cells break M1.b beside some cells.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supplies

write_db $build/5_2_route.odb
