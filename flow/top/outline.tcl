# Top outline

namespace eval ::outline {
  # Sizes in um. The slice size is read from its LEF, and every other size of
  # the outline follows from these settings.
  variable site_width 0.48
  variable row_height 3.78
  variable edge_x 4.80
  variable edge_rows 1
  variable band_rows 4
  variable spine_rows 26
  variable slice_gap 20.16

  proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
  }

  # Read the slice size from its LEF
  proc slice_size_from_lef {path {macro dmu_slice}} {
    set file [open $path]
    set inside 0
    while {[gets $file line] >= 0} {
      if {[regexp "^\\s*MACRO\\s+$macro\\s*$" $line]} {
        set inside 1
      } elseif {$inside && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
        close $file
        return [list $width $height]
      }
    }
    close $file
    error "no SIZE for macro $macro in $path"
  }

  # Derive the outline from the slice size
  proc derive {slice_width slice_height} {
    variable site_width
    variable row_height
    variable edge_x
    variable edge_rows
    variable band_rows
    variable spine_rows
    variable slice_gap
    set pitch [snap_up [expr {$slice_width + $slice_gap}] $site_width]
    set core_x0 $edge_x
    set core_y0 [expr {$edge_rows * $row_height}]
    set core_x1 [expr {$core_x0 + 3 * $pitch + [snap_up $slice_width $site_width]}]
    set slice_y [expr {$core_y0 + $band_rows * $row_height}]
    set slice_top [expr {$slice_y + $slice_height}]
    set core_y1 [expr {[snap_up $slice_top $row_height] + $spine_rows * $row_height}]
    set die_x1 [expr {$core_x1 + $edge_x}]
    set die_y1 [expr {$core_y1 + $edge_rows * $row_height}]
    set slices {}
    for {set k 0} {$k < 4} {incr k} {
      lappend slices [list [expr {$core_x0 + $k * $pitch}] $slice_y]
    }
    return [dict create \
      die [list 0 0 $die_x1 $die_y1] \
      core [list $core_x0 $core_y0 $core_x1 $core_y1] \
      slices $slices pitch $pitch gap [expr {$pitch - $slice_width}] \
      band [list $core_x0 $core_y0 $core_x1 $slice_y] \
      spine [list $core_x0 $slice_top $core_x1 $core_y1] \
      centre [expr {$die_x1 / 2.0}]]
  }
}

# Print the die or core area for the flow settings
if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
  lassign $argv what lef
  set outline [::outline::derive {*}[::outline::slice_size_from_lef $lef]]
  puts [join [lmap value [dict get $outline $what] {format %.2f $value}] " "]
}
