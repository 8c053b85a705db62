# Timing of a routed ECO stage, one mode and corner a session

source [file join [file dirname [info script]] .. top routed_timing.tcl]

# Worst slack into the inputs of each changed register
foreach pattern $::env(TIMING_FOCUS) {
  set pins [get_pins $pattern]
  if {![llength $pins]} { error "timing: no pin matches $pattern" }
  foreach {delay check} {max setup min hold} {
    set path [lindex [find_timing_paths -to $pins -path_delay $delay -group_path_count 1] 0]
    if {$path eq ""} { error "timing: no $check path into $pattern" }
    puts [format "focus: %-5s %-4s %-5s %.3f ns into %d pins, worst at %s from %s" $mode $corner $check \
            [get_property $path slack] [llength $pins] [get_full_name [get_property $path endpoint]] \
            [get_full_name [get_property $path startpoint]]]
  }
  report_checks -to $pins -path_delay max -fields {cap slew fanout} -digits 3
  report_checks -to $pins -path_delay min -fields {cap slew fanout} -digits 3
}
