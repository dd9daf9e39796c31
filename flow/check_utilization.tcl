# Utilization of the routed block against the floorplan it started from
# The core is sized for 52% of cells and macros at the floorplan. The routed database must
# keep that core, and its own utilization (fill left out) is reported beside it.
# Usage: FLOORPLAN=build/flow/2_1_floorplan.odb DB=build/flow/final.odb openroad -no_init -exit flow/check_utilization.tcl
set start_target 0.52
set start_tolerance 0.005
set floorplan [expr {[info exists ::env(FLOORPLAN)] ? $::env(FLOORPLAN) : "build/flow/2_1_floorplan.odb"}]
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "build/flow/final.odb"}]

proc utilization {file} {
  if {![file exists $file]} {
    puts "FAIL utilization: no database at $file"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  odb::dbDatabase_destroy $db
  return [list [expr {($cells + $macros) / $core_area}] $cells $macros $core_area $box]
}

lassign [utilization $floorplan] start start_cells macros core_area start_box
lassign [utilization $database] final final_cells final_macros final_core final_box

set failures {}
if {abs($start - $start_target) > $start_tolerance} {
  lappend failures [format "the floorplan starts at %.1f%%, not %.0f%%" [expr {100 * $start}] [expr {100 * $start_target}]]
}
if {$final_box ne $start_box} {
  lappend failures "the core differs from the floorplan's"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "%s utilization: %.1f%% at the floorplan, %.1f%% routed (%.0f um2 of cells, %.0f um2 of macros, core %.0f um2)%s" \
  $verdict [expr {100 * $start}] [expr {100 * $final}] $final_cells $final_macros $final_core \
  [expr {[llength $failures] ? ": [join $failures {, }]" : ""}]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
