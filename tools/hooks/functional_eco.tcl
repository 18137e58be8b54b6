# The patched netlist into the routed design: cells and wires that still serve stay, the new cells
# are placed and globally routed, and repair is left to the stage
proc take_netlist {netlist} {
  update_layout $netlist -skip_repair \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
}

# Cells moved or rewired by hand are placed legally and their nets routed globally again
proc follow_hand_edits {} {
  follow_edits
}
