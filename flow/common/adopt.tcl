# Fence members for new buffers

# Repair and clock buffers join no group, so the legalizer would push one that stands inside a fence
# out of it. Each such cell joins the group of the fence it stands in.
proc adopt_fenced_buffers {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {![llength $groups]} continue
    foreach box [$region getBoundaries] { lappend boxes [list $box [lindex $groups 0]] }
  }
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst isFixed]} continue
    set location [$inst getLocation]
    foreach item $boxes {
      lassign $item box group
      if {[$box xMin] <= [lindex $location 0] && [lindex $location 0] < [$box xMax] &&
          [$box yMin] <= [lindex $location 1] && [lindex $location 1] < [$box yMax]} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  puts "adopt: $adopted new cells joined the fence they stand in"
}

adopt_fenced_buffers
