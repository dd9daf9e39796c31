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
