# BIST mode
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 7.5 [get_ports core_clk]
create_clock -name ring_clk -period 20.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.225 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks ring_clk]

# test_clk keeps the frame counter and the scan enable sample clocked while the
# root multiplexers hold the test clock off the groups.
create_clock -name test_clk -period 10.0 [get_ports test_clk]
set_clock_uncertainty -setup 0.3 [get_clocks test_clk]

set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# BIST runs at core speed on the functional clocking, so test_mode is low, which
# selects the functional roots and opens every group gate.
set_case_analysis 0 [get_ports test_mode]

# The clock network check does not apply case analysis, so the test_clk inputs of the
# roots are disabled too, or every register would count test_clk as a second clock.
set_disable_timing -from A1 -to X [get_cells {u_clocking.u_core_root_mux.u_cell u_clocking.u_ring_root_mux.u_cell}]

# The registered scan enable is low outside test mode, because it loads only on the
# phase-3 edge and the phase counter is held at 0 while test_mode is low.
set_case_analysis 0 [get_pins -of_objects [get_cells u_clocking.scan_shift*] -filter "direction == output"]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Read ports
set core [at_mean_arrival core_clk]
set read_inputs [get_ports -filter "direction == input" rd_*]
set read_outputs [get_ports -filter "direction == output" rd_*]
set_input_delay {*}$core -max 2.7 $read_inputs
set_input_delay {*}$core -min 0.0 $read_inputs
set_output_delay {*}$core -max 2.7 $read_outputs
set_output_delay {*}$core -min 0.0 $read_outputs

# Fill stream
set fill_inputs [get_ports -filter "direction == input" fill_*]
set fill_outputs [get_ports -filter "direction == output" fill_*]
set_input_delay {*}$core -max 3.4 $fill_inputs
set_input_delay {*}$core -min 0.0 $fill_inputs
set_output_delay {*}$core -max 3.4 $fill_outputs
set_output_delay {*}$core -min 0.0 $fill_outputs

# Reconstruction bus
set recon_inputs [get_ports -filter "direction == input" recon_*]
set recon_outputs [get_ports -filter "direction == output" recon_*]
set_input_delay {*}$core -max 4.1 $recon_inputs
set_input_delay {*}$core -min 0.0 $recon_inputs
set_output_delay {*}$core -max 4.1 $recon_outputs
set_output_delay {*}$core -min 0.0 $recon_outputs

# Test pins
# Outside test mode nothing samples the chain inputs (SE is low), the chain outputs and
# the frame marker reach nothing, and scan_enable is never loaded, because the phase
# counter that enables its register is held at 0. These pins are therefore bounded by
# one core period instead of being timed against a clock edge.
set test_inputs [get_ports {scan_in* scan_enable}]
set test_outputs [get_ports {scan_out* scan_frame}]
set_input_delay -clock core_clk 0.0 $test_inputs
set_output_delay -clock core_clk 0.0 $test_outputs
set_max_delay 7.5 -ignore_clock_latency -from $test_inputs
set_false_path -hold -from $test_inputs
set_max_delay 7.5 -ignore_clock_latency -to $test_outputs
set_false_path -hold -to $test_outputs

# Register ring
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports -filter "direction == input" cfg_*]
set ring_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$ring -max 8.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 8.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# Resets
# Both resets are asserted asynchronously and released through their synchronizers, so
# the pins are bounded by one core period instead of being timed against a clock edge.
set resets [get_ports {core_rst_n ring_rst_n}]
set_input_delay -clock core_clk 0.0 $resets
set_max_delay 7.5 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Core and ring crossings
# The ring and the core are asynchronous. Control bits cross through two-flop
# synchronizers and the BIST results are held by the core while done is high, so each
# crossing is bounded by one core period instead of being timed edge to edge.
set core_to_ring [get_pins {u_regs.u_status_sync.stage1_q*/D u_regs.u_error_sync.stage1_q*/D u_regs.fail_q*/D u_regs.fail_banks_q*/D u_regs.diag_*/D}]
set ring_to_core [get_pins {u_regs.u_control_sync.stage1_q*/D}]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_ring
set_false_path -hold -from [get_clocks core_clk] -to $core_to_ring
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core

# The core's reset clears the ring's copy of it asynchronously, and the ring registers
# use that copy only through a synchronizer, so it is bounded like the crossings above.
set core_reset_copy [get_pins {u_clocking.u_core_reset_ring_sync.stage*/RESET_B}]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to $core_reset_copy
set_false_path -hold -from [get_clocks core_clk] -to $core_reset_copy
