# Routed ECO

# Load the routed stage at both corners, with the flow's constraints
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO_IN)
read_sdc $::env(ECO_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set spef [file rootname $::env(ECO_OUT)].spef

# Time the routed wires at both corners, each with the corner's capacitance as sign-off takes it,
# since the rules are nominal and the slow corner's wires otherwise read 12% light
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::env(ECO_RULES)
  write_spef $spef
  foreach corner {slow fast} factor [list $::env(ECO_CAP_FACTOR_SLOW) $::env(ECO_CAP_FACTOR_FAST)] {
    set scaled [file rootname $spef]_$corner.spef
    exec python3 $::env(ECO_SPEF_SCALE) $spef --factor $factor --out $scaled
    read_spef -corner $corner $scaled
  }
}

# Count the ends and pins that miss
# The SRAM's own capacitance limit on A_DOUT stands in its Liberty in farads on a picofarad scale,
# which no load meets; those pins load one register each by construction and are left out.
proc misses {} {
  set found {}
  dict set found setup [expr {min([worst_slack -corner slow -max], [worst_slack -corner fast -max])}]
  dict set found hold [expr {min([worst_slack -corner slow -min], [worst_slack -corner fast -min])}]
  set limits 0
  foreach check {-max_slew -max_capacitance -max_fanout} {
    sta::with_output_to_variable text { report_check_types $check -violators -format end }
    foreach line [split $text "\n"] {
      if {[string match *VIOLATED* $line] && ![string match {*u_sram/A_DOUT*} $line]} { incr limits }
    }
  }
  dict set found limits $limits
  return $found
}

extract_routed $spef
set before [misses]
puts [format "eco: before, setup %.3f ns, hold %.3f ns, %d limit misses" {*}[dict values $before]]

# Leave a clean route as it is
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
if {[dict get $before setup] >= $setup_margin && [dict get $before hold] >= $hold_margin && [dict get $before limits] == 0} {
  file copy -force $::env(ECO_IN) $::env(ECO_OUT)
  puts "eco: nothing to repair"
  exit
}

# Note every cell's master and place
remove_fillers
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Repair on the extracted wires
global_route -start_incremental
repair_design -match_cell_footprint
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -match_cell_footprint -verbose
detailed_placement

# Take the wires off every net whose cells are new, resized or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells $name] && [dict get $cells $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"

# Route them, then fill the rows again
global_route -end_incremental
detailed_route -output_drc [file rootname $::env(ECO_OUT)]_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUT)

# Time the result
extract_routed $spef
set after [misses]
puts [format "eco: after, setup %.3f ns, hold %.3f ns, %d limit misses" {*}[dict values $after]]
