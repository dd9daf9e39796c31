# Netlist of a database, and with a chain list the chain table of the scan testbench
set database $::env(NETLIST_DATABASE)
set out $::env(NETLIST_OUT)

read_db $database
set block [ord::get_db_block]
write_verilog $out/sws_netlist.v
if {![info exists ::env(NETLIST_CHAINS)]} {
  exit
}

# Chain list
set chain_file $::env(NETLIST_CHAINS)
set chain -1
set in [open $chain_file]
while {[gets $in line] >= 0} {
  if {[regexp {^chain (\d+) group (\d+) length (\d+)} $line -> chain group length]} {
    set stated($chain) $length
    set members($chain) {}
  } elseif {[string trim $line] ne ""} {
    lappend members($chain) [string trim $line]
  }
}
close $in

for {set chain 0} {$chain < 16} {incr chain} {
  if {![info exists stated($chain)]} {
    error "$chain_file has no chain $chain"
  }
  if {$stated($chain) != [llength $members($chain)]} {
    error "$chain_file: chain $chain states length $stated($chain) but lists [llength $members($chain)] flops"
  }
}

# Flop access
# Each listed flop is read by its instance name, so a flop that the database lacks
# stops the run here rather than in the compiler.
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend lengths $stated($chain)
}
set longest [tcl::mathfunc::max {*}$lengths]

set include [open $out/scan_chains.svh w]
puts $include "localparam int CHAIN_LENGTH \[16\] = '{[join $lengths {, }]};"
puts $include "localparam int LONGEST = $longest;"
puts $include ""
puts $include "task automatic read_flops();"
for {set chain 0} {$chain < 16} {incr chain} {
  set position 0
  foreach name $members($chain) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "chain $chain position $position: no instance $name in $database"
    }
    if {[$inst findITerm SCD] eq "NULL"} {
      error "chain $chain position $position: $name is a [[$inst getMaster] getName], not a scan flop"
    }
    set path "dut.\\[string map {\\\[ \[ \\\] \]} $name] "
    puts $include "  flop_q\[$chain\]\[$position\] = $path.Q;"
    puts $include "  flop_d\[$chain\]\[$position\] = $path.D;"
    incr position
  }
}
puts $include "endtask"
close $include

puts "Chains: lengths $lengths"
