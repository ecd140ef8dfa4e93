# Changed copy of the delivered constraints

# Relax the FC input budget by 10 ps in a copy of the func constraints
lassign $argv good bad
set input [open $good rb]
set text [read $input]
close $input
if {[regsub {set_input_delay \{\*\}\$core_arrival -max 400 \$fc_inputs} $text \
      {set_input_delay {*}$core_arrival -max 390 $fc_inputs} text] != 1} {
  error "$good has no FC input budget to change"
}
set output [open $bad wb]
puts -nonewline $output $text
close $output
puts "wrote $bad with the FC input budget at 390 ps"
