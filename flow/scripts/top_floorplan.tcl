# Top floorplan: die, banks, reorder buffer memories, rows and taps

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_verilog $::env(STAGE_IN)
link_design $::env(DESIGN)
read_sdc $::env(STAGE_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Banks and memories by master
set banks {}
set memories {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(BANK_CELL)} {
    lappend banks [list [$inst getName] $inst]
  } elseif {$master eq $::env(MEMORY_CELL)} {
    lappend memories [list [$inst getName] $inst]
  }
}
set banks [lmap entry [lsort -dictionary -index 0 $banks] {lindex $entry 1}]
set memories [lmap entry [lsort -dictionary -index 0 $memories] {lindex $entry 1}]
if {[llength $banks] != 8 || [llength $memories] != 4} {
  error "floorplan: [llength $banks] banks and [llength $memories] memories found, 8 and 4 expected"
}

# Die from the bank's LEF size. Across: margin, bank, spine, mirrored bank, margin. Up: south
# band, four bank rows with three channels, north band, the bands counted from the die edge.
# Bank rows start on the common pitch of M4 and M6 (0.192 um) so that the banks' pins meet the
# top's tracks, and the core is a whole number of sites and rows. A 105 x 95 um bank, 75 um
# spine, 25 um bands, 8.64 um channels and a 1.08 um margin give a die of 287.172 x 456.3 um.
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
proc common_multiple {first second} {
  set multiple $first
  while {$multiple % $second != 0} {
    incr multiple $first
  }
  return $multiple
}
proc round_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
set tech [ord::get_db_tech]
set step [expr {[common_multiple [[$tech findLayer M4] getPitch] [[$tech findLayer M6] getPitch]] / double($dbu)}]
set site_grid [expr {[common_multiple [$site getWidth] [$site getHeight]] / double($dbu)}]

set margin [round_up $::env(CORE_MARGIN) $site_grid]
set core_width [round_up [expr {2 * $bank_width + $::env(SPINE_WIDTH)}] $site_width]
set die_width [expr {$core_width + 2 * $margin}]
set south_band [round_up $::env(BAND_HEIGHT) $step]
set row_pitch [round_up [expr {$bank_height + $::env(CHANNEL_HEIGHT)}] $step]
set channel [expr {$row_pitch - $bank_height}]
set core_height [round_up [expr {$south_band + 3 * $row_pitch + $bank_height + $::env(BAND_HEIGHT) - 2 * $margin}] \
  $row_height]
set die_height [expr {$core_height + 2 * $margin}]
set north_band [expr {$die_height - $south_band - 3 * $row_pitch - $bank_height}]
set spine_left [expr {$margin + $bank_width}]
set spine_right [expr {$die_width - $margin - $bank_width}]
if {$channel > $::env(CHANNEL_MAX)} {
  error [format "floorplan: channel of %.3f um over the %s um allowed" $channel $::env(CHANNEL_MAX)]
}
puts [format "floorplan: bank %.3f x %.3f um, die %.3f x %.3f um (ratio %.2f)" \
  $bank_width $bank_height $die_width $die_height [expr {$die_height / $die_width}]]
puts [format "floorplan: spine %.3f um, bands %.3f (south) and %.3f (north) um, channels %.3f um" \
  [expr {$spine_right - $spine_left}] $south_band $north_band $channel]

# Die, rows and tracks
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Bank pairs. Bank b stands in column b / 4 (west R0, east MY) and row b % 4 from the north.
foreach inst $banks {
  set index [lsearch $banks $inst]
  set column [expr {$index / 4}]
  set row [expr {3 - $index % 4}]
  set y [expr {$south_band + $row * $row_pitch}]
  if {$column == 0} {
    place_macro -macro_name [$inst getName] -location [list $margin $y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $spine_right $y] -orientation MY
  }
}

# Reorder buffer memories. Memory m stands in column m % 2 and row m / 2 from the south end
# of the spine, with its pins facing the buffer's logic between the two columns.
set memory_master [[lindex $memories 0] getMaster]
set memory_width [expr {[$memory_master getWidth] / double($dbu)}]
set memory_height [expr {[$memory_master getHeight] / double($dbu)}]
set centre [expr {($spine_left + $spine_right) / 2}]
set west_x [expr {floor(($centre - $::env(ROB_COLUMN_WIDTH) / 2 - $memory_width) / $site_width) * $site_width}]
set east_x [round_up [expr {$centre + $::env(ROB_COLUMN_WIDTH) / 2}] $site_width]
set memory_pitch [round_up [expr {$memory_height + 2 * $::env(MACRO_ROWS_HALO_Y)}] $step]
foreach inst $memories {
  set index [lsearch $memories $inst]
  set y [expr {$south_band + ($index / 2) * $memory_pitch}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation R0
  }
}
foreach inst [concat $banks $memories] {
  $inst setPlacementStatus FIRM
}

# Macro pins on the top's tracks
set off_track 0
foreach inst [concat $banks $memories] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set pattern [[$block findTrackGrid $layer] getGridPatternY 0]
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {([$layer getDirection] eq "HORIZONTAL") && (($y - [lindex $pattern 0]) % [lindex $pattern 2] != 0)} {
      incr off_track
    }
  }
}
if {$off_track > 0} {
  error "floorplan: $off_track macro pins miss the top's tracks"
}

# No rows in the channels
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set channels {}
foreach upper $banks lower [lrange $banks 1 end] {
  if {$lower eq "" || [[$upper getBBox] xMin] != [[$lower getBBox] xMin]} {
    continue
  }
  lappend channels [list [expr {[[$lower getBBox] xMin] - $halo_x}] [[$lower getBBox] yMax] \
    [expr {[[$lower getBBox] xMax] + $halo_x}] [[$upper getBBox] yMin]]
}
set site_dbu [$site getWidth]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach gap $channels {
    lassign $gap x1 y1 x2 y2
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2} {
      continue
    }
    set kept {}
    foreach piece $pieces {
      lassign $piece left right
      if {$x1 > $left} {
        lappend kept [list $left [expr {min($right, $x1)}]]
      }
      if {$x2 < $right} {
        lappend kept [list [expr {max($left, $x2)}] $right]
      }
    }
    set pieces $kept
  }
  if {[llength $pieces] == 1 && $pieces eq [list [list [$box xMin] [$box xMax]]]} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  incr cut
  foreach piece $pieces {
    lassign $piece left right
    set left [expr {int(ceil(double($left) / $site_dbu)) * $site_dbu}]
    set count [expr {($right - $left) / $site_dbu}]
    if {$count > 0} {
      odb::dbRow_create $block ${name}_$left $site $left $y $orient HORIZONTAL $count $site_dbu
    }
  }
}
puts "floorplan: [llength $channels] channels, $cut rows cut in them"

# Taps, and rows cut around the macros
tapcell -distance $::env(TAPCELL_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Floorplan report
set report [open $::env(STAGE_OUT)/floorplan.txt w]
puts $report [format "die %.3f %.3f" $die_width $die_height]
puts $report [format "spine %.3f %.3f %.3f %.3f" $spine_left $south_band $spine_right [expr {$die_height - $north_band}]]
puts $report [format "bands %.3f %.3f" $south_band $north_band]
puts $report [format "channel %.3f" $channel]
foreach inst [concat $banks $memories] {
  set box [$inst getBBox]
  puts $report [format "macro %s %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $report

write_db $::env(STAGE_OUT)/$::env(DESIGN).odb
write_def $::env(STAGE_OUT)/$::env(DESIGN).def
