# Top global placement, timing driven

source $::env(SCRIPTS_DIR)/open.tcl

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

write_db $::env(STAGE_OUT)/$::env(DESIGN).odb
write_def $::env(STAGE_OUT)/$::env(DESIGN).def
