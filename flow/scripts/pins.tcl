# Signal pins on the spine edge, grants at the ends, engine lanes in order, controls in the middle

source $::env(SCRIPTS_DIR)/open.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  lsort -dictionary $names
}

# Order from north to south
set engines [llength [port_names {req_valid\[*\]}]]
set lane [expr {[llength [port_names {req_data\[*\]}]] / $engines}]
set order {}
foreach pattern {gnt_n_valid gnt_n_data* gnt_n_credit} {
  lappend order {*}[port_names $pattern]
}
set lanes {}
for {set engine 0} {$engine < $engines} {incr engine} {
  set group [list "req_valid\[$engine\]"]
  for {set bit [expr {($engine + 1) * $lane - 1}]} {$bit >= $engine * $lane} {incr bit -1} {
    lappend group "req_data\[$bit\]"
  }
  lappend group "req_deq\[$engine\]"
  lappend lanes $group
}
set north_lanes [lrange $lanes 0 [expr {$engines / 2 - 1}]]
set south_lanes [lrange $lanes [expr {$engines / 2}] end]
foreach group $north_lanes {
  lappend order {*}$group
}
set ends {}
foreach pattern {gnt_n_* gnt_s_* req_*} {
  lappend ends {*}[port_names $pattern]
}
set controls {}
foreach name [port_names *] {
  if {$name ni $ends && $name ne $::env(CLOCK_PORT)} {
    lappend controls $name
  }
}
set middle [expr {[llength $controls] / 2}]
lappend order {*}[linsert $controls $middle $::env(CLOCK_PORT)]
foreach group $south_lanes {
  lappend order {*}$group
}
foreach pattern {gnt_s_valid gnt_s_data* gnt_s_credit} {
  lappend order {*}[port_names $pattern]
}

set all [port_names *]
if {[llength $order] != [llength $all] || [llength [lsort -unique $order]] != [llength $all]} {
  error "pins: [llength $order] pins in the order, [llength $all] signal ports"
}

# Supply straps on the pin layers, whose tracks the pins keep clear of
proc strap_bands {layer_name} {
  set bands {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
          lappend bands [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  return $bands
}

# Slots spread evenly over the edge, on the two pin layers in turn. A slot on a layer's strap
# goes to the other layer, and every pin sits on a track of its own layer.
set layers $::env(PIN_LAYERS)
set length $::env(PIN_LENGTH)
set top [expr {[$die yMax] - round($::env(PIN_MARGIN) * $units)}]
set bottom [expr {[$die yMin] + round($::env(PIN_MARGIN) * $units)}]
set step [expr {double($top - $bottom) / ([llength $order] - 1)}]
set keep_off [expr {round(0.1 * $units)}]
foreach layer_name $layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  dict set tracks $layer_name [[$block findTrackGrid $layer] getGridY]
  dict set bands $layer_name [strap_bands $layer_name]
  dict set taken $layer_name {}
}

proc on_strap {bands y margin} {
  foreach band $bands {
    if {$y >= [lindex $band 0] - $margin && $y <= [lindex $band 1] + $margin} {
      return 1
    }
  }
  return 0
}

proc nearest_track {tracks y} {
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $y) < abs($best - $y)} {
      set best $track
    }
  }
  return $best
}

set x [expr {([$die xMax] - round($length / 2 * $units)) / double($units)}]
set index 0
foreach name $order {
  set y [expr {round($top - $index * $step)}]
  set choice [lindex $layers [expr {$index % [llength $layers]}]]
  set track [nearest_track [dict get $tracks $choice] $y]
  if {[on_strap [dict get $bands $choice] $track $keep_off]} {
    set choice [lindex $layers [expr {($index + 1) % [llength $layers]}]]
    set track [nearest_track [dict get $tracks $choice] $y]
  }
  if {$track in [dict get $taken $choice] || [on_strap [dict get $bands $choice] $track $keep_off]} {
    error "pins: no free track for $name at [expr {$y / double($units)}] um"
  }
  dict lappend taken $choice $track
  set width [expr {[[[ord::get_db_tech] findLayer $choice] getWidth] / double($units)}]
  place_pin -pin_name $name -layer $choice -location [list $x [expr {$track / double($units)}]] \
    -pin_size [list $length $width]
  incr index
}
puts "pins: [llength $order] pins on the east edge, [format %.3f [expr {$step / $units}]] um apart"

write_db $::env(STAGE_OUT)/pins.odb
