# Port slack of a routed level against its hand-off constraints, one mode and corner a session

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set name [[ord::get_db_block] getName]
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

# Read the delays that the constraints step kept
proc delays {path} {
  set found {}
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] eq "delay"} { lappend found [lrange $line 1 end] }
  }
  close $channel
  return $found
}

# Worst setup and hold slack over a set of pins or ports, with the pin of each
proc worst {objects} {
  set setup INF
  set setup_at -
  set hold INF
  set hold_at -
  foreach object $objects {
    foreach {side property} {setup slack_max hold slack_min} {
      set slack [get_property $object $property]
      if {$slack eq "INF" || [string is double -strict $slack] == 0} continue
      if {[set $side] eq "INF" || $slack < [set $side]} {
        set $side $slack
        set ${side}_at [get_full_name $object]
      }
    }
  }
  return [list $setup $setup_at $hold $hold_at]
}

proc row {channel owner index delay objects} {
  lassign [worst $objects] setup setup_at hold hold_at
  puts $channel [join [list $owner $index [dict get $delay kind] [dict get $delay clock] [dict get $delay min_max] \
    [dict get $delay budget] [dict get $delay value] [dict get $delay patterns] [llength $objects] \
    $setup $setup_at $hold $hold_at] "\t"]
}

set channel [open $::env(HANDOFF_OUT) w]
puts $channel [join {owner index kind clock min_max budget value patterns count setup setup_at hold hold_at} "\t"]

# Each delay of the level, over the ports that it names
set index 0
foreach delay [delays $::env(HANDOFF_DELAYS)] {
  row $channel $name $index $delay [get_ports [dict get $delay patterns]]
  incr index
}

# Each delay of a block, over the pins of every placement
if {[info exists ::env(HANDOFF_BLOCK)] && $::env(HANDOFF_BLOCK) ne ""} {
  set placements {}
  foreach instance [get_cells *] {
    if {[get_property $instance ref_name] eq $::env(HANDOFF_BLOCK)} {
      lappend placements [get_full_name $instance]
    }
  }
  if {![llength $placements]} {
    error "no placement of $::env(HANDOFF_BLOCK) in $name"
  }
  set block_delays [delays $::env(HANDOFF_BLOCK_DELAYS)]
  foreach placement [lsort -dictionary $placements] {
    set index 0
    foreach delay $block_delays {
      set pins [get_pins [lmap pattern [dict get $delay patterns] { string cat $placement/ $pattern }]]
      row $channel $placement $index $delay $pins
      incr index
    }
  }
  puts "handoff: $name $mode $corner slack of [llength $placements] placements of $::env(HANDOFF_BLOCK)"
}
close $channel
puts "handoff: $name $mode $corner port slack written to $::env(HANDOFF_OUT)"
