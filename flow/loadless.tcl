# Buffers without loads
#
# The clock tree stage leaves some leaf buffers with nothing to drive, and repair may
# leave a buffer whose loads moved away: run R20's final database had 13 such
# sg13g2_buf_16 cells, 12 of them in the clock tree, whose nets the extraction could not
# annotate (the hand-off check's failure). The global-route and ECO stages remove them. Each buffer, inverter or delay cell whose
# output net drives no pin and no port goes, with that net, until none is left. The tree
# builder's dummy loads (clkload*), whose outputs have no net at all, stay. Returns the nets
# that fed the removed cells.
proc remove_loadless_buffers {} {
  set block [ord::get_db_block]
  set fed {}
  set removed 0
  while 1 {
    set found {}
    foreach inst [$block getInsts] {
      if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} continue
      if {[$inst isDoNotTouch]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
          lappend found $inst
        }
      }
    }
    if {![llength $found]} break
    foreach inst $found {
      puts "Loadless buffer removed: [$inst getName] ([[$inst getMaster] getName])"
      set outputs {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
          lappend outputs $net
        } else {
          lappend fed [$net getName]
        }
      }
      odb::dbInst_destroy $inst
      foreach net $outputs {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  puts "Loadless buffers removed: $removed"
  return [lsort -unique $fed]
}
