# Rows around the slices

source [file join [file dirname [info script]] outline.tcl]

# Cut the rows in the gaps between slices, and one row above and below each
# slice, which stays free for the wires to its pins.
cut_rows -halo_width_x $::outline::slice_gap -halo_width_y $::outline::row_height

# Fix the port cells at their pins, behind a place for each port buffer and with room for hold
# buffers beside each register
source $::env(FLOW_COMMON)/port_cells.tcl
::port_cells::place $::env(PIN_CELL_PORTS) sg13g2_buf_2 $::env(PIN_CELL_ROOM)

# Keep the top's logic out of the band under the slices during global placement. The band is for
# the code outputs' port buffers, which are fixed by now, and for the buffers that repair adds beside
# them later, so flow/top/band_open.tcl removes the blockage once global placement is done.
set block [ord::get_db_block]
set core [$block getCoreArea]
set slice_floor [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set slice_floor [expr {min($slice_floor, [[$inst getBBox] yMin])}]
  }
}
set band [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $slice_floor]
puts [format "rows: band blocked for global placement from y %.2f to %.2f um" \
        [expr {[$core yMin] / double([$block getDbUnitsPerMicron])}] \
        [expr {$slice_floor / double([$block getDbUnitsPerMicron])}]]
