# Views of a partition, one corner a session

# Load the stage at one corner
foreach lib $::env(ABSTRACT_LIBS) { read_liberty $lib }
read_db $::env(ABSTRACT_DB)
set name [[ord::get_db_block] getName]
set corner $::env(ABSTRACT_CORNER)
set out $::env(ABSTRACT_OUT)
file mkdir $out
set routed [expr {[info exists ::env(ABSTRACT_RULES)] && $::env(ABSTRACT_RULES) ne ""}]

# Write the routed layout and its netlist once, for the top and for sign-off
# Extraction drops the router's patches, so the DEF is written ahead of it.
if {$routed && $corner eq "slow"} {
  write_def $out/$name.def
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $out/$name.v
}

# Time a routed stage with its tree and extracted wires, a placed one with ideal clocks
# The constraints are read after extraction, so that the port budgets count from the mean clock
# arrival of the routed tree.
# The extraction rules are nominal, so the wires take the corner's capacitance before the view is
# written, as sign-off reads them (1.12 times at the slow corner, 0.88 at the fast one).
if {$routed} {
  extract_parasitics -ext_model_file $::env(ABSTRACT_RULES)
  write_spef $out/${name}_${corner}_nominal.spef
  exec python3 $::env(ABSTRACT_SCALE_SCRIPT) $out/${name}_${corner}_nominal.spef \
    --factor $::env(ABSTRACT_CAP_SCALE) --out $out/${name}_$corner.spef
  file delete $out/${name}_${corner}_nominal.spef
  read_spef $out/${name}_$corner.spef
  set ::clock_tree_built 1
  read_sdc $::env(ABSTRACT_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(ABSTRACT_SDC)
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# Write the timing view, and the LEF once
write_timing_model -library_name ${name}_$corner $out/${name}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
}
puts "abstract: $name $corner written to $out"
