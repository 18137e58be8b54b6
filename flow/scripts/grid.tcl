# Power grid to M6, whose straps are the block's supply pins

source $::env(SCRIPTS_DIR)/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 along the rows, M5 and M6 straps over the whole core
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 \
  -pitch $::env(GRID_M5_PITCH) -offset $::env(GRID_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 \
  -pitch $::env(GRID_M6_PITCH) -offset $::env(GRID_M6_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The memories' supply pins run east to west on M4 over their whole width. M5 straps of
# their own cross them and meet the core's M6 straps.
define_pdn_grid -name memories -macro -cells $::env(MACRO_MASTER) -voltage_domains CORE \
  -halo $::env(GRID_MACRO_HALO)
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 \
  -pitch $::env(GRID_MACRO_M5_PITCH) -offset $::env(GRID_MACRO_M5_OFFSET)
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

write_db $::env(STAGE_OUT)/grid.odb
