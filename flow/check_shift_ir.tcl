# Static IR drop in scan shift at full toggle, held to 2% per rail at 1.25 times that power
set_thread_count $::env(NUM_CORES)
set platform_dir /opt/orfs/flow/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Typical corner, as for the workload's drop
define_corners typ
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
read_db $::env(DB)
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/sws_shift.sdc
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Full toggle
# Every register output and input switches once in each 40 ns shift frame, the most that a
# shifted pattern can make it switch, and the logic follows. The SRAM clocks are stopped in
# test mode, but the power that their Liberty views give for switching inputs is counted.
# A global activity crashes the power report (Signal 11 in sta::Power::findActivity), so
# the activity is set on the pins.
set frame [get_clocks shift_clk0]
set_power_activity -input -activity 1.0 -clock $frame
set_power_activity -pins [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == output"] \
  -activity 1.0 -clock $frame
report_power -corner typ

# Drop
# Each rail is fed only at its six TopMetal2 pins. Drop is linear in the current, so 2% at
# 1.25 times the power is 1.6% at this power. The pin voltages go to ir_VDD.csv and ir_VSS.csv
# for flow/ir_map.py.
set supply 1.2
set limit [expr {2.0 / 1.25}]
set worst 0.0
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}] -corner typ
  utl::teeStringBegin
  analyze_power_grid -net $net -corner typ -error_file $::env(OUT)/ir_$net.rpt -voltage_file $::env(OUT)/ir_$net.csv
  set text [utl::teeStringEnd]
  if {![regexp {Worstcase IR drop\s*:\s*([-0-9.eE+]+)\s*V} $text -> drop]} {
    error "no IR drop figure for $net in the analysis report"
  }
  set percent [expr {100.0 * $drop / $supply}]
  puts [format "Shift IR %s: worst drop %.2f mV, %.3f%% of %.2f V" $net [expr {1000 * $drop}] $percent $supply]
  set worst [expr {max($worst, $percent)}]
}

if {$worst > $limit} {
  error [format "shift IR drop %.3f%% is over %.2f%% (2%% at 1.25 times the power)" $worst $limit]
}
puts [format "Shift IR: PASS, worst %.3f%% against %.2f%%" $worst $limit]
