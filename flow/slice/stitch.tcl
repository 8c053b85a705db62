# Scan stitching after global placement
source $::env(FLOW_COMMON)/scan_stitch.tcl

# Place the cells once if the step had nothing to do
# The pins are fixed in the floorplan, so the flow skips its placement without pins; the chains
# still need places to follow.
set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] { if {![$inst isPlaced]} { incr unplaced } }
if {$unplaced} {
  puts "stitch: $unplaced cells unplaced, placing once for the chains"
  global_placement -density [place_density_with_lb_addon]
}

# Four chains from the ports at the north edge
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set origin_x [expr {([$die xMin] + [$die xMax]) / 2}]
set origin_y [$die yMax]
set flops [scan_flops]
set first [sync_first_stages $flops]
set orders [scan_order $flops 4 $origin_x $origin_y [expr {40 * $unit}]]
for {set chain 0} {$chain < 4} {incr chain} {
  set length [scan_connect [lindex $orders $chain] "scan_in\[$chain\]" "scan_out\[$chain\]" $first]
  puts "stitch: chain $chain holds $length flops"
}
puts "stitch: [dict size $first] synchronizer first stages kept off the chain ends"

# Scan enable tree
buffer_tree scan_en 8 sg13g2_buf_2 sg13g2_buf_4
global_connect
