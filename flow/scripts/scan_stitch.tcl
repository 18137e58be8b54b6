# Scan chains stitched by location

source $::env(SCRIPTS_DIR)/open.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# One snake over bands of rows from north to south, west to east in every other band, so that
# each link is short. The chains take the snake in equal parts, the first the northern one.
set band [expr {round($::env(SCAN_BAND) * $units)}]
set keyed {}
foreach inst $flops {
  set box [$inst getBBox]
  set level [expr {-([$box yMin] / $band)}]
  set x [$box xMin]
  if {$level % 2} {
    set x [expr {-$x}]
  }
  lappend keyed [list $level $x [$inst getName] $inst]
}
set snake {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
  lappend snake [lindex $entry 3]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set chains 0
while {[$block findBTerm "$::env(SCAN_IN_PREFIX)\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0} {
  error "scan: no scan input ports"
}
set count [llength $snake]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]

  set scan_in [$block findBTerm "$::env(SCAN_IN_PREFIX)\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $net
  }
  for {set index $first} {$index <= $last} {incr index} {
    set flop [lindex $snake $index]
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
  }

  # The chain's end takes the output port over from the tie that held it low.
  set scan_out [$block findBTerm "$::env(SCAN_OUT_PREFIX)\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  puts "scan: chain $chain has [expr {$last - $first + 1}] flops"
}

write_db $::env(STAGE_OUT)/stitch.odb
