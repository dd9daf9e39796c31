# Hand-off constraints of one mode, with the port budgets resolved against the routed tree
source flow/load.tcl
read_db $build/final.odb
read_spef $build/final.spef
set ::clock_tree_built 1
set mode $::env(MODE)
read_constraints constraints/sws_$mode.sdc
set sdc $build/handoff/sws_$mode.sdc
write_sdc -no_timestamp $sdc

# write_sdc names each library cell once per loaded corner, so the library is replaced
# by a wildcard, which also matches the typical corner's cells.
set in [open $sdc]
set lines {}
foreach line [split [read $in] "\n"] {
  regsub -all {get_lib_cells \{[^/\}]+/} $line "get_lib_cells \{*/" line
  if {[string match {set_disable_timing *} $line] && $line in $lines} continue
  lappend lines $line
}
close $in
set out [open $sdc w]
puts -nonewline $out [join $lines "\n"]
close $out
