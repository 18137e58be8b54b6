# Global placement, timing driven

source $::env(SCRIPTS_DIR)/open.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY)

write_db $::env(STAGE_OUT)/global.odb
