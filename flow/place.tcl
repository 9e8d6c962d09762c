source [file join [file dirname [info script]] setup.tcl]
read_stage scan
hold_crossing_window

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# every endpoint constrained, every register clocked
if {![check_setup -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops]} {
  error "the constraints leave registers unclocked or endpoints unconstrained"
}

# the placer's buffering stays virtual: kept, it left about 5,000 buffers from rough placement,
# 2,100 more cells after repair than buffering the placed design (runs r08 and r09)
global_placement -timing_driven -density 0.60 -keep_resize_below_overflow 0
estimate_parasitics -placement

# a buffer at every port but the clocks; the flow leaves scan_en free, so it gets one too.
# The nets between the ports and their buffers are held, or timing repair can hang logic on
# a port again.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $masters] == 1 && [string match BUF* [lindex $masters 0]]} {
    $net setDoNotTouch 1
  }
}

# scan_en meets every scan flop and is left free, so this also builds its buffer tree
repair_design
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

# timing at the slow corner
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
report_design_area
report_cell_usage

# ports that meet logic other than buffers, constant and clock ports aside
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[lsearch -regexp $masters {^TIE}] >= 0} {
    continue
  }
  if {[lsearch -regexp -not $masters {^BUF}] >= 0} {
    lappend unbuffered [$bterm getName]
  }
}
if {[llength $unbuffered] > 0} {
  error "[llength $unbuffered] ports without a buffer of their own: [lrange $unbuffered 0 9]"
}

# scan_en tree
set nets [list [[$block findBTerm scan_en] getNet]]
set tree_cells 0
set widest 0
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  set loads [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} continue; set iterm}]
  set widest [expr {max($widest, [llength $loads])}]
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      incr tree_cells
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
puts "scan_en: $tree_cells buffers and inverters, at most $widest loads on a net"

# flavours: SLVT is held to 32 % of the cells
set counts {L 0 R 0 SL 0}
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour] && [$master getType] ne "CORE_WELLTAP"} {
    dict incr counts $flavour
    incr cells
  }
}
dict for {flavour count} $counts {
  puts [format "cells %-2sVT: %6d %5.1f %%" $flavour $count [expr {100.0 * $count / $cells}]]
}

file mkdir $build/place
set summary [open $build/place/summary.txt w]
puts $summary [format "wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "tns_ps %.1f" [sta::total_negative_slack -max]]
set core [$block getCoreArea]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $area / [$core dx] / [$core dy]}]]
puts $summary "cells $cells"
puts $summary [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts SL] / $cells}]]
close $summary

# legal macros, every supply pin on its net, both grids whole from the pins to every cell
check_macros
set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
set supply_pins 0
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {![dict exists $supplies $type]} {
      continue
    }
    incr supply_pins
    if {[$iterm getNet] ne [dict get $supplies $type]} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating] > 0} {
  error "[llength $floating] of $supply_pins supply pins off VDD and VSS: [lrange $floating 0 9]"
}
puts "supply: $supply_pins pins, all on VDD and VSS"
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/place/grid_$net.rpt
}

save_stage place
write_def $build/place/$design.def
write_verilog -remove_cells [list $tap_master] $build/place/$design.v

# static drop at the typical supply, fed at the bumps on M9: macros at their full-rate
# power, the rest of the power budget spread over the cells by area
set_layer_rc -layer M8 -resistance 1.0e-02 -capacitance 1.5e-01
set_layer_rc -layer M9 -resistance 1.0e-02 -capacitance 1.5e-01
set budget_mw 150.0
set macro_mw {fakeram7_2048x39 4.0 fakeregfile_128x64 5.0}
set cell_area 0.0
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_total [expr {$macro_total + [dict get $macro_mw [$master getName]]}]
  } else {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set density [expr {($budget_mw - $macro_total) / $cell_area}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set power [dict get $macro_mw [$master getName]]
  } else {
    set power [expr {$density * [$master getWidth] * [$master getHeight]}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * 1e-3}]
}

# bumps on a 35 um grid, VDD and VSS alternating, so each rail's bumps stand 49.5 um
# apart; 16 um pads, the array centred on the die
set bump_pitch 35.0
set pad 16.0
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set columns [expr {int(($die_width - $pad) / $bump_pitch)}]
set rows [expr {int(($die_height - $pad) / $bump_pitch)}]
set x0 [expr {($die_width - $columns * $bump_pitch) / 2}]
set y0 [expr {($die_height - $rows * $bump_pitch) / 2}]
foreach net {VDD VSS} volts {0.7 0.0} parity {0 1} {
  set sources [open $build/place/bumps_$net.csv w]
  for {set column 0} {$column <= $columns} {incr column} {
    for {set row 0} {$row <= $rows} {incr row} {
      if {($column + $row) % 2 == $parity} {
        puts $sources [format "%.2f,%.2f,%.1f,%.2f" [expr {$x0 + $column * $bump_pitch}] \
          [expr {$y0 + $row * $bump_pitch}] $pad $volts]
      }
    }
  }
  close $sources
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $build/place/bumps_$net.csv \
    -voltage_file $build/place/ir_$net.csv -error_file $build/place/ir_$net.rpt

  set voltages [open $build/place/ir_$net.csv]
  gets $voltages
  set worst 0.0
  while {[gets $voltages line] >= 0} {
    set worst [expr {max($worst, abs([lindex [split $line ,] end] - $volts))}]
  }
  close $voltages
  set summary [open $build/place/summary.txt a]
  puts $summary [format "ir_%s_pct %.2f" [string tolower $net] [expr {100.0 * $worst / 0.7}]]
  close $summary
}
