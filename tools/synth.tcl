# Synthesis of one level

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { error "synth.tcl: $name is not set" }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
file mkdir $out
set_thread_count [setting SYNTH_THREADS 4]

# Read the slow corner, macros last
read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $srams/lib/${sram}_slow_1p08V_125C.lib
foreach lib [setting SYNTH_EXTRA_LIBS none] { if {$lib ne "none"} { read_liberty $lib } }
read_lef -tech $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef $srams/lef/$sram.lef
foreach lef [setting SYNTH_EXTRA_LEFS none] { if {$lef ne "none"} { read_lef $lef } }

# Keep to flops that have a scan twin
# Every flop must map onto sg13g2_dfrbp* so that the scan swap after the floorplan is one for one. Latches,
# the set-and-reset scan flop, the mux flops themselves and the clock-gate cells stay out of mapping; the
# clock gates that the RTL instantiates are kept as written.
set_dont_use {sg13g2_dlh* sg13g2_dll* sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register under its RTL name, in its stored polarity
set_reset_inputs [setting SYNTH_RESETS]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# Read the design
set filelist [setting SYNTH_FILELIST]
set sources {}
foreach line [split [read [open $filelist]] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  set beside [file join [file dirname $filelist] $line]
  lappend sources [expr {[file exists $beside] ? $beside : $line}]
}
foreach box [setting SYNTH_BLACKBOXES none] {
  if {$box ne "none"} { read_rtl -blackbox $box }
}
read_rtl -top $top -no_guesses {*}$sources

# Keep the modules that the floorplan fences, so that their gates carry their instance's name
foreach module [setting SYNTH_KEEP_MODULES none] {
  if {$module ne "none"} { set_keep_hierarchy $module }
}
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Synthesize and report
synthesize -effort medium -stages $out/stages
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 5 > $out/paths.rpt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/$top.v
puts "synth.tcl: wrote $out/$top.v"
