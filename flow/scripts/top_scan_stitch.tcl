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

# Location snake, north to south. The chains take equal parts in the order of their banks.
set band [expr {round($::env(SCAN_BAND) * $dbu)}]
set keyed {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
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
set count [llength $snake]
set total [llength $chains]
for {set part 0} {$part < $total} {incr part} {
  lassign [lindex $chains $part] north west chain net bank_input
  set first [expr {$part * $count / $total}]
  set last [expr {($part + 1) * $count / $total - 1}]
  $bank_input disconnect
  for {set position $first} {$position <= $last} {incr position} {
    set flop [lindex $snake $position]
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_${chain}_$position"]
      $output connect $net
    }
  }
  $bank_input connect $net
  puts "scan: chain $chain runs through [expr {$last - $first + 1}] flops into [[$bank_input getInst] getName]"
}

write_db $::env(STAGE_OUT)/$::env(DESIGN).odb
write_def $::env(STAGE_OUT)/$::env(DESIGN).def
