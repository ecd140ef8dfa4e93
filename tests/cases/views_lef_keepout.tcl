# Bad copy of the abstract

# Obstruct M3 over the whole block, keep-out included, and move div_sync one
# M5 track to the east in a copy of the abstract
lassign $argv good bad
set input [open $good]
set text [read $input]
close $input
if {![regexp {SIZE (\S+) BY (\S+) ;} $text -> width height]} {
  error "$good has no size"
}
if {![regsub {(\n  OBS\n)} $text "\\1    LAYER M3 ;\n     RECT  0 0 $width $height ;\n" text]} {
  error "$good has no obstruction section"
}
if {![regexp {PIN div_sync\n.*?RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $text -> x1 y1 x2 y2]} {
  error "$good has no div_sync shape"
}
set old "RECT  $x1 $y1 $x2 $y2 ;"
set new [format "RECT  %g %g %g %g ;" [expr {$x1 + 0.048}] $y1 [expr {$x2 + 0.048}] $y2]
set start [string first "PIN div_sync" $text]
set at [string first $old $text $start]
if {$at < 0} {
  error "div_sync's shape is not written as expected"
}
set text [string replace $text $at [expr {$at + [string length $old] - 1}] $new]
set output [open $bad w]
puts -nonewline $output $text
close $output
puts "wrote $bad with an M3 obstruction over the keep-out and div_sync moved to [lrange $new 1 4]"
