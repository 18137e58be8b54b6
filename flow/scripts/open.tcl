# Slow corner libraries, the previous stage's database and the functional constraints

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

# The layout tool's own settings
if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
}
