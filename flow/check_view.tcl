# Liberty view of one corner and mode against the flat timing of the routed block
source flow/handoff_corner.tcl
set mode $::env(MODE)
set name [dict get {func sws shift sws_shift} $mode]_$corner
set check $build/handoff_check
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_lef $handoff/sws.lef
read_liberty -max $handoff/$name.lib
set early [expr {[info exists ::env(EARLY_LIBERTY)] ? $::env(EARLY_LIBERTY) : "$handoff/${name}_early.lib"}]
read_liberty -min $early
read_verilog $check/sws_top.v
link_design sws_top

# Flat values and clocks
set in [open $check/flat_${mode}_$corner.txt]
set flat {}
while {[gets $in line] >= 0} {
  if {[regexp {^clock (\S+) (\S+)$} $line -> clock period]} {
    create_clock -name $clock -period $period [get_ports $clock]
  } elseif {[regexp {^(\S+ \S+ \S+) (\S+)$} $line -> key value]} {
    dict set flat $key $value
  } else {
    error "flat_${mode}_$corner.txt: unread line: $line"
  }
}
close $in

# The view's arcs start at its clock pins. With ideal clocks STA would take the block's
# own insertion delay off them, so the clocks are propagated as at the top after its
# clock tree.
set_propagated_clock [all_clocks]

# Comparison
# A value agrees within 5% or 20 ps, whichever is wider.
set view [port_timing $mode]
set compared 0
set mismatched 0
foreach key [lsort [dict keys $flat]] {
  set flat_value [dict get $flat $key]
  set view_value [expr {[dict exists $view $key] ? [dict get $view $key] : "none"}]
  if {$flat_value eq "none" || $view_value eq "none"} {
    set verdict [expr {$flat_value eq $view_value ? "ok" : "MISMATCH"}]
    set line [format "%-32s %-12s %-9s %9s %9s" {*}$key $flat_value $view_value]
  } else {
    set difference [expr {$view_value - $flat_value}]
    set verdict [expr {abs($difference) <= max(0.020, 0.05 * abs($flat_value)) ? "ok" : "MISMATCH"}]
    set line [format "%-32s %-12s %-9s %9.3f %9.3f %+8.3f" {*}$key $flat_value $view_value $difference]
  }
  incr compared
  if {$verdict ne "ok"} {
    incr mismatched
  }
  puts "$verdict  $line"
}
puts "$name: $compared values, $mismatched beyond 5% or 20 ps of the flat timing"
if {$compared == 0 || $mismatched} {
  exit 1
}
