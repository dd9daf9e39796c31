# Netlist of a database, with the chain table of the scan testbench or the bank table of the BIST testbench
set database $::env(NETLIST_DATABASE)
set out $::env(NETLIST_OUT)

read_db $database
set block [ord::get_db_block]
write_verilog $out/sws_netlist.v

# SRAM bank table
# Banks are numbered as the BIST registers number them: full-resolution banks first,
# then half, then quarter.
if {[info exists ::env(NETLIST_BANKS)]} {
  set offsets {full 0 half 8 quarter 12}
  set paths {}
  set macros 0
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    set name [string map {\\\[ \[ \\\] \]} [$inst getName]]
    if {![regexp {^g_(full|half|quarter)_bank\[(\d+)\]\.} $name -> level index]} {
      error "macro $name belongs to no bank"
    }
    incr macros
    dict set paths [expr {[dict get $offsets $level] + $index}] "dut.\\$name .i_SRAM_1P_behavioral_bm_bist"
  }
  for {set bank 0} {$bank < 14} {incr bank} {
    if {![dict exists $paths $bank]} {
      error "no macro for bank $bank in $database"
    }
  }
  if {$macros != 14} {
    error "$macros macros in $database, 14 expected"
  }

  set include [open $out/sram_banks.svh w]
  puts $include "task automatic stick_bit(int bank, int address, int position, bit value);"
  puts $include "  case (bank)"
  for {set bank 0} {$bank < 14} {incr bank} {
    puts $include "    $bank: [dict get $paths $bank].memory\[address\]\[position\] = value;"
  }
  puts $include "  endcase"
  puts $include "endtask"
  puts $include ""
  puts $include "function automatic logic \[63:0\] stored_word(int bank, int address);"
  puts $include "  case (bank)"
  for {set bank 0} {$bank < 14} {incr bank} {
    puts $include "    $bank: return 64'([dict get $paths $bank].memory\[address\]);"
  }
  puts $include "  endcase"
  puts $include "  return 64'(0);"
  puts $include "endfunction"
  puts $include ""
  for {set bank 0} {$bank < 14} {incr bank} {
    set path [dict get $paths $bank]
    puts $include "always @(posedge $path.CLK_MUX) count_access($bank, $path.A_BIST_EN, $path.MEN_MUX, $path.WEN_MUX, $path.REN_MUX);"
  }
  close $include
  puts "Banks: $macros macros, [dict get $paths 0] first"
}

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
