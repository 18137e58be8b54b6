# Top scan chains, stitched by location ahead of the banks' own chains

source $::env(SCRIPTS_DIR)/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chain ends. Each scan input runs through a share of the top's flops into the bank chain that
# the RTL joins to it, found behind any buffers that placement put there.
set chains {}
set index 0
while {[set scan_in [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
  set net [$scan_in getNet]
  set ends {}
  set hops 0
  while {$net ne "NULL" && $hops < 20} {
    set ends {}
    set stages {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] getName] eq $::env(BANK_CELL)} {
        lappend ends $iterm
      } else {
        lappend stages [$iterm getInst]
      }
    }
    if {[llength $ends] > 0 || [llength $stages] != 1} {
      break
    }
    set net "NULL"
    foreach iterm [[lindex $stages 0] getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    incr hops
  }
  if {[llength $ends] != 1} {
    error "scan: scan_in\[$index\] reaches [llength $ends] bank scan inputs, one expected"
  }
  set box [[lindex $ends 0] getBBox]
  lappend chains [list [expr {-[$box yMin]}] [$box xMin] $index $net [lindex $ends 0]]
  incr index
}
if {[llength $chains] == 0} {
  error "scan: no scan input ports"
}

# Chain heads and tails. Each chain starts and ends at a flop beside the scan pins, so that the
# way to and from a far bank is a whole cycle between flops and not a port budget.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set pin_x 0
set pin_y 0
set pins 0
foreach bterm [$block getBTerms] {
  if {[string match "scan_in\\\[*" [$bterm getName]] || [string match "scan_out\\\[*" [$bterm getName]]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    incr pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr pins
  }
}
set pin_x [expr {$pin_x / $pins}]
set pin_y [expr {$pin_y / $pins}]
set nearest [lsort -integer -index 0 [lmap inst $flops {
  set box [$inst getBBox]
  list [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}] $inst
}]]
set ends [lmap entry [lrange $nearest 0 [expr {2 * [llength $chains] - 1}]] {lindex $entry 1}]

# Location snake, north to south. The chains take equal parts in the order of their banks.
set band [expr {round($::env(SCAN_BAND) * $dbu)}]
set keyed {}
foreach inst $flops {
  if {$inst in $ends} {
    continue
  }
  set box [$inst getBBox]
  set level [expr {-([$box yMin] / $band)}]
  set x [$box xMin]
  if {$level % 2} {
    set x [expr {-$x}]
  }
  lappend keyed [list $level $x [$inst getName] $inst]
}
set snake [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {lindex $entry 3}]
set chains [lsort -integer -index 0 [lsort -integer -index 1 $chains]]

# Stitching
set link 0
set count [llength $snake]
set total [llength $chains]
for {set part 0} {$part < $total} {incr part} {
  lassign [lindex $chains $part] north west chain net bank_input
  set first [expr {$part * $count / $total}]
  set last [expr {($part + 1) * $count / $total - 1}]
  $bank_input disconnect
  set head [lindex $ends [expr {2 * $part}]]
  set tail [lindex $ends [expr {2 * $part + 1}]]
  set stages [concat [list $head] [lrange $snake $first $last]]
  foreach flop $stages {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_${chain}_[incr link]"]
      $output connect $net
    }
  }
  $bank_input connect $net

  # The bank's chain output goes to the tail flop, and the tail to what the bank drove: the scan
  # output port, or the buffer that placement put before it.
  set bank_output [[$bank_input getInst] findITerm [string map {scan_in scan_out} [[$bank_input getMTerm] getName]]]
  set bank_net [$bank_output getNet]
  set loads [$bank_net getBTerms]
  foreach iterm [$bank_net getITerms] {
    if {[$iterm getInst] ne [$bank_output getInst]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "scan: [[$bank_output getInst] getName]/[[$bank_output getMTerm] getName] drives [llength $loads] loads, one expected"
  }
  set load [lindex $loads 0]
  $load disconnect
  [$tail findITerm SI] connect $bank_net
  set tail_net [[$tail findITerm QN] getNet]
  if {$tail_net eq "NULL"} {
    set tail_net [odb::dbNet_create $block "scan_link_${chain}_[incr link]"]
    [$tail findITerm QN] connect $tail_net
  }
  $load connect $tail_net
  puts "scan: chain $chain runs through [expr {[llength $stages] + 1}] flops and [[$bank_input getInst] getName]"
}

write_db $::env(STAGE_OUT)/$::env(DESIGN).odb
write_def $::env(STAGE_OUT)/$::env(DESIGN).def
