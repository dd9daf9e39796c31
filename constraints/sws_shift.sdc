# Scan shift mode
source /opt/signoff/sdc.tcl

# Test clock
create_clock -name test_clk -period 10.0 [get_ports test_clk]
set_clock_uncertainty -setup 0.3 [get_clocks test_clk]

# Shift clocks
# Group 0 passes the phase-0 pulse of test_clk in every 40 ns frame.
create_generated_clock -name shift_clk0 -source [get_ports test_clk] -edges {1 2 9} [get_pins u_clocking.u_core_group_gate_0.u_cell/GCLK]

# Group 1 passes the phase-1 pulse, 10 ns after group 0.
create_generated_clock -name shift_clk1 -source [get_ports test_clk] -edges {3 4 11} [get_pins u_clocking.u_core_group_gate_1.u_cell/GCLK]

# Group 2 passes the phase-2 pulse, 10 ns after group 1.
create_generated_clock -name shift_clk2 -source [get_ports test_clk] -edges {5 6 13} [get_pins u_clocking.u_core_group_gate_2.u_cell/GCLK]

# Group 3 passes the phase-3 pulse, and the ring gate follows group 3.
create_generated_clock -name shift_clk3 -source [get_ports test_clk] -edges {7 8 15} [get_pins {u_clocking.u_core_group_gate_3.u_cell/GCLK u_clocking.u_ring_group_gate.u_cell/GCLK}]

set_clock_uncertainty -setup 1.2 [get_clocks shift_clk*]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Test mode puts test_clk on both roots and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# The registered scan enable is high for as long as the chains shift.
set_case_analysis 1 [get_pins -of_objects [get_cells u_clocking.scan_shift*] -filter "direction == output"]

# The tester holds both resets high while the chains shift, since a reset would clear them.
set_case_analysis 1 [get_ports {core_rst_n ring_rst_n}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Shift data
# While the chains shift, SE is high at every scan flop and D is never sampled, so the
# D checks of the scan flops are disabled. OpenSTA does not apply the SE condition of
# the cells' own arcs.
set_disable_timing -from CLK -to D [get_lib_cells {*/sg13g2_sdfrbp_1 */sg13g2_sdfrbp_2 */sg13g2_sdfrbpq_1 */sg13g2_sdfrbpq_2}]

# Pins by scan group
# Every pin is held to the scan budget against the clock of the group whose registers
# it comes from (an output) or mostly reaches (an input). The RTL assigns the units to
# groups and retunes them for chain balance, so the groups are read from the netlist.
# Chain k is in group k/4, and the frame marker is on group 0.
for {set group 0} {$group < 4} {incr group} {
  foreach pin [all_registers -clock shift_clk$group -clock_pins] {
    set register_group([get_full_name $pin]) $group
  }
  foreach pin [all_registers -clock shift_clk$group -data_pins] {
    set register_group([get_full_name $pin]) $group
  }
  set inputs($group) {}
  set outputs($group) {}
}

# The groups of the registers at a pin's other end, the most frequent first
proc pin_groups {port} {
  if {[get_property $port direction] eq "input"} {
    set pins [sta::get_fanout -from $port -flat -endpoints_only]
  } else {
    set pins [sta::get_fanin -to $port -flat -startpoints_only]
  }
  set counts {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[info exists ::register_group($name)]} {
      dict incr counts $::register_group($name)
    }
  }
  return [dict keys [lsort -integer -decreasing -stride 2 -index 1 $counts]]
}

# An output launched by two neighbouring groups is timed against the earlier one, which
# leaves each launch 30 or 40 ns.
foreach port [get_ports -filter "direction == output" {rd_* fill_* recon_* cfg_*}] {
  set groups [lsort -integer [pin_groups $port]]
  if {[llength $groups] == 1} {
    set group [lindex $groups 0]
  } elseif {$groups eq {0 3}} {
    set group 3
  } elseif {[llength $groups] == 2 && [lindex $groups 1] - [lindex $groups 0] == 1} {
    set group [lindex $groups 0]
  } else {
    error "[get_full_name $port] is driven from scan groups $groups"
  }
  lappend outputs($group) $port
}
foreach port [get_ports -filter "direction == input" {rd_* fill_* recon_* cfg_*}] {
  set group [lindex [pin_groups $port] 0]
  if {$group eq ""} {
    set group 0
  }
  lappend inputs($group) $port
}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend inputs([expr {$chain / 4}]) [get_ports scan_in[$chain]]
  lappend outputs([expr {$chain / 4}]) [get_ports scan_out[$chain]]
}
lappend outputs(0) [get_ports scan_frame]

for {set group 0} {$group < 4} {incr group} {
  set scan [at_mean_arrival shift_clk$group]
  set_input_delay {*}$scan -max 16.0 $inputs($group)
  set_input_delay {*}$scan -min 0.0 $inputs($group)
  set_output_delay {*}$scan -max 16.0 $outputs($group)
  set_output_delay {*}$scan -min 0.0 $outputs($group)
}

# The functional clock pins reach nothing while test_mode selects test_clk, and are
# held to the scan budget of the frame like every other pin.
set frame [at_mean_arrival shift_clk0]
set_input_delay {*}$frame -max 16.0 [get_ports {core_clk ring_clk}]
set_input_delay {*}$frame -min 0.0 [get_ports {core_clk ring_clk}]

# Scan enable
# scan_shift loads scan_enable only on the phase-3 edge (phase_q at 2 before it), 30 ns
# after the phase-0 edge that starts the frame, so setup is checked three test_clk cycles
# after the first one and hold on the phase-3 edge of the previous frame.
set_input_delay {*}$frame -max 16.0 [get_ports scan_enable]
set_input_delay {*}$frame -min 0.0 [get_ports scan_enable]
set_multicycle_path -setup 3 -end -from [get_ports scan_enable]
set_multicycle_path -hold 3 -end -from [get_ports scan_enable]

# Reconstruction gates
# In test mode the data gates of the reconstruction stages are held open by their test
# enable, so recon_in_valid does not gate any group's shift clock.
set_false_path -from [get_ports recon_in_valid] -to [get_pins u_recon_pipe.g_group*u_stage1_gate.u_cell/GATE]
