# List a database's instances, and its scan chain links, for flow/census.tcl
#
# CENSUS_ODB names the database and CENSUS_OUT the list to write. Each
# instance gives a line "inst NAME MASTER". With CENSUS_LINKS set, each chain
# link from one register's output to the next register's SI pin gives a line
# "link CHAIN FROM TO SAME BUFFERS", where SAME is 1 when both registers hang
# on one clock net (one leaf of the tree) and BUFFERS counts the buffers
# between them.

read_db $::env(CENSUS_ODB)
set block [ord::get_db_block]
set channel [open $::env(CENSUS_OUT) w]
puts $channel "# instances of $::env(CENSUS_ODB), written by flow/census_dump.tcl"
foreach inst [$block getInsts] {
  puts $channel [list inst [$inst getName] [[$inst getMaster] getName]]
}

if {[info exists ::env(CENSUS_LINKS)] && $::env(CENSUS_LINKS) ne ""} {
  # Step back from an SI pin's net through buffers to a register or a port
  proc link_source {net} {
    set buffers 0
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return [list port $net $buffers]
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        return [list flop $inst $buffers]
      }
      if {![string match BUF* $master] && ![string match HB* $master]} {
        error "scan link through [$inst getName] ($master), which is neither buffer nor register"
      }
      incr buffers
      set net [[$inst findITerm A] getNet]
    }
    error "scan link from an undriven net"
  }
  set registers 0
  for {set index 0} {$index < 8} {incr index} {
    set start [[$block findBTerm "scan_in\[$index\]"] getNet]
    lassign [link_source [[$block findBTerm "scan_out\[$index\]"] getNet]] kind flop buffers
    if {$kind ne "flop"} {
      error "scan_out\[$index\] is not driven by a register"
    }
    while {1} {
      incr registers
      lassign [link_source [[$flop findITerm SI] getNet]] kind source buffers
      if {$kind eq "port"} {
        if {$source ne $start} {
          error "chain $index starts at another port than scan_in\[$index\]"
        }
        puts $channel [list head $index [$flop getName] $buffers]
        break
      }
      set same [expr {[[$source findITerm CLK] getNet] eq [[$flop findITerm CLK] getNet]}]
      puts $channel [list link $index [$source getName] [$flop getName] $same $buffers]
      set flop $source
    }
  }
  puts "census: $registers registers on the chains"
}
close $channel
puts "census: wrote $::env(CENSUS_OUT)"
