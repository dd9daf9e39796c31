# Implementation constraints
# The placement and repair steps time the functional mode with test_mode and the
# registered scan enable left free, so test_clk also reaches every group and the shift
# paths, the scan enable among them, get setup and hold repair.
source [file join [file dirname [info script]] sws_func.sdc]

unset_case_analysis [get_ports test_mode]
unset_disable_timing -from A1 -to X [get_cells {u_clocking.u_core_root_mux.u_cell u_clocking.u_ring_root_mux.u_cell}]
unset_case_analysis [get_pins -of_objects [get_cells u_clocking.scan_shift*] -filter "direction == output"]

# The root multiplexers pass either the functional clocks or test_clk to the groups.
set_clock_groups -physically_exclusive -group {core_clk ring_clk} -group test_clk

# Repair keeps edges under 1 ns, well inside the Liberty limit of 2.5 ns, because a weak
# gate on a long wire costs more delay than the buffer or larger cell that replaces it.
set_max_transition 1.0 [current_design]

# Test-mode port hold
# Shift and capture modes hold every pin but scan_enable to a minimum delay of 0 against
# the test clock's mean arrival, while the functional mode bounds the chain ports with no
# hold check. The same minimum delays here let hold repair reach the first flop of each
# chain and the registers behind the outputs. The functional hold exceptions are narrowed
# to core_clk, whose ideal input delay on these pins would otherwise ask for nanoseconds
# of hold delay.
set test_clock [at_mean_arrival test_clk]
unset_path_exceptions -hold -from $test_inputs
unset_path_exceptions -hold -to $test_outputs
set_false_path -hold -from [get_clocks core_clk] -through $test_inputs
set_input_delay {*}$test_clock -min 0.0 -add_delay [get_ports -filter "direction == input" {rd_* fill_* recon_* cfg_* scan_in*}]
set_output_delay {*}$test_clock -min 0.0 -add_delay [all_outputs]
