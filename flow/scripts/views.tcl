# Abstract and timing view of the placed block at one corner

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(VIEW_HOOK)]} {
  source $::env(VIEW_HOOK)
}
estimate_parasitics -placement

write_timing_model -library_name $::env(DESIGN)_$::env(VIEW_CORNER) \
  $::env(STAGE_OUT)/$::env(DESIGN)_$::env(VIEW_CORNER).lib
if {$::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUT)/$::env(DESIGN).lef
}
