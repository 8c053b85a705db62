# Metal-only ECO with spare cells

read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(ECO_REPORTS)
file mkdir $reports

# Note every cell's master and place, and every net's wire
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  return [$wire getLength]
}
set lengths {}
foreach net [$block getNets] {
  dict set lengths [$net getName] [wire_length $net]
}

# Open the routing for the change, on the flow's layers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Commands of the chosen spares
set touched {}
set used {}

proc eco_spare {name master} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco: no spare $name" }
  if {[[$inst getMaster] getName] ne $master} { error "eco: $name is not a $master" }
  $inst setDoNotTouch 0
  lappend ::used $inst
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
  }
  return $net
}

proc eco_pin {name pin net_name} {
  set iterm [[$::block findInst $name] findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    # The spares' tie nets are dont_touch, so that repair leaves them
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
    dict set ::touched [$old getName] 1
  }
  $iterm connect [eco_net $net_name]
  dict set ::touched $net_name 1
}

proc eco_move {name pin net_name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco: no cell $name" }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL"} { error "eco: $name/$pin is not connected" }
  $iterm disconnect
  $iterm connect [eco_net $net_name]
  dict set ::touched [$old getName] 1
  dict set ::touched $net_name 1
}

source $::env(ECO_COMMANDS)
foreach inst $used { $inst setDoNotTouch 1 }
puts "eco: [llength $used] spares joined, [dict size $touched] nets to route"

# Route the touched nets again, and only those
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

# Hold every other net's wires while the touched nets are routed
# The router moves ordinary wires to make way for new ones, but keeps a special net's as they are,
# so every untouched net is special during the route and ordinary again after it.
set held {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
    $net setSpecial
    lappend held $net
  }
}
detailed_route -output_drc $reports/spare_drc.rpt -droute_end_iter 64 -verbose 1
foreach net $held { $net clearSpecial }

# Check the whole routing with every net ordinary again
detailed_route -check_only -output_drc $reports/spare_check_drc.rpt
if {[file size $reports/spare_check_drc.rpt] > 0} {
  error "eco: the routing has violations, see $reports/spare_check_drc.rpt"
}
check_placement
write_db $::env(ECO_RESULT)

# Record what changed
set moved 0
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} { incr changed_cells; continue }
  set was [dict get $before $name]
  if {[lindex $was 0] ne [[$inst getMaster] getName]} { incr changed_cells }
  if {[lrange $was 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} { incr moved }
}
set rerouted {}
set file [open $reports/spare_nets.tsv w]
puts $file "net\tbefore_um\tafter_um\ttouched"
foreach net [$block getNets] {
  set name [$net getName]
  set was [expr {[dict exists $lengths $name] ? [dict get $lengths $name] : 0}]
  set now [wire_length $net]
  if {$was != $now || [dict exists $touched $name]} {
    lappend rerouted $name
    puts $file [format "%s\t%.2f\t%.2f\t%s" $name [expr {$was / double($dbu)}] [expr {$now / double($dbu)}] \
      [expr {[dict exists $touched $name] ? "yes" : "no"}]]
  }
}
close $file
puts "eco: [llength [$block getInsts]] cells, [expr {[llength [$block getInsts]] - [dict size $before]}] added,\
  $changed_cells changed, $moved moved; [llength $rerouted] nets with new wires, [dict size $touched] of them touched"
