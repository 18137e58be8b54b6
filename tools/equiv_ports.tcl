# Netlist copy without some outputs of its top and with some box pins tied low
# (tclsh equiv_ports.tcl NETLIST COPY TOP [-remove PORT...] [-tie LIBERTY CELL/PIN...])

lassign $argv source target top
set removed {}
set tied {}
set list removed
foreach word [lrange $argv 3 end] {
  if {$word eq "-remove"} {
    set list removed
  } elseif {$word eq "-tie"} {
    set list tied
  } else {
    lappend $list $word
  }
}

set input [open $source]
set text [read $input]
close $input

# Port list of the top module
set header [format {module\s+%s\s*\(([^)]*)\)\s*;} $top]
if {![regexp -indices $header $text -> list]} {
  puts stderr "equiv_ports: no header of module $top in $source"
  exit 1
}
lassign $list first last
set listed [lmap port [split [string range $text $first $last] ","] {string trim $port}]
set ports {}
foreach port $listed {
  if {$port ni $removed} {
    lappend ports $port
  }
}
if {[llength $ports] != [llength $listed] - [llength $removed]} {
  puts stderr "equiv_ports: not every one of $removed is a port of $top"
  exit 1
}
set text [string replace $text $first $last [join $ports ",\n    "]]

# Each removed output stays as a wire, so the cells that drove it keep their net.
foreach port $removed {
  set declaration [format {\n(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;} $port]
  if {[regsub $declaration $text "\n\\1wire\\2$port;" text] != 1} {
    puts stderr "equiv_ports: no single output declaration of $port in $source"
    exit 1
  }
}

# Tied box pins take a constant of the width that the box's Liberty view gives them.
if {[llength $tied]} {
  set view [lindex $tied 0]
  set input [open $view]
  if {[string match *.gz $view]} {
    zlib push gunzip $input
  }
  set library [read $input]
  close $input
}
foreach item [lrange $tied 1 end] {
  lassign [split $item /] cell pin
  set start [string first "cell (\"$cell\")" $library]
  if {$start < 0} {
    set start [string first "cell ($cell)" $library]
  }
  if {$start < 0} {
    puts stderr "equiv_ports: no cell $cell in $view"
    exit 1
  }
  set bus [format {bus\s*\(\s*"?%s"?\s*\)\s*\{\s*bus_type\s*:\s*"?(\w+)"?} $pin]
  if {[regexp -start $start $bus $library -> type]} {
    if {![regexp [format {type\s*\(\s*"?%s"?\s*\)\s*\{[^\}]*?bit_width\s*:\s*(\d+)} $type] $library -> width]} {
      puts stderr "equiv_ports: no width of bus type $type in $view"
      exit 1
    }
  } elseif {[regexp -start $start [format {pin\s*\(\s*"?%s"?\s*\)} $pin] $library]} {
    set width 1
  } else {
    puts stderr "equiv_ports: $cell has no pin $pin in $view"
    exit 1
  }

  # Each instance's connection of the pin, up to its closing parenthesis
  set opening ".$pin\("
  set count 0
  set start 0
  while {[regexp -indices -start $start [format {\m%s\s+\S+\s*\(} $cell] $text instance]} {
    set open [string first $opening $text [lindex $instance 1]]
    set end [string first ");" $text [lindex $instance 1]]
    if {$open < 0 || ($end >= 0 && $open > $end)} {
      puts stderr "equiv_ports: an instance of $cell at [lindex $instance 0] does not connect $pin"
      exit 1
    }
    set index [expr {$open + [string length $opening]}]
    set depth 1
    while {$depth > 0} {
      switch -- [string index $text $index] {
        ( {incr depth}
        ) {incr depth -1}
        {} {
          puts stderr "equiv_ports: unbalanced connection of $pin in $source"
          exit 1
        }
      }
      incr index
    }
    set text [string replace $text $open [expr {$index - 1}] ".$pin\(${width}'b0)"]
    set start [expr {$open + 1}]
    incr count
  }
  if {$count == 0} {
    puts stderr "equiv_ports: no instance of $cell in $source"
    exit 1
  }
}

set output [open $target w]
puts -nonewline $output $text
close $output
