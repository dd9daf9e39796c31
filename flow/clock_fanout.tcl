# Clock nets over the fanout limit
#
# Uses clock_nets, iterm_location and sta_pin of flow/clock_taps.tcl.

# Loads of a clock net in groups of at most limit, halved along the wider side of their
# spread
proc split_groups {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms {lindex [iterm_location $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [iterm_location $iterm] 1}]
  set xs_sorted [lsort -integer $xs]
  set ys_sorted [lsort -integer $ys]
  set index [expr {[lindex $xs_sorted end] - [lindex $xs_sorted 0] >= [lindex $ys_sorted end] - [lindex $ys_sorted 0] ? 0 : 1}]
  set keyed [lmap iterm $iterms {list [lindex [iterm_location $iterm] $index] $iterm}]
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 $half-1] $limit] [split_groups [lrange $sorted $half end] $limit]]
}

# Clock nets with more than limit loads get one buffer of cell for each group of up to limit
# loads, placed among its group. Returns the number of buffers added.
proc split_clock_fanout {limit cell} {
  global clock_split_count
  if {![info exists clock_split_count]} {
    set clock_split_count 0
  }
  set added 0
  foreach net [clock_nets] {
    # Ports carry no fanout limit.
    if {[$net getFirstOutput] eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $limit} continue
    set groups [split_groups $loads $limit]
    puts "Clock fanout: [$net getName] drives [llength $loads] loads, split into [llength $groups] groups"
    foreach group $groups {
      incr clock_split_count
      insert_buffer -buffer_cell $cell -load_pins [lmap iterm $group {sta_pin $iterm}] \
        -buffer_name clock_split_$clock_split_count
      incr added
    }
  }
  return $added
}
