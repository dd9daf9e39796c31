# Global placement, then the chains restitched in placed order
source flow/load.tcl
source flow/scan_chains.tcl
read_db $build/3_1_scan.odb
read_constraints constraints/sws_flow.sdc
source $platform_dir/setRC.tcl

# Congestion model
# Metal2 carries the cells' own pins and Metal3 most short nets, so global routing
# keeps more of their tracks in reserve than of the upper layers.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

global_placement -timing_driven -routability_driven -density 0.60

# Chains in placed order
# Each chain keeps its flops and is walked again from its scan input over the final
# locations.
set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  set flops [chain_members $chain]
  set ring_flops {}
  foreach inst $flops {
    if {[lindex [clock_group [[$inst findITerm CLK] getNet]] 1]} {
      dict set ring_flops $inst 1
    }
  }
  set order [order_chain $flops [pin_location "scan_in\[$chain\]"] $ring_flops]
  connect_chain $chain $order
  lappend chains $order
}
write_chains $build/scan_chains.txt $chains

write_db $build/3_3_place_gp.odb
