# Top clock: a trunk down the spine to the bank rows, a register tree timed to the banks' own

source $::env(SCRIPTS_DIR)/open_corners.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]

# Sinks by kind, all taken off the port's net
set bank_pins {}
set memory_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  set master_name [[[$iterm getInst] getMaster] getName]
  if {$master_name eq $::env(BANK_CELL)} {
    lappend bank_pins $iterm
  } elseif {$master_name eq $::env(MEMORY_CELL)} {
    lappend memory_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
foreach iterm [concat $bank_pins $memory_pins $register_pins] {
  $iterm disconnect
}
puts "cts: [llength $bank_pins] bank, [llength $memory_pins] memory and [llength $register_pins] register clock pins"

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A clock buffer at x y (database units) on the given net, with a new net behind it
proc clock_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$x - $width / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  # The net must not share the buffer's name, which a flat netlist reader takes as a clash.
  set output [odb::dbNet_create $::block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::trunk_cells $inst
  return $output
}

# Bank rows, north to south, each with its west and east clock pins
set rows {}
foreach iterm $bank_pins {
  lassign [centre [$iterm getBBox]] x y
  dict lappend rows $y $iterm
}
set row_ys [lsort -integer -decreasing [dict keys $rows]]
dict for {y pins} $rows {
  if {[llength $pins] != 2} {
    error "cts: bank row at [expr {$y / double($dbu)}] um has [llength $pins] clock pins, 2 expected"
  }
}
set pin_xs [lmap iterm $bank_pins {lindex [centre [$iterm getBBox]] 0}]
set spine_x [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2}]

# Trunk from the port to the middle of the rows, with repeaters no further apart than the spacing.
# The first stage stands right inside the pin.
set master $::env(TRUNK_BUFFER)
set trunk_cells {}
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
lassign [centre [[lindex [[$block findBTerm $::env(CLOCK_PORT)] getBPins] 0] getBBox]] port_x port_y
set y [expr {($port_y / $row_height - 2) * $row_height}]
set net [clock_buffer clk_trunk_0 $master $port_x $y $clock_net]
set middle_y [expr {([lindex $row_ys 0] + [lindex $row_ys end]) / 2}]
set spacing [expr {round($::env(TRUNK_SPACING) * $dbu)}]
set stages [expr {int(ceil(double($y - $middle_y + abs($port_x - $spine_x)) / $spacing))}]
for {set stage 1} {$stage < $stages} {incr stage} {
  set y [expr {$y - ($y - $middle_y) / ($stages - $stage + 1)}]
  set net [clock_buffer clk_trunk_$stage $master $spine_x $y $net]
}

# Balanced branches. A branch splits its rows into a north and a south half and feeds each from a
# buffer at its middle, and a row's own buffer stands between its two banks' clock pins.
proc branch {name row_ys input} {
  global rows spine_x
  set y [expr {([lindex $row_ys 0] + [lindex $row_ys end]) / 2}]
  set net [clock_buffer $name $::env(TRUNK_BUFFER) $spine_x $y $input]
  if {[llength $row_ys] == 1} {
    foreach iterm [dict get $rows [lindex $row_ys 0]] {
      $iterm connect $net
    }
    return $net
  }
  set half [expr {[llength $row_ys] / 2}]
  branch ${name}_n [lrange $row_ys 0 $half-1] $net
  branch ${name}_s [lrange $row_ys $half end] $net
  return $net
}
set middle_net [branch clk_row $row_ys $net]

# Register tree root at the middle of the trunk
set register_net [clock_buffer clk_registers $::env(CTS_ROOT_BUFFER) $spine_x $middle_y $middle_net]
foreach iterm $register_pins {
  $iterm connect $register_net
}
global_connect
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $trunk_cells {get_cells [$inst getName]}]
puts "cts: trunk of [llength $trunk_cells] buffers, [llength $row_ys] rows"

# Register tree. The nets behind the clock gates are built first, in a call of their own, so
# that the tree from the root then balances the gated registers against the others.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
estimate_parasitics -placement
set tree_options [list -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER)]
if {[info exists ::env(TREE_HOOK)]} {
  source $::env(TREE_HOOK)
}
clock_tree_synthesis {*}$tree_options -clk_nets $gated_nets
clock_tree_synthesis {*}$tree_options -clk_nets [$register_net getName]

# Memories on the register tree. A memory's two clock pins weigh as much as a leaf's flops, so
# each memory gets a buffer of its own beside them, fed from the net that feeds the nearest leaf
# buffer of flops alone, and is clocked with those flops. Leaves that drive clock gates run early.
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_[$register_net getName] [$inst getName]]} {
    continue
  }
  set flops_only 1
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $inst && ![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set flops_only 0
    }
  }
  if {$flops_only} {
    lappend leaf_buffers $inst
  }
}
if {![llength $leaf_buffers]} {
  error "cts: the register tree has no leaf buffers of flops alone"
}
set memories {}
foreach iterm $memory_pins {
  dict lappend memories [$iterm getInst] $iterm
}
dict for {memory iterms} $memories {
  lassign [centre [[lindex $iterms 0] getBBox]] x y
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
  foreach iterm $iterms {
    $iterm connect $feed
  }
  set name [string map {. _ [ _ ] _ \\ {}} [$memory getName]]
  insert_buffer -buffer_cell [[$nearest getMaster] getName] \
    -load_pins [lmap iterm $iterms {get_pins "[$memory getName]/[[$iterm getMTerm] getName]"}] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clkbuf_$name -net_name clknet_$name
  puts [format "cts: %s clocked from %s, %.1f um from its leaf buffer" [$memory getName] [$feed getName] \
    [expr {$nearest_distance / double($dbu)}]]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(SCRIPTS_DIR)/top_clock.tcl
set ::clock_tree_built 1

# The memories ask 50 ps of hold at every input, and a leaf's depth clocked them up to 70 ps
# after the registers' mean, which cost three or four hold buffers on each input. Each memory's
# buffer therefore moves up the register tree a level at a time, towards the lead ahead of that
# mean at the slow corner, and back again where the last step went further past it.
set registers [mean_clock_arrival clk slow]
dict for {memory iterms} $memories {
  set pin [get_full_name [get_pins "[$memory getName]/[[[lindex $iterms 0] getMTerm] getName]"]]
  set buffer [[[[lindex $iterms 0] getNet] getFirstOutput] getInst]
  set offset [expr {[rise_arrival $pin slow] - $registers}]
  while {$offset > -$::env(CTS_MEMORY_LEAD)} {
    set feed [[$buffer findITerm A] getNet]
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set upper [$driver getInst]
    if {![string match BUF* [[$upper getMaster] getName]] || $upper in $trunk_cells
        || [$upper getName] eq "clk_registers"} {
      break
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[$upper findITerm A] getNet]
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

# Scan links within clock leaves
source $::env(SCRIPTS_DIR)/scan_order.tcl
scan_order_by_leaf

# The banks' own insertion, midway between their earliest and latest register. A view written
# before the bank had a tree has none, and the planned figure stands in for it.
lassign [bank_latency slow $::env(CTS_MAX_SLEW)] bank_earliest bank_latest
if {$bank_latest > 0} {
  set bank_insertion [expr {($bank_earliest + $bank_latest) / 2}]
  puts [format "cts: bank insertion %.1f ps, from %.1f to %.1f ps" $bank_insertion $bank_earliest $bank_latest]
} else {
  set bank_insertion $::env(BANK_INSERTION)
  puts "cts: the bank's view has no clock tree paths, so the planned $bank_insertion ps stands in"
}

# Delay to line the top's registers up with the banks' at the slow corner. Where the registers
# come early, buffers go ahead of the register tree, and where they come late, ahead of the two
# bank branches. Buffers are added until the two are within the tolerance or change places, and
# the last one is taken out again if it made the gap wider. The registers' mean arrival comes from
# the sign-off procedures that the constraints source, so that it is the mean of the port budgets.
proc remove_pad {pad} {
  set inst [$::block findInst [get_full_name $pad]]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
set bank_names [lmap iterm $bank_pins {get_full_name [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]}]
set pads {}
set last_gap ""
while 1 {
  set registers [mean_clock_arrival clk slow]
  set banks [expr {[tcl::mathop::+ {*}[lmap pin $bank_names {rise_arrival $pin slow}]] / [llength $bank_names]}]
  set gap [expr {$banks + $bank_insertion - $registers}]
  puts [format "cts: registers at %.1f ps, bank pins at %.1f ps, %.1f ps apart" $registers $banks $gap]
  if {$last_gap ne "" && abs($gap) > abs($last_gap)} {
    remove_pad [lindex $pads end]
    set pads [lrange $pads 0 end-1]
    puts "cts: last delay buffer taken out"
    break
  }
  if {abs($gap) <= $::env(CLOCK_TOLERANCE) || ($last_gap ne "" && $gap * $last_gap < 0)} {
    break
  }
  if {[llength $pads] == $::env(CLOCK_PADS_MAX)} {
    error "cts: the registers and the banks are still $gap ps apart after [llength $pads] delay buffers"
  }
  if {$gap > 0} {
    set loads [get_cells clk_registers]
    set master $::env(PAD_BUFFER)
  } else {
    set loads [get_cells {clk_row_n clk_row_s}]
    set master $::env(TRUNK_BUFFER)
  }
  unset_dont_touch $loads
  set pad [insert_buffer -buffer_cell $master -load_pins [get_pins -of_objects $loads -filter "direction == input"] \
    -location [list [expr {$spine_x / double($dbu)}] [expr {$middle_y / double($dbu)}]] \
    -buffer_name clk_pad -net_name clk_pad_clock]
  puts "cts: delay buffer [get_full_name $pad]"
  set_dont_touch [concat $loads $pad]
  lappend pads $pad
  set last_gap $gap
  detailed_placement
  estimate_parasitics -placement
}
detailed_placement
puts "cts: [llength $pads] delay buffers"

# Port budgets now count from the tree's mean arrival.
read_sdc $::env(STAGE_SDC)
if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}

# Repair and legal placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PCT)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source $::env(SCRIPTS_DIR)/report.tcl
source $::env(SCRIPTS_DIR)/top_report.tcl
report_cts -out_file $::env(STAGE_OUT)/tree.rpt

write_db $::env(STAGE_OUT)/$::env(DESIGN).odb
write_def $::env(STAGE_OUT)/$::env(DESIGN).def
