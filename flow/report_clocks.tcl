# Clock insertion delay and skew at the register and macro clock pins, functional mode
source flow/load.tcl
source flow/clock_taps.tcl
set stage $::env(STAGE)
read_db $build/$stage.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_constraints constraints/sws_func.sdc
if {[string match 5_2_* $stage] || $stage eq "final"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# Arrivals by domain
# Late rise at the slow corner and early rise at the fast corner, in ns.
set macros [get_cells -hierarchical *.u_macro]
set macro_pins [get_pins -of_objects $macros -filter "direction == input"]
puts "Clock arrivals ($stage): clock, pins, slow min, mean, max, skew, fast min, mean, max, skew"
foreach clock {core_clk ring_clk} {
  set registers [tree_registers $clock]
  set sets [list registers $registers]
  if {$clock eq "core_clk"} {
    set clock_pins {}
    foreach pin [get_pins -of_objects $macros] {
      if {[get_property $pin lib_pin_name] eq "A_CLK"} {
        lappend clock_pins $pin
      }
    }
    lappend sets macros $clock_pins
  }
  foreach {kind pins} $sets {
    set line [format "  %-9s %-9s %5d" $clock $kind [llength $pins]]
    foreach side {max min} {
      set times [lsort -real [lmap pin $pins {clock_arrival $pin $side}]]
      set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      append line [format "  %6.3f %6.3f %6.3f %6.3f" [lindex $times 0] $average [lindex $times end] \
        [expr {[lindex $times end] - [lindex $times 0]}]]
    }
    puts $line
  }
}

# Port registers
# The registers that a port reaches or is reached from, against the mean of their clock.
foreach clock {core_clk ring_clk} {
  set registers [tree_registers $clock]
  foreach side {max min} {
    set mean($side) [expr {[tcl::mathop::+ {*}[lmap pin $registers {clock_arrival $pin $side}]] / [llength $registers]}]
  }
  set port_registers {}
  foreach port [get_ports -filter "direction == input" {rd_* fill_* recon_* cfg_*}] {
    foreach pin [sta::get_fanout -from $port -flat -endpoints_only] {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach port [get_ports -filter "direction == output" {rd_* fill_* recon_* cfg_*}] {
    foreach pin [sta::get_fanin -to $port -flat -startpoints_only] {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set worst {0 0}
  set count 0
  foreach pin $registers {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $port_registers $name]} continue
    incr count
    foreach side {max min} index {0 1} {
      set offset [expr {[clock_arrival $pin $side] - $mean($side)}]
      if {abs($offset) > abs([lindex $worst $index])} {
        lset worst $index $offset
      }
    }
  }
  puts [format "Port registers %s: %d, farthest from the mean %+.3f ns slow, %+.3f ns fast" $clock $count {*}$worst]
}

report_macro_leads
