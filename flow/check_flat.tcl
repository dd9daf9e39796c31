# Flat timing of the hand-off netlist on its SPEF, and the SPEF's annotation
source flow/handoff_corner.tcl
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_verilog $handoff/sws.v
link_design sws
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$handoff/sws_$corner.spef"}]
read_spef $spef
set mode $::env(MODE)
set check $build/handoff_check
file mkdir $check

# Annotation
# A driver whose pin reaches no net (the clock tree's dummy loads) has nothing to
# annotate, and every other driver must be annotated in full.
if {$mode eq "func"} {
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set report [utl::redirectStringEnd]
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    error "report_parasitic_annotation: no summary"
  }
  set floating 0
  set missing {}
  foreach line [split $report "\n"] {
    if {[string trim $line] eq "" || [regexp {^Found \d+ } $line]} continue
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      error "report_parasitic_annotation: unread line: $line"
    }
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
      incr floating
    } else {
      lappend missing $name
    }
  }
  set nets [llength [get_nets -hierarchical *]]
  puts "SPEF $corner: $nets nets, $unannotated drivers unannotated ($floating with no net), $partial partially"
  if {[llength $missing] || $partial} {
    puts "FAIL  SPEF $corner: [llength $missing] nets without parasitics (first [lrange $missing 0 4]), $partial partially annotated"
    exit 1
  }
}

# Port timing
read_view_constraints $mode
set out [open $check/flat_${mode}_$corner.txt w]
foreach clock [all_clocks] {
  puts $out "clock [get_full_name $clock] [get_property $clock period]"
}
dict for {key value} [port_timing $mode] {
  puts $out [format "%s %s" $key [expr {$value eq "none" ? "none" : [format %.5f $value]}]]
}
close $out

# Top for the Liberty view
# The view is instantiated under the netlist's own port declarations.
set in [open $handoff/sws.v]
set declarations {}
while {[gets $in line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[[^]]*\]\s*)?(\S+);\s*$} $line -> direction name]} {
    lappend declarations $line
    lappend names $name
  } elseif {[regexp {^\s*(wire|sg13g2_|RM_)} $line]} {
    break
  }
}
close $in
set out [open $check/sws_top.v w]
puts $out "module sws_top ([join $names {, }]);"
puts $out [join $declarations "\n"]
puts $out "  sws u_sws ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $out "endmodule"
close $out
