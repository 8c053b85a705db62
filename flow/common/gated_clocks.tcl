# Insertion delay and skew by gated group, one corner a session

# Each clock gate's group is every register and macro that its output reaches through the tree's
# buffers and inverters, and the registers that no gate reaches form one group of their clock. The
# report gives the arrival at the gate's own clock pin and, for each group, the count, the mean,
# least and largest insertion delay and their spread. It fails on a level without gates, on a gate
# that reaches nothing, on a clock pin without an arrival, and on a group whose mean lies further
# than CLOCK_GROUP_LIMIT (0.3 ns) from that of the ungated registers of its clock.

set corner $::env(CLOCK_CORNER)
foreach lib $::env(CLOCK_LIBS) { read_liberty $lib }
read_db $::env(CLOCK_DB)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  set spef [file join $::env(CLOCK_WORK) gated_clocks_$corner.spef]
  extract_parasitics -ext_model_file $::env(CLOCK_RULES)
  write_spef $spef
  read_spef $spef
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set failures 0
proc fail {text} {
  incr ::failures
  puts "gated: FAIL $text"
}

# Sinks below a net, through buffers and inverters
proc sinks_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} [$master getName]]} {
          foreach out [$inst getITerms] {
            if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
        } else {
          lappend found $iterm
        }
      }
    }
    set nets $next
  }
  return $found
}

proc arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set value [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $value]} {
    fail "no arrival at $name"
    return ""
  }
  return $value
}

proc summary {name gate_arrival values} {
  if {![llength $values]} {
    fail "$name reaches no register"
    return ""
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "gated: %-5s %-48s %5d  gate %6s  mean %.3f  min %.3f  max %.3f  skew %.3f ns" \
    $::corner $name [llength $values] $gate_arrival $mean $low $high [expr {$high - $low}]]
  return $mean
}

# Every gate and its group
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} { lappend gates $inst }
}
if {![llength $gates]} {
  fail "no clock gate in [$block getName]"
}
set gated {}
set group_means {}
# The same bound that sign-off puts on port registers around their mean
set limit [expr {[info exists ::env(CLOCK_GROUP_LIMIT)] ? $::env(CLOCK_GROUP_LIMIT) : 0.300}]
puts [format "gated: %-5s %-48s %5s  %11s  %s" corner group sinks "gate clock" "insertion delay"]
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    fail "[$gate getName] drives nothing"
    continue
  }
  set values {}
  foreach iterm [sinks_below $output] {
    dict set gated $iterm 1
    set value [arrival $iterm]
    if {$value ne ""} { lappend values $value }
  }
  set mean [summary [$gate getName] [format %.3f [arrival [$gate findITerm CLK]]] $values]
  if {$mean ne ""} {
    set clock [lindex [lmap item [get_property [get_pins "[$gate getName]/CLK"] clocks] {get_full_name $item}] 0]
    dict lappend group_means $clock [list [$gate getName] $mean]
  }
}

# Registers that no gate reaches, by clock
foreach clock [all_clocks] {
  set values {}
  foreach pin [get_pins -quiet -hierarchical */CLK] {
    set clocks [lmap item [get_property $pin clocks] {get_full_name $item}]
    if {[get_full_name $clock] ni $clocks} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
    if {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm CLK]
    if {[dict exists $gated $iterm]} continue
    set value [arrival $iterm]
    if {$value ne ""} { lappend values $value }
  }
  if {[llength $values]} {
    set ungated_mean [summary "ungated [get_full_name $clock]" - $values]

    # Each gated group's mean against the ungated registers' of its clock
    if {[dict exists $group_means [get_full_name $clock]]} {
      foreach item [dict get $group_means [get_full_name $clock]] {
        lassign $item name mean
        if {abs($mean - $ungated_mean) > $limit} {
          fail [format "%s: mean %.3f ns, %.3f ns from the ungated registers' %.3f ns, limit %.3f ns" \
                  $name $mean [expr {$mean - $ungated_mean}] $ungated_mean $limit]
        }
      }
    }
  }
}

puts "gated: [llength $gates] gates, [dict size $gated] gated sinks, $failures failures"
if {$failures} { exit 1 }
