# Hold cells of a final database, traced to the endpoints they serve and sorted by cause

proc fail {message} {
  puts "hold: FAIL $message"
  exit 1
}

foreach name {HOLD_LEVEL HOLD_CORNER HOLD_LIBS HOLD_DB HOLD_SPEF HOLD_SDC HOLD_OUT HOLD_CELL_PATTERN HOLD_MEMORY_CELL
  HOLD_CLOCK} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "setting $name is empty"
  }
}
foreach file [concat $::env(HOLD_LIBS) [list $::env(HOLD_DB) $::env(HOLD_SPEF) $::env(HOLD_SDC)]] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing or empty input $file"
  }
}
set out $::env(HOLD_OUT)
file mkdir $out
set bank_cell [expr {[info exists ::env(HOLD_BANK_CELL)] ? $::env(HOLD_BANK_CELL) : ""}]
set port_pattern [expr {[info exists ::env(HOLD_PORT_PATTERN)] ? $::env(HOLD_PORT_PATTERN) : ""}]

# One corner, the flow's constraints against the built tree, extracted wires
foreach library $::env(HOLD_LIBS) {
  read_liberty $library
}
read_db $::env(HOLD_DB)
set ::env(FLOW_FREE_TEST_CONTROLS) 1
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HOLD_SPEF)
if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}
set mean [mean_clock_arrival $::env(HOLD_CLOCK)]

set block [ord::get_db_block]

# Hold cells by the repair's naming
set hold_cells {}
foreach inst [$block getInsts] {
  if {[regexp $::env(HOLD_CELL_PATTERN) [$inst getName]]} {
    lappend hold_cells $inst
  }
}
if {![llength $hold_cells]} {
  fail "no cell matches $::env(HOLD_CELL_PATTERN)"
}
puts "hold: [llength $hold_cells] hold cells"

# Clock arrival at a pin, midway between early and late
array set arrival_cache {}
proc rise_arrival {pin} {
  set name [get_full_name $pin]
  if {[info exists ::arrival_cache($name)]} {
    return $::arrival_cache($name)
  }
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set head "($::env(HOLD_CLOCK) ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    fail "no rising clock arrival at $name"
  }
  set ::arrival_cache($name) [expr {($early + $late) / 2}]
  return $::arrival_cache($name)
}

# A clock net is gated when a clock gate stands between it and the clock port.
array set gated_cache {}
proc gated_net {net} {
  set key [$net getName]
  if {[info exists ::gated_cache($key)]} {
    return $::gated_cache($key)
  }
  set driver [$net getFirstOutput]
  set gated 0
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set input [$inst findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set gated [gated_net [$input getNet]]
      }
    }
  }
  set ::gated_cache($key) $gated
  return $gated
}

proc clock_pin_of {inst_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    return ""
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    return ""
  }
  return $iterm
}

# Endpoints of each hold cell, from its output forward through combinational cells to the
# data pins of registers, clock gates, memories and blocks, and to output ports
proc timing_end {master} {
  expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}
}

array set net_ends {}
proc net_endpoints {net} {
  set key [$net getName]
  if {[info exists ::net_ends($key)]} {
    return $::net_ends($key)
  }
  set ::net_ends($key) {}
  set ends {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ends [get_full_name [get_ports [$bterm getName]]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[timing_end $master]} {
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {![sta::is_clock $pin]} {
        lappend ends [get_full_name $pin]
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend ends {*}[net_endpoints [$output getNet]]
      }
    }
  }
  set ::net_ends($key) [lsort -unique $ends]
  return $::net_ends($key)
}

set cell_endpoints {}
set all_endpoints {}
foreach inst $hold_cells {
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "" || [$output getNet] eq "NULL"} {
    fail "hold cell [$inst getName] has no output"
  }
  set names [net_endpoints [$output getNet]]
  foreach name $names {
    dict set all_endpoints $name 1
  }
  dict set cell_endpoints [$inst getName] $names
}
puts "hold: [dict size $all_endpoints] endpoints"

# Worst hold path to each endpoint
set endpoint_objects {}
foreach name [dict keys $all_endpoints] {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    fail "endpoint $name is neither pin nor port"
  }
  lappend endpoint_objects $object
}
set paths [find_timing_paths -path_delay min -to $endpoint_objects -endpoint_path_count 1 \
  -group_path_count [expr {2 * [llength $endpoint_objects]}]]
set worst {}
foreach path $paths {
  set name [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 1]} {
    dict set worst $name [list [get_property $path startpoint] $slack]
  }
}

# Class of each endpoint, in this order: the pin itself, then where its worst path starts
proc instance_of {name} {
  if {[regexp {^(.*)/[^/]+$} $name -> inst]} {
    return $inst
  }
  return ""
}

set classes {memory_pins bank_pins output_ports scan_inputs input_ports engine_port_internal gated_free other_registers}
set rows {}
foreach name [dict keys $all_endpoints] {
  set inst_name [instance_of $name]
  set inst [expr {$inst_name eq "" ? "NULL" : [$block findInst $inst_name]}]
  set master [expr {$inst eq "NULL" ? "" : [[$inst getMaster] getName]}]
  set pin_name [lindex [split $name /] end]
  set start ""
  set slack ""
  set start_port 0
  if {[dict exists $worst $name]} {
    lassign [dict get $worst $name] start_object slack
    set start [get_full_name $start_object]
    set start_port [expr {[get_ports -quiet $start] ne "" && [string first / $start] < 0}]
  }
  set start_inst [instance_of $start]

  # Capture clock
  set capture ""
  set capture_gated ""
  if {$master eq $::env(HOLD_MEMORY_CELL)} {
    set clock_name [expr {[string match r* $pin_name] ? "rclk" : "wclk"}]
    set capture [rise_arrival [get_pins $inst_name/$clock_name]]
  } elseif {$master ne "" && $master eq $bank_cell} {
    set capture [rise_arrival [get_pins $inst_name/$::env(HOLD_CLOCK)]]
  } elseif {$inst ne "NULL" && [set clock_iterm [clock_pin_of $inst_name]] ne ""} {
    set capture [rise_arrival [get_pins $inst_name/CLK]]
    set capture_gated [gated_net [$clock_iterm getNet]]
  }

  # Launch clock
  set launch ""
  set launch_gated ""
  if {$start ne "" && !$start_port} {
    set clock_iterm [clock_pin_of $start_inst]
    if {$clock_iterm ne ""} {
      set launch [rise_arrival [get_pins $start_inst/CLK]]
      set launch_gated [gated_net [$clock_iterm getNet]]
    } elseif {$start_inst ne "" && [get_cells -quiet $start_inst] ne ""
              && [get_property [get_cells $start_inst] ref_name] eq $::env(HOLD_MEMORY_CELL)} {
      set launch [rise_arrival [get_pins $start_inst/rclk]]
    } elseif {$start_inst ne "" && $bank_cell ne "" && [get_cells -quiet $start_inst] ne ""
              && [get_property [get_cells $start_inst] ref_name] eq $bank_cell} {
      set launch [rise_arrival [get_pins $start_inst/$::env(HOLD_CLOCK)]]
    }
  }

  if {$master eq $::env(HOLD_MEMORY_CELL)} {
    set class memory_pins
  } elseif {$master ne "" && $master eq $bank_cell} {
    set class bank_pins
  } elseif {$inst_name eq ""} {
    set class output_ports
  } elseif {[string match SDF* $master] && $pin_name eq "SI"} {
    set class scan_inputs
  } elseif {$start_port} {
    set class input_ports
  } elseif {$port_pattern ne "" && [regexp $port_pattern $inst_name -> engine]
            && [regexp $port_pattern $start_inst -> start_engine] && $engine eq $start_engine} {
    set class engine_port_internal
  } elseif {$capture_gated ne "" && $launch_gated ne "" && $capture_gated != $launch_gated} {
    set class gated_free
  } else {
    set class other_registers
  }
  dict set rows $name [list $class $slack $capture $launch $capture_gated $launch_gated $start]
}

# Each cell goes to the class that most of its endpoints are in, ties to the earlier class.
set cell_class {}
foreach {cell names} $cell_endpoints {
  set votes {}
  foreach name $names {
    dict incr votes [lindex [dict get $rows $name] 0]
  }
  set best unserved
  set best_count 0
  foreach class $classes {
    if {[dict exists $votes $class] && [dict get $votes $class] > $best_count} {
      set best $class
      set best_count [dict get $votes $class]
    }
  }
  dict set cell_class $cell $best
}

# Tables
proc average {values} {
  expr {[llength $values] ? [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] : "-"}
}

proc offset {value} {
  expr {$value eq "" ? "-" : [format %.1f [expr {$value - $::mean}]]}
}

set file [open $out/endpoints.tsv w]
puts $file "endpoint\tclass\thold_slack_ps\tcapture_minus_mean_ps\tlaunch_minus_mean_ps\tcapture_gated\tlaunch_gated\tstartpoint"
dict for {name row} $rows {
  lassign $row class slack capture launch capture_gated launch_gated start
  puts $file [join [list $name $class [expr {$slack eq "" ? "-" : [format %.1f $slack]}] [offset $capture] \
    [offset $launch] [expr {$capture_gated eq "" ? "-" : $capture_gated}] \
    [expr {$launch_gated eq "" ? "-" : $launch_gated}] [expr {$start eq "" ? "-" : $start}]] \t]
}
close $file

# Each cell's endpoint pin kind, the most common pin name among its endpoints without bus indices
set cell_pin {}
dict for {cell names} $cell_endpoints {
  set kinds {}
  foreach name $names {
    dict incr kinds [regsub -all {\[[0-9]+\]} [lindex [split $name /] end] {}]
  }
  set best -
  set best_count 0
  dict for {kind count} $kinds {
    if {$count > $best_count} {
      set best $kind
      set best_count $count
    }
  }
  dict set cell_pin $cell $best
}

set file [open $out/cells.tsv w]
puts $file "cell\tmaster\tclass\tpin\tendpoints"
foreach inst $hold_cells {
  set name [$inst getName]
  puts $file [join [list $name [[$inst getMaster] getName] [dict get $cell_class $name] [dict get $cell_pin $name] \
    [llength [dict get $cell_endpoints $name]]] \t]
}
close $file

set summary [open $out/summary.txt w]
puts $summary "level $::env(HOLD_LEVEL)"
puts $summary "corner $::env(HOLD_CORNER)"
puts $summary "mean_arrival_ps [format %.1f $mean]"
puts $summary "hold_cells [llength $hold_cells]"
puts $summary "endpoints [dict size $rows]"
puts $summary [format "%-22s %7s %9s %13s %13s %13s" class cells endpoints capture_ps launch_ps worst_slack_ps]
foreach class [concat $classes unserved] {
  set cells 0
  dict for {cell owner} $cell_class {
    if {$owner eq $class} {
      incr cells
    }
  }
  set count 0
  set captures {}
  set launches {}
  set slacks {}
  dict for {name row} $rows {
    lassign $row row_class slack capture launch
    if {$row_class ne $class} {
      continue
    }
    incr count
    if {$capture ne ""} {
      lappend captures [expr {$capture - $mean}]
    }
    if {$launch ne ""} {
      lappend launches [expr {$launch - $mean}]
    }
    if {$slack ne ""} {
      lappend slacks $slack
    }
  }
  puts $summary [format "%-22s %7d %9d %13s %13s %13s" $class $cells $count [average $captures] \
    [average $launches] [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "-"}]]
}

# Cells by class and endpoint pin
set pairs {}
dict for {cell class} $cell_class {
  dict incr pairs "$class [dict get $cell_pin $cell]"
}
puts $summary [format "%-22s %-12s %7s" class pin cells]
foreach pair [lsort [dict keys $pairs]] {
  puts $summary [format "%-22s %-12s %7d" {*}$pair [dict get $pairs $pair]]
}
close $summary
puts [exec cat $out/summary.txt]
