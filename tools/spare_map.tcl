# Logic of an ECO mapped onto the spare cells' kinds

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { error "spare_map.tcl: $name is not set" }
  return $default
}

set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef

# Bar every cell but the spare kinds; the mapper also needs a buffer
set kinds [setting MAP_KINDS any]
if {$kinds ne "any"} {
  set_dont_use {*}
  unset_dont_use $kinds
}

read_rtl -top [setting MAP_TOP] {*}[setting MAP_SOURCES]
synthesize -goal area
write_verilog -flat [setting MAP_OUT]
