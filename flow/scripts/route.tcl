# Global route, repair on the global routes, detailed route and the antenna check

set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/open_corners.tcl

set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTE_LAYERS) $::env(ROUTE_ADJUSTMENT)

# The memories' M4 supply pins end 48 nm inside the edge that holds their signal pins, and a
# via dropped onto a signal pin there breaks M4's spacing rules. An M5 keep-out over each pin
# edge moves these vias just outside the memory.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set keep_out_layer [[ord::get_db_tech] findLayer $::env(MACRO_PIN_KEEPOUT_LAYER)]
set inner [expr {round($::env(MACRO_PIN_KEEPOUT_INNER) * $units)}]
set outer [expr {round($::env(MACRO_PIN_KEEPOUT_OUTER) * $units)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set left {}
  set right {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    lappend left [[$iterm getBBox] xMin]
    lappend right [[$iterm getBBox] xMax]
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $keep_out_layer [expr {[tcl::mathfunc::min {*}$left] - $inner}] [$box yMin] \
    [expr {[tcl::mathfunc::max {*}$right] + $outer}] [$box yMax]
}

# Global route, which stops on any overflow
global_route -congestion_report_file $::env(STAGE_OUT)/congestion.rpt -verbose

# Repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PCT)
# A hold buffer can land ahead of a net that fans out to several memories, and the slew
# behind it then breaks the limit, so the slews and loads are repaired once more.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
source $::env(SCRIPTS_DIR)/report.tcl

# Detailed route
lassign [split $::env(ROUTE_LAYERS) -] bottom_layer top_layer
detailed_route -output_drc $::env(STAGE_OUT)/drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set markers 0
foreach category [$block getMarkerCategories] {
  incr markers [$category getMarkerCount]
}
puts "route: $markers router violations"
if {$markers} {
  # Kept for a look at the violations, under a name that no later stage reads
  write_db $::env(STAGE_OUT)/route.failed.odb
  error "route: $markers router violations, listed in $::env(STAGE_OUT)/drc.rpt"
}

# ASAP7's LEF has no antenna rules, so this finds nothing there, but it runs all the same.
set antennas [check_antennas -report_file $::env(STAGE_OUT)/antenna.rpt]
if {$antennas} {
  error "route: $antennas antenna violations"
}

write_db $::env(STAGE_OUT)/route.odb
