# Checks of a placed stage

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "check: FAIL $text"
}
proc pass {text} { puts "check: ok   $text" }

# Load the stage at the slow corner
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_db $::env(CHECK_DB)
puts "check: [llength [[ord::get_db_block] getInsts]] instances in $::env(CHECK_DB)"

# Make every query that finds nothing an error
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::check_original_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::check_original_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args && "-of_objects" ni $args} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}

# Read the constraints
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  fail "constraints: $message"
} else {
  pass "constraints read, every query matched"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename ::check_original_$command $command
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# Timing gaps
set setup_file [file rootname $::env(CHECK_REPORT)].setup
check_setup -verbose > $setup_file
set gaps [string trim [read [open $setup_file]]]
if {$gaps ne ""} {
  fail "check_setup:\n$gaps"
} else {
  pass "check_setup clean, no unconstrained endpoint"
}

# Macros: placed, fixed, inside the core, on the grid, apart
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} { fail "macro $name is [$inst getPlacementStatus], not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { fail "macro $name is off the manufacturing grid" }
  if {[$inst getOrient] ni {R0 MX MY R180}} { fail "macro $name is turned [$inst getOrient]" }
}
foreach a $macros {
  foreach b $macros {
    if {[lindex $a 0] >= [lindex $b 0]} continue
    if {[lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3] && [lindex $a 2] < [lindex $b 4] && [lindex $b 2] < [lindex $a 4]} {
      fail "macros [lindex $a 0] and [lindex $b 0] overlap"
    }
  }
}
if {![llength $macros]} { fail "no macro found" }
pass "[llength $macros] macros checked"

# Supplies: every supply pin on a net, and each grid whole
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
      if {$open <= 10} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
    }
  }
}
if {$open} { fail "$open supply pins are not connected" } else { pass "every supply pin connected" }
# Before legalization the cells' rail pins lie off their rows, so only the grid itself is judged.
set grid_options {}
if {[info exists ::env(CHECK_LEGALIZED)] && !$::env(CHECK_LEGALIZED)} { set grid_options -floorplanning }
foreach net {VDD VSS} {
  set error_file [file rootname $::env(CHECK_REPORT)].$net.grid
  if {[catch {check_power_grid -net $net -error_file $error_file {*}$grid_options} message]} {
    fail "grid $net: $message"
  } else {
    pass "grid $net connected"
  }
}

# Verdict
set report [open $::env(CHECK_REPORT) w]
if {[llength $failures]} {
  puts $report "FAIL"
  foreach failure $failures { puts $report $failure }
  close $report
  puts "check: [llength $failures] failures"
  exit 1
}
puts $report "PASS"
close $report
puts "check: all passed"
