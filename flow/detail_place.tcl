# Port buffers, electrical repair and legal placement
source flow/load.tcl
read_db $build/3_3_place_gp.odb
read_constraints constraints/sws_flow.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
estimate_parasitics -placement

# Repair
# Ports get buffers, then slew, load and fanout are repaired before setup. The mapping
# leaves many gates too weak for the wires that placement gives them.
buffer_ports
repair_design
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose

# Legality and supplies
# Both nets must reach every cell's rails from the supply pins.
check_macros
global_connect
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_5_place_dp.odb
write_def $build/3_5_place_dp.def
