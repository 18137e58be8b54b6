# Worst setup and hold slack of a final layout by endpoint class, at one corner

proc fail {message} {
  puts "aim gap: FAIL $message"
  exit 1
}

foreach name {GAP_READING GAP_CORNER GAP_LIBS GAP_SPEF GAP_SDC GAP_OUT GAP_MEMORY_CELL
  GAP_TEST_CONTROLS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "setting $name is empty"
  }
}
set design [expr {[info exists ::env(GAP_DB)] ? $::env(GAP_DB) : ""}]
set netlist [expr {[info exists ::env(GAP_NETLIST)] ? $::env(GAP_NETLIST) : ""}]
if {($design eq "") == ($netlist eq "")} {
  fail "give exactly one of GAP_DB and GAP_NETLIST"
}
foreach file [concat $::env(GAP_LIBS) [list $design$netlist $::env(GAP_SPEF) $::env(GAP_SDC)]] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing or empty input $file"
  }
}
if {$::env(GAP_TEST_CONTROLS) ni {free held}} {
  fail "test controls '$::env(GAP_TEST_CONTROLS)' are neither free nor held"
}
set out $::env(GAP_OUT)
file mkdir $out
file delete $out/summary.txt

# One corner, the layout, its extracted wires, the flow's constraints on the built tree
foreach library $::env(GAP_LIBS) {
  read_liberty $library
}
if {$design ne ""} {
  read_db $design
} else {
  read_verilog $netlist
  link_design $::env(GAP_TOP)
}
# Wires go in ahead of the SDC, so that the port budgets' reference pin is picked on extracted
# wires, as sign-off picks it.
read_spef $::env(GAP_SPEF)

# The layout's stages leave scan enable and test mode free, and sign-off holds them low.
if {$::env(GAP_TEST_CONTROLS) eq "free"} {
  set ::env(FLOW_FREE_TEST_CONTROLS) 1
} else {
  unset -nocomplain ::env(FLOW_FREE_TEST_CONTROLS)
}
set ::clock_tree_built 1
read_sdc $::env(GAP_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}

# Endpoint classes
proc names {objects} {
  set found {}
  foreach object $objects {
    dict set found [get_full_name $object] $object
  }
  return $found
}

set memories [get_cells -hierarchical -filter "ref_name == $::env(GAP_MEMORY_CELL)"]
if {![llength $memories]} {
  fail "no instance of $::env(GAP_MEMORY_CELL)"
}
set memory_pins {}
set memory_clocks {}
foreach pin [get_pins -of_objects $memories -filter "direction == input"] {
  if {[sta::is_clock $pin]} {
    lappend memory_clocks $pin
  } else {
    dict set memory_pins [get_full_name $pin] $pin
  }
}

set scan_inputs {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"]] {
  if {[get_property $pin lib_pin_name] eq "SI"} {
    dict set scan_inputs [get_full_name $pin] $pin
  }
}
if {![dict size $scan_inputs]} {
  fail "no scan input of an SDFH cell"
}

set register_pins {}
dict for {name pin} [names [all_registers -data_pins]] {
  if {![dict exists $memory_pins $name] && ![dict exists $scan_inputs $name]} {
    dict set register_pins $name $pin
  }
}
set launch_pins [concat [all_registers -clock_pins] $memory_clocks]
set input_ports [all_inputs -no_clocks]
set output_ports [all_outputs]

# Worst slack over the paths that a query finds, or "-" where there is none. The ends of the
# worst path are kept for the summary.
proc worst {side args} {
  set best ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      fail "slack '$slack' of a $side path is not a number"
    }
    if {$best eq "" || $slack < $best} {
      set best $slack
      set ::ends($side) "[get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
    }
  }
  expr {$best eq "" ? "-" : [format %.1f $best]}
}

set rows [list design [worst max] [worst min]]
if {[lindex $rows 1] eq "-" || [lindex $rows 2] eq "-"} {
  fail "no constrained path in the design"
}
set design_ends [list $ends(max) $ends(min)]
lappend rows other_registers [worst max -from $launch_pins -to [dict values $register_pins]] \
  [worst min -from $launch_pins -to [dict values $register_pins]]
lappend rows memory_pins [worst max -to [dict values $memory_pins]] [worst min -to [dict values $memory_pins]]
lappend rows scan_inputs [worst max -to [dict values $scan_inputs]] [worst min -to [dict values $scan_inputs]]
lappend rows input_ports [worst max -from $input_ports] [worst min -from $input_ports]
lappend rows output_ports [worst max -to $output_ports] [worst min -to $output_ports]

# Written last, so that a session that stops early leaves none
set file [open $out/summary.tmp w]
puts $file "reading $::env(GAP_READING)"
puts $file "corner $::env(GAP_CORNER)"
puts $file "test_controls $::env(GAP_TEST_CONTROLS)"
puts $file [format "%-16s %9s %9s %9s" class endpoints setup_ps hold_ps]
set counts [list design - other_registers [dict size $register_pins] memory_pins [dict size $memory_pins] \
  scan_inputs [dict size $scan_inputs] input_ports [llength $input_ports] output_ports [llength $output_ports]]
foreach {class setup hold} $rows {
  puts $file [format "%-16s %9s %9s %9s" $class [dict get $counts $class] $setup $hold]
}
puts $file "worst_setup_path [lindex $design_ends 0]"
puts $file "worst_hold_path [lindex $design_ends 1]"
close $file
file rename -force $out/summary.tmp $out/summary.txt
puts [exec cat $out/summary.txt]
