# Memory columns in the outer half, pins facing the logic

source $::env(SCRIPTS_DIR)/open.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $units}]
set core_bottom [expr {double([$core yMin]) / $units}]
set core_height [expr {double([$core dy]) / $units}]

# Memories by master, in the order of the settings' name patterns, then by name
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(MACRO_MASTER)} {
    lappend memories $inst
  }
}
set ordered {}
foreach pattern $::env(MACRO_ORDER) {
  set group {}
  foreach inst $memories {
    if {[string match $pattern [$inst getName]] && $inst ni $ordered} {
      lappend group $inst
    }
  }
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $group] {
    lappend ordered $inst
  }
}
if {[llength $ordered] != [llength $memories]} {
  error "macros: [llength $memories] memories, [llength $ordered] of them matched by MACRO_ORDER"
}

# Columns from the west edge of the core, each stack centred on the core's height. Mirrored
# about y, every memory has its pins on its east side, towards the lock pipeline.
set master [[lindex $ordered 0] getMaster]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
set per_column $::env(MACRO_PER_COLUMN)
set pitch_x [expr {$width + $::env(MACRO_CHANNEL)}]
set pitch_y [expr {$height + $::env(MACRO_GAP)}]
set stack [expr {$per_column * $height + ($per_column - 1) * $::env(MACRO_GAP)}]
set row_height 0.27
set site_width 0.054
set stack_bottom [expr {$core_bottom + round(($core_height - $stack) / 2 / $row_height) * $row_height}]

set index 0
foreach inst $ordered {
  set column [expr {$index / $per_column}]
  set level [expr {$per_column - 1 - $index % $per_column}]
  set x [expr {$core_left + round($column * $pitch_x / $site_width) * $site_width}]
  set y [expr {$stack_bottom + round($level * $pitch_y / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "macros: %s at %.3f %.3f MY" [$inst getName] [expr {[$box xMin] / double($units)}] \
    [expr {[$box yMin] / double($units)}]]
  incr index
}

# The signal pins must face east once placed.
foreach inst $ordered {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set shape [$iterm getBBox]
    if {[$shape xMax] != [$box xMax]} {
      error "macros: pin [[$iterm getMTerm] getName] of [$inst getName] is not on the east edge"
    }
  }
}

write_db $::env(STAGE_OUT)/macros.odb
