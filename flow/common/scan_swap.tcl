# Scan replacement

proc scan_twin_map {} {
  return {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  }
}

# Swap every flop for its twin, pin for pin
# SCE joins the scan enable at once; SCD stays open until the chains are stitched after the first
# global placement.
proc scan_swap_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  if {$enable_net eq "NULL"} { error "scan_swap: port $enable_port has no net" }

  # Count what needs a twin
  set twins [scan_twin_map]
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $twins $master]} {
      lappend flops $inst
    } elseif {![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential] && ![string match sg13g2_sdf* $master] && ![string match sg13g2_*gcp* $master]} {
      error "scan_swap: [$inst getName] is a $master, which has no scan twin"
    }
  }

  # Swap each flop for its twin
  foreach inst $flops {
    set name [$inst getName]
    set twin [$db findMaster [dict get $twins [[$inst getMaster] getName]]]
    set scan [odb::dbInst_create $block $twin "${name}__scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable_net
    if {[$inst isDoNotTouch]} { $scan setDoNotTouch 1 }
    odb::dbInst_destroy $inst
    $scan rename $name
  }
  puts "scan_swap: [llength $flops] flops replaced by their scan twins"
  return [llength $flops]
}
