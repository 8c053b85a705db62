# Rows clear of the macro halos
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Fix the code registers over their pins
source $::env(FLOW_COMMON)/port_cells.tcl
::port_cells::place {code_*}
