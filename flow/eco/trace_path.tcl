# Trace the crossbar cycle of a bank

# Read a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Pick the slice, banks and corner
set out [setting TRACE_OUT build/eco/trace_path]
set corner [setting TRACE_CORNER slow]
set corner_files {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set slice [setting TRACE_SLICE 0]
set banks [setting TRACE_BANKS {2 3}]

# Take release 1.1's sign-off runs unless told otherwise, as the ECO's flat run does.
# TRACE_NETLIST=none times the slice alone on its own parasitics.
set file [dict get $corner_files $corner]
set netlist [setting TRACE_NETLIST build/signoff/top_eco/layout/final.v]
set block_netlist [setting TRACE_BLOCK_NETLIST build/eco/dmu_slice/final/dmu_slice.v]
set spef [setting TRACE_SPEF build/signoff/top_eco/parasitics/$file.spef]
set block_spef [setting TRACE_BLOCK_SPEF build/signoff/slice_eco/parasitics/$file.spef]
set flat [expr {$netlist ne "none"}]
set sdc [setting TRACE_SDC [expr {$flat ? "constraints/dmu_top_func.sdc" : "constraints/dmu_slice_func.sdc"}]]
set libs [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib
set lib_files [dict get {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib}
} $corner]

# Check every input before any timing
set inputs [list $block_netlist $block_spef $sdc {*}[lmap lib $lib_files {file join $libs $lib}]]
if {$flat} {
  lappend inputs $netlist $spef
}
set missing 0
foreach input $inputs {
  if {![file readable $input]} {
    puts "trace: missing input $input"
    incr missing
  }
}
if {$missing} {
  puts "trace: FAIL, $missing inputs missing"
  exit 1
}

# Read the design and its parasitics
foreach lib $lib_files {
  read_liberty [file join $libs $lib]
}
read_verilog $block_netlist
if {$flat} {
  read_verilog $netlist
  link_design dmu_top
  read_spef $spef
  foreach cell [get_cells u_slice*] {
    if {[get_property $cell ref_name] eq "dmu_slice"} {
      read_spef -path [get_full_name $cell] $block_spef
    }
  }
  set prefix u_slice$slice/
} else {
  link_design dmu_slice
  read_spef $block_spef
  set prefix ""
}
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || $unannotated > 100} {
  puts "trace: [string trim $annotation]"
  puts "trace: FAIL, the parasitics leave drivers unannotated"
  exit 1
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
file mkdir $out

# Report one path in full, with its clock trees
proc report_path {path file} {
  set from [get_cells -of_objects [get_property $path startpoint]]
  set to [get_cells -of_objects [get_property $path endpoint]]
  with_output_to_variable text {
    report_checks -from $from -to $to -path_delay max -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 3
  }
  set channel [open $file w]
  puts $channel $text
  close $channel
}

# Split the registers that the capture registers reach in one cycle by the pin they reach. The
# flat table's crossbar column takes them all, and the capture registers' scan-chain successors
# come in through SCD, since scan_en held at 0 does not turn off that pin's setup check. A
# register reached at D counts as a crossbar register only.
foreach bank $banks {
  set memory ""
  foreach cell [get_cells $prefix*] {
    if {[get_property $cell ref_name] eq $sram && [regexp {bank[^0-9]*([0-9]+)} [get_full_name $cell] -> index]
        && $index == $bank} {
      set memory $cell
    }
  }
  if {$memory eq ""} {
    puts "trace: FAIL, no bank $bank in slice $slice"
    exit 1
  }
  set capture {}
  foreach pin [get_pins -of_objects $memory] {
    if {![string match A_DOUT* [get_property $pin lib_pin_name]]} continue
    foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $load direction] eq "input"} {
        dict set capture [get_full_name [get_cells -of_objects $load]] [get_cells -of_objects $load]
      }
    }
  }
  set capture [dict values $capture]

  set groups {D {} SCD {} other {}}
  foreach end [find_timing_paths -from $capture -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    set group [get_property $pin lib_pin_name]
    if {$group ni {D SCD}} {
      set group other
    }
    dict lappend groups $group [get_cells -of_objects $pin]
  }
  set crossbar_names [lmap cell [dict get $groups D] {get_full_name $cell}]
  dict set groups SCD [lmap cell [dict get $groups SCD] {
    if {[get_full_name $cell] in $crossbar_names} continue
    set cell
  }]

  # Report the worst path from each group
  puts "trace: slice $slice bank $bank, [llength $capture] capture registers"
  foreach {group name} {D crossbar SCD scan other other} {
    set registers [dict get $groups $group]
    if {![llength $registers]} continue
    set path [find_timing_paths -from $registers -path_delay max -group_path_count 1]
    if {![llength $path]} continue
    set file $out/bank${bank}_$name.rpt
    report_path $path $file
    puts [format "trace: %-8s %3d registers, slack %.3f ns, %s -> %s (%s)" $name [llength $registers] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] $file]
  }
}

# Report named pairs, to compare one path across releases
foreach {name from to} [setting TRACE_PATHS {}] {
  set path [find_timing_paths -from [get_cells $prefix$from] -to [get_cells $prefix$to] -path_delay max]
  if {![llength $path]} {
    puts "trace: FAIL, no path $name from $from to $to"
    exit 1
  }
  report_path $path $out/$name.rpt
  puts [format "trace: %-12s slack %.3f ns (%s)" $name [get_property $path slack] $out/$name.rpt]
}
puts "trace: done"
exit 0
