# Clock tree, early macro clocks and timing repair
source flow/load.tcl
source flow/clock_taps.tcl
read_db $build/3_5_place_dp.odb

# The tree is built and measured in functional mode, where each register has one clock.
read_constraints constraints/sws_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Macro clock gates off the tree
# Each bank's SRAM gate is taken off its group net so that the tree builder does not balance
# the macro clock pins with the bank registers. The gates go back on the tree below, higher up.
set sram_gates [get_cells -hierarchical *.u_sram_gate.u_cell]
foreach gate $sram_gates {
  [[sta::sta_to_db_inst $gate] findITerm CLK] disconnect
}

# Macro clock gates beside their macros
# A gate placed with its bank registers drove the macro clock pin over up to a few hundred um,
# with edges of up to 0.75 ns at the slow corner. Each gate moves into the channel in front of
# its macro's A_CLK pin, just outside the halo.
set halo 22.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach gate $sram_gates {
  set inst [sta::sta_to_db_inst $gate]
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] ne "A_CLK"} continue
    set macro [[$iterm getInst] getBBox]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set away [expr {int($halo * $dbu)}]
    set distances [dict create \
      west [expr {[$pin xMin] - [$macro xMin]}] east [expr {[$macro xMax] - [$pin xMax]}] \
      south [expr {[$pin yMin] - [$macro yMin]}] north [expr {[$macro yMax] - [$pin yMax]}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    switch $side {
      west { set x [expr {[$macro xMin] - $away - [[$inst getMaster] getWidth]}] }
      east { set x [expr {[$macro xMax] + $away}] }
      south { set y [expr {[$macro yMin] - $away - [[$inst getMaster] getHeight]}] }
      north { set y [expr {[$macro yMax] + $away}] }
    }
    $inst setLocation $x $y
  }
}
detailed_placement

# Tree
# The Liberty fanout limit of 8 holds on clock nets too, so leaf clusters take 8 sinks.
# The tree's nets route at normal width: with a wide rule, global routing dropped it net by
# net and repeated its passes for each, and timing repair stopped on ODB-0445.
clock_tree_synthesis \
  -apply_ndr none \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -repair_clock_nets
detailed_placement
estimate_parasitics -placement

# Clock repeaters
# The tree builder stops dividing a region at 8 sinks, wires a sink that found no cluster
# partner straight to the branch point, and clusters clock gates over up to 1.5 mm. Registers
# placed away from the rest of their subtree hung up to 1.1 mm from their buffer, with edges
# of up to 0.5 ns at the frame marker flop by the south pins. The full-resolution port gate
# hung at the end of 1.2 mm of group 1 wire, which is estimated slower than it routes, so
# after routing its 550 registers came out up to 0.52 ns ahead of the mean. Each group of
# register or gate clock pins with edges over 120 ps at the slow corner gets a buffer beside
# it and repeaters every 250 um back to its driver. The repeaters alone put the pins up to 0.5 ns late, so each chain's input then
# moves up its subtree to the buffer whose arrival keeps a register at its subtree's mean and
# a gate at its arrival before. A second pass takes any pin that the first one slowed.
for {set pass 1} {$pass <= 2} {incr pass} {
  set chains [clock_chains 0.12 80 250 sg13g2_buf_8]
  if {![llength $chains]} break
  estimate_parasitics -placement
  set added {}
  set moves {}
  foreach chain $chains {
    set move [choose_chain_tap $chain 250 added]
    if {[llength $move]} {
      lappend moves $move
    }
  }
  foreach move $moves {
    lassign $move input net
    $input disconnect
    $input connect $net
  }
  estimate_parasitics -placement
  foreach move $moves {
    extend_chain [lindex $move 0] 250 sg13g2_buf_8
  }
  estimate_parasitics -placement
  puts "Clock repeaters, pass $pass: [llength $chains] groups of slow clock pins, [llength $moves] moved up their subtree"
}
detailed_placement
estimate_parasitics -placement

# Group balance
# The tree builder balances each group's own tree but not the four group gates against each
# other: their registers' means came out 0.6 ns apart. Buffers ahead of the earlier groups'
# gates bring each mean within 0.1 ns of the latest group's.
set group_gates [get_cells u_clocking.u_core_group_gate_*.u_cell]
foreach gate $group_gates {
  dict set group_pins [get_full_name $gate] [group_registers $gate]
}
for {set step 1} {$step <= 12} {incr step} {
  set means {}
  dict for {gate pins} $group_pins {
    dict set means $gate [mean_arrival $pins max]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  puts "Group means: [dict map {gate mean} $means {format %.3f $mean}]"
  set inserted 0
  dict for {gate mean} $means {
    if {$latest - $mean > 0.1} {
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $gate/CLK] \
        -buffer_name [string map {u_clocking. {} .u_cell {}} $gate]_delay_$step
      incr inserted
    }
  }
  if {!$inserted} break
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

# Early macro clocks
# Every SRAM gate joins the tree net on its bank register gate's path from the group gate
# whose arrival puts the macro clock closest to 0.8 ns ahead of the bank registers. The
# macro inputs need 0.85 to 1.4 ns of hold at the slow corner, and their setup is negative.
# A second pass corrects each bank by the lead that the first one measured.
set macro_lead 0.8
foreach pass {1 2} {
  foreach gate $sram_gates {
    set name [get_full_name $gate]
    set bank [string range $name 0 [string first .u_sram_gate $name]-1]
    set register_gate [get_cells $bank.u_register_gate.u_cell]
    set clock_pin [[sta::sta_to_db_inst $gate] findITerm CLK]
    set target $macro_lead
    if {$pass == 2} {
      set measured [macro_lead $bank max]
      if {abs($measured - $macro_lead) < 0.1} continue
      set target [expr {$macro_lead + [dict get $expected_lead $bank] - $measured}]
      $clock_pin disconnect
    }
    set tap [choose_macro_tap $register_gate $target]
    dict set expected_lead $bank [lindex $tap 2]
    $clock_pin connect [[ord::get_db_block] findNet [lindex $tap 0]]
    puts [format "Macro clock %s, pass %d: %s, %d levels above the bank register gate, %.3f ns expected lead" \
      $bank $pass [lindex $tap 0] [lindex $tap 1] [lindex $tap 2]]
  }
  estimate_parasitics -placement
}
report_macro_leads

# Ring and sequencer delay
# Scan chains link ring and core registers, and functional mode times those links over the
# 2.5 ns between the nearest ring and core edges, so the ring tree is delayed to the core
# tree's mean insertion. The delay goes in at the ring root, ahead of both the ring gate and
# the ring reset synchronizer. Below the gate it left the synchronizer 2.3 ns ahead of every
# other ring register. In shift mode the ring registers then also match group 3.
# In the scan modes test_clk clocks the frame sequencer straight from its pin and both reset
# synchronizers through the roots, at the core insertion. The sequencer's branch is delayed
# to the core mean too, or its scan enable registers, the only test_clk registers on a port,
# sit 1.1 ns ahead of the test_clk mean.
set core_mean [mean_arrival [tree_registers core_clk] max]
set ring_root [[[sta::sta_to_db_inst [get_cells u_clocking.u_ring_root_mux.u_cell]] findITerm X] getNet]
set sequencer [tree_registers test_clk]
set delayed [dict create \
  ring [list [tree_registers ring_clk] [net_loads $ring_root]] \
  sequencer [list $sequencer [lsort -unique [lmap pin $sequencer {branch_input $pin}]]]]
dict for {branch items} $delayed {
  lassign $items registers pins
  for {set count 1} {$count <= 8} {incr count} {
    set mean [mean_arrival $registers max]
    puts [format "Delay of the %s branch: core mean %.3f ns, branch mean %.3f ns" $branch $core_mean $mean]
    set step [expr {$core_mean - $mean}]
    if {$step > 0.45} {
      set cell sg13g2_dlygate4sd3_1
    } elseif {$step > 0.2} {
      set cell sg13g2_dlygate4sd1_1
    } else {
      break
    }
    insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name ${branch}_clock_delay
    estimate_parasitics -placement
  }
}
detailed_placement
estimate_parasitics -placement

# Constraints on the built tree
# Port budgets follow the mean clock arrival, so the SDC is read again now.
set ::clock_tree_built 1
read_constraints constraints/sws_flow.sdc
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair
# Setup first, then hold with a margin at both corners, since the fast corner's hold
# misses are not seen at the slow corner. Hold repair takes the shortest delay cell only.
# The longer ones put up to 0.95 ns on an input that also starts setup-critical paths,
# where most inputs need under 0.3 ns of hold.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_last_gasp
set_dont_use {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Legality and supplies
global_connect
check_supplies

write_db $build/4_1_cts.odb
