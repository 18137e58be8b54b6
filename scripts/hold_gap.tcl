# Hold of the top's final database in the flow's reading and in sign-off's, by endpoint, at one corner

proc fail {message} {
  puts "hold-gap: FAIL $message"
  exit 1
}

foreach name {HOLD_GAP_CORNER HOLD_GAP_SLOW_LIBS HOLD_GAP_FAST_LIBS HOLD_GAP_DB HOLD_GAP_FLOW_SPEF
  HOLD_GAP_SIGNOFF_SPEF HOLD_GAP_SDC HOLD_GAP_OUT HOLD_GAP_CLOCK HOLD_GAP_MEMORY_CELL HOLD_GAP_BANK_CELL
  HOLD_GAP_PORT_PATTERN HOLD_GAP_TEST_CONTROLS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "setting $name is empty"
  }
}
set corner $::env(HOLD_GAP_CORNER)
if {$corner ni {slow fast}} {
  fail "corner '$corner' is neither slow nor fast"
}
if {$::env(HOLD_GAP_TEST_CONTROLS) ni {free held}} {
  fail "test controls '$::env(HOLD_GAP_TEST_CONTROLS)' are neither free nor held"
}
set signoff_sdc [expr {[info exists ::env(HOLD_GAP_SIGNOFF_SDC)] ? [string trim $::env(HOLD_GAP_SIGNOFF_SDC)] : ""}]
foreach file [concat $::env(HOLD_GAP_SLOW_LIBS) $::env(HOLD_GAP_FAST_LIBS) [list $::env(HOLD_GAP_DB) \
  $::env(HOLD_GAP_FLOW_SPEF) $::env(HOLD_GAP_SIGNOFF_SPEF) $::env(HOLD_GAP_SDC)] $signoff_sdc] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing or empty input $file"
  }
}
set out $::env(HOLD_GAP_OUT)
file mkdir $out
file delete $out/summary.txt $out/endpoints.tsv
set clock $::env(HOLD_GAP_CLOCK)
set memory_cell $::env(HOLD_GAP_MEMORY_CELL)
set bank_cell $::env(HOLD_GAP_BANK_CELL)

# Both corners and the SDC ahead of any wires, as the flow's last stages open the design, so that
# the port budgets count from the reference pin that those stages pick
define_corners slow fast
foreach library $::env(HOLD_GAP_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(HOLD_GAP_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(HOLD_GAP_DB)
if {$::env(HOLD_GAP_TEST_CONTROLS) eq "free"} {
  set ::env(FLOW_FREE_TEST_CONTROLS) 1
} else {
  unset -nocomplain ::env(FLOW_FREE_TEST_CONTROLS)
}
set ::clock_tree_built 1
read_sdc $::env(HOLD_GAP_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}
set flow_reference [lindex [at_mean_arrival $clock] end]
if {$flow_reference eq "" || [get_pins -quiet $flow_reference] eq ""} {
  fail "the SDC's budgets have no reference pin"
}
set flow_reference [get_full_name $flow_reference]

set block [ord::get_db_block]

# Rising clock arrival at a pin as {early late}
proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival -scene $::corner -digits 3 $pin}
  set head "($::clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    fail "no rising clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# The register nearest the mean arrival of the rising-edge registers at this corner, as sign-off
# picks it in its one-corner session
proc nearest_mean {} {
  set found [::clock_arrival::sinks $::clock]
  if {![dict exists $found $::corner]} {
    fail "no register clock pin at the $::corner corner"
  }
  set latencies [dict get $found $::corner]
  set mean [::clock_arrival::mean $latencies]
  set ranked {}
  dict for {pin time} $latencies {
    lappend ranked [list [expr {abs($time - $mean)}] [get_full_name $pin]]
  }
  return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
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

proc instance_of {name} {
  if {[regexp {^(.*)/[^/]+$} $name -> inst]} {
    return $inst
  }
  return ""
}

# Clock pin that launches from an instance, and that captures at an endpoint
proc launch_pin {inst_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    return ""
  }
  set master [[$inst getMaster] getName]
  foreach pin_name [expr {$master eq $::memory_cell ? "rclk" : ($master eq $::bank_cell ? $::clock : "CLK")}] {
    if {[$inst findITerm $pin_name] ne "NULL"} {
      return $inst_name/$pin_name
    }
  }
  return ""
}

proc capture_pin {endpoint} {
  set inst_name [instance_of $endpoint]
  if {$inst_name eq ""} {
    return ""
  }
  set inst [$::block findInst $inst_name]
  set master [[$inst getMaster] getName]
  if {$master eq $::memory_cell} {
    return $inst_name/[expr {[string match r* [lindex [split $endpoint /] end]] ? "rclk" : "wclk"}]
  }
  if {$master eq $::bank_cell} {
    return $inst_name/$::clock
  }
  return [expr {[$inst findITerm CLK] ne "NULL" ? "$inst_name/CLK" : ""}]
}

# Worst hold path to every endpoint, with the clock arrivals at its two ends. Port paths take
# the reference pin's early arrival at launch and its late one at capture.
proc hold_reading {reference} {
  set paths [find_timing_paths -path_delay min -scenes $::corner -group_path_count 1000000 -endpoint_path_count 1]
  if {![llength $paths]} {
    fail "no hold path at the $::corner corner"
  }
  lassign [rise_arrival [get_pins $reference]] reference_early reference_late
  set cache {}
  set rows {}
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      continue
    }
    set start [get_full_name [get_property $path startpoint]]
    set start_port [expr {[string first / $start] < 0 && [get_ports -quiet $start] ne ""}]
    if {[dict exists $rows $endpoint] && [lindex [dict get $rows $endpoint] 0] <= $slack} {
      continue
    }
    set capture $reference_late
    set capture_pin [capture_pin $endpoint]
    if {$capture_pin ne ""} {
      if {![dict exists $cache $capture_pin]} {
        dict set cache $capture_pin [rise_arrival [get_pins $capture_pin]]
      }
      set capture [lindex [dict get $cache $capture_pin] 1]
    }
    set launch $reference_early
    if {!$start_port} {
      set launch ""
      set launch_pin [launch_pin [instance_of $start]]
      if {$launch_pin ne ""} {
        if {![dict exists $cache $launch_pin]} {
          dict set cache $launch_pin [rise_arrival [get_pins $launch_pin]]
        }
        set launch [lindex [dict get $cache $launch_pin] 0]
      }
    }
    dict set rows $endpoint [list $slack $start $start_port $capture $launch]
  }
  if {![dict size $rows]} {
    fail "no hold slack at the $::corner corner"
  }
  return $rows
}

# The mean arrival, and the arrivals at one candidate reference pin: the flow's stages' pick,
# sign-off's pick, or the register nearest this reading's mean
proc reading_line {name role reference} {
  lassign [rise_arrival [get_pins $reference]] early late
  format "%-8s %-13s mean_arrival_ps %.1f early_ps %.1f late_ps %.1f pin %s" $name $role \
    [mean_clock_arrival $::clock $::corner] $early $late $reference
}

# Flow's reading: the flow's own extraction and the reference pin that its stages pick, again on
# the extracted wires where the flow does so
read_spef $::env(HOLD_GAP_FLOW_SPEF)
if {[info exists ::env(HOLD_GAP_REFERENCE_ON_WIRES)] && $::env(HOLD_GAP_REFERENCE_ON_WIRES)} {
  read_sdc $::env(HOLD_GAP_SDC)
  set flow_reference [lindex [at_mean_arrival $clock] end]
  if {$flow_reference eq "" || [get_pins -quiet $flow_reference] eq ""} {
    fail "the SDC's budgets have no reference pin on the extracted wires"
  }
  set flow_reference [get_full_name $flow_reference]
}
set flow_rows [hold_reading $flow_reference]
set lines [list [reading_line flow flow_pick $flow_reference]]
set flow_nearest [nearest_mean]
lappend lines [reading_line flow nearest_mean $flow_nearest]

# Sign-off's reading: its extraction of this corner, and the budgets moved to the register that
# sign-off took as reference, which its applied SDC names where given
read_spef -corner $corner $::env(HOLD_GAP_SIGNOFF_SPEF)
set signoff_nearest [nearest_mean]
set signoff_reference $signoff_nearest
if {$signoff_sdc ne ""} {
  set file [open $signoff_sdc]
  set text [read $file]
  close $file
  if {![regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $text -> signoff_reference]} {
    fail "no reference pin in $signoff_sdc"
  }
  if {[get_pins -quiet $signoff_reference] eq ""} {
    fail "sign-off's reference pin $signoff_reference is not in the database"
  }
}

# The timer replaces a port's delay of the same clock edge and side, so each budget line of the
# SDC as applied is set again without -add_delay on the new pin.
set budgets $out/budgets.sdc
write_sdc $budgets
set file [open $budgets]
set text [read $file]
close $file
set moved 0
set file [open $budgets w]
foreach line [split $text \n] {
  if {[regexp {^set_(input|output)_delay } $line] && [string first "-reference_pin" $line] >= 0} {
    set line [string map [list "-add_delay " "" "{$flow_reference}" "{$signoff_reference}"] $line]
    puts $file $line
    incr moved
  }
}
close $file
if {!$moved} {
  fail "no port budget with a reference pin in the applied SDC"
}
source $budgets
set signoff_rows [hold_reading $signoff_reference]
lappend lines [reading_line signoff signoff_pick $signoff_reference] \
  [reading_line signoff nearest_mean $signoff_nearest] [reading_line signoff flow_pick $flow_reference]

# Class of each endpoint, as scripts/hold_classes.tcl sorts them, from its worst path in the
# flow's reading
proc endpoint_class {endpoint start start_port} {
  set inst_name [instance_of $endpoint]
  set inst [expr {$inst_name eq "" ? "NULL" : [$::block findInst $inst_name]}]
  set master [expr {$inst eq "NULL" ? "" : [[$inst getMaster] getName]}]
  set pin_name [lindex [split $endpoint /] end]
  if {$master eq $::memory_cell} {
    return memory_pins
  }
  if {$master eq $::bank_cell} {
    return bank_pins
  }
  if {$inst_name eq ""} {
    return output_ports
  }
  if {[string match SDF* $master] && $pin_name eq "SI"} {
    return scan_inputs
  }
  if {$start_port} {
    return input_ports
  }
  set start_inst [instance_of $start]
  if {[regexp $::env(HOLD_GAP_PORT_PATTERN) $inst_name -> engine]
      && [regexp $::env(HOLD_GAP_PORT_PATTERN) $start_inst -> start_engine] && $engine eq $start_engine} {
    return engine_port_internal
  }
  set capture_iterm [$inst findITerm CLK]
  set start_object [$::block findInst $start_inst]
  set launch_iterm [expr {$start_object eq "NULL" ? "NULL" : [$start_object findITerm CLK]}]
  if {$capture_iterm ne "NULL" && $launch_iterm ne "NULL" && [$capture_iterm getNet] ne "NULL"
      && [$launch_iterm getNet] ne "NULL"
      && [gated_net [$capture_iterm getNet]] != [gated_net [$launch_iterm getNet]]} {
    return gated_free
  }
  return other_registers
}

proc number {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}

set file [open $out/endpoints.tsv w]
puts $file [join {endpoint class startpoint flow_slack_ps signoff_slack_ps drop_ps flow_capture_ps
  signoff_capture_ps flow_launch_ps signoff_launch_ps} \t]
set count 0
foreach endpoint [lsort -unique [concat [dict keys $flow_rows] [dict keys $signoff_rows]]] {
  if {![dict exists $flow_rows $endpoint] || ![dict exists $signoff_rows $endpoint]} {
    puts "hold-gap: $endpoint is timed in one reading only"
    continue
  }
  lassign [dict get $flow_rows $endpoint] flow_slack start start_port flow_capture flow_launch
  lassign [dict get $signoff_rows $endpoint] signoff_slack - - signoff_capture signoff_launch
  puts $file [join [list $endpoint [endpoint_class $endpoint $start $start_port] $start [number $flow_slack] \
    [number $signoff_slack] [number [expr {$flow_slack - $signoff_slack}]] [number $flow_capture] \
    [number $signoff_capture] [number $flow_launch] [number $signoff_launch]] \t]
  incr count
}
close $file
if {!$count} {
  fail "no endpoint is timed in both readings"
}

# Written last, so that a session that stops early leaves none
set file [open $out/summary.tmp w]
puts $file "corner $corner"
puts $file "test_controls $::env(HOLD_GAP_TEST_CONTROLS)"
puts $file "flow_spef $::env(HOLD_GAP_FLOW_SPEF)"
puts $file "signoff_spef $::env(HOLD_GAP_SIGNOFF_SPEF)"
puts $file "signoff_sdc [expr {$signoff_sdc eq "" ? "-" : $signoff_sdc}]"
puts $file "flow_reference $flow_reference"
puts $file "signoff_reference $signoff_reference"
puts $file "signoff_nearest_mean $signoff_nearest"
puts $file "moved_budget_lines $moved"
puts $file "endpoints $count"
foreach line $lines {
  puts $file "reading $line"
}
close $file
file rename -force $out/summary.tmp $out/summary.txt
puts [exec cat $out/summary.txt]
