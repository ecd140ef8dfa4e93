# Timing model without WAN arcs

# Remove every timing group of the wan_* pins from a copy of a func model, as
# write_timing_model does when the div4 clock is left generated on its gate
lassign $argv good bad
set input [open $good]
set lines [split [read -nonewline $input] "\n"]
close $input
set kept {}
set wan 0
set depth 0
set removed 0
foreach line $lines {
  if {$depth > 0} {
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    continue
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set wan [string match wan_* $name]
  }
  if {$wan && [regexp {^\s*timing\(\)\s*\{} $line]} {
    set depth 1
    incr removed
    continue
  }
  lappend kept $line
}
if {$removed == 0} {
  error "$good has no timing group on a wan_* pin"
}
set output [open $bad w]
puts $output [join $kept "\n"]
close $output
puts "wrote $bad without $removed timing groups of the wan_* pins"
