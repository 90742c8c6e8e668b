# ==============================================================================
# views_netlist.tcl
# Final netlists with and without supply pins
# ==============================================================================

read_db $::env(INPUT_DB)

# Bond pads and fill cells carry no logic, as in the netlist of the last stage.
set removed_cells [list $::env(IO_BONDPAD_NAME) {*}$::env(FILL_CELLS)]

write_verilog -remove_cells $removed_cells $::env(OUTPUT_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $removed_cells $::env(OUTPUT_POWER_NETLIST)
