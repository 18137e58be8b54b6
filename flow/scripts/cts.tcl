# Clock tree, port budgets on the tree, repair at both corners and legal placement

source $::env(SCRIPTS_DIR)/open_corners.tcl

set block [ord::get_db_block]
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]

# The memories' clock pins come off the clock before the tree is built and are hung on the
# register tree after, since the tree builder would give the memories a tree of their own,
# which clocks them well ahead of the flops around them.
set memory_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(MACRO_MASTER)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend memory_pins $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [llength $memory_pins] memory clock pins held off the tree"

# Tree
estimate_parasitics -placement
set tree_options [list -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER)]
if {[info exists ::env(TREE_HOOK)]} {
  source $::env(TREE_HOOK)
}
clock_tree_synthesis {*}$tree_options

# A clock net is free when only buffers and inverters stand between it and the clock port.
proc free_clock_net {net port_net} {
  while {$net ne $port_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 1
}

# Leaf buffers of the free tree, those that drive flops with no clock gate on the way
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set buffer [$driver getInst]
  if {$buffer in $leaf_buffers || ![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  if {[free_clock_net [[$buffer findITerm A] getNet] $clock_net]} {
    lappend leaf_buffers $buffer
  }
}
if {![llength $leaf_buffers]} {
  error "cts: the tree has no free leaf buffer"
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each memory gets a buffer of its own beside its clock pins. Most flops sit behind a clock
# gate, a stage that the memories lack, so the buffer is fed from a level of the tree above the
# nearest free leaf buffer, which brings the memories within a few ps of the flops' mean.
set units [$block getDbUnitsPerMicron]
set memories {}
foreach iterm $memory_pins {
  dict lappend memories [$iterm getInst] $iterm
}
dict for {memory iterms} $memories {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [centre [$iterm getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set nearest ""
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]
  for {set level 1} {$level < $::env(CTS_MEMORY_FEED_LEVEL)} {incr level} {
    set feed [[[[$feed getFirstOutput] getInst] findITerm A] getNet]
    if {$feed eq $clock_net} {
      break
    }
  }
  set pins {}
  foreach iterm $iterms {
    $iterm connect $feed
    lappend pins [get_pins "[$memory getName]/[[$iterm getMTerm] getName]"]
  }
  set box [$memory getBBox]
  set location [list [expr {([$box xMax] + 2 * $units) / double($units)}] [expr {$y / double($units)}]]
  set name [string map {. _} [$memory getName]]
  insert_buffer -buffer_cell [[$nearest getMaster] getName] -load_pins $pins -location $location \
    -buffer_name clkbuf_${name} -net_name clknet_${name}
  puts [format "cts: %s clocked from %s, %.1f um from the nearest leaf buffer" [$memory getName] [$feed getName] \
    [expr {$nearest_distance / double($units)}]]
}

# Scan links within clock leaves, and between leaves in the order of the tree. The leaves'
# arrivals are taken at the fast corner, where hold binds.
source $::env(SCRIPTS_DIR)/scan_order.tcl
scan_order_by_tree fast

# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}

# Each memory's buffer moves up the tree a level at a time, towards the lead ahead of the
# registers' mean at the slow corner, and back again where the last step went further past it.
# The memories ask 50 ps of hold at every input.
source $::env(SCRIPTS_DIR)/clock_arrival.tcl
estimate_parasitics -placement
set registers [mean_clock_arrival clk slow]
dict for {memory iterms} $memories {
  set pin [get_full_name [get_pins "[$memory getName]/[[[lindex $iterms 0] getMTerm] getName]"]]
  set buffer [[[[lindex $iterms 0] getNet] getFirstOutput] getInst]
  set offset [expr {[rise_arrival $pin slow] - $registers}]
  while {$offset > -$::env(CTS_MEMORY_LEAD)} {
    set feed [[$buffer findITerm A] getNet]
    if {$feed eq $clock_net} {
      break
    }
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $upper
    estimate_parasitics -placement
    set moved [expr {[rise_arrival $pin slow] - $registers}]
    if {abs($moved + $::env(CTS_MEMORY_LEAD)) > abs($offset + $::env(CTS_MEMORY_LEAD))} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $feed
      estimate_parasitics -placement
      break
    }
    set offset $moved
  }
  puts [format "cts: %s clocked %.1f ps from the registers' mean, from %s" [$memory getName] $offset \
    [[[$buffer findITerm A] getNet] getName]]
}

# Repair and legal placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PCT)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source $::env(SCRIPTS_DIR)/report.tcl
report_cts -out_file $::env(STAGE_OUT)/tree.rpt

write_db $::env(STAGE_OUT)/cts.odb
