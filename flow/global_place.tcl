# Global placement, then the chains restitched in placed order
source flow/load.tcl
source flow/scan_chains.tcl
source flow/anchors.tcl
read_db $build/3_1_scan.odb
read_constraints constraints/sws_flow.sdc
source $platform_dir/setRC.tcl

# Placement
# The routing-driven mode read the crossings of the upright banks as congestion and inflated
# the cells by 56%, which spread the units over the whole core. Timing-driven placement at
# a density of 0.6 packed the logic into the channels, whose upright tracks then overflowed,
# so the density is 0.45. With the anchors below, the timing-driven passes no longer pay:
# their two virtual repairs took 36 of the stage's 37 minutes, and without them setup after
# detailed placement was -0.002 ns against +0.005 ns (runs P13 and P10).
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Anchors
# The bank registers and tie cells take the first 40 um of rows beside their pins, and the
# reconstruction bus's first stage the rows by its west pins and its second stage those by
# its east pins, so that one full period of the bus crosses the block.
anchor_rows
puts "Anchored beside macro pins: [anchor_macro_cells 40000]"
puts "Anchored beside edge pins: [anchor_edge_cells 45000]"

global_placement -density 0.45

release_anchors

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
