# Supply feed points

# Model the chip's rails as a row of points along every TopMetal2 strap, one
# every feed_pitch um, for the static drop of the top. The list is written in
# the sign-off configuration's form and as sources for the drop analysis.
set feed_pitch 302.4

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set toml [open $::env(REPORTS_DIR)/feed_points.toml w]
foreach net_name {VDD VSS} {
  set csv [open $::env(REPORTS_DIR)/feed_points_$net_name.csv w]
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
      set x0 [expr {[$box xMin] / double($unit)}]
      set x1 [expr {[$box xMax] / double($unit)}]
      for {set x [expr {$x0 + $feed_pitch / 2.0}]} {$x < $x1} {set x [expr {$x + $feed_pitch}]} {
        lappend points [format {["TopMetal2", %.2f, %.2f]} $x $y]
        puts $csv [format "%.2f, %.2f, 2.0, %s" $x $y [expr {$net_name eq "VDD" ? 1.08 : 0.0}]]
      }
    }
  }
  close $csv
  puts $toml "sources.$net_name = \[[join $points {, }]\]"
  puts "feeds: [llength $points] points on $net_name"
}
close $toml
