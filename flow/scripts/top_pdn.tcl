# Top power grid: rails and straps in the spine and bands, M7 across the whole die

source $::env(SCRIPTS_DIR)/open.tcl

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. Rails and the M5 and M6 straps stop at the banks, which fill M1 to M6.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $::env(STRAP_M5_WIDTH) -pitch $::env(STRAP_M5_PITCH) \
  -offset [expr {$::env(STRAP_M5_PITCH) / 4}]
add_pdn_stripe -grid top -layer M6 -width $::env(STRAP_M6_WIDTH) -pitch $::env(STRAP_M6_PITCH) \
  -offset [expr {$::env(STRAP_M6_PITCH) / 4}]
add_pdn_stripe -grid top -layer M7 -width $::env(STRAP_M7_WIDTH) -pitch $::env(STRAP_M7_PITCH) \
  -offset [expr {$::env(STRAP_M7_PITCH) / 4}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default V6 arrays break the cut spacing rule, so their cuts are spread.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $::env(M6_M7_CUT_PITCH)

# Bank pins under the M7 straps
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $::env(BANK_CELL) \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch $::env(M6_M7_CUT_PITCH)

# Memory pins under M5 straps of their own, joined to the M6 straps
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $::env(MEMORY_CELL) \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(MEMORY_STRAP_M5_PITCH) \
  -offset $::env(MEMORY_STRAP_M5_OFFSET)
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

write_db $::env(STAGE_OUT)/$::env(DESIGN).odb
write_def $::env(STAGE_OUT)/$::env(DESIGN).def
