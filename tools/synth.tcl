set started [clock milliseconds]
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

# slow corner, every Vt; macros last
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {SIMPLE AO OA INVBUF} {
    lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libs $platform/lib/NLDM/fakeram7_2048x39.lib $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty {*}$libs
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef {*}[glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef]
read_lef $platform/lef/fakeram7_2048x39.lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# flops without a scan twin, latches, and the scan flops and platform bars of the layout
set_dont_use {DFFHQx4_* DFFLQx4_* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# registers pair by name and polarity with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_reset_inputs {rst_n axi_rst_n}
set_thread_count $::env(THREADS)
read_rtl -top $top -parameter BYPASS_DEPTH=$::env(BYPASS_DEPTH) -ignore_assertions {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# instantiated clock gates stay, enabled or not
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] == 0} { error "no clock gate cell found in $top" }
set_dont_touch $gates

synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 -as_given > $out/paths.rpt

# cell and Vt counts, macros apart
set cells 0
set logic 0
set slvt 0
set macros 0
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match fake* $master]} {
    incr macros
    set macro_area [expr {$macro_area + [get_property $cell area]}]
    continue
  }
  incr cells
  set area [expr {$area + [get_property $cell area]}]
  if {[string match *_SL $master]} { incr slvt }
  if {![string match BUF* $master] && ![string match TIE* $master]} { incr logic }
}
set share [expr {100.0 * $slvt / max($cells, 1)}]
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set summary [open $out/summary.txt w]
puts $summary [format "cells %d\nlogic_cells %d\nmacros %d\ncell_area_um2 %.1f\nmacro_area_um2 %.1f\nslvt_cells %d\nslvt_pct %.1f\nseconds %.0f" \
  $cells $logic $macros $area $macro_area $slvt $share $seconds]
close $summary
puts [format "synthesis: %d cells (%d logic), %.1f um2, %d macros, SLVT %.1f%%, %.0f s" $cells $logic $area $macros $share $seconds]
if {$share > 32.0} { error [format "SLVT is %.1f%% of the cells, above 32%%" $share] }

write_netlist $out/$top.v
