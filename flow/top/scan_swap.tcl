# Scan replacement after the floorplan
source $::env(FLOW_COMMON)/scan_swap.tcl
scan_swap_flops scan_en
