# Flat timing across the top and its slices

# Read a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set out [setting FLAT_OUT build/flat_timing]
set modes {func shift}
set corners {slow fast}
set corner_files {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram RM_IHPSG13_1P_256x64_c2_bm_bist

# Inputs: the sign-off runs' routed netlists and extracted parasitics
set design [setting FLAT_DESIGN dmu_top]
set block [setting FLAT_BLOCK dmu_slice]
set signoff [setting FLAT_SIGNOFF build/signoff]
set inputs [dict create]
dict set inputs netlist [setting FLAT_NETLIST $signoff/$design/layout/final.v]
if {$block ne "none"} {
  dict set inputs block_netlist [setting FLAT_BLOCK_NETLIST $signoff/$block/layout/final.v]
}
foreach corner $corners {
  set file [dict get $corner_files $corner]
  set upper [string toupper $corner]
  dict set inputs spef_$corner [setting FLAT_SPEF_$upper $signoff/$design/parasitics/$file.spef]
  if {$block ne "none"} {
    dict set inputs block_spef_$corner [setting FLAT_BLOCK_SPEF_$upper $signoff/$block/parasitics/$file.spef]
  }
}
foreach mode $modes {
  dict set inputs sdc_$mode [setting FLAT_SDC_[string toupper $mode] constraints/${design}_$mode.sdc]
}
# Read the platform's Liberty files, which the flow and sign-off read, not the kit's newer revision
set libs [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib
dict set inputs lib_slow [list $libs/sg13g2_stdcell_slow_1p08V_125C.lib $libs/${sram}_slow_1p08V_125C.lib]
dict set inputs lib_fast [list $libs/sg13g2_stdcell_fast_1p32V_m40C.lib $libs/${sram}_fast_1p32V_m55C.lib]

# Sections of the table. Shift mode must have the address paths alone, since
# the scan mux may take the capture and crossbar registers off their data inputs.
set sections {address sram_read capture crossbar}
set required {func {address sram_read capture crossbar} shift {address}}

# Worst slack of the paths that the options select, or "-" where there is none
proc worst {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "-" : [format %.3f $worst]}]
}

# Cells that a set of pins drive, other than the pins' own cell
proc loads_of {pins owner} {
  set cells {}
  foreach net [get_nets -of_objects $pins] {
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "input"} {
        set cell [get_cells -of_objects $pin]
        if {[get_full_name $cell] ne [get_full_name $owner]} {
          dict set cells [get_full_name $cell] $cell
        }
      }
    }
  }
  return [dict values $cells]
}

# Registers at the ends of the paths from a set of registers
proc next_registers {cells corner} {
  set found {}
  foreach end [find_timing_paths -from $cells -path_delay max -corner $corner \
                 -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    if {[get_property $pin lib_pin_name] ne "D"} continue
    set cell [get_cells -of_objects $pin]
    dict set found [get_full_name $cell] $cell
  }
  return [dict values $found]
}

if {![info exists ::env(FLAT_MODE)]} {
  # Check every input before any timing
  set missing 0
  dict for {key files} $inputs {
    foreach file $files {
      if {![file readable $file]} {
        puts "flat: missing input $key: $file"
        incr missing
      }
    }
  }
  if {$missing} {
    puts "flat: FAIL, $missing inputs missing"
    exit 1
  }

  # Time each mode in a session of its own
  file mkdir $out
  set run [setting FLAT_RUN "[info nameofexecutable] -exit"]
  foreach mode $modes {
    puts "flat: timing mode $mode"
    set ::env(FLAT_MODE) $mode
    if {[catch {exec {*}$run [info script] > $out/$mode.log 2>@1} message]} {
      puts "flat: FAIL, mode $mode stopped; see $out/$mode.log"
      exit 1
    }
  }

  # Gather the rows and check that no required section is empty
  set rows {}
  set empty {}
  foreach mode $modes {
    set file [open $out/$mode.tsv]
    foreach line [split [string trim [read $file]] "\n"] {
      if {[llength $line] != 12} {
        puts "flat: FAIL, unreadable line in $out/$mode.tsv: $line"
        exit 1
      }
      lappend rows $line
      lassign $line row_mode corner slice bank
      foreach section [dict get $required $mode] {
        set column [expr {4 + 2 * [lsearch $sections $section]}]
        if {[lindex $line $column] eq "-" || [lindex $line [expr {$column + 1}]] eq "-"} {
          lappend empty "$mode $corner slice $slice bank $bank $section"
        }
      }
    }
    close $file
  }
  if {![llength $rows]} {
    puts "flat: FAIL, no rows"
    exit 1
  }

  # Write the table
  set report [open $out/flat_timing.rpt w]
  puts $report "Worst slack in ns, setup / hold, by mode, corner, slice and bank"
  puts $report ""
  puts $report [format "%-6s %-6s %-5s %-4s %-17s %-17s %-17s %-17s" mode corner slice bank \
    address sram_read capture crossbar]
  set least_setup ""
  set least_hold ""
  set missed 0
  foreach line $rows {
    set cells [lrange $line 0 3]
    foreach {setup hold} [lrange $line 4 11] {
      lappend cells [format "%7s / %-7s" $setup $hold]
      if {$setup ne "-" && ($least_setup eq "" || $setup < $least_setup)} { set least_setup $setup }
      if {$hold ne "-" && ($least_hold eq "" || $hold < $least_hold)} { set least_hold $hold }
      if {[lindex $line 0] eq "func" && (($setup ne "-" && $setup < 0) || ($hold ne "-" && $hold < 0))} {
        incr missed
      }
    }
    puts $report [format "%-6s %-6s %-5s %-4s %-17s %-17s %-17s %-17s" {*}$cells]
  }
  puts $report ""
  puts $report "Least setup slack $least_setup ns, least hold slack $least_hold ns"
  if {$missed} {
    puts $report "The four-cycle read pipeline misses in $missed functional entries."
  } else {
    puts $report "The four-cycle read pipeline meets setup and hold in every functional entry."
  }
  foreach item $empty {
    puts $report "EMPTY $item"
  }

  # Judge the whole flat design by path class. A negative slack or a class without paths fails in
  # every class, mode and corner. The ports count from the flat mean clock arrival, which takes in
  # the slices' later registers, so their reference lies later than in the top's own sign-off.
  set classes {registers inputs outputs}
  set whole_missed {}
  set whole_rows 0
  set least {}
  puts $report ""
  puts $report "Whole flat design, worst slack in ns, setup / hold, by path class"
  puts $report ""
  puts $report [format "%-6s %-6s %-10s %-17s %s" mode corner class "setup / hold" "mean clk arrival (ns)"]
  foreach mode $modes {
    set file [open $out/$mode.whole.tsv]
    foreach line [split [string trim [read $file]] "\n"] {
      if {[llength $line] != 6 || [lindex $line 2] ni $classes} {
        puts "flat: FAIL, unreadable line in $out/$mode.whole.tsv: $line"
        exit 1
      }
      lassign $line row_mode corner class setup hold mean
      incr whole_rows
      puts $report [format "%-6s %-6s %-10s %7s / %-7s %s" $row_mode $corner $class $setup $hold $mean]
      foreach {check slack} [list setup $setup hold $hold] {
        if {$slack eq "-" || $slack < 0} {
          lappend whole_missed "$row_mode $corner $class $check $slack"
        }
        if {$slack ne "-" && (![dict exists $least $class $check] || $slack < [dict get $least $class $check])} {
          dict set least $class $check $slack
        }
      }
    }
    close $file
  }
  if {$whole_rows != [llength $classes] * [llength $modes] * [llength $corners]} {
    puts "flat: FAIL, $whole_rows rows of whole-design figures"
    exit 1
  }

  # Least slack of each class over both modes and corners
  puts $report ""
  puts $report [format "%-10s %-13s %s" class "least setup" "least hold (ns)"]
  foreach class $classes {
    set figures {}
    foreach check {setup hold} {
      lappend figures [expr {[dict exists $least $class $check] ? [dict get $least $class $check] : "-"}]
    }
    puts $report [format "%-10s %-13s %s" $class {*}$figures]
    puts "flat: least $class setup [lindex $figures 0] ns, hold [lindex $figures 1] ns"
  }
  puts $report ""
  foreach item $whole_missed {
    puts $report "MISS $item"
  }
  if {[llength $whole_missed]} {
    puts $report "The flat design misses in [llength $whole_missed] checks of mode, corner and class."
  } else {
    puts $report "Every class meets setup and hold in both modes at both corners."
  }
  close $report
  puts "flat: wrote $out/flat_timing.rpt"
  if {[llength $empty]} {
    puts "flat: FAIL, [llength $empty] empty sections"
    exit 1
  }
  if {[llength $whole_missed]} {
    foreach item $whole_missed {
      puts "flat: miss $item"
    }
    puts "flat: FAIL, [llength $whole_missed] checks miss in the whole flat design"
    exit 1
  }
  puts "flat: PASS, [llength $rows] rows, no negative slack in any class"
  exit 0
}

# One mode: read both corners, the netlists and the parasitics
set mode $::env(FLAT_MODE)
define_corners {*}$corners
foreach corner $corners {
  foreach lib [dict get $inputs lib_$corner] {
    read_liberty -corner $corner $lib
  }
}
if {$block ne "none"} {
  read_verilog [dict get $inputs block_netlist]
}
read_verilog [dict get $inputs netlist]
link_design $design

# Find the slices, or take the design as the one slice
if {$block eq "none"} {
  set slices [list 0 ""]
} else {
  set slices {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $block && [regexp {(\d+)$} [get_full_name $cell] -> index]} {
      lappend slices $index "[get_full_name $cell]/"
    }
  }
  if {[llength $slices] != 8} {
    puts "flat: expected four instances of $block, found [expr {[llength $slices] / 2}]"
    exit 1
  }
}
foreach corner $corners {
  read_spef -corner $corner [dict get $inputs spef_$corner]
  foreach {index prefix} $slices {
    if {$prefix ne ""} {
      read_spef -corner $corner -path [string trimright $prefix /] [dict get $inputs block_spef_$corner]
    }
  }
}

# Stop if the wires did not reach the netlist: a timer that reads them into no corner would time
# the design without wires
# Spare cells' outputs are open, so they have no wires to annotate and are not counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "flat: [string trim $annotation]"
  puts "flat: FAIL, no annotation report"
  exit 1
}
set listed [lsearch -all -inline -regexp [split $annotation "\n"] {^\s+\S+$}]
set spares [llength [lsearch -all -inline -regexp $listed {(^|[\s./])spare_}]]
if {$unannotated - $spares > 100} {
  puts "flat: [string range [string trim $annotation] 0 2000]"
  puts "flat: FAIL, the parasitics leave [expr {$unannotated - $spares}] drivers unannotated"
  exit 1
}
puts "flat: $unannotated drivers without parasitics, $spares of them open spare outputs"

# Read the constraints once the wires are known, so that the port budgets count from the mean
# arrival of the routed trees
set ::clock_tree_built 1
read_sdc [dict get $inputs sdc_$mode]
set_propagated_clock [all_clocks]

# Time each bank of each slice
set table [open $out/$mode.tsv w]
foreach {index prefix} $slices {
  set banks {}
  foreach cell [get_cells $prefix*] {
    if {[get_property $cell ref_name] eq $sram && [regexp {bank[^0-9]*([0-9]+)} [get_full_name $cell] -> bank]} {
      dict set banks $bank $cell
    }
  }
  if {[lsort [dict keys $banks]] ne {0 1 2 3}} {
    puts "flat: slice $index: expected banks 0 to 3, found [dict keys $banks]"
    exit 1
  }
  foreach bank {0 1 2 3} {
    set memory [dict get $banks $bank]
    set inputs_of_bank {}
    set outputs_of_bank {}
    foreach pin [get_pins -of_objects $memory] {
      if {[get_property $pin direction] eq "input"} {
        lappend inputs_of_bank $pin
      } elseif {[string match A_DOUT* [get_property $pin lib_pin_name]]} {
        lappend outputs_of_bank $pin
      }
    }
    set capture [loads_of $outputs_of_bank $memory]
    foreach corner $corners {
      set crossbar [next_registers $capture $corner]
      set row [list $mode $corner $index $bank]
      foreach delay {max min} {
        dict set slack address $delay [worst -to $inputs_of_bank -path_delay $delay -corner $corner]
        dict set slack sram_read $delay [worst -from $memory -path_delay $delay -corner $corner]
        dict set slack capture $delay [worst -from $capture -path_delay $delay -corner $corner]
        if {[llength $crossbar]} {
          dict set slack crossbar $delay [worst -from $crossbar -path_delay $delay -corner $corner]
        } else {
          dict set slack crossbar $delay -
        }
      }
      foreach section $sections {
        lappend row [dict get $slack $section max] [dict get $slack $section min]
      }
      puts $table $row
      puts "flat: $row"
    }
  }
}
close $table

# Whole-design figures of the mode by path class, with the mean clock arrival that the port budgets
# count from here
set whole [open $out/$mode.whole.tsv w]
foreach corner $corners {
  set mean [format %.3f [mean_clock_arrival clk $corner]]
  foreach {class selection} [list registers [list -from [all_registers] -to [all_registers]] \
                                  inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]] {
    set row [list $mode $corner $class [worst {*}$selection -path_delay max -corner $corner] \
      [worst {*}$selection -path_delay min -corner $corner] $mean]
    puts $whole $row
    puts "flat: whole $row"
  }
}
close $whole

# Keep the worst path of each class in full, for the run records
set paths [open $out/$mode.worst.rpt w]
foreach corner $corners {
  foreach {class selection} [list registers [list -from [all_registers] -to [all_registers]] \
                                  inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]] {
    foreach kind {max min} {
      puts $paths "flat: $mode $corner $class [expr {$kind eq "max" ? "setup" : "hold"}]"
      with_output_to_variable text {
        report_checks {*}$selection -path_delay $kind -corner $corner -format end -group_path_count 1
      }
      puts $paths $text
    }
  }
}
close $paths
exit 0
