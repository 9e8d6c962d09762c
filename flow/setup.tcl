set design queue_manager
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)

# technology, cells in three flavours, macros
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
lappend lef_files $platform/lef/fakeram7_2048x39.lef $platform/lef/fakeregfile_128x64.lef

# cell libraries of one corner in three flavours, and the SRAM views, which are typical only
# and serve every corner under the derates of the constraints
proc corner_libraries {corner} {
  set libraries {}
  foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend libraries [lindex [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]] 0]
    }
  }
  lappend libraries $::platform/lib/NLDM/fakeram7_2048x39.lib $::platform/lib/NLDM/fakeregfile_128x64.lib
  return $libraries
}

# the slow corner (0.63 V, 100 C) alone, or each scene that the stage names in ::scenes with
# its own corner's libraries only: read without a corner, a second corner's cells replace the
# first one's delays everywhere
if {![info exists ::scenes]} {
  foreach library [corner_libraries SS] {
    read_liberty $library
  }
} else {
  define_corners {*}[dict keys $::scenes]
  dict for {scene corner} $::scenes {
    foreach library [corner_libraries $corner] {
      read_liberty -corner $scene $library
    }
  }
}

set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set row_height 0.270
set site_width 0.054

proc read_stage {stage} {
  read_db $::build/$stage/$::design.odb
  read_timing_setup
}

proc read_timing_setup {} {
  # a constraint that matches nothing is only a warning to the reader, so every warning
  # of the read stops the stage, but for two that the timing update inside the read gives:
  # axi_clk is divided outside the block, so once the tree is built the timer finds no path
  # from clk to its pin (STA-1062), and the kit's fast RVT library lacks some XOR arcs
  # (STA-1122)
  tee -variable sdc_log [list read_sdc $::env(SDC)]
  set warnings [regexp -all -inline -line {^\[WARNING (?!STA-1062|STA-1122)[A-Z]+-\d+\].*$} $sdc_log]
  if {[llength $warnings] > 0} {
    error "$::env(SDC) reads with warnings:\n[join $warnings \n]"
  }
  source $::platform/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

# a grade may hold the paths between the two clocks to the window in which the top may place
# axi_clk's edge against clk's: each side of the window is added to the constraints'
# uncertainty on the pairs of clocks that it shortens, for repair to meet
proc hold_crossing_window {} {
  if {![info exists ::crossing_window]} {
    return
  }
  set lead [dict get $::crossing_window lead]
  set lag [dict get $::crossing_window lag]
  set setup [dict get $::crossing_window setup]
  set hold [dict get $::crossing_window hold]
  set_clock_uncertainty -setup [expr {$setup + $lag}] -from [get_clocks axi_clk] -to [get_clocks clk]
  set_clock_uncertainty -hold [expr {$hold + $lag}] -from [get_clocks clk] -to [get_clocks axi_clk]
  set_clock_uncertainty -setup [expr {$setup + $lead}] -from [get_clocks clk] -to [get_clocks axi_clk]
  set_clock_uncertainty -hold [expr {$hold + $lead}] -from [get_clocks axi_clk] -to [get_clocks clk]

  # scan_en, free in the flow and timed against clk, is constant in every sign-off mode, and in
  # shift axi_clk is clk; held to the window into the register unit, its hold fought the setup
  # of the same pins in the first trial (184 endpoints missed)
  set_false_path -hold -from [get_ports scan_en] -to [get_clocks axi_clk]
  puts "crossings held to axi_clk leading clk by $lead ps and lagging by $lag ps"
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name reaches outside the core"
    }
    foreach edge $edges {
      if {$edge % $grid != 0} {
        lappend faults "$name is off the manufacturing grid"
        break
      }
    }
    foreach {other other_edges} $boxes {
      lassign $other_edges x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $edges
  }
  if {[llength $faults] > 0} {
    error "illegal macros:\n[join $faults \n]"
  }
  puts "macros: [expr {[llength $boxes] / 2}] inside the core, apart and on the manufacturing grid"
}

proc save_stage {stage} {
  file mkdir $::build/$stage
  write_db $::build/$stage/$::design.odb
}

# the grade's layout settings, by stage
source $::env(LAYOUT_SETTINGS)
