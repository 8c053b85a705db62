# Check of the hand-off views

# Read a setting from the environment
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "check: setting $name is missing"
  }
  return $default
}

set folder [setting CHECK_DIR]
set out [setting CHECK_OUT $folder/check]
set levels [setting CHECK_LEVELS]
set top [setting CHECK_TOP]
set block [setting CHECK_BLOCK]
set corners [setting CHECK_CORNERS]
set modes [setting CHECK_MODES]
set grades [setting CHECK_GRADES]
set functional [setting CHECK_FUNCTIONAL_MODE func]

# Drivers of the inputs besides the one that the constraints name
# The views lump each input's wire into its pin, which a weaker driver charges more slowly, so each
# port is also timed with a weaker buffer driving every input.
set other_drivers [setting CHECK_OTHER_DRIVERS sg13g2_buf_1]
set driver_pin [setting CHECK_DRIVER_PIN X]

# Bounds on the slack of a port, timing view less netlist
# The pessimistic bound stays below the 0.1 ns arc fault of handoff-check-bad.
set optimistic_bound [setting CHECK_OPTIMISTIC_NS 0.015]
set pessimistic_bound [setting CHECK_PESSIMISTIC_NS 0.080]

# Ports listed beyond the optimistic bound, as {level mode side port}, each held to a bound of its
# own (CHECK_LISTED_NS) instead; the hand-off's make file gives each one's reason. A listed port
# past its own bound fails like any other.
set listed {}
if {[info exists ::env(CHECK_LISTED)]} { set listed $::env(CHECK_LISTED) }
set listed_bound [setting CHECK_LISTED_NS 0.060]
set listed_seen {}

# Timing view of a level in a mode at a corner, as library and file name; the functional mode's has
# no mode in its name
proc view_name {level mode corner} {
  return [expr {$mode eq $::functional ? "${level}_$corner" : "${level}_${mode}_$corner"}]
}

# Hand-off constraints of a level at one grade, mode and corner
proc constraints_name {level grade mode corner} {
  return $level/${level}_${grade}_${mode}_$corner.sdc
}

# Files of a level that the hand-off must hold
proc level_files {level} {
  set files [list $level/$level.gds $level/$level.lef $level/$level.v]
  foreach grade $::grades {
    lappend files budgets/${level}_$grade.rst
  }
  foreach corner $::corners {
    lappend files $level/${level}_$corner.spef
    foreach mode $::modes {
      lappend files $level/[view_name $level $mode $corner].lib
      foreach grade $::grades {
        lappend files [constraints_name $level $grade $mode $corner]
      }
    }
  }
  return $files
}

# Driving cell that a constraints file names for its inputs; empty unless it names exactly one
proc own_driver {sdc_file} {
  set channel [open $sdc_file]
  set found [regexp -all -inline -line {^\s*set_driving_cell\s.*-lib_cell\s+(\S+)} [read $channel]]
  close $channel
  set cells [lsort -unique [lmap {match cell} $found { set cell }]]
  return [expr {[llength $cells] == 1 ? [lindex $cells 0] : ""}]
}

# Pins of a LEF macro and of a Liberty cell, as {name direction}, without supplies
proc lef_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
  return $pins
}

proc liberty_pins {cell} {
  set all {}
  foreach pin [get_lib_pins [get_full_name $cell]/*] {
    dict set all [get_name $pin] [get_property $pin direction]
  }
  # A bus stands in the list beside its bits: keep the bits
  set pins {}
  dict for {name direction} $all {
    if {[dict size [dict filter $all key "$name\\\[*"]]} continue
    dict set pins $name $direction
  }
  return $pins
}

proc compare_pins {what first first_name second second_name} {
  set problems {}
  dict for {name direction} $first {
    if {![dict exists $second $name]} {
      lappend problems "$what: pin $name is in the $first_name but not in the $second_name"
    } elseif {[dict get $second $name] ne $direction} {
      set other [dict get $second $name]
      lappend problems "$what: pin $name is $direction in the $first_name but $other in the $second_name"
    }
  }
  dict for {name direction} $second {
    if {![dict exists $first $name]} {
      lappend problems "$what: pin $name is in the $second_name but not in the $first_name"
    }
  }
  return $problems
}

# What the constraints that a session holds say of each port: clock, constant, input or output with
# min and max, exception. Read from write_sdc, which names every port on a line of its own.
proc port_constraints {sdc_file} {
  set found {}
  set channel [open $sdc_file]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  foreach line [split $text "\n"] {
    set names {}
    foreach {- braced bare} [regexp -all -inline {\[get_ports (?:\{([^\}]*)\}|([^\s\[\]\{\}]+))\]} $line] {
      lappend names {*}$braced {*}$bare
    }
    if {![llength $names]} continue
    set words {}
    if {[string match "create_clock *" $line]} {
      set words clock
    } elseif {[string match "set_case_analysis *" $line]} {
      set words constant
    } elseif {[regexp {^set_(input|output)_delay } $line -> direction]} {
      set words $direction
      foreach side {min max} {
        if {[string match "* -$side *" $line]} { lappend words $side }
      }
      if {[llength $words] == 1} { lappend words min max }
    } elseif {[regexp {^set_(max_delay|min_delay|false_path|multicycle_path) } $line]} {
      set words exception
    }
    foreach name $names {
      foreach word $words { dict set found $name $word 1 }
    }
  }
  return $found
}

proc coverage {ports constraints} {
  set problems {}
  dict for {name direction} $ports {
    set has [expr {[dict exists $constraints $name] ? [dict get $constraints $name] : {}}]
    if {[dict exists $has clock] || [dict exists $has constant]} continue
    if {$direction eq "inout"} { set direction input }
    foreach side {min max} {
      if {![dict exists $has $direction] || ![dict exists $has $side]} {
        lappend problems "constraints: $direction port $name has no -$side delay"
      }
    }
  }
  return $problems
}

# A wrapper module with the design's ports, around one instance of its timing view
proc write_wrapper {path cell pins} {
  set buses {}
  dict for {name direction} $pins {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      if {[dict exists $buses $base]} {
        lassign [dict get $buses $base] - low high
        dict set buses $base [list $direction [expr {min($low, $index)}] [expr {max($high, $index)}]]
      } else {
        dict set buses $base [list $direction $index $index]
      }
    } else {
      dict set buses $name [list $direction "" ""]
    }
  }
  set declarations {}
  set connections {}
  dict for {base info} $buses {
    lassign $info direction low high
    set range [expr {$low eq "" ? "" : "\[$high:$low\] "}]
    lappend declarations "  $direction $range$base;"
    lappend connections "    .$base\($base\)"
  }
  set channel [open $path w]
  puts $channel "module ${cell}_view ([join [dict keys $buses] {, }]);"
  puts $channel [join $declarations "\n"]
  puts $channel "  $cell u_view (\n[join $connections ",\n"]\n  );"
  puts $channel "endmodule"
  close $channel
}

# Worst setup and hold slack of the timed paths that start or end at a port, as the options say;
# INF where none is timed
# The slack properties of a port that nothing is connected to read as if the port were an endpoint
# with a required time of 0, so the paths are searched instead.
proc slack_of {object options} {
  set found {}
  foreach side {max min} {
    set worst INF
    foreach option $options {
      foreach end [find_timing_paths $option $object -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "INF" || $slack < $worst} { set worst $slack }
      }
    }
    lappend found $worst
  }
  return $found
}

# Port slack table: name, setup, hold and what the constraints say of the port
proc write_slack {path constraints} {
  set channel [open $path.tmp w]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set flags [expr {[dict exists $constraints $name] ? [dict keys [dict get $constraints $name]] : {}}]
    set options [dict get {input -from output -to inout {-from -to}} [get_property $port direction]]
    puts $channel [join [list $name {*}[slack_of $port $options] $flags] "\t"]
  }
  close $channel
  file rename -force $path.tmp $path
}

proc write_problems {problems path} {
  set channel [open $path w]
  foreach problem $problems {
    puts $channel $problem
  }
  close $channel
}

# ---------------------------------------------------------------------------------------------
# One timer session: a level as its timing view or as its netlist, at one corner in one mode

if {[info exists ::env(CHECK_SESSION)]} {
  set session $::env(CHECK_SESSION)
  set level $::env(CHECK_LEVEL)
  set corner $::env(CHECK_CORNER)
  set mode $::env(CHECK_MODE)
  set grade $::env(CHECK_GRADE)
  set stem $out/${level}_${session}_${grade}_${mode}_$corner
  set problems {}

  foreach lef [setting CHECK_KIT_LEFS] {
    read_lef $lef
  }
  foreach lib [setting CHECK_KIT_LIBS_[string toupper $corner]] {
    read_liberty $lib
  }

  # Read the abstract and the mode's timing view, in a wrapper with the level's ports
  if {$session eq "view"} {
    set view [view_name $level $mode $corner]
    read_lef $folder/$level/$level.lef
    read_liberty $folder/$level/$view.lib
    set master [[ord::get_db] findMaster $level]
    set cell [get_lib_cells -quiet $view/$level]
    if {$master eq "NULL" || ![llength $cell]} {
      write_problems [list "view: $level is missing from its LEF or from its Liberty"] $stem.problems
      exit 0
    }
    set pins [lef_pins $master]
    lappend problems {*}[compare_pins "view" $pins LEF [liberty_pins $cell] Liberty]
    write_wrapper $stem.v $level $pins
    read_verilog $stem.v
    link_design ${level}_view
  }

  # Read the netlist, with the abstract and the mode's timing view of the block that it places
  if {$session eq "netlist"} {
    if {$level eq $top} {
      set view [view_name $block $mode $corner]
      read_lef $folder/$block/$block.lef
      read_liberty $folder/$block/$view.lib
      set cell [get_lib_cells -quiet $view/$block]
      set master [[ord::get_db] findMaster $block]
      if {$master eq "NULL" || ![llength $cell]} {
        write_problems [list "netlist: $block is missing from its LEF or from its Liberty"] $stem.problems
        exit 0
      }
      set block_pins [lef_pins $master]
      lappend problems {*}[compare_pins "block $block" $block_pins LEF [liberty_pins $cell] Liberty]
    }
    read_verilog $folder/$level/$level.v
    link_design $level
  }

  # Time the mode at the corner and grade, the netlist with its parasitics
  set sdc_file $folder/[constraints_name $level $grade $mode $corner]
  set own_cell [own_driver $sdc_file]
  if {$own_cell eq ""} {
    lappend problems "constraints: [file tail $sdc_file] does not name exactly one driving cell"
    write_problems $problems $stem.problems
    exit 0
  }
  read_sdc $sdc_file
  if {$session eq "netlist"} {
    read_spef $folder/$level/${level}_$corner.spef

    # Every driver with a load annotated; a tie cell's output that drives nothing has no wire
    sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    foreach line [split $report "\n"] {
      if {[regexp {^Found (\d+) partially unannotated} $line -> count] && $count} {
        lappend problems "parasitics: $count drivers partly without parasitics"
      }
      if {[regexp {^\s+(\S+)$} $line -> driver]} {
        set net [get_nets -quiet -of_objects [get_pins -quiet $driver]]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} {
          lappend problems "parasitics: net [get_full_name $net] of $driver has no parasitics"
        }
      }
    }
  }
  write_sdc $stem.sdc
  set constraints [port_constraints $stem.sdc]

  # Every port constrained, and its slack with the constraints' driver
  set ports {}
  foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
  }
  lappend problems {*}[coverage $ports $constraints]
  write_slack $stem.$own_cell.slack $constraints

  # Every pin of each placement of the block connected, with its slack and any constant on it
  if {$session eq "netlist" && $level eq $top} {
    set placements {}
    foreach instance [get_cells *] {
      if {[get_property $instance ref_name] eq $block} { lappend placements [get_full_name $instance] }
    }
    set placements [lsort $placements]
    if {![llength $placements]} {
      lappend problems "netlist: $top places no $block"
    }
    set channel [open $stem.pins.tmp w]
    foreach placement $placements {
      dict for {pin direction} $block_pins {
        set object [get_pins -quiet $placement/$pin]
        if {![llength $object] || ![llength [get_nets -quiet -of_objects $object]]} {
          lappend problems "netlist: pin $placement/$pin is not connected"
          continue
        }
        set value [sta::pin_sim_logic_value $object]
        set setup [get_property $object slack_max]
        set hold [get_property $object slack_min]
        puts $channel [join [list $placement $pin $setup $hold $value] "\t"]
      }
    }
    close $channel
    file rename -force $stem.pins.tmp $stem.pins
  }

  # Time the ports again with each other driver on every input
  foreach cell $other_drivers {
    set_driving_cell -lib_cell $cell -pin $driver_pin [all_inputs]
    write_slack $stem.$cell.slack $constraints
  }
  write_problems $problems $stem.problems
  exit 0
}

# ---------------------------------------------------------------------------------------------
# The check: files and manifest, GDS, then the timer sessions and the comparison of their slack

file mkdir $out
set failures 0
proc plural {count word} {
  return [expr {$count == 1 ? "1 $word" : "$count ${word}s"}]
}
proc fail {message} {
  incr ::failures
  puts "check: FAIL $message"
}

# Check every file against the manifest's size and SHA-256
set expected [concat {*}[lmap level $levels { level_files $level }]]
set manifest {}
if {![file readable $folder/MANIFEST]} {
  fail "no manifest in $folder"
} else {
  set channel [open $folder/MANIFEST]
  foreach line [split [string trim [read $channel]] "\n"] {
    lassign $line name size digest
    dict set manifest $name [list $size $digest]
  }
  close $channel
}
foreach name $expected {
  if {![file isfile $folder/$name] || [file size $folder/$name] == 0} {
    fail "missing or empty: $folder/$name"
  } elseif {![dict exists $manifest $name]} {
    fail "not in the manifest: $name"
  }
}
dict for {name entry} $manifest {
  lassign $entry size digest
  if {![file isfile $folder/$name]} {
    fail "in the manifest but missing: $name"
  } elseif {[file size $folder/$name] != $size || [lindex [exec sha256sum $folder/$name] 0] ne $digest} {
    fail "$name differs from its manifest entry"
  }
}
puts "check: [llength $expected] files expected, [dict size $manifest] listed in the manifest"

# Keep the constraints free of the sign-off helper, which the chip's timer does not have
foreach name $expected {
  if {[file extension $name] ne ".sdc" || ![file isfile $folder/$name]} continue
  set channel [open $folder/$name]
  set text [read $channel]
  close $channel
  foreach word {source at_mean_arrival mean_clock_arrival -reference_pin} {
    if {[regexp -line "^\\s*\[^#\].*\\m[string trimleft $word -]\\M" $text]} {
      fail "$name still uses $word"
    }
  }
}
if {$failures} {
  puts "check: FAIL, [plural $failures problem] with the files"
  exit 1
}

# Check each GDS against its LEF, and the blocks merged into the top
set script_dir [file dirname [info script]]
set channel [open $folder/$top/$top.v]
set placed [regexp -all -line "^\\s*$block\\s" [read $channel]]
close $channel
foreach level $levels {
  set options [expr {$level eq $top ? [list --block $block --placements $placed] : {}}]
  if {[catch {exec python3 $script_dir/check_gds.py $folder/$level/$level.gds --lef $folder/$level/$level.lef \
                --name $level {*}$options 2>@1} message]} {
    fail "gds of $level: $message"
  } else {
    puts "check: $message"
  }
}

# Time each level as its timing view and as its netlist, at every corner and grade in every mode
set run [setting CHECK_RUN "[info nameofexecutable] -exit"]
foreach level $levels {
  foreach grade $grades {
    foreach corner $corners {
      foreach mode $modes {
        set before $failures
        set started [clock seconds]
        foreach session {view netlist} {
          set stem $out/${level}_${session}_${grade}_${mode}_$corner
          file delete $stem.problems $stem.pins {*}[glob -nocomplain $stem.*.slack]
          set ::env(CHECK_SESSION) $session
          set ::env(CHECK_LEVEL) $level
          set ::env(CHECK_GRADE) $grade
          set ::env(CHECK_CORNER) $corner
          set ::env(CHECK_MODE) $mode
          if {[catch {exec {*}$run [info script] > $stem.log 2>@1}] || ![file exists $stem.problems]} {
            fail "$level $session $grade $mode $corner: the session stopped; see $stem.log"
            continue
          }
          set channel [open $stem.problems]
          foreach problem [split [string trim [read $channel]] "\n"] {
            if {$problem ne ""} { fail "$level $session $grade $mode $corner: $problem" }
          }
          close $channel
        }
        if {$failures == $before} {
          puts "check: $level $grade $mode $corner read and timed as timing view and as netlist\
                in [expr {[clock seconds] - $started}] s"
        }
      }
    }
  }
}
unset ::env(CHECK_SESSION)

proc read_table {path} {
  set rows {}
  set channel [open $path]
  foreach line [split [string trim [read $channel]] "\n"] {
    lappend rows [split $line "\t"]
  }
  close $channel
  return $rows
}

# Compare the slack of every port, timing view against netlist, for each driver in each mode
# A clock port's slack is that of the paths inside, and a port under an exception is bounded by the
# exception in the netlist but by the clock in the view, so those two are held to being timed in both.
set summary {}
foreach level $levels {
  foreach grade $grades {
    foreach mode $modes {
      foreach corner $corners {
        set sdc_file $folder/[constraints_name $level $grade $mode $corner]
        set own_cell [expr {[file isfile $sdc_file] ? [own_driver $sdc_file] : ""}]
        foreach cell [concat $own_cell $other_drivers] {
          set case "$level $grade $mode $corner $cell"
          set view_file $out/${level}_view_${grade}_${mode}_$corner.$cell.slack
          set netlist_file $out/${level}_netlist_${grade}_${mode}_$corner.$cell.slack
          if {$own_cell eq "" || ![file exists $view_file] || ![file exists $netlist_file]} {
            fail "$case: no slack to compare"
            continue
          }
          set view {}
          foreach row [read_table $view_file] {
            dict set view [lindex $row 0] [lrange $row 1 2]
          }
          set compared 0
          set beyond 0
          set optimistic 0.0
          set optimistic_at -
          set pessimistic 0.0
          set pessimistic_at -
          foreach row [read_table $netlist_file] {
            lassign $row port setup hold flags
            if {![dict exists $view $port]} {
              fail "$case: port $port of the netlist is missing from the view"
              continue
            }
            if {"clock" in $flags} continue
            foreach side {setup hold} expected [list $setup $hold] actual [dict get $view $port] {
              if {$expected eq "INF" && $actual eq "INF"} continue
              if {$expected eq "INF" || $actual eq "INF"} {
                fail "$case: $side slack of $port is $actual in the view and $expected in the netlist"
                continue
              }
              if {"exception" in $flags} continue
              set difference [expr {$actual - $expected}]
              set entry [list $level $mode $side $port]
              if {$entry in $listed && $difference > $optimistic_bound && $difference <= $listed_bound} {
                puts [format "check: listed %s: %s slack of %s is %.3f ns in the view and %.3f ns in the netlist,\
                              %.3f ns optimistic (listed, at most %.3f)" $case $side $port $actual $expected \
                        $difference $listed_bound]
                dict set listed_seen $entry 1
              } elseif {$difference > $optimistic_bound} {
                fail [format "%s: %s slack of %s is %.3f ns in the view and %.3f ns in the netlist,\
                              %.3f ns optimistic (at most %.3f)" $case $side $port $actual $expected \
                        $difference $optimistic_bound]
                incr beyond
              }
              if {-$difference > $pessimistic_bound} {
                fail [format "%s: %s slack of %s is %.3f ns in the view and %.3f ns in the netlist,\
                              %.3f ns pessimistic (at most %.3f)" $case $side $port $actual $expected \
                        [expr {-$difference}] $pessimistic_bound]
                incr beyond
              }
              if {$difference > $optimistic} {
                set optimistic $difference
                set optimistic_at "$side $port"
              }
              if {-$difference > $pessimistic} {
                set pessimistic [expr {-$difference}]
                set pessimistic_at "$side $port"
              }
              incr compared
            }
          }
          if {!$compared} {
            fail "$case: no port slack compared"
          }
          lappend summary [list $level $grade $mode $corner $cell $compared $optimistic $optimistic_at \
                             $pessimistic $pessimistic_at $beyond]
        }
      }
    }
  }
}

# Name the listed ports that no case read beyond the bound
foreach entry $listed {
  if {![dict exists $listed_seen $entry]} {
    puts "check: note, listed [join $entry { }] is within the optimistic bound in every case"
  }
}

# Print the largest difference each way for every case, and keep the table beside the sessions
set channel [open $out/summary.tsv w]
puts $channel [join {level grade mode corner driver ports optimistic optimistic_at pessimistic pessimistic_at beyond} \
                  "\t"]
puts [format "check: %-9s %-5s %-5s %-4s %-12s %5s %10s %-26s %10s %-26s %s" level grade mode corner driver \
        ports optimistic at pessimistic at beyond]
foreach row $summary {
  lassign $row level grade mode corner cell compared optimistic optimistic_at pessimistic pessimistic_at beyond
  puts $channel [join [list $level $grade $mode $corner $cell $compared [format %.4f $optimistic] $optimistic_at \
                          [format %.4f $pessimistic] $pessimistic_at $beyond] "\t"]
  puts [format "check: %-9s %-5s %-5s %-4s %-12s %5d %10.4f %-26s %10.4f %-26s %d" $level $grade $mode $corner \
          $cell $compared $optimistic $optimistic_at $pessimistic $pessimistic_at $beyond]
}
close $channel
puts [format "check: bounds %.3f ns optimistic and %.3f ns pessimistic at every level" $optimistic_bound \
        $pessimistic_bound]

# Hold every pin of the block's placements to being timed in the top wherever the block's own
# timing view times its port, unless a constant holds it
foreach grade $grades {
  foreach corner $corners {
    foreach mode $modes {
      set pins_file $out/${top}_netlist_${grade}_${mode}_$corner.pins
      set sdc_file $folder/[constraints_name $block $grade $mode $corner]
      set own_cell [expr {[file isfile $sdc_file] ? [own_driver $sdc_file] : ""}]
      set view_file $out/${block}_view_${grade}_${mode}_$corner.$own_cell.slack
      if {![file exists $pins_file] || ![file exists $view_file]} {
        fail "$top $grade $mode $corner: no pins of $block to check"
        continue
      }
      set timed {}
      foreach row [read_table $view_file] {
        lassign $row port setup hold flags
        if {"clock" ni $flags && ($setup ne "INF" || $hold ne "INF")} { dict set timed $port 1 }
      }
      set count 0
      foreach row [read_table $pins_file] {
        lassign $row placement pin setup hold value
        if {![dict exists $timed $pin]} continue
        if {$setup eq "INF" && $hold eq "INF" && $value ni {0 1}} {
          fail "$top $grade $mode $corner: pin $placement/$pin is timed in the view of $block but not in $top"
        }
        incr count
      }
      if {!$count} {
        fail "$top $grade $mode $corner: no pin of $block checked"
      }
      puts "check: $top $grade $mode $corner $count pins of the placements of $block timed"
    }
  }
}

if {$failures} {
  puts "check: FAIL, [plural $failures problem]"
  exit 1
}
puts "check: PASS, every view read, every port constrained, views and netlists agree"
