# Top pins: engines 0 to 7 along the north edge and 8 to 15 along the south edge, west to east

source $::env(SCRIPTS_DIR)/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]

# Engine ports by bit, request side first
set buses {eng_req_valid eng_req_data eng_lock_credit eng_cpl_credit eng_gnt_credit eng_gnt_valid eng_gnt_data}
set engines 16
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  } elseif {[regexp {^(eng_[a-z_]+)\[([0-9]+)\]$} $name -> bus bit]} {
    dict lappend bits $bus [list $bit $name]
  } elseif {[string match tm_* $name] || [string match dsp_* $name]} {
    lappend south_middle $name
  } else {
    lappend north_middle $name
  }
}
if {[lsort [dict keys $bits]] ne [lsort $buses]} {
  error "pins: engine buses [lsort [dict keys $bits]], expected [lsort $buses]"
}
for {set engine 0} {$engine < $engines} {incr engine} {
  set ports($engine) {}
}
foreach bus $buses {
  set list [lsort -integer -index 0 [dict get $bits $bus]]
  set share [expr {[llength $list] / $engines}]
  foreach entry $list {
    lassign $entry bit name
    lappend ports([expr {$bit / $share}]) $name
  }
}

# Edge slices by pin count: four engines, the middle group, four engines
foreach edge {top bottom} first {0 8} middle [list [lsort -dictionary $north_middle] [lsort -dictionary $south_middle]] {
  set count [llength $middle]
  for {set engine $first} {$engine < $first + 8} {incr engine} {
    incr count [llength $ports($engine)]
  }
  set per_pin [expr {$width / $count}]
  set x 0.0
  for {set slot 0} {$slot < 9} {incr slot} {
    if {$slot == 4} {
      set names $middle
    } else {
      set names $ports([expr {$first + $slot - ($slot > 4)}])
    }
    set next [expr {$x + [llength $names] * $per_pin}]
    lappend slices [list $edge $x $next $names]
    set x $next
  }
}

# Free tracks at the edges. Straps that end within two microns of an edge take three tracks on
# each side as well, for the wide spacing rule.
set layers $::env(PIN_VER_LAYERS)
set reach [expr {2 * $dbu}]
foreach layer $layers {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set keep [expr {3 * [$tech_layer getPitchX]}]
  foreach edge {top bottom} y [list [$die yMax] [$die yMin]] {
    set blocked {}
    foreach net {VDD VSS} {
      foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
          if {![$box isVia] && [$box getTechLayer] eq $tech_layer && [$box yMin] <= $y + $reach \
            && [$box yMax] >= $y - $reach} {
            lappend blocked [list [expr {[$box xMin] - $keep}] [expr {[$box xMax] + $keep}]]
          }
        }
      }
    }
    set free($layer,$edge) {}
    foreach track [$grid getGridX] {
      set open 1
      foreach span $blocked {
        if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
          set open 0
          break
        }
      }
      if {$open} {
        lappend free($layer,$edge) $track
      }
    }
    set gap($layer) [expr {2 * [$tech_layer getPitchX]}]
  }
}

# Pins in slice order, alternating layers where the straps allow
foreach slice $slices {
  lassign $slice edge x1 x2 names
  set step [expr {($x2 - $x1) / [llength $names]}]
  foreach layer $layers {
    set last($layer) -1
  }
  set behind -1
  set index 0
  set previous_layer ""
  foreach name $names {
    set target [expr {round(($x1 + ($index + 0.5) * $step) * $dbu)}]
    set choices {}
    foreach candidate_layer $layers {
      set least [expr {max($target, $last($candidate_layer) + $gap($candidate_layer), $behind + 1)}]
      foreach candidate $free($candidate_layer,$edge) {
        if {$candidate >= $least} {
          lappend choices [list $candidate $candidate_layer]
          break
        }
      }
    }
    set choices [lsort -integer -index 0 $choices]
    lassign [lindex $choices 0] track layer
    foreach choice $choices {
      if {[lindex $choice 1] ne $previous_layer && [lindex $choice 0] <= min($target + $step * $dbu, $x2 * $dbu)} {
        lassign $choice track layer
        break
      }
    }
    if {$track eq "" || $track > $x2 * $dbu} {
      error "pins: no free track for $name in $edge slice $x1 to $x2"
    }
    set y [expr {$edge eq "top" ? [$die yMax] : [$die yMin]}]
    place_pin -pin_name $name -layer $layer -location [list [expr {$track / double($dbu)}] [expr {$y / double($dbu)}]] \
      -force_to_die_boundary
    set last($layer) $track
    set behind $track
    set previous_layer $layer
    incr index
  }
}

# Port cells in the band slices. Only the cells on the pins' nets are held there: holding the
# port's other registers too drew its paths out along the band.
set north_band 0
set south_band 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BANK_CELL)} {
    set box [$inst getBBox]
    set south_band [expr {$south_band == 0 ? [$box yMin] : min($south_band, [$box yMin])}]
    set north_band [expr {max($north_band, [$box yMax])}]
  }
}
set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
for {set engine 0} {$engine < $engines} {incr engine} {
  set members {}
  foreach name $ports($engine) {
    set net [[$block findBTerm $name] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        lappend members [$iterm getInst]
      }
    }
  }
  foreach slice $slices {
    if {[lindex $slice 3] eq $ports($engine)} {
      lassign $slice edge x1 x2
    }
  }
  if {$edge eq "top"} {
    set box [list [expr {round($x1 * $dbu)}] [expr {$north_band + $halo}] [expr {round($x2 * $dbu)}] [$die yMax]]
  } else {
    set box [list [expr {round($x1 * $dbu)}] [$die yMin] [expr {round($x2 * $dbu)}] [expr {$south_band - $halo}]]
  }
  set region [odb::dbRegion_create $block "engine_port_$engine"]
  odb::dbBox_create $region {*}$box
  $region setRegionType INCLUSIVE
  foreach inst [lsort -unique $members] {
    $region addInst $inst
  }
  puts "pins: engine $engine, [llength [lsort -unique $members]] port cells held to its band slice"
}

# Pin order check
set report [open $::env(STAGE_OUT)/pins.txt w]
set misplaced 0
foreach slice $slices {
  lassign $slice edge x1 x2 names
  set previous -1
  foreach name $names {
    set bterm [$block findBTerm $name]
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
    puts $report [format "%s %s %.3f %s" $edge $name $x $layer]
    if {$x < $x1 || $x > $x2 || $x <= $previous} {
      incr misplaced
    }
    set previous $x
  }
}
close $report
if {$misplaced > 0} {
  error "pins: $misplaced pins out of their slice or order, see pins.txt"
}
puts "pins: [llength [concat {*}[lmap slice $slices {lindex $slice 3}]]] pins placed in [llength $slices] slices"

write_db $::env(STAGE_OUT)/$::env(DESIGN).odb
write_def $::env(STAGE_OUT)/$::env(DESIGN).def
