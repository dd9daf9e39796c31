# Kept wires for a detailed route after an ECO
#
# The detailed router reads back the wires it wrote itself as it wrote them: each run
# and each via a path of its own. extract_parasitics orders every wire of the block
# (odb::orderWires) into branching paths, and in that form the router misreads them:
# a turn onto an extended point (an off-track pin jog) becomes one diagonal run and
# stops the router (DRT-1010), each via after the first in a path can take the wrong
# layer, and the ordering drops every patch (on R36: 2,144 nets read diagonal, 36,746
# nets read with shapes other than odb's, 81,183 patches lost). So before the detailed
# route every wire that is kept is copied back from the routed database, as the router
# wrote it.

set wire_op(PATH) $odb::dbWireDecoder_PATH
set wire_op(JUNCTION) $odb::dbWireDecoder_JUNCTION
set wire_op(SHORT) $odb::dbWireDecoder_SHORT
set wire_op(VWIRE) $odb::dbWireDecoder_VWIRE
set wire_op(POINT) $odb::dbWireDecoder_POINT
set wire_op(POINT_EXT) $odb::dbWireDecoder_POINT_EXT
set wire_op(VIA) $odb::dbWireDecoder_VIA
set wire_op(TECH_VIA) $odb::dbWireDecoder_TECH_VIA
set wire_op(RECT) $odb::dbWireDecoder_RECT
set wire_op(ITERM) $odb::dbWireDecoder_ITERM
set wire_op(BTERM) $odb::dbWireDecoder_BTERM
set wire_op(RULE) $odb::dbWireDecoder_RULE
set wire_op(END) $odb::dbWireDecoder_END_DECODE

# The patches of a wire in encoding order, each as its four offsets. The decoder's getRect
# takes output arguments, which Tcl cannot pass, so the offsets are read from the wire's
# opcodes (rect opcode 14, then its operands).
proc wire_rects {wire} {
  set rects {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    if {([$wire getOpcode $i] & 0x1F) == 14} {
      lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    }
  }
  return $rects
}

# Copies the encoding of source, a wire of another database, into wire, resolving layers,
# vias and terminals by name in this database.
proc copy_wire {source wire} {
  global wire_op
  set block [$wire getBlock]
  set tech [[ord::get_db] getTech]
  set rects [wire_rects $source]
  set decoder [odb::dbWireDecoder]
  $decoder begin $source
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids [dict create]
  for {set op [$decoder next]} {$op != $wire_op(END)} {set op [$decoder next]} {
    if {$op == $wire_op(PATH)} {
      $encoder newPath [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
    } elseif {$op == $wire_op(JUNCTION)} {
      set from [dict get $ids [$decoder getJunctionValue]]
      set type [$decoder getWireType]
      set op [$decoder next]
      if {$op == $wire_op(POINT_EXT)} {
        $encoder newPathExt $from [lindex [$decoder getPoint_ext] 2] $type
      } else {
        $encoder newPath $from $type
      }
      dict set ids [$decoder getJunctionId] $from
    } elseif {$op == $wire_op(SHORT) || $op == $wire_op(VWIRE)} {
      set from [dict get $ids [$decoder getJunctionValue]]
      set layer [$tech findLayer [[$decoder getLayer] getName]]
      if {$op == $wire_op(SHORT)} {
        $encoder newPathShort $from $layer [$decoder getWireType]
      } else {
        $encoder newPathVirtualWire $from $layer [$decoder getWireType]
      }
    } elseif {$op == $wire_op(POINT)} {
      dict set ids [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint]]
    } elseif {$op == $wire_op(POINT_EXT)} {
      dict set ids [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint_ext]]
    } elseif {$op == $wire_op(VIA)} {
      dict set ids [$decoder getJunctionId] [$encoder addVia [$block findVia [[$decoder getVia] getName]]]
    } elseif {$op == $wire_op(TECH_VIA)} {
      dict set ids [$decoder getJunctionId] [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
    } elseif {$op == $wire_op(RECT)} {
      set rects [lassign $rects rect]
      $encoder addRect {*}$rect
    } elseif {$op == $wire_op(ITERM)} {
      set iterm [$decoder getITerm]
      $encoder addITerm [[$block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
    } elseif {$op == $wire_op(BTERM)} {
      $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
    } elseif {$op == $wire_op(RULE)} {
      error "copy_wire: wire of [[$source getNet] getName] has a non-default rule"
    }
  }
  $encoder end
}

# Puts back the detailed router's own wires from the routed database at path on the named
# nets, and returns how many it restored. Commands that order the wires
# (extract_parasitics runs odb::orderWires) leave an encoding that the router misreads
# and drop the patches, so the kept wires are taken from the file, as the router wrote them.
proc restore_router_wires {path names} {
  set source_db [odb::dbDatabase_create]
  odb::read_db $source_db $path
  set source [[$source_db getChip] getBlock]
  set block [ord::get_db_block]
  set restored 0
  foreach name $names {
    set net [$block findNet $name]
    set source_net [$source findNet $name]
    if {$net eq "NULL" || $source_net eq "NULL" || [$source_net getWire] eq "NULL"} {
      error "restore_router_wires: net $name has no wire in $path"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      set wire [odb::dbWire_create $net]
    }
    copy_wire [$source_net getWire] $wire
    $net setWireOrdered 0
    incr restored
  }
  odb::dbDatabase_destroy $source_db
  return $restored
}

# Puts back the global route's guides from the routed database at path on the named nets,
# and returns how many nets' guides it replaced. The global route of the ECO
# saves guides for other nets too, and the changed guides of untouched nets started run
# E42's detailed route from 108,915 markers.
proc restore_router_guides {path names} {
  set source_db [odb::dbDatabase_create]
  odb::read_db $source_db $path
  set source [[$source_db getChip] getBlock]
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set replaced 0
  foreach name $names {
    set net [$block findNet $name]
    set source_net [$source findNet $name]
    $net clearGuides
    foreach guide [$source_net getGuides] {
      set copy [odb::dbGuide_create $net [$tech findLayer [[$guide getLayer] getName]] \
        [$tech findLayer [[$guide getViaLayer] getName]] [$guide getBox] [$guide isCongested]]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      $copy setIsJumper [$guide isJumper]
    }
    incr replaced
  }
  odb::dbDatabase_destroy $source_db
  return $replaced
}
