# Die, core rows and routing tracks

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
set_dont_use $::env(DONT_USE)

# The core is a whole number of rows and an even number of sites, and its corner lies on the
# row grid and the site grid from the die's origin, so that rails and pins meet the tracks.
set row_height 0.27
set site_width 0.054
set margin [format %.3f [expr {round($::env(CORE_MARGIN) / 0.54) * 0.54}]]
set rows [expr {round($::env(CORE_HEIGHT) / $row_height)}]
set sites [expr {2 * round($::env(CORE_WIDTH) / (2 * $site_width))}]
set core_width [format %.3f [expr {$sites * $site_width}]]
set core_height [format %.3f [expr {$rows * $row_height}]]
set die_width [format %.3f [expr {$core_width + 2 * $margin}]]
set die_height [format %.3f [expr {$core_height + 2 * $margin}]]
set core_right [format %.3f [expr {$margin + $core_width}]]
set core_top [format %.3f [expr {$margin + $core_height}]]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area "0 0 $die_width $die_height" \
  -core_area "$margin $margin $core_right $core_top"
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts "floorplan: die $die_width x $die_height um, core $core_width x $core_height um, $rows rows of $sites sites"
set made [llength [[ord::get_db_block] getRows]]
if {$made != $rows} {
  error "floorplan: $made rows made, $rows planned"
}

write_db $::env(STAGE_OUT)/floorplan.odb
