# Order of the raw reset and the synchronized release at each section's reset gate

# Load the routed top at one corner
define_corners $::env(ORDER_CORNER)
foreach lib $::env(ORDER_LIBS) { read_liberty -corner $::env(ORDER_CORNER) $lib }
read_db $::env(ORDER_DB)
set ::clock_tree_built 1
read_sdc $::env(ORDER_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $::env(ORDER_CORNER) $::env(ORDER_SPEF)
set block [ord::get_db_block]
set period [get_property [get_clocks clk] period]

proc fail {text} {
  puts "reset_order: FAIL, $text"
  exit 1
}

# Early or late arrival at a pin, on the rising edge of clk
proc arrival {pin kind} {
  set object [expr {[get_pins -quiet $pin] ne "" ? [get_pins $pin] : [get_ports $pin]}]
  with_output_to_variable text { report_arrival $object }
  if {![regexp {\(clk \^\) r ([-0-9.]+|---):([-0-9.]+|---)} $text -> early late]} {
    fail "no arrival on clk at $pin"
  }
  set value [expr {$kind eq "early" ? $early : $late}]
  if {$value eq "---"} { fail "no $kind arrival on clk at $pin" }
  return $value
}

proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [regexp {^sg13g2_(buf|dlygate|inv)_} $name]
}

# Follow a net through buffers and inverters to the first other cells' input pins
proc gates_behind {net {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst] && $depth < 40} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[gates_behind [$out getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# The raw pin's net, through buffers, marks the pins that carry the raw reset
proc raw_pins {net {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    dict set found [$inst getName]/[[$iterm getMTerm] getName] 1
    if {[is_buffer $inst] && $depth < 40} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set found [dict merge $found [raw_pins [$out getNet] [expr {$depth + 1}]]]
        }
      }
    }
  }
  return $found
}

set raw [raw_pins [[$block findBTerm rst_n] getNet]]

# The synchronizer's stages and the two end releases, each a clock later than the one before
proc register {pattern} {
  foreach cell [get_cells $pattern] {
    if {[get_pins -quiet [get_full_name $cell]/CLK] ne ""} { return $cell }
  }
  return ""
}
set sync_meta [register u_core_reset.u_sync.meta_q*]
set sync_q [register u_core_reset.u_sync.q*]
if {$sync_meta eq "" || $sync_q eq ""} { fail "the core reset synchronizer is not found" }
set meta [get_full_name $sync_meta]
set meta_clock [arrival $meta/CLK early]
set sources [list [get_full_name $sync_q] 1]
foreach pattern {west_release* east_release*} {
  set cell [register $pattern]
  if {$cell eq ""} { fail "no register $pattern" }
  lappend sources [get_full_name $cell] 2
}
# The raw pin's own arrival stands in for its earliest arrival at the synchronizer, which no
# hold timing is kept for; this takes the wire to the synchronizer as zero, so the margin is low
set raw_at_sync [arrival rst_n late]

# At each gate that a release meets the raw pin, the raw pin's latest arrival must come before the
# earliest release, which follows the raw pin's earliest arrival at the synchronizer by the stages
# that lie between
set gates 0
set worst ""
foreach {source stages} $sources {
  set inst [$block findInst [string map {\\ {}} $source]]
  if {$inst eq "NULL"} { set inst [$block findInst $source] }
  if {$inst eq "NULL"} { fail "no instance $source" }
  set q [$inst findITerm Q]
  foreach iterm [gates_behind [$q getNet]] {
    set gate [$iterm getInst]
    set release_pin [$gate getName]/[[$iterm getMTerm] getName]
    foreach other [$gate getITerms] {
      if {![$other isInputSignal]} continue
      set other_pin [$gate getName]/[[$other getMTerm] getName]
      if {![dict exists $raw $other_pin]} continue
      set raw_late [arrival $other_pin late]
      set release_early [expr {[arrival $release_pin early] + $stages * $period - $meta_clock}]
      set margin [expr {$release_early - ($raw_late - $raw_at_sync)}]
      puts [format "reset_order: %-44s raw %.3f ns after the synchronizer, release %.3f ns after it, margin %.3f ns" \
              $other_pin [expr {$raw_late - $raw_at_sync}] $release_early $margin]
      if {$worst eq "" || $margin < [lindex $worst 0]} { set worst [list $margin $other_pin] }
      incr gates
    }
  }
}
if {!$gates} { fail "no gate where a release meets the raw rst_n" }
puts [format "reset_order: %d gates, least margin %.3f ns at %s (clk %.2f ns, %s corner)" \
        $gates [lindex $worst 0] [lindex $worst 1] $period $::env(ORDER_CORNER)]
if {[lindex $worst 0] <= 0} { fail "the raw rst_n can reach a gate after its synchronized release" }
puts "reset_order: PASS"
