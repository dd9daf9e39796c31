# Antenna repair and fill after the ECO's detailed route
source flow/load.tcl
source flow/corner_spef.tcl
source flow/route_markers.tcl
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "5_3_eco"}]
read_db $build/${eco_out}_routed.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set block [ord::get_db_block]

# Diodes need free sites, and a routed database from the flow's own route holds fill.
remove_fillers

# Diodes
# This runs in a session of its own. In the ECO's session the global router holds only the
# touched nets, and repair_antennas crashed there (signal 11 in addDirtyNet, run E47b).
# No parasitics are extracted ahead of the route, since extraction reorders the wires
# into a form the detailed router misreads (flow/router_wires.tcl).
set antennas [check_antennas -report_file $build/reports/${eco_out}_antennas_first.rpt]
puts "ECO antenna nets after the detailed route: $antennas"
if {$antennas > 0} {
  set start [clock seconds]
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -diode_only
  puts "ECO antenna repair: [expr {[clock seconds] - $start}] s"
  set markers [route_counting_markers -output_drc $build/reports/${eco_out}_drc_antennas.rpt \
    -droute_end_iter 20 -drc_report_iter_step 5 -verbose 1]
  puts "ECO detailed route after the diodes: $markers markers"
}
check_antennas -report_file $build/reports/${eco_out}_antennas.rpt

# Fill
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supplies

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "ECO %s, %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}
# The database is written ahead of the extraction, which drops every patch of the wires
# (run E48's sign-off: 14,068 Metal2 minimum-area faults).
write_db $build/$eco_out.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build/$eco_out.spef
read_corner_spefs $build/$eco_out.spef
set ::clock_tree_built 1
read_constraints constraints/sws_flow.sdc
report_slack "after repair"
