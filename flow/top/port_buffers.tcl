# Port buffers at their pins

source $::env(FLOW_COMMON)/port_cells.tcl
::port_cells::place_buffers $::env(PIN_CELL_PORTS)
