# Global route, repair on its parasitics, and antenna repair
source flow/load.tcl
source flow/loadless.tcl
source flow/route_markers.tcl
read_db $build/4_1_cts.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_constraints constraints/sws_flow.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
file mkdir $build/reports

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "Global route %s, %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}

# Layers
# Metal2 and Metal3 carry the cells' pins and keep the largest reserves.
#
# Metal5 over the upright banks gets no reserve of its own: the router counts the supply
# stacks' Metal5 pads there itself, gcell by gcell. On the anchored placement of run P16, a
# reserve there sent the crossing nets round through the channels, whose upright layers
# then overflowed: 3,883 overflows with 0.3 over each pair of banks, 2,802 with 0.2, and 479
# with none (runs G16c, G16e, G16d). Reserves of 0.45, 0.35 and 0.15 on Metal2 to Metal4,
# with 0.25 over each bank, gave 7,964 (run G16). With half as many stacks over the banks
# (flow/pdn.tcl) the overflows fell to 128 on the same clock tree (run G18b) and to 8 on a
# new placement (run G19), all of one track over a bank under a TopMetal1 strap.
# The congestion passes run up to 50 times (25 in run G19, whose last eight overflows
# remained after the 25th).
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
# With the pad rows closed (below), the obstructions already take the Metal5 tracks that the
# stacks block, and a reserve of 0.1 on top of them left 80 overflows (runs G22, G23); 0.05
# left none (run G24, on the same clock tree).
set adjustments {Metal2 0.3 Metal3 0.25 Metal4 0.1 Metal5 0.05 TopMetal1 0.05}

# Pad rows over the upright banks
# Over a turned bank no layer lets a wire change tracks (Metal4 is the SRAM's own, TopMetal1
# is wide and sparse), so a Metal5 track that meets a supply stack's pad anywhere across
# the bank is lost for the whole crossing. The router counts a pad only in the gcells under
# its strap: run R20 ended with 7,213 Metal5 markers in rows at the pads after a global route
# without overflow (G20). Each pad row is therefore closed across its whole bank by a Metal5
# obstruction; on G20's input the global route then ends with 80 overflows (run G22).
# flow/final.tcl removes the obstructions again.
#
# The two routers count an obstruction differently. The global router takes the tracks
# that its height holds (height / pitch); the detailed router keeps every wire its spacing
# away from it, so it also loses each track whose centre lies within spacing plus half a
# wire width (0.31 um) of either edge. With the rows drawn at the pads plus the spacing,
# as up to commit 931adef, the detailed router lost about 1.5 tracks a row more than the
# global router counted: on G33, in 71 rows of global-route cells over the banks more
# nets cross than the detailed router has tracks (158 nets in excess, all over the middle
# three pairs, where R31's Metal5 markers lie). So the global route sees each row as the
# detailed router will (pads plus 0.31 um on either side), and flow/detail_route.tcl
# shrinks the rows back to the pads themselves (pad_row_margin) before it routes.
proc close_pad_rows {} {
  set block [ord::get_db_block]
  set metal5 [[[ord::get_db] getTech] findLayer Metal5]
  set space [pad_row_margin]
  set made 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 R270}} continue
    set bank [$inst getBBox]
    set rows {}
    foreach net_name {VDD VSS} {
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          if {$x <= [$bank xMin] || $x >= [$bank xMax] || $y <= [$bank yMin] || $y >= [$bank yMax]} continue
          if {[$box isVia]} {
            set via [$box getBlockVia]
            set shapes [expr {$via eq "NULL" ? [[$box getTechVia] getBoxes] : [$via getBoxes]}]
            lassign [$box getViaXY] via_x via_y
            foreach shape $shapes {
              if {[$shape getTechLayer] eq $metal5} {
                lappend rows [list [expr {$via_y + [$shape yMin]}] [expr {$via_y + [$shape yMax]}]]
              }
            }
          } elseif {[$box getTechLayer] eq $metal5} {
            lappend rows [list [$box yMin] [$box yMax]]
          }
        }
      }
    }
    set merged {}
    foreach row [lsort -integer -index 0 $rows] {
      lassign $row low high
      if {[llength $merged] && $low <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
      } else {
        lappend merged [list $low $high]
      }
    }
    foreach row $merged {
      lassign $row low high
      odb::dbObstruction_create $block $metal5 [$bank xMin] [expr {$low - $space}] [$bank xMax] [expr {$high + $space}]
      incr made
    }
  }
  if {$made == 0} {
    error "no supply pad row found over the upright banks"
  }
  return $made
}
puts "Metal5 pad rows closed across the banks: [close_pad_rows]"

# TopMetal1 over the upright banks
# In run G28's global route, 56 nets left Metal5 over a bank for TopMetal1 and came down
# again inside the same bank, at 40 to 70 um from its edge. A TopVia1 landing there takes
# several Metal5 tracks, which the crossing nets can only leave by wrong-way jogs on
# Metal5, and the detailed route of G28 (R28) kept about 5,000 Metal5 shorts over the
# banks, most of them in those columns and at the banks' edges, while its crossings used
# only about half of the free Metal5 tracks (tools/route_crossings.py). TopMetal1 is
# therefore closed to signals over each upright bank; the supply straps stay. On C19 the
# global route then ends without overflow, with no net turning inside a bank (run G29).
# flow/final.tcl removes these obstructions too.
proc close_top_metal_over_banks {} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer TopMetal1]
  set made 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 R270}} continue
    set bank [$inst getBBox]
    odb::dbObstruction_create $block $layer [$bank xMin] [$bank yMin] [$bank xMax] [$bank yMax]
    incr made
  }
  if {$made == 0} {
    error "no upright bank found for the TopMetal1 obstructions"
  }
  return $made
}
puts "TopMetal1 closed over the banks: [close_top_metal_over_banks]"

# Routing
# The clock network is routed first and kept (flow/clock_route.tcl). Overflow is reported
# and judged after the stage rather than stopping it, so that the congestion map and the
# database of a run that misses remain for diagnosis.
source flow/clock_route.tcl
# The router writes a congestion report only where a route overflows, and flow/detail_route.tcl
# starts only when none is left, so reports of an earlier run go first.
foreach report [glob -nocomplain $build/reports/5_1_congestion*.rpt] {
  file delete $report
}
pin_access
global_route_clock_first $build/reports/5_1_congestion $adjustments \
  -congestion_iterations 50 -allow_congestion -verbose
estimate_parasitics -global_routing
report_slack "before repair"

# Repair
# Slew, load and fanout first, then setup, then hold at both corners. The flow's SDC holds
# the test-mode ports to their shift and capture minimum delays, so hold repair covers
# those modes' port paths too. The margin of 0.1 ns covers the tree's spread between the
# flow's combined view and each mode's own.
global_route -start_incremental
repair_design
report_slack "after repair_design"
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp
report_slack "after setup repair"
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 5
report_slack "after hold repair"
remove_loadless_buffers
detailed_placement
check_placement -verbose
end_incremental_route $build/reports/5_1_congestion_repaired.rpt

# Antennas
# A margin of 30% on the ratio leaves fewer nets for the repair after detailed routing
# (run R20: 125 nets after a margin of 10%). Repair with diodes needs a route that the
# router has loaded itself: right after the clock-first route it stopped the stage
# (EST-0005, run G26).
#
# Diodes only: after the router's jumpers (270 on 229 nets in run G31) the next
# incremental route read negative usage on Metal2 to Metal4 (689% on Metal4, maximum
# overflow 65,529 in a gcell) and stopped, so the GRT-0115 warnings of runs G28 and G30
# may have been the same fault. Congestion is allowed inside the repair, whose own
# incremental routes otherwise stop the stage on the first overflow (GRT-0232, run G18);
# the second repair's incremental route below then meets any overflow that it left.
set start [clock seconds]
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 -diode_only -allow_congestion
puts "Antenna repair: [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
report_slack "after antenna repair"

# Repair once more: the diodes left edges of up to 2.0 ns on SRAM read-data gates (run
# G23) and took setup from +0.016 to -0.711 ns (run G25), and setup repair removes buffers,
# which left SRAM read-data registers driving up to 13 loads against the limit of 8 (run
# R20's sign-off).
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 5
remove_loadless_buffers
detailed_placement
check_placement -verbose
# When this last incremental route stops on overflow, its routes are lost (run G35: 4
# overflows on Metal2 and Metal3 after 43 repair buffers, where the route before the diodes
# had none). Every net is then routed again as at the start, and that route's own
# congestion report decides whether the detailed route may start.
if {[catch {end_incremental_route $build/reports/5_1_congestion_antennas.rpt} message]} {
  puts "Second repair: $message"
  file rename -force $build/reports/5_1_congestion_antennas.rpt $build/reports/5_1_incremental_stopped.txt
  global_route_clock_first $build/reports/5_1_congestion_reroute $adjustments \
    -congestion_iterations 50 -allow_congestion -verbose
  estimate_parasitics -global_routing
  report_slack "after routing every net again"
  # The new routes undo part of the repair (run G35b: setup -1.486 ns and 200 antenna nets
  # after them), so the repair runs once more on them, and its incremental route must end
  # without overflow.
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp
  repair_timing -hold -hold_margin 0.1 -max_buffer_percent 5
  remove_loadless_buffers
  detailed_placement
  check_placement -verbose
  end_incremental_route $build/reports/5_1_congestion_rerouted.rpt
}
check_antennas -report_file $build/reports/5_1_antennas.rpt

estimate_parasitics -global_routing
report_slack "final"
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $build/reports/5_1_timing.txt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 -format full_clock_expanded > $build/reports/5_1_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/5_1_electrical.txt

global_connect
check_supplies
write_db $build/5_1_grt.odb
