# Timing model of a routed level at one corner

set corner $::env(HANDOFF_CORNER)
set view $::env(HANDOFF_VIEW)
set work $::env(HANDOFF_WORK)
file mkdir $work

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set name [[ord::get_db_block] getName]

# Read the constraints of the mode and corner without their driving cells
# A driving cell would count into every arc of the view, and the chip drives the ports itself.
set channel [open $::env(HANDOFF_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^\s*set_driving_cell\s}]
close $channel
set view_sdc $work/${view}_view.sdc
set channel [open $view_sdc w]
puts $channel [join $lines "\n"]
close $channel
read_sdc $view_sdc
read_spef $::env(HANDOFF_SPEF)

# Write the model, its library named as the view's file
set model $::env(HANDOFF_MODEL)
write_timing_model -library_name $view $model
puts "handoff: $name $corner timing model of $view written to $model"
