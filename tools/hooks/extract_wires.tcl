# ==============================================================================
# extract_wires.tcl
# Routed parasitics by OpenROAD's extraction, for laypnr
# ==============================================================================

# laypnr's own extraction reads about 3% more capacitance than OpenROAD's
# with the same rules on the routed 2.0 layout, which made the flow 0.115 ns
# pessimistic on a register path at the slow corner (logs/extraction_compare.txt).
# The layout goes to OpenROAD as DEF, since it cannot read laypnr's database,
# and the SPEF comes back by the caller's read_spef.
set extract_def [file rootname $spef]_extract.def
write_def $extract_def
exec env INPUT_DEF=$extract_def OUTPUT_SPEF=$spef \
  openroad -exit -no_splash -no_init [file join [file dirname [info script]] extract_rules.tcl] \
  > [file rootname $spef]_extract.log 2>@1
file delete $extract_def
