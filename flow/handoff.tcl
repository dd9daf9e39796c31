# Liberty view of the routed block for one corner and one mode
source flow/handoff_corner.tcl
read_db $build/final.odb
read_spef $handoff/sws_$corner.spef

set mode $::env(MODE)
read_view_constraints $mode
set name [dict get {func sws shift sws_shift} $mode]_$corner
set library $handoff/$name.lib
write_timing_model -library_name $name -cell_name sws $library

# Supply pins
# write_timing_model lists VDD and VSS as signal inputs, so they are turned into
# supply pins at the corner's voltage.
set voltage [dict get {slow 1.08 typ 1.20 fast 1.32} $corner]
set in [open $library]
set text [read $in]
close $in
foreach {pin type value} [list VDD primary_power $voltage VSS primary_ground 0.0] {
  set pattern "pin\\(\"$pin\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set replacement "pg_pin(\"$pin\") {\n      voltage_name : $pin;\n      pg_type : $type;\n    }"
  if {[regsub $pattern $text $replacement text] != 1} {
    error "$library: no signal pin $pin to turn into a supply pin"
  }
  regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1  voltage_map ($pin, $value);\n" text
}
set out [open $library w]
puts -nonewline $out $text
close $out

# Early clock to output
# write_timing_model gives each output its late clock to output only, which the top would
# also take for hold. The early view moves each of those tables by the early arrival less
# the late one, and is read with read_liberty -min.
set_clock_uncertainty 0 [all_clocks]
set arrivals {}
foreach clock [all_clocks] {
  set period [get_property $clock period]
  set_output_delay 0 -clock $clock [all_outputs]
  foreach edge {rise fall} {
    foreach path_delay {max min} {
      set ends [find_timing_paths -from $clock -${edge}_to [all_outputs] -path_delay $path_delay \
        -group_path_count 100000 -endpoint_path_count 1]
      foreach end $ends {
        set slack [get_property $end slack]
        set key [list [get_full_name [get_property $end endpoint]] [get_full_name $clock] $edge]
        dict set arrivals $key $path_delay [expr {$path_delay eq "max" ? $period - $slack : $slack}]
      }
    }
  }
  unset_output_delay -clock $clock [all_outputs]
}

# A table stays at the late arrival where the constraints leave no hold check on the
# output (the chain outputs and the frame marker in functional mode).
set lines {}
set moved 0
set kept 0
set largest 0.0
foreach line [split $text "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
    set clock ""
    set type ""
    set table ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> clock]} {
  } elseif {[regexp {^\s*timing_type : (\w+)} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\(\w+\) \{} $line -> table]} {
  } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall}
            && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
    set key [list $pin $clock [string range $table 5 end]]
    if {[dict exists $arrivals $key min] && [dict exists $arrivals $key max]} {
      set shift [expr {[dict get $arrivals $key min] - [dict get $arrivals $key max]}]
      set largest [expr {max($largest, -$shift)}]
      set values [lmap value [split $values ,] {format %.5f [expr {$value + $shift}]}]
      set line "$head[join $values ,]$tail"
      incr moved
    } else {
      incr kept
    }
  }
  lappend lines $line
}
regsub "library \\($name\\)" [join $lines "\n"] "library (${name}_early)" text
set out [open $handoff/${name}_early.lib w]
puts -nonewline $out $text
close $out
puts [format "%s: %d clock to output tables moved to their early arrival, by up to %.3f ns, %d kept" $name $moved $largest $kept]
