# Top hold trim: hold cells that the extracted timing shows to be surplus come out of the routed
# design or give way to a quicker delay cell, in batches that are routed, extracted and checked

set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/open_corners.tcl
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTE_LAYERS) $::env(ROUTE_ADJUSTMENT)
lassign [split $::env(ROUTE_LAYERS) -] bottom_layer top_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corners {slow fast}
set margin $::env(TRIM_HOLD_MARGIN)

# Hold margins by class of endpoint, where the gap between the flow's extraction and sign-off's
# was measured to need more or less than the margin above
set class_margins [expr {[info exists ::env(TRIM_CLASS_MARGINS)] ? $::env(TRIM_CLASS_MARGINS) : {}}]
set widest_margin [tcl::mathfunc::max $margin {*}[dict values $class_margins]]
set spef $::env(STAGE_OUT)/$::env(DESIGN).spef

# The timer takes extracted wires only through a SPEF file.
proc extracted_timing {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::spef
  foreach corner $::corners {
    read_spef -corner $corner $::spef
  }
}

proc worst_slacks {} {
  set slacks {}
  foreach corner $::corners {
    dict set slacks $corner setup [sta::worst_slack -max -scene $corner]
    dict set slacks $corner hold [sta::worst_slack -min -scene $corner]
  }
  return $slacks
}

proc slack_line {when slacks} {
  foreach corner $::corners {
    puts [format "trim: %s, %s corner, setup %.1f ps, hold %.1f ps" $when $corner \
      [dict get $slacks $corner setup] [dict get $slacks $corner hold]]
  }
}

proc hold_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Earliest arrival of each edge at a pin at one corner, as {rise fall}
proc early_arrivals {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
  if {![regexp {\(clk [v^]\) r ([-0-9.]+):[-0-9.]+ f ([-0-9.]+):[-0-9.]+} $text -> rise fall]} {
    return {}
  }
  return [list $rise $fall]
}

# Early delay of a cell from A to Y at one corner, the larger of its two edges
proc cell_delay {name corner} {
  set input [early_arrivals $name/A $corner]
  set output [early_arrivals $name/Y $corner]
  if {![llength $input] || ![llength $output]} {
    return ""
  }
  return [expr {max([lindex $output 0] - [lindex $input 0], [lindex $output 1] - [lindex $input 1])}]
}

# Worst hold path through a pin, at one corner or at either, as {slack endpoint}
proc hold_path {pin {corner ""}} {
  set scene [expr {$corner eq "" ? {} : [list -scene $corner]}]
  with_output_to_variable text {report_checks -path_delay min -through $pin {*}$scene -format end}
  if {![regexp {\n(\S+) \([^)]*\)\s+[-0-9.]+\s+[-0-9.]+\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text -> endpoint slack]} {
    return {}
  }
  return [list $slack $endpoint]
}

# Class of an endpoint: the pin itself, then where its worst hold path starts
array set endpoint_classes {}
proc endpoint_class {endpoint} {
  if {[info exists ::endpoint_classes($endpoint)]} {
    return $::endpoint_classes($endpoint)
  }
  set class registers
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    set class output_ports
  } else {
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    if {[info exists ::env(BANK_CELL)] && $reference eq $::env(BANK_CELL)} {
      set class bank_pins
    } elseif {[info exists ::env(MEMORY_CELL)] && $reference eq $::env(MEMORY_CELL)} {
      set class memory_pins
    } elseif {[lindex [split $endpoint /] end] eq "SI"} {
      set class scan_inputs
    } else {
      set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
      if {$path ne ""} {
        set start [get_full_name [get_property $path startpoint]]
        if {[string first / $start] < 0 && [get_ports -quiet $start] ne ""} {
          set class input_ports
        }
      }
    }
  }
  set ::endpoint_classes($endpoint) $class
  return $class
}

proc endpoint_margin {endpoint} {
  if {![dict size $::class_margins]} {
    return $::margin
  }
  set class [endpoint_class $endpoint]
  if {[dict exists $::class_margins $class]} {
    return [dict get $::class_margins $class]
  }
  return $::margin
}

# Endpoints under their margin at either corner
proc narrow_endpoints {} {
  set found {}
  foreach corner $::corners {
    with_output_to_variable text {report_checks -path_delay min -scene $corner -slack_max $::widest_margin \
      -group_path_count 100000 -endpoint_path_count 1 -format end}
    foreach {line endpoint slack} [regexp -all -inline -line \
        {^(\S+) \([^)]*\)\s+[-0-9.]+\s+[-0-9.]+\s+(-?[0-9.]+) \(} $text] {
      if {![dict size $::class_margins] || $slack < [endpoint_margin $endpoint]} {
        dict set found $endpoint 1
      }
    }
  }
  return [dict keys $found]
}

# Pins on the worst hold path to an endpoint
proc path_pins {endpoint} {
  set object [get_pins -quiet $endpoint]
  if {$object eq ""} {
    set object [get_ports -quiet $endpoint]
  }
  with_output_to_variable text {report_checks -path_delay min -to $object -format full -digits 1}
  set pins {}
  foreach {line pin} [regexp -all -inline -line {\s(\S+/\S+) \([^)]*\)$} $text] {
    lappend pins $pin
  }
  return $pins
}

# The delay cells on hand, slowest first, by their mean delay at the fast corner in this design
proc master_delays {cells} {
  set sums {}
  set counts {}
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {![string match HB* $master]} {
      continue
    }
    set delay [cell_delay [$inst getName] fast]
    if {$delay eq ""} {
      continue
    }
    dict incr counts $master
    dict set sums $master [expr {[dict exists $sums $master] ? [dict get $sums $master] + $delay : $delay}]
  }
  set means {}
  dict for {master sum} $sums {
    lappend means [list $master [expr {$sum / [dict get $counts $master]}]]
  }
  return [lsort -real -decreasing -index 1 $means]
}

# Signal nets on a cell's pins, whose wires are routed again after an edit
proc cell_nets {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

proc reroute {net_names} {
  foreach name [lsort -unique $net_names] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer
}

# One change for each endpoint: the removal of the cell with the longest delay that the
# endpoint's slack at both corners pays for with the margin left, or else the largest step to a
# quicker delay cell that it pays for. A step's saving is only scaled from the masters' means, so
# it must leave twice the margin.
proc choose {cells masters} {
  set chosen {}
  foreach inst $cells {
    set name [$inst getName]
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]] || [$inst isDoNotTouch]} {
      continue
    }
    set pin [get_pins $name/Y]
    set worst [hold_path $pin]
    if {![llength $worst]} {
      continue
    }
    lassign $worst bound endpoint
    set wanted [endpoint_margin $endpoint]
    set fits 1
    set known 1
    foreach corner $::corners {
      set delay($corner) [cell_delay $name $corner]
      if {$delay($corner) eq ""} {
        set known 0
        break
      }
      set slack($corner) $bound
      if {$bound - $delay($corner) < $wanted} {
        set slack($corner) [lindex [hold_path $pin $corner] 0]
      }
      if {$slack($corner) eq ""} {
        set known 0
        break
      }
      if {$slack($corner) - $delay($corner) < $wanted} {
        set fits 0
      }
    }
    if {!$known} {
      continue
    }
    set best [expr {[dict exists $chosen $endpoint] ? [dict get $chosen $endpoint] : {}}]
    if {$fits} {
      if {![llength $best] || [lindex $best 0] ne "remove" || $delay(fast) > [lindex $best 2]} {
        dict set chosen $endpoint [list remove $inst $delay(fast)]
      }
      continue
    }
    if {[llength $best] && [lindex $best 0] eq "remove"} {
      continue
    }
    set index [lsearch -index 0 $masters [[$inst getMaster] getName]]
    if {$index < 0} {
      continue
    }
    set mean [lindex $masters $index 1]
    foreach entry [lrange $masters $index+1 end] {
      lassign $entry quicker quicker_mean
      set share [expr {1 - $quicker_mean / $mean}]
      if {$slack(fast) - $share * $delay(fast) >= 2 * $wanted
          && $slack(slow) - $share * $delay(slow) >= 2 * $wanted
          && (![llength $best] || $share * $delay(fast) > [lindex $best 2])} {
        set best [list swap $inst [expr {$share * $delay(fast)}] $quicker]
        dict set chosen $endpoint $best
      }
    }
  }
  return $chosen
}

extracted_timing
source $::env(SCRIPTS_DIR)/budgets.tcl
budgets_on_wires trim
set before [worst_slacks]
slack_line before $before
set cells_before [llength [hold_cells]]
puts "trim: $cells_before hold cells"

set removed 0
set downsized 0
set restored 0
set added 0
for {set batch 1} {$batch <= $::env(TRIM_BATCHES)} {incr batch} {
  set cells [hold_cells]
  set chosen [choose $cells [master_delays $cells]]
  if {![dict size $chosen]} {
    puts "trim: batch $batch, nothing to change"
    break
  }

  # Each edit is noted with what it takes to undo it.
  set edits {}
  set touched {}
  set names {}
  global_route -start_incremental
  dict for {endpoint choice} $chosen {
    lassign $choice kind inst
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    lappend touched {*}[cell_nets $inst]
    if {$kind eq "remove"} {
      set loads {}
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm getInst] ne $inst} {
          lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
      lassign [$inst getLocation] x y
      lappend edits [list $endpoint remove $name $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $loads]
      lappend names $name
    } else {
      lappend edits [list $endpoint swap $name $master]
      replace_cell $name [lindex $choice 3]
    }
  }
  # remove_buffers with no names strips every buffer, the clock tree too, so it gets only a list
  # that is known to be full.
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  set swaps [expr {[llength $edits] - [llength $names]}]
  puts "trim: batch $batch, [llength $names] cells removed and $swaps downsized"
  detailed_placement
  reroute $touched
  extracted_timing
  slack_line "batch $batch" [worst_slacks]

  # Edits on the worst path of an endpoint that fell under the margin are undone, and routed again.
  set undone 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set narrow [narrow_endpoints]
    if {![llength $narrow]} {
      break
    }
    set on_paths {}
    foreach endpoint $narrow {
      foreach pin [path_pins $endpoint] {
        dict set on_paths $pin 1
      }
    }
    set undoing {}
    set kept {}
    foreach edit $edits {
      lassign $edit endpoint kind name master x y loads
      set hit [expr {$endpoint in $narrow || [dict exists $on_paths $name/Y]}]
      foreach load $loads {
        if {[dict exists $on_paths $load]} {
          set hit 1
        }
      }
      if {$hit} {
        lappend undoing $edit
      } else {
        lappend kept $edit
      }
    }
    if {![llength $undoing]} {
      break
    }
    global_route -start_incremental
    set touched {}
    foreach edit $undoing {
      lassign $edit endpoint kind name master x y loads
      if {$kind eq "remove"} {
        foreach load $loads {
          lappend touched [get_full_name [get_nets -of_objects [get_pins $load]]]
        }
        insert_buffer -buffer_cell $master -load_pins [get_pins $loads] -location [list $x $y] \
          -buffer_name $name -net_name ${name}_net
        incr removed -1
      } else {
        replace_cell $name $master
        lappend touched {*}[cell_nets [$block findInst $name]]
        incr swaps -1
      }
    }
    detailed_placement
    reroute $touched
    extracted_timing
    incr undone [llength $undoing]
    set edits $kept
    slack_line "batch $batch, pass $pass, [llength $undoing] edits undone for [llength $narrow] endpoints" \
      [worst_slacks]
  }
  incr removed [llength $names]
  incr downsized $swaps
  incr restored $undone

  # Endpoints still under the margin were moved by rerouting nearby, and each gets the quickest
  # delay cell in front of it. Hold repair would pad every end that meets hold narrowly as well.
  set narrow [lsearch -all -inline [narrow_endpoints] */*]
  if {[llength $narrow]} {
    set quicker [lindex [master_delays [hold_cells]] end 0]
    set number [tcl::mathfunc::max {*}[lmap inst [hold_cells] {string range [$inst getName] 4 end}]]
    global_route -start_incremental
    set touched {}
    foreach endpoint $narrow {
      lappend touched [get_full_name [get_nets -of_objects [get_pins $endpoint]]]
      set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $endpoint]]]]
      lassign [$inst getLocation] x y
      incr number
      insert_buffer -buffer_cell $quicker -load_pins [get_pins $endpoint] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name hold$number -net_name hold${number}_net
      incr added
    }
    detailed_placement
    reroute $touched
    extracted_timing
    slack_line "batch $batch, [llength $narrow] delay cells added" [worst_slacks]
  }
  foreach corner $corners {
    if {[dict get [worst_slacks] $corner setup] < 0} {
      error "trim: batch $batch left setup failing at the $corner corner"
    }
  }
}

# Router markers
drt::check_drc -output_file $::env(STAGE_OUT)/drc.rpt -marker_name trim
set markers [[$block findMarkerCategory trim] getMarkerCount]
puts "trim: $markers router violations"
if {$markers} {
  write_db $::env(STAGE_OUT)/trim.failed.odb
  error "trim: $markers router violations, listed in $::env(STAGE_OUT)/drc.rpt"
}

set after [worst_slacks]
slack_line after $after
foreach corner $corners {
  if {[dict get $after $corner hold] < 0} {
    error "trim: hold fails at the $corner corner"
  }
}
puts "trim: $removed hold cells removed and $downsized downsized, $restored edits undone, $added added,\
 [llength [hold_cells]] hold cells left of $cells_before"
source $::env(SCRIPTS_DIR)/report.tcl
write_db $::env(STAGE_OUT)/$::env(DESIGN).odb
