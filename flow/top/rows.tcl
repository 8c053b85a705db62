# Rows around the slices

source [file join [file dirname [info script]] outline.tcl]

# Cut the rows in the gaps between slices, and one row above and below each
# slice, which stays free for the wires to its pins.
cut_rows -halo_width_x $::outline::slice_gap -halo_width_y $::outline::row_height

# Fix the port cells at their pins, behind a place for each port buffer and with room for hold
# buffers beside each register
source $::env(FLOW_COMMON)/port_cells.tcl
::port_cells::place $::env(PIN_CELL_PORTS) sg13g2_buf_2 $::env(PIN_CELL_ROOM)
