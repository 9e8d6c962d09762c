set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_2048x39.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(EXTRACT_DEF)

# the technology LEF gives the cuts no resistance; the platform's RC figures give them in
# kilohms, and the extractor reads ohms from the database
set figures [open $platform/setRC.tcl]
set cuts [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $figures]]
close $figures
if {[llength $cuts] == 0} {
  error "no via resistance in $platform/setRC.tcl"
}
foreach {line cut resistance} $cuts {
  [[ord::get_db_tech] findLayer $cut] setResistance [expr {$resistance * 1000.0}]
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
