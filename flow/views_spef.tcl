# ==============================================================================
# views_spef.tcl
# Parasitics of the final layout for the netlist
# ==============================================================================

set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(INPUT_DEF)

# ------------------------------------------------------------------------------
# Cells outside the netlist
# ------------------------------------------------------------------------------

# Bond pads and fill cells carry no wire, so removing them changes no value.
# The name map then holds only instances of the hand-off netlist.
set block [ord::get_db_block]
set removed_cells [list $::env(IO_BONDPAD_NAME) {*}$::env(FILL_CELLS)]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $removed_cells} {
    odb::dbInst_destroy $inst
  }
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# A port reaches its pad cell through the bond pad alone, with no routed wire,
# so the port nets get no parasitics. The pad cell's pin capacitance is in its
# Liberty view.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)

set routed 0
set port_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr routed
  } elseif {[llength [$net getBTerms]] > 0} {
    incr port_nets
  }
}
puts "views_spef: $routed routed nets, $port_nets port nets without wire"
