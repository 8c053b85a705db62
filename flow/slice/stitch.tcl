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

# Give each chain port a buffer of its own
# Stitching joins the ports straight to the end flops, and every port that switches needs a buffer.
# The buffers are kept from repair, which would otherwise take out the ones that gain no time.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set core [$block getCoreArea]
for {set chain 0} {$chain < 4} {incr chain} {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set bterm [$block findBTerm $port]
    set stem [string map {[ _ ] {}} $port]
    set buffer [odb::dbInst_create $block $buffer_master ${stem}_port_buffer]

    # Drive a new net from the old one: an input's loads move to it, an output port does
    set old [$bterm getNet]
    set new [odb::dbNet_create $block ${stem}_port]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$old getITerms] {
        $iterm disconnect
        $iterm connect $new
      }
    } else {
      $bterm disconnect
      $bterm connect $new
    }
    [$buffer findITerm A] connect $old
    [$buffer findITerm X] connect $new

    # Place it at the pin
    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min(([$box xMin] + [$box xMax]) / 2, [$core xMax] - [$buffer_master getWidth]))}]
    set y [expr {max([$core yMin], min(([$box yMin] + [$box yMax]) / 2, [$core yMax] - [$buffer_master getHeight]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
  }
}
puts "stitch: 8 chain ports buffered"

# Scan enable tree
buffer_tree scan_en 8 sg13g2_buf_2 sg13g2_buf_4
global_connect

# Spare cells, after the chains so that none joins one
source $::env(FLOW_COMMON)/spares.tcl
