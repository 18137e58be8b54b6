# Functional ECO: the patched netlist taken into the released top's routed database

set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/open_corners.tcl
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
set block [ord::get_db_block]

# Start cells stay where they are. New cells come in PLACED, so the FIRM ones are the start's.
set held 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isFiller]} {
    $inst setPlacementStatus FIRM
    incr held
  }
}
puts "eco: $held start cells held in place"

set started [clock seconds]
source $::env(FUNCTIONAL_ECO_HOOK)
take_netlist $::env(ECO_NETLIST)
puts "eco: netlist taken in after [expr {[clock seconds] - $started}] s"

# Repair may add buffers on the start's nets but neither size nor remove a start cell.
set new_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isFiller]} {
    lappend new_cells $inst
  } elseif {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setDoNotTouch 1
  }
}
puts "eco: [llength $new_cells] new cells"

# Each new register goes beside its anchor, on the anchor's clock leaf
foreach inst $new_cells {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set anchor [$block findInst [string map $::env(ECO_ANCHORS) [$inst getName]]]
  if {$anchor eq "NULL"} {
    error "eco: no anchor for [$inst getName]"
  }
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [[$anchor findITerm CLK] getNet]
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  puts "eco: [$inst getName] on [[[$anchor findITerm CLK] getNet] getName] beside [$anchor getName]"
}
follow_hand_edits

detailed_route -output_drc $::env(STAGE_OUT)/route_drc.rpt -verbose 1
puts "eco: routed after [expr {[clock seconds] - $started}] s"

# Register pins whose inputs the change rewires, and those that the new cells feed, keep the ECO's
# hold margin. Every other clock pin gets a negative uncertainty in place of the constraints' one,
# and the other data pins of these registers are left out of hold repair, so that repair, which
# reads hold more harshly than the trim that made the start, pads the new paths alone.
set margin_pins {}
set endpoints [open $::env(ECO_ENDPOINTS)]
foreach name [split [string trim [read $endpoints]] "\n"] {
  dict set margin_pins $name 1
}
close $endpoints
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {[$load isInputSignal] && [[$load_inst getMaster] isSequential]} {
        dict set margin_pins "[string map {\\ ""} [$load_inst getName]]/[[$load getMTerm] getName]" 1
      }
    }
  }
}
set margin_registers {}
foreach pin [dict keys $margin_pins] {
  dict set margin_registers [file dirname $pin] 1
}
set other_clock_pins {}
set unchanged_pins {}
set clock_pins [all_registers -clock_pins]
foreach pin $clock_pins {
  set name [string map {\\ ""} [get_full_name [$pin instance]]]
  if {![dict exists $margin_registers $name]} {
    lappend other_clock_pins $pin
    continue
  }
  foreach data_pin {D SI SE} {
    if {![dict exists $margin_pins $name/$data_pin]} {
      lappend unchanged_pins [get_pins -of_objects [$pin instance] -filter "name == $data_pin"]
    }
  }
}
set kept [expr {[llength $clock_pins] - [llength $other_clock_pins]}]
if {$kept != [dict size $margin_registers]} {
  error "eco: [dict size $margin_registers] registers named for the hold margin, $kept of them found"
}
proc endpoint_margins {} {
  set_clock_uncertainty -hold -$::env(ECO_OTHER_HOLD_RELIEF) $::other_clock_pins
  set_false_path -hold -to $::unchanged_pins
}
puts "eco: hold margin of $::env(ECO_HOLD_MARGIN) ps at [dict size $margin_pins] pins of $kept registers"

# Repair on extracted wires, routed again in each round
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
source $::env(SCRIPTS_DIR)/budgets.tcl
budgets_on_wires eco
endpoint_margins
source $::env(ECO_HOOK)
puts "eco: repaired and routed after [expr {[clock seconds] - $started}] s"

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 0
  }
}

# Router markers
drt::check_drc -output_file $::env(STAGE_OUT)/drc.rpt -marker_name eco
set markers [[$block findMarkerCategory eco] getMarkerCount]
puts "eco: $markers router violations"
if {$markers} {
  write_db $::env(STAGE_OUT)/eco.failed.odb
  error "eco: $markers router violations, listed in $::env(STAGE_OUT)/drc.rpt"
}

# Slack on extracted wires, without the endpoints' margin
read_sdc $::env(STAGE_SDC)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
budgets_on_wires eco
foreach corner {slow fast} {
  puts [format "eco: %s corner, setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
write_db $::env(STAGE_OUT)/$::env(DESIGN).odb
