# Early abstract of a placed partition, one corner a session

# Load the stage at one corner
foreach lib $::env(ABSTRACT_LIBS) { read_liberty $lib }
read_db $::env(ABSTRACT_DB)
read_sdc $::env(ABSTRACT_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# Write the timing view, and the LEF once
set name [[ord::get_db_block] getName]
file mkdir $::env(ABSTRACT_OUT)
write_timing_model -library_name ${name}_$::env(ABSTRACT_CORNER) $::env(ABSTRACT_OUT)/${name}_$::env(ABSTRACT_CORNER).lib
if {$::env(ABSTRACT_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_OUT)/$name.lef
}
puts "abstract: $name $::env(ABSTRACT_CORNER) written to $::env(ABSTRACT_OUT)"
