# Top routing: global route, repair on the global routes, detailed route

set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/open_corners.tcl

set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTE_LAYERS) $::env(ROUTE_ADJUSTMENT)

# The memories' signal pins lie 48 nm from the ends of their M4 supply pins, and a via dropped
# onto them breaks M4's spacing rules. A keep-out over each memory's pin edge moves the vias
# just outside it, where the pins' M4 can reach them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keep_out_layer [[ord::get_db_tech] findLayer $::env(MACRO_PIN_KEEPOUT_LAYER)]
set inner [expr {round($::env(MACRO_PIN_KEEPOUT_INNER) * $dbu)}]
set outer [expr {round($::env(MACRO_PIN_KEEPOUT_OUTER) * $dbu)}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(MEMORY_CELL)} {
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
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {[tcl::mathfunc::min {*}$left] - $outer}]
    set x2 [expr {[tcl::mathfunc::max {*}$right] + $inner}]
  } else {
    set x1 [expr {[tcl::mathfunc::min {*}$left] - $inner}]
    set x2 [expr {[tcl::mathfunc::max {*}$right] + $outer}]
  }
  lappend keep_outs [odb::dbObstruction_create $block $keep_out_layer $x1 [$box yMin] $x2 [$box yMax]]
}

# Global route. An overflow left on the adjusted capacity stands as a marker of the global router,
# and the stage stops on any left after the repairs. A route that leaves none keeps the markers
# of the one before, so they are cleared ahead of the last.
proc overflow {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category eq "NULL"} {
    return 0
  }
  return [$category getMarkerCount]
}
proc clear_overflow {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
}
# The repairs below resize and move cells, so an edge or two over capacity here is only
# reported. The global route that gives the detailed router its guides comes after them.
global_route -congestion_report_file $::env(STAGE_OUT)/congestion_first.rpt -verbose
puts "route: [overflow] gcell edges over capacity after the first global route"

# Repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PCT)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
global_route -end_incremental
check_placement -verbose

# The incremental routes of the repairs can leave an edge or two over capacity where a fresh
# global route leaves none, so the guides for the detailed route come from a fresh one.
# A few edges one track over the adjusted capacity, where the real tracks are free, are left
# to the detailed router, whose violations stop the stage below.
clear_overflow
global_route -congestion_report_file $::env(STAGE_OUT)/congestion.rpt
puts "route: [overflow] gcell edges over capacity after repair"
if {[overflow] > $::env(ROUTE_OVERFLOW_MAX)} {
  error "route: [overflow] gcell edges over capacity after repair, listed in $::env(STAGE_OUT)/congestion.rpt"
}

estimate_parasitics -global_routing
source $::env(SCRIPTS_DIR)/report.tcl
source $::env(SCRIPTS_DIR)/top_report.tcl

# Detailed route
lassign [split $::env(ROUTE_LAYERS) -] bottom_layer top_layer
detailed_route -output_drc $::env(STAGE_OUT)/drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set markers [[$block findMarkerCategory DRC] getMarkerCount]
puts "route: $markers router violations"
set summary [open $::env(STAGE_OUT)/summary.txt a]
puts $summary "overflow [overflow]"
puts $summary "router_violations $markers"
close $summary
if {$markers} {
  write_db $::env(STAGE_OUT)/route.failed.odb
  error "route: $markers router violations, listed in $::env(STAGE_OUT)/drc.rpt"
}

# ASAP7's LEF has no antenna rules, so this finds nothing there, but it runs all the same.
set antennas [check_antennas -report_file $::env(STAGE_OUT)/antenna.rpt]
if {$antennas} {
  error "route: $antennas antenna violations"
}

# The keep-outs only guided the router. Left in, they would stand as metal beside the straps for
# the checks that follow.
foreach keep_out $keep_outs {
  odb::dbObstruction_destroy $keep_out
}

write_db $::env(STAGE_OUT)/$::env(DESIGN).odb
write_def $::env(STAGE_OUT)/$::env(DESIGN).def
