# Well taps and row ends, and the keep-out around the memories

source $::env(SCRIPTS_DIR)/open.tcl

# The halo cuts the rows around each memory. On the pin side it is the routing channel for
# the memory's pins.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO_X) \
  -halo_width_y $::env(MACRO_HALO_Y)

# Global placement does not see where rows are missing, so a blockage over each halo keeps
# cells out of the channels and of the gaps between stacked memories.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set halo_x [expr {round($::env(MACRO_HALO_X) * $units)}]
set halo_y [expr {round($::env(MACRO_HALO_Y) * $units)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
}

write_db $::env(STAGE_OUT)/taps.odb
