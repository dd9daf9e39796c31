# Libraries of one corner and the constraints of the timing views
# A session holds one corner only, since with both loaded the fast view took the slow
# corner's clock to output and would hide hold misses at the top.
set_thread_count $::env(NUM_CORES)
set platform_dir /opt/orfs/flow/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set build $::env(FLOW_BUILD)
set handoff $build/handoff
set corner $::env(CORNER)

set cell_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
define_corners $corner
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_suffix.lib
}

# View constraints
# A view carries no port delays, drivers, loads or derates, because write_timing_model
# sets them aside and the top adds its own, so those lines of the mode's SDC and the
# clock arrivals that the port delays refer to are left out.
proc read_view_constraints {mode} {
  global build corner
  set sdc $build/handoff_view_${mode}_$corner.sdc
  set out [open $sdc w]
  if {$mode eq "func"} {
    set in [open constraints/sws_func.sdc]
    foreach line [split [read $in] "\n"] {
      if {![regexp {^\s*(set_input_delay|set_output_delay|set_driving_cell|set_load|set_timing_derate|set \w+ \[at_mean_arrival)\s} $line]} {
        puts $out $line
      }
    }
    close $in
  } else {
    # A Liberty cell can't hold the four group clocks that the block divides from
    # test_clk, so the shift view clocks every group with test_clk itself. The mode
    # settings are those of the shift constraints, and the group of each scan port
    # follows from its chain (chain k is in group k/4).
    puts $out {create_clock -name test_clk -period 10.0 [get_ports test_clk]}
    puts $out {set_case_analysis 1 [get_ports test_mode]}
    puts $out {set_case_analysis 1 [get_pins -of_objects [get_cells u_clocking.scan_shift*] -filter "direction == output"]}
    puts $out {set_case_analysis 1 [get_ports {core_rst_n ring_rst_n}]}
    puts $out {set_disable_timing -from CLK -to D [get_lib_cells {*/sg13g2_sdfrbp_1 */sg13g2_sdfrbp_2 */sg13g2_sdfrbpq_1 */sg13g2_sdfrbpq_2}]}
  }
  close $out
  read_sdc $sdc
  file delete $sdc
  set_propagated_clock [all_clocks]
}

# Port timing
# Every sampled input is launched at its clock's edge with no delay, so that a setup
# value is the period less the slack and a hold value is the negative of the slack, as
# in the view's constraint arcs. Outputs are taken the same way for clock to output.
# Uncertainty is zero, since it is not part of a view. Buses wider than 16 bits are
# sampled at their first, middle and last bit.
proc sampled_ports {direction pattern} {
  set ports {}
  foreach port [get_ports -filter "direction == $direction" $pattern] {
    set name [get_full_name $port]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      lappend bits($bus) $bit
    } else {
      lappend ports $name
    }
  }
  foreach bus [array names bits] {
    set sorted [lsort -integer $bits($bus)]
    if {[llength $sorted] > 16} {
      set middle [lindex $sorted [expr {[llength $sorted] / 2}]]
      set sorted [lsort -unique [list [lindex $sorted 0] $middle [lindex $sorted end]]]
    }
    foreach bit $sorted {
      lappend ports "$bus\[$bit\]"
    }
  }
  return [lsort $ports]
}

proc worst_slack {args} {
  set slacks [lmap end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {get_property $end slack}]
  if {$slacks eq ""} {
    return ""
  }
  return [tcl::mathfunc::min {*}$slacks]
}

proc port_timing {mode} {
  set_clock_uncertainty 0 [all_clocks]
  set values {}
  foreach {clock pattern} [dict get {func {ring_clk cfg_* core_clk {rd_* fill_* recon_*}} shift {test_clk scan_*}} $mode] {
    set period [get_property [get_clocks $clock] period]
    set inputs [sampled_ports input $pattern]
    set_input_delay 0 -clock $clock [get_ports $inputs]
    foreach port $inputs {
      foreach edge {rise fall} {
        set slack [worst_slack -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay max]
        dict set values "$port setup_$edge $clock" [expr {$slack eq "" ? "none" : $period - $slack}]
        set slack [worst_slack -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay min]
        dict set values "$port hold_$edge $clock" [expr {$slack eq "" ? "none" : -$slack}]
      }
    }
    unset_input_delay -clock $clock [get_ports $inputs]

    set outputs [sampled_ports output $pattern]
    set_output_delay 0 -clock $clock [get_ports $outputs]
    foreach port $outputs {
      foreach edge {rise fall} {
        set slack [worst_slack -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay max]
        dict set values "$port late_$edge $clock" [expr {$slack eq "" ? "none" : $period - $slack}]
        set slack [worst_slack -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay min]
        dict set values "$port early_$edge $clock" [expr {$slack eq "" ? "none" : $slack}]
      }
    }
    unset_output_delay -clock $clock [get_ports $outputs]
  }
  return $values
}
