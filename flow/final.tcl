# Final database, netlist and timing on extracted parasitics
source flow/load.tcl
source flow/corner_spef.tcl
# The last ECO round's database (flow/flow.mk)
read_db $build/[expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "5_5_eco"}].odb
source $platform_dir/setRC.tcl

# The Metal5 and TopMetal1 obstructions of flow/global_route.tcl steer only the routers.
set steering [lmap name {Metal5 TopMetal1} {[[ord::get_db] getTech] findLayer $name}]
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] in $steering} {
    odb::dbObstruction_destroy $obstruction
  }
}

# Hand-off views
# The DEF is streamed to GDS from this folder, where the KLayout technology finds its LEFs.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build/final.spef
read_corner_spefs $build/final.spef
set ::clock_tree_built 1
read_constraints constraints/sws_func.sdc
foreach corner {slow fast} {
  puts [format "Final %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
report_design_area
