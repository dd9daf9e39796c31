# Lists each macro as "NAME ORIENT XMIN YMIN XMAX YMAX" (um) for tools/route_markers_table.py.
# DB names the database and OUT the file written.
read_db $::env(DB)
set file [open $::env(OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $file [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}
close $file
