# Copy of a placed bank DEF with one pin moved to the west edge and another put on M2

lassign $argv source target

set input [open $source]
set text [read $input]
close $input

# The first two signal pins of the PINS section
set start [string first "\nPINS " $text]
set pins [regexp -all -inline -indices -start $start \
  {\n\s*- (\S+) \+ NET \S+[^;]*?\+ USE SIGNAL[^;]*?\+ LAYER (\S+) \( (-?\d+) -?\d+ \) \( -?\d+ -?\d+ \)\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $text]
if {[llength $pins] < 12} {
  puts stderr "make_bad: fewer than two placed signal pins in $source"
  exit 1
}
lassign [lrange $pins 0 5] - name - left x
lassign [lrange $pins 6 11] second_whole second_name second_layer
set moved [string range $text {*}$name]
set relayered [string range $text {*}$second_name]
set west [expr {-[string range $text {*}$left]}]

# Last edit first, so that the first pin's indices still hold
set second_text [string range $text {*}$second_whole]
set moved_layer [string map [list "+ LAYER [string range $text {*}$second_layer] " "+ LAYER M2 "] $second_text]
set text [string replace $text {*}$second_whole $moved_layer]
set text [string replace $text {*}$x $west]

set output [open $target w]
puts -nonewline $output $text
close $output
puts "make_bad: $moved moved to the west edge, $relayered put on M2"
