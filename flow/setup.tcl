set design queue_manager
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)

# technology, cells in three flavours, macros
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
lappend lef_files $platform/lef/fakeram7_2048x39.lef $platform/lef/fakeregfile_128x64.lef

# slow corner, 0.63 V 100 C
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*] 0]
  }
}

# the kit's SRAM views are typical only
read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set row_height 0.270
set site_width 0.054

proc read_stage {stage} {
  read_db $::build/$stage/$::design.odb
  read_timing_setup
}

proc read_timing_setup {} {
  read_sdc $::env(SDC)
  source $::platform/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

proc save_stage {stage} {
  file mkdir $::build/$stage
  write_db $::build/$stage/$::design.odb
}
