source [file join [file dirname [info script]] setup.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline fixed at RTL freeze: 6,996 um2 of cells and 30,186 um2 of macros at 56 %, in a die
# of 1.4 to 1 around the core's margin
set core_width 305.856
set core_height 217.080
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, starting utilization %.2f %%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]

# the margin is a whole number of rows, sites and M4 tracks
set margin 2.160
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl
read_timing_setup

# macros by master and by the indices in their names
set rams {}
set heads {}
set tails {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set index [lmap {match digits} [regexp -all -inline {\[(\d+)\\?\]} $name] {set digits}]
  if {$master eq "fakeram7_2048x39"} {
    if {[llength $index] != 2} {
      error "next-pointer macro $name: no bank and half index in its name"
    }
    dict set rams $index $name
  } elseif {$master eq "fakeregfile_128x64"} {
    if {[regexp {head_mem} $name]} {
      dict set heads [lindex $index end] $name
    } elseif {[regexp {tail_mem} $name]} {
      dict set tails [lindex $index end] $name
    } elseif {[regexp {enq_count_mem} $name]} {
      set enq_count $name
    } elseif {[regexp {deq_count_mem} $name]} {
      set deq_count $name
    } elseif {[regexp {enq_copy_mem} $name]} {
      set enq_copy $name
    } else {
      error "128x64 macro $name has no place in the floorplan"
    }
  }
}
if {[dict size $rams] != 8 || [dict size $heads] != 4 || [dict size $tails] != 4 \
    || ![info exists enq_count] || ![info exists deq_count] || ![info exists enq_copy]} {
  error "expected 8 next-pointer, 4 head, 4 tail and 3 count macros"
}

set ram_master [[$block findInst [dict get $rams {0 0}]] getMaster]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]
set record_master [[$block findInst $enq_count] getMaster]
set record_width [expr {double([$record_master getWidth]) / $dbu}]
set record_height [expr {double([$record_master getHeight]) / $dbu}]

# height of the banks' address pins above their lower edge
set address_low $ram_height
set address_high 0.0
foreach mterm [$ram_master getMTerms] {
  if {[string match addr_in* [$mterm getName]]} {
    set box [$mterm getBBox]
    set address_low [expr {min($address_low, double([$box yMin]) / $dbu)}]
    set address_high [expr {max($address_high, double([$box yMax]) / $dbu)}]
  }
}

proc snap {value grid} {
  return [expr {$grid * round($value / $grid)}]
}

# columns from west to east; macros that turn their backs to each other abut
set channel [snap 14.0 $site_width]
set loop_width [snap 20.0 $site_width]
set fixed_width [expr {3 * $record_width + 4 * (2 * $ram_width + $channel) + $loop_width}]
set side_width [snap [expr {($core_width - $fixed_width) / 2}] $site_width]
if {$side_width < 14.0} {
  error "core too narrow: [format %.2f $side_width] um beside the macro row, 14 needed for taps"
}

set ram_y [snap [expr {$core_y0 + ($core_height - $ram_height) / 2}] $row_height]
set x [expr {$core_x0 + $side_width}]
set placements {}

# tails and enqueued count face the enqueue pipeline at the west edge
set stack_gap 1.08
set stack_height [expr {5 * $record_height + 4 * $stack_gap}]
set y [snap [expr {$core_y0 + ($core_height - $stack_height) / 2}] $row_height]
foreach name [list [dict get $tails 0] [dict get $tails 1] $enq_count [dict get $tails 2] [dict get $tails 3]] {
  lappend placements $name $x $y R0
  set y [expr {$y + $record_height + $stack_gap}]
}
set x [expr {$x + $record_width}]

# bank: macro 0 pins east, channel, macro 1 pins west
proc place_bank {bank} {
  global rams x ram_y ram_width channel placements
  lappend placements [dict get $rams [list $bank 0]] $x $ram_y MY
  set x [expr {$x + $ram_width + $channel}]
  lappend placements [dict get $rams [list $bank 1]] $x $ram_y R0
  set x [expr {$x + $ram_width}]
}
place_bank 0
place_bank 1

# head records level with the banks' address pins: the lower pair is flipped so that
# both read ports sit at the meeting line; the counts stack under the east column
set meet [snap [expr {$ram_y + ($address_low + $address_high) / 2}] $row_height]
set lower_y [expr {$meet - $stack_gap / 2 - $record_height}]
set upper_y [expr {$meet + $stack_gap / 2}]
lappend placements [dict get $heads 0] $x $lower_y R180 [dict get $heads 1] $x $upper_y MY
set x [expr {$x + $record_width + $loop_width}]
lappend placements [dict get $heads 2] $x $lower_y MX [dict get $heads 3] $x $upper_y R0
set y [expr {$lower_y - $stack_gap - $record_height}]
lappend placements $deq_count $x $y MX
set y [expr {$y - $stack_gap - $record_height}]
lappend placements $enq_copy $x $y MX
set x [expr {$x + $record_width}]

place_bank 2
place_bank 3

foreach {name x y orientation} $placements {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# record pins on M5 tracks. A record macro leaves M4 open between its pin column and its
# obstruction, and where an M5 track ran just inside the pin edge, the router dropped its
# pin vias there and stretched their M4 patches onto the macro's supply bars. Each record
# moves away from the bank behind it until an M5 track runs along its pin edge, which is
# then the only track that can reach its pins, and the route stage closes that one. The
# move is at least 24 nm, because the supply bars end 48 nm short of the record's back and
# need 72 nm to the bank's obstruction.
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set back_gap [expr {round(0.024 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    set edge [$box xMax]
    set track [lindex $m5_tracks [expr {[lsearch -bisect -integer $m5_tracks [expr {$edge + $back_gap - 1}]] + 1}]]
  } else {
    set edge [$box xMin]
    set track [lindex $m5_tracks [lsearch -bisect -integer $m5_tracks [expr {$edge - $back_gap}]]]
  }
  set x [expr {double([$box xMin] + $track - $edge) / $dbu}]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x [expr {double([$box yMin]) / $dbu}]] \
    -orientation [$inst getOrient] -exact
}
foreach {name x y orientation} $placements {
  [$block findInst $name] setPlacementStatus FIRM
}
check_macros

# rows stop short of every macro; the global placer leaves a band in front of each pin
# edge free for the hold cells of the macro inputs, about five delay cells an input,
# which the legalizer may still fill
set halo 1.08
set hold_band 3.24
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  if {[$inst getOrient] in {MY R180}} {
    set band [list [expr {$x1 + $halo}] $y0 [expr {$x1 + $halo + $hold_band}] $y1]
  } else {
    set band [list [expr {$x0 - $halo - $hold_band}] $y0 [expr {$x0 - $halo}] $y1]
  }
  create_blockage -soft -region $band
}

# keep the global placer out of the channel mouths, where the strips' wires enter
set mouth 3.24
foreach bank {0 1 2 3} {
  set box [[$block findInst [dict get $rams [list $bank 0]]] getBBox]
  set x0 [expr {double([$box xMax]) / $dbu + $halo + $hold_band}]
  set box [[$block findInst [dict get $rams [list $bank 1]]] getBBox]
  set x1 [expr {double([$box xMin]) / $dbu - $halo - $hold_band}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  create_blockage -soft -region [list $x0 [expr {$y1 + $halo}] $x1 [expr {$y1 + $halo + $mouth}]]
  create_blockage -soft -region [list $x0 [expr {$y0 - $halo - $mouth}] $x1 [expr {$y0 - $halo}]]
}

report_design_area
save_stage floorplan
write_def $build/floorplan/$design.def
