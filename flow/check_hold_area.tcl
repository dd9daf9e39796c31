# Hold-buffer area against the cell area of a routed database
# Hold buffers are the delay cells and the buffers that hold repair named hold*.
# Usage: DB=build/flow/final.odb openroad -no_init -exit flow/check_hold_area.tcl
set limit_pct 10.0
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "build/flow/final.odb"}]
if {![file exists $database]} {
  puts "FAIL hold_area: no database at $database"
  exit 1
}
read_db $database

set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || ![string match CORE* [$master getType]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* [$master getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area == 0.0} {
  puts "FAIL hold_area: $database holds no cells"
  exit 1
}

set share [expr {100.0 * $hold_area / $cell_area}]
set verdict [expr {$share < $limit_pct ? "PASS" : "FAIL"}]
puts [format "%s hold_area: %d hold buffers, %.0f um2, %.2f%% of %.0f um2 of cells (limit %.0f%%)" \
  $verdict $hold_count $hold_area $share $cell_area $limit_pct]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
