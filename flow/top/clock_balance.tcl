# Balance of the clock taps and the slice pins

# The trees below the eight taps differ in depth, and a slice's registers see
# its clock pin later by the slice's own insertion delay. Each tap and each
# slice driver gets delay cells at its input until every tap's registers and
# every slice's registers are clocked, on average, at the latest of them.
# The trunk above stays as it is, so its share of the arrival is common to
# all of them. Arrivals are the slow corner's.

namespace eval ::clock_balance {
  variable tolerance 0.03
  variable rounds 8

  # Insertion delay of a slice from its timing view: the middle of pin clk's min_clock_tree_path
  # and max_clock_tree_path at the first slew of their tables, which is below any slew that the
  # trunk gives. The slice's budgets count from the mean arrival at its registers, and so do the
  # top's, so the middle balances the two means.
  proc slice_insertion {lib_file} {
    set file [open $lib_file]
    set text [read $file]
    close $file
    set start [string first {pin("clk")} $text]
    if {$start < 0} {
      error "clock_balance: no pin clk in $lib_file"
    }
    set pin_text [string range $text $start [expr {$start + 4000}]]
    set values {}
    foreach kind {min max} {
      if {![regexp "${kind}_clock_tree_path;.*?values\\(\"(\[0-9.\]+)\[\",\]" $pin_text -> value]} {
        error "clock_balance: no ${kind}_clock_tree_path for clk in $lib_file"
      }
      lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
  }

  proc arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
  }

  # Mean arrival at the registers that a tap's tree reaches, through buffers, inverters and gates
  proc tap_mean {tap_net} {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [get_nets $tap_net]] {
      if {[get_property $pin direction] ne "input"} continue
      set inst [get_cells -of_objects $pin]
      if {[get_property [get_property $inst liberty_cell] is_buffer] || [get_property [get_property $inst liberty_cell] is_inverter] ||
          [string match sg13g2_slgcp_* [get_property $inst ref_name]]} {
        set output [get_pins -of_objects $inst -filter "direction == output"]
        lassign [tap_mean [get_full_name [get_nets -of_objects $output]]] sum number
        set total [expr {$total + $sum}]
        incr count $number
      } else {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
      }
    }
    return [list $total $count]
  }

  # Put one delay cell ahead of a pin, beside the cell that owns the pin
  proc add_delay {pin_name cell} {
    set block [ord::get_db_block]
    set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $pin_name]]]]
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set name [string map {/ _} $pin_name]

    # Free the trunk cell and its input net for the edit, then hold them and the new cell
    set owner [get_cells -of_objects [get_pins $pin_name]]
    set net [get_nets -of_objects [get_pins $pin_name]]
    unset_dont_touch $owner
    unset_dont_touch $net
    set added [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] \
                 -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                 -buffer_name ${name}_delay -net_name ${name}_delay]
    set_dont_touch $owner
    set_dont_touch $net
    set_dont_touch $added
    set_dont_touch [get_nets -of_objects [get_pins $pin_name]]
    return $added
  }

  # Pick the longest delay cell that does not overshoot a shortfall. The steps are what each
  # cell adds ahead of a trunk buffer at the slow corner, less than its own delay because the
  # buffer behind it then sees a sharper edge.
  variable steps {
    sg13g2_dlygate4sd3_1 0.62
    sg13g2_dlygate4sd2_1 0.31
    sg13g2_dlygate4sd1_1 0.23
    sg13g2_buf_1 0.117
  }

  proc delay_cell {shortfall} {
    variable steps
    variable tolerance
    foreach {cell step} $steps {
      if {$step <= $shortfall + $tolerance} {
        return $cell
      }
    }
    return ""
  }

  # Taps are the trunk's last buffers; slices are pairs of a slice's clock pin and its driver
  proc run {taps slices insertion} {
    variable rounds
    set added 0
    set target 0.0
    for {set round 1} {$round <= $rounds} {incr round} {
      estimate_parasitics -placement

      # Arrivals now: each tap's registers, each slice's registers through its pin
      set points {}
      foreach tap $taps {
        lassign [tap_mean [get_full_name [get_nets -of_objects [get_pins $tap/X]]]] total count
        lappend points [list tap $tap [expr {$total / $count}] $tap/A]
      }
      foreach slice $slices {
        lassign $slice pin driver
        lappend points [list slice $pin [expr {[arrival $pin] + $insertion}] $driver/A]
      }
      set target [tcl::mathfunc::max $target {*}[lmap point $points {lindex $point 2}]]

      # Add a delay cell wherever one fits into the shortfall
      set inserted 0
      foreach point $points {
        lassign $point kind name mean input
        set shortfall [expr {$target - $mean}]
        set cell [delay_cell $shortfall]
        puts [format "clock_balance: round %d %-5s %-16s %.3f ns, %.3f ns short%s" $round $kind $name $mean $shortfall \
                [expr {$cell eq "" ? "" : ", adds $cell"}]]
        if {$cell ne ""} {
          add_delay $input $cell
          incr added
          incr inserted
        }
      }
      if {!$inserted} {
        puts [format "clock_balance: balanced at %.3f ns in %d rounds with %d delay cells" $target $round $added]
        return $added
      }
    }
    error "clock_balance: not balanced after $rounds rounds"
  }
}
