# Setup at placement, one mode a session, at the slow corner
source flow/load.tcl
read_db $build/3_5_place_dp.odb
source $platform_dir/setRC.tcl
set mode $::env(MODE)
read_constraints constraints/sws_$mode.sdc
estimate_parasitics -placement

check_constrained $mode

set report $build/reports/timing_$mode.txt
file mkdir [file dirname $report]
set worst [sta::worst_slack -max -corner slow]
set total [sta::total_negative_slack -max -corner slow]
puts [format "Timing %s: WNS %.3f ns, TNS %.3f ns" $mode $worst $total]
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $report
report_tns >> $report
report_wns >> $report
