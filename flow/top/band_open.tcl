# Band open after global placement

# Remove the band's placement blockage that flow/top/rows.tcl set, then place the spares
set block [ord::get_db_block]
set core [$block getCoreArea]
set opened 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] == [$core xMin] && [$box yMin] == [$core yMin] && [$box xMax] == [$core xMax]} {
    odb::dbBlockage_destroy $blockage
    incr opened
  }
}
if {$opened != 1} {
  error "band_open: found $opened band blockages, expected 1"
}
puts "band_open: band under the slices open again"
source $::env(FLOW_COMMON)/spares.tcl
