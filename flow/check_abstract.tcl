# Abstract against the routed database
set build $::env(FLOW_BUILD)
set lef [expr {[info exists ::env(LEF)] ? $::env(LEF) : "$build/handoff/sws.lef"}]
read_db $build/final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

set abstract [odb::dbDatabase_create]
odb::read_lef $abstract /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
odb::read_lef $abstract $lef
set master NULL
foreach library [$abstract getLibs] {
  if {[$library findMaster sws] ne "NULL"} {
    set master [$library findMaster sws]
  }
}
if {$master eq "NULL"} {
  puts "FAIL  $lef holds no macro sws"
  exit 1
}
set failures {}

proc side {box} {
  global die
  if {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}

proc shape {box} {
  global dbu
  set microns [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  return "[[$box getTechLayer] getName] [side $box] ([join $microns {, }])"
}

# Size
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend failures "size [$master getWidth] by [$master getHeight], the die is [$die dx] by [$die dy]"
}

# Pins
# Names, supply types and every shape (layer, side and position) must agree exactly.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set expected {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend expected [shape $box]
    }
  }
  set database($name) [list [$bterm getSigType] [lsort $expected]]
}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [shape $box]
      lappend pin_boxes([[$box getTechLayer] getName]) [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![info exists database($name)]} {
    lappend failures "pin $name is not in the database"
    continue
  }
  lassign $database($name) type expected
  unset database($name)
  if {[$mterm getSigType] ne $type} {
    lappend failures "pin $name is [$mterm getSigType], the database has $type"
  }
  set shapes [lsort $shapes]
  if {$shapes ne $expected} {
    lappend failures "pin $name: [join $shapes {; }], the database has [join $expected {; }]"
  }
}
foreach name [array names database] {
  lappend failures "pin $name is missing"
}

# Obstructions
# Every routing layer is obstructed, and no obstruction covers a pin of its own layer.
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  lappend obstructed($layer) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer [[$abstract getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && ![info exists obstructed([$layer getName])]} {
    lappend failures "[$layer getName] has no obstruction"
  }
}
foreach layer [array names pin_boxes] {
  if {![info exists obstructed($layer)]} continue
  foreach pin $pin_boxes($layer) {
    lassign $pin name x_min y_min x_max y_max
    foreach rect $obstructed($layer) {
      lassign $rect left bottom right top
      if {$x_min < $right && $left < $x_max && $y_min < $top && $bottom < $y_max} {
        lappend failures "pin $name on $layer lies under an obstruction"
        break
      }
    }
  }
}

set pins [llength [$master getMTerms]]
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL  $failure"
  }
  if {[llength $failures] > 20} {
    puts "FAIL  and [expr {[llength $failures] - 20}] more"
  }
  puts "abstract: $pins pins, [llength $failures] disagreements with the database"
  exit 1
}
puts "abstract: $pins pins, size [expr {double([$die dx]) / $dbu}] by [expr {double([$die dy]) / $dbu}] um, all as in the database"
