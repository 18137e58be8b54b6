# Floorplan, layer and scan targets held against one level's placed DEF

foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set level $::env(CHECK_LEVEL)
if {$level ni {bank top}} {
  error "check: level $level is neither bank nor top"
}

set report [open $::env(CHECK_REPORT) w]
set passed 0
set failed 0
proc result {item ok detail} {
  set line [format "%-4s %-17s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  puts $line
  puts $::report $line
  if {$ok} {
    incr ::passed
  } else {
    incr ::failed
  }
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc examples {names} {
  set shown [join [lrange $names 0 2] ", "]
  if {[llength $names] > 3} {
    append shown " and [expr {[llength $names] - 3}] more"
  }
  return $shown
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc box {object} {
  set shape [$object getBBox]
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

# Blocks, standard cells and signal ports
set banks {}
set memories {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    lappend cells $inst
  } elseif {$level eq "top" && [$master getName] eq $::env(BANK_CELL)} {
    lappend banks $inst
  } else {
    lappend memories $inst
  }
}
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports $bterm
  }
}

# Port shapes as {layer x1 y1 x2 y2}; a port without a placed pin has none.
proc port_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    foreach shape [$bpin getBoxes] {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# Side of an instance on which all its signal pins lie, or "mixed"
proc pin_side {inst} {
  lassign [box $inst] x1 y1 x2 y2
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [box $iterm] px1 py1 px2 py2
    if {$px2 == $x2} {
      lappend sides east
    } elseif {$px1 == $x1} {
      lappend sides west
    } elseif {$py2 == $y2} {
      lappend sides north
    } elseif {$py1 == $y1} {
      lappend sides south
    } else {
      lappend sides inside
    }
  }
  set sides [lsort -unique $sides]
  if {[llength $sides] == 1} {
    return [lindex $sides 0]
  }
  return mixed
}

# Utilization of the bank: cells, taps and memories over the core
if {$level eq "bank"} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set share [expr {100.0 * $area / $core_area}]
  set limit [expr {$::env(UTILIZATION_PCT) + $::env(UTILIZATION_TOLERANCE_PCT)}]
  result utilization [expr {$share <= $limit}] [format "%.2f%% of the %s x %s um core, at most %.2f%%" \
    $share [um [$core dx]] [um [$core dy]] $limit]
}

# Bank pins: every signal pin on the spine edge (east) and on a pin layer
if {$level eq "bank"} {
  set off_edge {}
  set off_layer {}
  foreach bterm $ports {
    set shapes [port_shapes $bterm]
    if {[llength $shapes] == 0} {
      lappend off_edge [$bterm getName]
    }
    foreach shape $shapes {
      lassign $shape layer x1 y1 x2 y2
      if {$x2 != [$die xMax]} {
        lappend off_edge [$bterm getName]
      }
      if {$layer ni $::env(PIN_LAYERS)} {
        lappend off_layer "[$bterm getName] on $layer"
      }
    }
  }
  set off_edge [lsort -unique $off_edge]
  result "pin edge" [expr {[llength $ports] > 0 && [llength $off_edge] == 0}] \
    "[expr {[llength $ports] - [llength $off_edge]}] of [llength $ports] signal pins on the east edge[expr {[llength $off_edge] ? ", not [examples $off_edge]" : ""}]"
  result "pin layers" [expr {[llength $ports] > 0 && [llength $off_layer] == 0}] \
    "signal pins on $::env(PIN_LAYERS) only[expr {[llength $off_layer] ? ", not [examples $off_layer]" : ""}]"
}

# Die shape of the top
if {$level eq "top"} {
  set ratio [expr {double([$die dy]) / [$die dx]}]
  set target $::env(ASPECT_RATIO)
  set tolerance $::env(ASPECT_TOLERANCE)
  result "aspect ratio" [expr {abs($ratio - $target) <= $tolerance}] \
    [format "die %s x %s um, height %.3f times the width, %s within %s" [um [$die dx]] [um [$die dy]] \
      $ratio $target $tolerance]
}

# Banks: four rows, each a west bank in R0 and an east bank in MY at mirrored places, pins
# facing the spine
if {$level eq "top"} {
  set rows {}
  foreach inst $banks {
    dict lappend rows [lindex [box $inst] 1] $inst
  }
  set faults {}
  if {[llength $banks] != $::env(BANKS)} {
    lappend faults "[llength $banks] banks"
  }
  if {[dict size $rows] != $::env(BANKS) / 2} {
    lappend faults "[dict size $rows] rows"
  }
  dict for {y pair} $rows {
    if {[llength $pair] != 2} {
      lappend faults "[llength $pair] banks at y [um $y]"
      continue
    }
    lassign [lsort -command {apply {{a b} {expr {[lindex [box $a] 0] - [lindex [box $b] 0]}}}} $pair] west east
    if {[$west getOrient] ne "R0" || [$east getOrient] ne "MY"} {
      lappend faults "[$west getName] [$west getOrient] and [$east getName] [$east getOrient]"
    }
    if {[lindex [box $west] 0] - [$die xMin] != [$die xMax] - [lindex [box $east] 2]} {
      lappend faults "[$west getName] and [$east getName] not mirrored about the die's middle"
    }
    if {[pin_side $west] ne "east" || [pin_side $east] ne "west"} {
      lappend faults "[$west getName] pins [pin_side $west], [$east getName] pins [pin_side $east]"
    }
  }
  result "bank pairs" [expr {[llength $faults] == 0}] \
    "[llength $banks] banks in [dict size $rows] rows, west R0 and east MY, pins facing the spine[expr {[llength $faults] ? ", not: [examples $faults]" : ""}]"

  # Channels between bank rows
  set levels [lsort -integer [dict keys $rows]]
  set widest 0
  set faults {}
  foreach lower [lrange $levels 0 end-1] upper [lrange $levels 1 end] {
    set gap [expr {$upper - [lindex [box [lindex [dict get $rows $lower] 0]] 3]}]
    set widest [expr {max($widest, $gap)}]
    if {$gap <= 0 || $gap > round($::env(CHANNEL_MAX_UM) * $dbu)} {
      lappend faults "[um $gap] um above y [um $lower]"
    }
  }
  result channels [expr {[llength $levels] > 1 && [llength $faults] == 0}] \
    "widest channel between bank rows [um $widest] um, at most $::env(CHANNEL_MAX_UM) um[expr {[llength $faults] ? ", not [examples $faults]" : ""}]"
}

# Top pins: engines in order from west to east along their edge, the controls between the
# two middle engines of the north edge, the traffic manager and dispatcher on the south edge
if {$level eq "top"} {
  set engines 0
  foreach bterm $ports {
    if {[regexp {^eng_req_valid\[[0-9]+\]$} [$bterm getName]]} {
      incr engines
    }
  }
  if {$engines == 0} {
    error "check: no engine request ports"
  }
  set widths {}
  foreach bterm $ports {
    if {[regexp {^(eng_[a-z_]+)\[([0-9]+)\]$} [$bterm getName] -> bus bit]} {
      dict incr widths $bus
    }
  }
  set groups {}
  foreach bterm $ports {
    set name [$bterm getName]
    if {[regexp {^(eng_[a-z_]+)\[([0-9]+)\]$} $name -> bus bit]} {
      set group [expr {$bit / ([dict get $widths $bus] / $engines)}]
    } elseif {[string match tm_* $name] || [string match dsp_* $name]} {
      set group south_middle
    } else {
      set group north_middle
    }
    dict lappend groups $group $bterm
  }

  # Edge and extent along it of each group of pins
  foreach group [dict keys $groups] {
    set edges {}
    set west {}
    set east {}
    foreach bterm [dict get $groups $group] {
      set shapes [port_shapes $bterm]
      if {[llength $shapes] == 0} {
        lappend edges none
      }
      foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        if {$y2 == [$die yMax]} {
          lappend edges north
        } elseif {$y1 == [$die yMin]} {
          lappend edges south
        } else {
          lappend edges other
        }
        lappend west $x1
        lappend east $x2
      }
    }
    set edges [lsort -unique $edges]
    dict set edge $group [expr {[llength $edges] == 1 ? [lindex $edges 0] : [join $edges /]}]
    if {[llength $west]} {
      dict set from $group [tcl::mathfunc::min {*}$west]
      dict set to $group [tcl::mathfunc::max {*}$east]
    }
  }

  set half [expr {$engines / 2}]
  foreach side {north south} first [list 0 $half] {
    set faults {}
    for {set engine $first} {$engine < $first + $half} {incr engine} {
      if {![dict exists $edge $engine]} {
        lappend faults "engine $engine has no pins"
        continue
      }
      if {[dict get $edge $engine] ne $side} {
        lappend faults "engine $engine on the [dict get $edge $engine] edge"
      }
      if {$engine > $first && [dict exists $to [expr {$engine - 1}]] \
        && [dict get $from $engine] <= [dict get $to [expr {$engine - 1}]]} {
        lappend faults "engine $engine not east of engine [expr {$engine - 1}]"
      }
    }
    result "$side engines" [expr {[llength $faults] == 0}] \
      "engines $first to [expr {$first + $half - 1}] on the $side edge, in order from west to east[expr {[llength $faults] ? ", not: [examples $faults]" : ""}]"
  }

  foreach side {north south} first [list 0 $half] what {"clock, reset and test" "traffic manager and dispatcher"} {
    set group ${side}_middle
    set left [expr {$first + $half / 2 - 1}]
    set right [expr {$left + 1}]
    set faults {}
    if {![dict exists $groups $group]} {
      lappend faults "no such pins"
    } elseif {[dict get $edge $group] ne $side} {
      lappend faults "on the [dict get $edge $group] edge"
    } elseif {![dict exists $to $left] || ![dict exists $from $right] || ![dict exists $from $group] \
      || [dict get $from $group] <= [dict get $to $left] || [dict get $to $group] >= [dict get $from $right]} {
      lappend faults "not between engines $left and $right"
    }
    set count [expr {[dict exists $groups $group] ? [llength [dict get $groups $group]] : 0}]
    result "$side middle" [expr {[llength $faults] == 0}] \
      "$count $what pins on the $side edge between engines $left and $right[expr {[llength $faults] ? ", not: [join $faults {, }]" : ""}]"
  }
}

# Memories and banks inside the core and apart, memories with their pins towards the logic
set blocks [concat $banks $memories]
set outside {}
foreach inst $blocks {
  lassign [box $inst] x1 y1 x2 y2
  if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
set overlapping {}
foreach first $blocks {
  foreach second [lrange $blocks [expr {[lsearch -exact $blocks $first] + 1}] end] {
    if {[overlap [box $first] [box $second]]} {
      lappend overlapping "[$first getName] and [$second getName]"
    }
  }
}
set noun [expr {$level eq "top" ? "banks and memories" : "memories"}]
result "macros placed" [expr {[llength $memories] > 0 && [llength $outside] == 0 && [llength $overlapping] == 0}] \
  "[llength $blocks] $noun inside the core, none overlapping[expr {[llength $outside] ? ", outside: [examples $outside]" : ""}][expr {[llength $overlapping] ? ", overlapping: [examples $overlapping]" : ""}]"

set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set faults {}
set orients {}
foreach inst $memories {
  lassign [box $inst] x1 y1 x2 y2
  set side [pin_side $inst]
  dict incr orients [$inst getOrient]
  if {$level eq "bank"} {
    if {$x2 > $middle} {
      lappend faults "[$inst getName] east of the core's middle"
    }
    set facing east
  } else {
    set facing [expr {$x2 <= $middle ? "east" : "west"}]
  }
  if {$side ne $facing} {
    lappend faults "[$inst getName] [$inst getOrient] with pins $side"
  }
}
if {$level eq "bank"} {
  set rule "in the core's west half with pins on the east edge"
} else {
  set rule "with pins facing the spine's middle"
}
result "memory pins" [expr {[llength $memories] > 0 && [llength $faults] == 0}] \
  "[llength $memories] memories $rule ([join [lmap {orient count} $orients {string cat "$count $orient"}] ", "])[expr {[llength $faults] ? ", not: [examples $faults]" : ""}]"

# Keep-outs: no standard cell within the halo of a memory or bank
set halo_x [expr {round($::env(HALO_X_UM) * $dbu)}]
set halo_y [expr {round($::env(HALO_Y_UM) * $dbu)}]
set halos {}
foreach inst $blocks {
  lassign [box $inst] x1 y1 x2 y2
  lappend halos [list [expr {$x1 - $halo_x}] [expr {$y1 - $halo_y}] [expr {$x2 + $halo_x}] [expr {$y2 + $halo_y}]]
}
set intruders {}
foreach inst $cells {
  set cell_box [box $inst]
  foreach halo $halos {
    if {[overlap $cell_box $halo]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
result "keep-outs" [expr {[llength $intruders] == 0}] \
  "no cell within $::env(HALO_X_UM) x $::env(HALO_Y_UM) um of [llength $blocks] macros[expr {[llength $intruders] ? ", not [examples $intruders]" : ""}]"

# Routing layers: the flow's setting and every shape of the DEF, up to the top layer of the
# level's limits
set input [open $::env(LIMITS)]
set limits [read $input]
close $input
if {![regexp {\[routing\][^\[]*?top_layer\s*=\s*"([^"]+)"} $limits -> top_layer]} {
  error "check: no top_layer under \[routing\] in $::env(LIMITS)"
}
proc routing_level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    return 0
  }
  return [$layer getRoutingLevel]
}
set highest [routing_level $top_layer]
if {$highest == 0} {
  error "check: top layer $top_layer is no routing layer"
}
set lowest_name [[$tech findRoutingLayer 1] getName]

# The flow's ranges for signals and then clocks, each as LOW-HIGH. The signals must reach the
# top layer, and no range may pass it.
set ranges $::env(ROUTING_LAYERS)
set ok [expr {[llength $ranges] > 0}]
set shown {}
foreach range $ranges kind [lrange {signals clocks} 0 [expr {[llength $ranges] - 1}]] {
  lassign [split $range -] bottom top
  if {$kind eq ""} {
    set kind other
  }
  lappend shown "$kind $bottom to $top"
  if {[routing_level $bottom] < 1 || [routing_level $bottom] > [routing_level $top] \
    || [routing_level $top] > $highest || ($kind eq "signals" && [routing_level $top] != $highest)} {
    set ok 0
  }
}
if {[llength $ranges] == 0} {
  set shown [list "the flow sets no routing layers"]
}
result "routing setting" $ok "[join $shown {, }], within $lowest_name to $top_layer with signals to $top_layer"

set above {}
proc layer_check {layer where} {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $::highest} {
    lappend ::above "$where on [$layer getName]"
  } elseif {[$layer getType] eq "CUT" && [[$layer getUpperLayer] getRoutingLevel] > $::highest} {
    lappend ::above "$where on [$layer getName]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      layer_check [$shape getTechLayer] "pin [$bterm getName]"
    }
  }
}
set decoder [odb::dbWireDecoder]
set wired 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        layer_check [$via getTopLayer] "[$net getName] via"
      } else {
        layer_check [$shape getTechLayer] "[$net getName] strap"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wired
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step == $odb::dbWireDecoder_VIA} {
      layer_check [[$decoder getVia] getTopLayer] "[$net getName] via"
    } elseif {$step == $odb::dbWireDecoder_TECH_VIA} {
      layer_check [[$decoder getTechVia] getTopLayer] "[$net getName] via"
    } elseif {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
      $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
      layer_check [$decoder getLayer] "[$net getName] wire"
    }
  }
}
result "layers used" [expr {[llength $above] == 0}] \
  "pins, straps and $wired routed nets up to $top_layer[expr {[llength $above] ? ", not [examples $above]" : ""}]"

# Scan: every flop a scan flop. A flop is a library cell with a clock to output register arc,
# and a cell without a library view fails unless it is a tap, fill or end cap.
proc flop_kind {master} {
  set name [$master getName]
  if {![info exists ::flop_kinds($name)]} {
    set cell [get_lib_cells -quiet */$name]
    if {[llength $cell] != 1} {
      set ::flop_kinds($name) [expr {[string match CORE_WELLTAP* [$master getType]] \
        || [string match CORE_SPACER* [$master getType]] || [string match ENDCAP* [$master getType]] ? "logic" : "unknown"}]
    } else {
      set ::flop_kinds($name) logic
      foreach arcs [$cell timing_arc_sets] {
        if {[$arcs role] eq "Reg Clk to Q"} {
          set ::flop_kinds($name) flop
          break
        }
      }
    }
  }
  return $::flop_kinds($name)
}
set flops {}
set plain {}
foreach inst $cells {
  set master [$inst getMaster]
  set kind [flop_kind $master]
  if {$kind eq "unknown"} {
    lappend plain "[$inst getName] ([$master getName] without a library view)"
  } elseif {$kind eq "flop" && [string match $::env(SCAN_FLOPS) [$master getName]]} {
    lappend flops $inst
  } elseif {$kind eq "flop"} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
result "scan flops" [expr {[llength $flops] > 0 && [llength $plain] == 0}] \
  "[llength $flops] of [expr {[llength $flops] + [llength $plain]}] flops are $::env(SCAN_FLOPS)[expr {[llength $plain] ? ", not [examples $plain]" : ""}]"

# Buffers and inverters, through which the scan nets may pass
proc passes {inst} {
  set name [[$inst getMaster] getName]
  if {![info exists ::passing($name)]} {
    set ::passing($name) 0
    set cell [get_lib_cells -quiet */$name]
    if {[llength $cell] == 1 && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      set ::passing($name) 1
    }
  }
  return $::passing($name)
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  return NULL
}

# The scan inputs that a net reaches through buffers and inverters: flops' SI pins, bank
# scan inputs at the top and scan output ports, as {kind object}
proc scan_sinks {net} {
  set sinks {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "$::env(SCAN_OUT_PREFIX)\\\[*" [$bterm getName]]} {
        lappend sinks [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[string match $::env(SCAN_FLOPS) [[$inst getMaster] getName]] && $pin eq "SI"} {
        lappend sinks [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match "$::env(SCAN_IN_PREFIX)\\\[*" $pin]} {
        lappend sinks [list bank $iterm]
      } elseif {[passes $inst]} {
        set output [output_iterm $inst]
        if {$output ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}

# Chains from scan_in[k] to scan_out[k]. A bank's chain is taken as whole from its scan_in[j]
# to its scan_out[j], since the bank's own check traces it.
set chained {}
set chain_faults {}
set lengths {}
set bank_chains 0
for {set chain 0} {[set start [$block findBTerm "$::env(SCAN_IN_PREFIX)\[$chain\]"]] ne "NULL"} {incr chain} {
  set net [$start getNet]
  set length 0
  set closed 0
  while {$net ne "NULL"} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      lappend chain_faults "chain $chain forks or ends after $length flops at [$net getName] ([llength $sinks] scan loads)"
      break
    }
    lassign [lindex $sinks 0] kind object
    if {$kind eq "port"} {
      if {[$object getName] ne "$::env(SCAN_OUT_PREFIX)\[$chain\]"} {
        lappend chain_faults "chain $chain ends at [$object getName]"
      } else {
        set closed 1
      }
      break
    } elseif {$kind eq "flop"} {
      if {[dict exists $chained $object]} {
        lappend chain_faults "chain $chain meets [$object getName] again"
        break
      }
      dict set chained $object $chain
      incr length
      set net [[output_iterm $object] getNet]
    } else {
      set bank [$object getInst]
      set index [string range [[$object getMTerm] getName] [string length $::env(SCAN_IN_PREFIX)] end]
      set exit [$bank findITerm "$::env(SCAN_OUT_PREFIX)$index"]
      if {$exit eq "NULL" || [dict exists $chained "$bank$index"]} {
        lappend chain_faults "chain $chain meets [$bank getName] $::env(SCAN_IN_PREFIX)$index without its own end or again"
        break
      }
      dict set chained "$bank$index" $chain
      incr bank_chains
      set net [$exit getNet]
    }
  }
  if {!$closed && $net eq "NULL"} {
    lappend chain_faults "chain $chain stops on an unconnected pin after $length flops"
  }
  lappend lengths $length
}
set unchained {}
foreach inst $flops {
  if {![dict exists $chained $inst]} {
    lappend unchained [$inst getName]
  }
}
set wanted_bank_chains 0
foreach inst $banks {
  foreach iterm [$inst getITerms] {
    if {[string match "$::env(SCAN_IN_PREFIX)\\\[*" [[$iterm getMTerm] getName]]} {
      incr wanted_bank_chains
    }
  }
}
set detail "$chain chains of [join $lengths /] flops"
if {$level eq "top"} {
  append detail ", through $bank_chains of $wanted_bank_chains bank chains"
}
if {[llength $unchained]} {
  append detail ", [llength $unchained] of [llength $flops] scan flops on no chain, such as [examples $unchained]"
}
if {[llength $chain_faults]} {
  append detail ", [examples $chain_faults]"
}
result "scan chains" [expr {$chain > 0 && [llength $chain_faults] == 0 && [llength $unchained] == 0 \
  && $bank_chains == $wanted_bank_chains}] $detail

# Scan enable: every SE pin, and at the top every bank's enable, driven from the scan enable
# port through buffers and an even number of inverters
proc enable_source {net} {
  set inversions 0
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![passes $driver]} {
      return [list none $inversions]
    }
    if {[get_property [get_lib_cells */[[$driver getMaster] getName]] is_inverter]} {
      incr inversions
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        set net [$iterm getNet]
      }
    }
  }
  return [list none $inversions]
}
set enables {}
foreach inst $flops {
  lappend enables [$inst findITerm SE]
}
foreach inst $banks {
  lappend enables [$inst findITerm $::env(SCAN_ENABLE)]
}
set wrong {}
foreach iterm $enables {
  if {$iterm eq "NULL"} {
    lappend wrong "a bank without its enable pin"
    continue
  }
  set net [$iterm getNet]
  if {![info exists source($net)]} {
    set source($net) [enable_source $net]
  }
  lassign $source($net) port inversions
  if {$port ne $::env(SCAN_ENABLE) || $inversions % 2} {
    lappend wrong "[[$iterm getInst] getName] from $port"
  }
}
result "scan enable" [expr {[llength $enables] > 0 && [llength $wrong] == 0}] \
  "[expr {[llength $enables] - [llength $wrong]}] of [llength $enables] scan enables driven by $::env(SCAN_ENABLE)[expr {[llength $wrong] ? ", not [examples $wrong]" : ""}]"

set closing "floorplan: $passed passed, $failed failed"
puts $closing
puts $report $closing
close $report
if {$failed > 0} {
  exit 1
}
