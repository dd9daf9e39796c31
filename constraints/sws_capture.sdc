# Scan capture mode
source /opt/signoff/sdc.tcl

# Test clock
create_clock -name test_clk -period 10.0 [get_ports test_clk]
set_clock_uncertainty -setup 0.3 [get_clocks test_clk]

# Capture clock
# Every group gate, the ring gate among them, passes the phase-0 pulse of test_clk in
# each 40 ns frame.
create_generated_clock -name capture_clk -source [get_ports test_clk] -edges {1 2 9} [get_pins {u_clocking.u_core_group_gate_0.u_cell/GCLK u_clocking.u_core_group_gate_1.u_cell/GCLK u_clocking.u_core_group_gate_2.u_cell/GCLK u_clocking.u_core_group_gate_3.u_cell/GCLK u_clocking.u_ring_group_gate.u_cell/GCLK}]

set_clock_uncertainty -setup 1.2 [get_clocks capture_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Test mode puts test_clk on both roots and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# The registered scan enable is low for the capture frame.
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

# Pins
# Every pin, the resets included, is held to the scan budget against the capture clock.
set capture [at_mean_arrival capture_clk]
set pin_inputs [get_ports -filter "direction == input" {rd_* fill_* recon_* cfg_* scan_in* core_rst_n ring_rst_n core_clk ring_clk}]
set pin_outputs [all_outputs]
set_input_delay {*}$capture -max 16.0 $pin_inputs
set_input_delay {*}$capture -min 0.0 $pin_inputs
set_output_delay {*}$capture -max 16.0 $pin_outputs
set_output_delay {*}$capture -min 0.0 $pin_outputs

# Scan enable
# scan_shift loads scan_enable only on the phase-3 edge (phase_q at 2 before it), 30 ns
# after the phase-0 edge that starts the frame, so setup is checked three test_clk cycles
# after the first one and hold on the phase-3 edge of the previous frame.
set_input_delay {*}$capture -max 16.0 [get_ports scan_enable]
set_input_delay {*}$capture -min 0.0 [get_ports scan_enable]
set_multicycle_path -setup 3 -end -from [get_ports scan_enable]
set_multicycle_path -hold 3 -end -from [get_ports scan_enable]

# Reset synchronizers
# In test mode the reset pins act directly and the synchronizer outputs are not
# selected, so the synchronizer flops' recovery against test_clk does not matter.
set_false_path -from [get_ports {core_rst_n ring_rst_n}] -to [get_pins {u_clocking.u_core_reset_sync.stage*/RESET_B u_clocking.u_ring_reset_sync.stage*/RESET_B u_clocking.u_core_reset_ring_sync.stage*/RESET_B}]
