# Global route and antenna repair
source flow/load.tcl
read_db $build/4_1_cts.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_constraints constraints/sws_flow.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Layers
# Only Metal5 crosses the upright banks, so it keeps a small reserve. Metal2 and Metal3 carry
# the cells' pins and short nets and keep more, which shortens detailed routing.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05
set_global_routing_layer_adjustment TopMetal1 0.05

# Routing
# The clock network is routed first and kept (flow/clock_route.tcl). Overflow is reported
# and judged after the stage rather than stopping it, so that the congestion map and the
# database of a run that misses remain for diagnosis.
source flow/clock_route.tcl
file mkdir $build/reports
pin_access
global_route_clock_first $build/reports/5_1_congestion \
  -congestion_iterations 25 -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 -format full_clock_expanded > $build/reports/5_1_hold.txt

# Timing is not repaired here. Repair reroutes every net it touches, and the routed
# database gets one scripted repair instead, on extracted parasitics.

# Antennas
# Repair here reran the incremental route of about 13,000 nets per pass and had not ended
# its first pass after an hour (run G10), so antennas are repaired once after detailed
# routing instead. This check gives the count on the global routes.
check_antennas -report_file $build/reports/5_1_antennas.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $build/reports/5_1_timing.txt

global_connect
check_supplies
write_db $build/5_1_grt.odb
