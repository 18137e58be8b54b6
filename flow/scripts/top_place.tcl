# Top placement: electrical and setup repair, legal placement, reports

source $::env(SCRIPTS_DIR)/open.tcl

# The engine port regions held the port cells in their band slices through global placement. The
# legalizer keeps every other cell out of a region, so they go now, or the repair and clock
# buffers of the port logic would land outside the bands.
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# Port buffers, so that no port meets logic directly
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# Repair and legal placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Setup repair may take out a port buffer where its delay costs more than it saves, as it did on
# tm_ready. Each input that meets logic directly gets its buffer back beside the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq $::env(CLOCK_PORT)} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {![llength $loads]} {
    continue
  }
  set box [$bterm getBBox]
  set name [string map {[ _ ] _} [$bterm getName]]
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -load_pins $loads \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    -buffer_name port_$name -net_name port_${name}_net
  puts "place: [$bterm getName] meets logic directly, and gets a port buffer again"
}

detailed_placement
check_placement -verbose

# Timing reports. The flow leaves the test controls free in function, so their paths are
# reported apart.
estimate_parasitics -placement
group_path -name test_controls -from [get_ports $::env(TEST_PORTS)]
set reports $::env(STAGE_OUT)
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_failing_paths -format tsv -max_count 50 -file $reports/failing.tsv
report_design_area

# Spine and band utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set west -1
set east -1
set south -1
set north -1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_CELL)} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set west [expr {max($west, [$box xMax])}]
  } else {
    set east [expr {$east < 0 ? [$box xMin] : min($east, [$box xMin])}]
  }
  set south [expr {$south < 0 ? [$box yMin] : min($south, [$box yMin])}]
  set north [expr {max($north, [$box yMax])}]
}
if {$west < 0 || $east < 0} {
  error "place: no bank pair found about the spine"
}
set boxes [dict create \
  spine [list $west $south $east $north] \
  north_band [list [$die xMin] $north [$die xMax] [$die yMax]] \
  south_band [list [$die xMin] [$die yMin] [$die xMax] $south]]
dict for {name box} $boxes {
  set row_area($name) 0.0
  set cell_area($name) 0.0
}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  dict for {name box} $boxes {
    lassign $box x1 y1 x2 y2
    set left [expr {max([$row_box xMin], $x1)}]
    set right [expr {min([$row_box xMax], $x2)}]
    if {$right > $left && [$row_box yMin] >= $y1 && [$row_box yMax] <= $y2} {
      set row_area($name) [expr {$row_area($name) + double($right - $left) * [$row_box dy]}]
    }
  }
}
set cells 0
set fast 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] ne "CORE_WELLTAP" && ![$master isEndCap]} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr fast
    }
  }
  set inst_box [$inst getBBox]
  set x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
  set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
  dict for {name box} $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      set cell_area($name) [expr {$cell_area($name) + double([$master getWidth]) * [$master getHeight]}]
    }
  }
}

# Worst paths by group
set function_tns 0.0
set worst [open $reports/worst.txt w]
foreach group {clk test_controls} {
  set paths [find_timing_paths -path_delay max -path_group $group -group_path_count 10 -endpoint_path_count 1]
  foreach path $paths {
    puts $worst [format "%s %.1f %s %s" $group [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $worst
set function_paths [find_timing_paths -path_delay max -path_group clk -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0]
foreach path $function_paths {
  set function_tns [expr {$function_tns + [get_property $path slack]}]
}
set function_wns [get_property [lindex [find_timing_paths -path_delay max -path_group clk] 0] slack]

# Congestion
set routable [check_routability -allow_congestion -report_file $reports/congestion.rpt]

# Summary
set summary [open $reports/summary.txt w]
puts $summary "wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "function_wns_ps [format %.1f $function_wns]"
puts $summary "function_tns_ps [format %.1f $function_tns]"
puts $summary "function_failing_endpoints [llength $function_paths]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $summary "cells $cells"
puts $summary "slvt_pct [format %.1f [expr {100.0 * $fast / $cells}]]"
dict for {name box} $boxes {
  puts $summary [format "%s_um %.3f %.3f %.3f %.3f" $name {*}[lmap value $box {expr {$value / double($dbu)}}]]
  puts $summary [format "%s_utilization_pct %.1f" $name [expr {100.0 * $cell_area($name) / $row_area($name)}]]
}
puts $summary "routable $routable"
close $summary

write_db $::env(STAGE_OUT)/$::env(DESIGN).odb
write_def $::env(STAGE_OUT)/$::env(DESIGN).def
write_verilog $::env(STAGE_OUT)/$::env(DESIGN).v
