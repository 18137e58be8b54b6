# Abstract and timing view of the routed block at one corner

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(VIEW_HOOK)]} {
  source $::env(VIEW_HOOK)
}

# The extracted wires are read after the constraints, since a load that is set after them is
# timed wrongly until they are read again.
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name $::env(DESIGN)_$::env(VIEW_CORNER) \
  $::env(STAGE_OUT)/$::env(DESIGN)_$::env(VIEW_CORNER).lib
if {$::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUT)/$::env(DESIGN).lef
}
