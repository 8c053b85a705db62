# Layout views of a routed level

read_db $::env(HANDOFF_DB)
set name [[ord::get_db_block] getName]
set out $::env(HANDOFF_OUT)
file mkdir $out [file dirname $::env(HANDOFF_SPEF)]

# Write the abstract and the netlist, without the cells that only fill rows
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} { lappend physical [$master getName] }
  }
}
write_abstract_lef -bloat_occupied_layers $out/$name.lef
write_verilog -remove_cells $physical $out/$name.v
puts "handoff: $name abstract and netlist written to $out"

# Extract the wires with the nominal rules
# The platform's technology LEF leaves Via3 without resistance; give it the 20 ohm of the kit's
# other lower vias, as the routed timing of the flow does.
[[ord::get_db_tech] findLayer Via3] setResistance 20.0
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
puts "handoff: $name nominal parasitics written to $::env(HANDOFF_SPEF)"
