# Slack of the reconstruction bus's one full-period hop, from the first stage at the west
# pins to the second at the east pins, in functional mode at the slow corner
source flow/load.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
read_db $build/$stage.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
if {$stage eq "final"} {
  read_spef $build/final.spef
}
read_constraints constraints/sws_func.sdc
if {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} elseif {$stage ne "final"} {
  estimate_parasitics -placement
}

set from [get_cells -hierarchical {u_recon_pipe.g_lane*stage1_q*}]
set to [get_cells -hierarchical {u_recon_pipe.g_lane*stage2_q*}]
if {[llength $from] == 0 || [llength $to] == 0} {
  error "no reconstruction stage registers found"
}
set paths [find_timing_paths -from $from -to $to -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1]
if {[llength $paths] == 0} {
  error "no path from the first reconstruction stage to the second"
}
set worst [get_property [lindex $paths 0] slack]
set sum 0.0
foreach path $paths {
  set sum [expr {$sum + [get_property $path slack]}]
}
puts [format "Reconstruction hop (%s, func, slow): %d endpoints, worst setup slack %.3f ns, mean %.3f ns" \
  $stage [llength $paths] $worst [expr {$sum / [llength $paths]}]]
report_checks -from $from -to $to -path_delay max -corner slow -fields {slew cap fanout} -digits 3
