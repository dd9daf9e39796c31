# Faults that the placement flow must stop on, each made on the placed database
source flow/load.tcl
read_db $build/3_5_place_dp.odb
set block [ord::get_db_block]
set passed 0
set failed 0

proc expect_stop {name script} {
  global passed failed
  if {[catch {uplevel #0 $script} message]} {
    puts "PASS  $name: $message"
    incr passed
  } else {
    puts "FAIL  $name: the flow went on"
    incr failed
  }
}

# Unconnected supply pin
set cell [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [continue] : $inst}}] 0]
[$cell findITerm VDD] disconnect
expect_stop "unconnected supply pin" check_supplies
global_connect

# Illegal macro placement
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set first [lindex $macros 0]
set second [lindex $macros 1]
set location [$first getLocation]
$first setPlacementStatus PLACED
$first setLocation {*}[$second getLocation]
expect_stop "overlapping macros" check_macros
$first setLocation {*}$location
$first setPlacementStatus FIRM

# Upright bank off its VDD strap
set upright [lindex [lmap inst $macros {expr {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R90" ? $inst : [continue]}}] 0]
set location [$upright getLocation]
$upright setPlacementStatus PLACED
$upright setLocation [expr {[lindex $location 0] + [[$block getDieArea] dx]}] [lindex $location 1]
expect_stop "bank VDD! pins off the straps" check_bank_supplies
$upright setLocation {*}$location
$upright setPlacementStatus FIRM

set sdc [file join $build flow_faults.sdc]

# Unconstrained endpoint
# The functional constraints with the ring outputs' delays left out.
set in [open constraints/sws_func.sdc]
set text [read $in]
close $in
set out [open $sdc w]
foreach line [split $text "\n"] {
  if {![string match {set_output_delay*ring_outputs*} $line]} {
    puts $out $line
  }
}
close $out
read_constraints $sdc
expect_stop "unconstrained endpoint" {check_constrained func}
file delete $sdc

# Constraint that matches nothing
set out [open $sdc w]
puts $out "create_clock -name core_clk -period 7.5 \[get_ports core_clk\]"
puts $out "set_false_path -to \[get_pins u_no_such_unit.state_q*/D\]"
close $out
expect_stop "constraint that matches nothing" [list read_constraints $sdc]

file delete $sdc

# Detailed routing after a global route with overflow
source flow/route_markers.tcl
set reports [file join $build flow_faults_reports]
file mkdir $reports
require_no_overflow $reports
set out [open [file join $reports 5_1_congestion.rpt] w]
puts $out "violation type: Horizontal congestion"
close $out
expect_stop "global route with overflow" [list require_no_overflow $reports]
file delete -force $reports

# Incremental global route that ends with overflow
file mkdir $reports
rename global_route global_route_kept
proc global_route {args} {
  utl::warn GRT 115 "Global routing finished with congestion."
}
end_incremental_route [file join $reports 5_1_congestion_repaired.rpt]
rename global_route {}
rename global_route_kept global_route
expect_stop "incremental global route with overflow" [list require_no_overflow $reports]
file delete -force $reports

# Incremental global route whose congestion table counts overflow, without a warning
file mkdir $reports
rename global_route global_route_kept
proc global_route {args} {
  puts "Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow"
  puts "Metal5          100000         30000           30.00%             0 /  3 /  3"
  puts "Total           500000        150000           30.00%             0 /  3 /  3"
}
end_incremental_route [file join $reports 5_1_congestion_repaired.rpt]
rename global_route {}
rename global_route_kept global_route
expect_stop "incremental global route with overflow in its table" [list require_no_overflow $reports]
file delete -force $reports

# Incremental global route that stops on congestion
file mkdir $reports
rename global_route global_route_kept
proc global_route {args} {
  utl::error GRT 232 "Routing congestion too high."
}
expect_stop "incremental global route stopped by congestion" \
  [list end_incremental_route [file join $reports 5_1_congestion_repaired.rpt]]
rename global_route {}
rename global_route_kept global_route
expect_stop "report of the stopped incremental global route" [list require_no_overflow $reports]
file delete -force $reports

# Incremental global route without overflow: no report, so the detailed route may start
file mkdir $reports
rename global_route global_route_kept
proc global_route {args} {
  puts "Total           500000        150000           30.00%             0 /  0 /  0"
  puts "Total cells:                   46353"
}
end_incremental_route [file join $reports 5_1_congestion_repaired.rpt]
rename global_route {}
rename global_route_kept global_route
require_no_overflow $reports
file delete -force $reports

# Detailed route that prints no count of its markers
rename detailed_route detailed_route_kept
proc detailed_route {args} {
  puts "a router that reports nothing"
}
expect_stop "detailed route without a marker count" \
  [list route_counting_markers -output_drc [file join $build flow_faults_drc.rpt]]
rename detailed_route {}
rename detailed_route_kept detailed_route

# Detailed route without the pad rows that the global route closed over the banks
expect_stop "no closed pad row before the detailed route" [list open_pad_row_margins [pad_row_margin]]

# A pad row too narrow to shrink by the detailed router's keep-out
set metal5 [[ord::get_db_tech] findLayer Metal5]
set bank [[lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] && [$inst getOrient] in {R90 R270} ? $inst : [continue]}}] 0] getBBox]
set row [odb::dbObstruction_create $block $metal5 [$bank xMin] [$bank yMin] [$bank xMax] [expr {[$bank yMin] + 400}]]
expect_stop "pad row narrower than twice the keep-out" [list open_pad_row_margins [pad_row_margin]]
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $metal5} {
    odb::dbObstruction_destroy $obstruction
  }
}

# SPEF whose capacitance unit is not the one that the corner scale replaces
source flow/corner_spef.tcl
set spef [file join $build flow_faults.spef]
set file [open $spef w]
puts $file "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"sws\"\n*T_UNIT 1 NS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY"
close $file
expect_stop "SPEF without a capacitance unit of 1 PF" [list read_corner_spefs $spef]
file delete {*}[glob -nocomplain [file rootname $spef]*.spef]

# Wire estimate without the platform's signal wire RC to scale
set platform_kept $platform_dir
set platform_dir [file join $build flow_faults_platform]
file mkdir $platform_dir
set file [open [file join $platform_dir setRC.tcl] w]
puts $file "set_wire_rc -clock -resistance 2.0E-03 -capacitance 1.4E-04"
close $file
expect_stop "platform without a signal wire RC" set_corner_wire_rc
set platform_dir $platform_kept
file delete -force [file join $build flow_faults_platform]

# SPEF copy without named nets: a dropped section that does not end, and a section header
# that does not parse
set spef [file join $build flow_faults_without.spef]
set listing [file join $build flow_faults_without.txt]
set file [open $listing w]
puts $file "n\\\[1\\\]"
close $file
set file [open $spef w]
puts $file "*SPEF \"ieee 1481-1999\"\n*C_UNIT 1 PF\n\n*NAME_MAP\n*1 n\\\[1\\\]\n*2 m\n\n*D_NET *2 0.001\n*END\n\n*D_NET *1 0.002\n*CONN\n"
close $file
expect_stop "dropped SPEF section without an end" \
  [list exec python3 flow/spef_without.py $spef $listing [file join $build flow_faults_kept.spef]]
set file [open $spef w]
puts $file "*SPEF \"ieee 1481-1999\"\n*C_UNIT 1 PF\n\n*NAME_MAP\n*1 n\\\[1\\\]\n\n*D_NET\n*END\n"
close $file
expect_stop "SPEF section header without a net" \
  [list exec python3 flow/spef_without.py $spef $listing [file join $build flow_faults_kept.spef]]
# and, on a whole file, the copy drops the listed net's section and keeps the other
set file [open $spef w]
puts $file "*SPEF \"ieee 1481-1999\"\n*C_UNIT 1 PF\n\n*NAME_MAP\n*1 n\\\[1\\\]\n*2 m\n\n*D_NET *1 0.002\n*CONN\n*END\n\n*D_NET *2 0.001\n*END\n"
close $file
exec python3 flow/spef_without.py $spef $listing [file join $build flow_faults_kept.spef]
set file [open [file join $build flow_faults_kept.spef]]
set kept [read $file]
close $file
if {[string first "*D_NET *1 " $kept] >= 0 || [string first "*D_NET *2 " $kept] < 0} {
  puts "FAIL  SPEF copy without n\[1\]: wrong sections kept"
  incr failed
} else {
  puts "PASS  SPEF copy without n\[1\] keeps only m"
}
file delete $spef $listing [file join $build flow_faults_kept.spef]

puts "$passed passed, $failed failed"
if {$failed} {
  error "the flow went on past a fault"
}
