# Netlist with two scan links swapped between chains

source $::env(FLOW_VARS)
suppress_message ORD 2011
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
puts "chain swap: reading $::env(SCAN_NETLIST)"
read_verilog $::env(SCAN_NETLIST)
link_design twa_top
set block [ord::get_db_block]

# Return the flop that drives a net, past buffers
proc driving_flop {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  error "no scan flop drives [$net getName]"
}

# Find the flop 100 links before scan_out on chains 1 and 2
# Both chains are in the core domain and equally long, so the swap keeps every
# length, domain and flop count, and only the data at scan_out shows it.
set picked {}
foreach index {1 2} {
  set flop [driving_flop [[$block findBTerm "scan_out\[$index\]"] getNet]]
  for {set step 1} {$step < 100} {incr step} {
    set flop [driving_flop [[$flop findITerm SI] getNet]]
  }
  lappend picked $flop
}

# Swap their scan inputs
lassign $picked first second
set first_net [[$first findITerm SI] getNet]
set second_net [[$second findITerm SI] getNet]
[$first findITerm SI] disconnect
[$second findITerm SI] disconnect
[$first findITerm SI] connect $second_net
[$second findITerm SI] connect $first_net
puts "chain swap: [$first getName] now shifts from [$second_net getName]"
puts "chain swap: [$second getName] now shifts from [$first_net getName]"

write_verilog $::env(SCAN_BAD_NETLIST)
puts "chain swap: wrote $::env(SCAN_BAD_NETLIST)"
