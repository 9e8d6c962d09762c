source [file join [file dirname [info script]] .. flow corners.tcl]

set eco $::env(ECO)
set work $eco/change
set stage [string range $work [string length $build/] end]
if {"$build/$stage" ne $work} {
  error "the change's folder $work is not under $build"
}
file mkdir $work $eco/final
read_db $build/final/$design.odb
set block [ord::get_db_block]
set db [ord::get_db]

# the global router follows the edits from here, so that it routes the nets that they change
read_timing_setup
remove_fillers
global_route -start_incremental

proc cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the start database"
  }
  return $inst
}

proc net_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc expect_master {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "[$inst getName] is [[$inst getMaster] getName], not $pattern"
  }
}

# registers reached from a net through logic, by name without the mapping suffix
proc registers_reached {net} {
  set found {}
  set visited {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $visited [$inst getName]]} {
          continue
        }
        dict set visited [$inst getName] 1
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
          dict set found [regsub {[\\\[$].*$} [$inst getName] ""] 1
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict keys $found]
}

set added {}
set touched {}
proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc add_cell {master name} {
  set lib_master [$::db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create $::block $lib_master $name]
  lappend ::added $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  touch $net
  return $net
}

proc attach {inst pin net} {
  [$inst findITerm $pin] connect $net
  touch $net
}

proc move_load {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# the register interface's command, next to init_cmd: a write of CONTROL with byte 0 and bit 1
# set, taken at the edge that raises the write response
set init_cmd [cell {u_regs.init_cmd$_SDFF_PP0_}]
set init_write [driver [net_of $init_cmd D]]
expect_master $init_write AND5*
set bit0 [net_of [cell {u_regs.w_low_q[0]$_DFFE_PP_}] QN]
set write_terms {}
foreach net [input_nets $init_write] {
  set data_term 0
  foreach input [input_nets [driver $net]] {
    if {[lsearch -exact [input_nets [driver $input]] $bit0] >= 0} {
      set data_term 1
    }
  }
  if {!$data_term} {
    lappend write_terms $net
  }
}
if {[llength $write_terms] != 4} {
  error "init_cmd's write term: [llength $write_terms] inputs besides the data bit, not 4"
}

set clear_data [add_net eco1_clear_data]
set gate [add_cell NOR2x1_ASAP7_75t_R eco1_clear_data_gate]
attach $gate A [net_of [cell {u_regs.w_low_q[1]$_DFFE_PP_}] QN]
attach $gate B [net_of [cell {u_axi_reset.srst_q[1]$_DFF_P_}] QN]
attach $gate Y $clear_data

set clear_write [add_net eco1_clear_write]
set gate [add_cell AND5x1_ASAP7_75t_R eco1_clear_write_gate]
foreach pin {A B C D} net $write_terms {
  attach $gate $pin $net
}
attach $gate E $clear_data
attach $gate Y $clear_write

set clear_cmd_n [add_net eco1_clear_cmd_n]
set flop [add_cell DFFHQNx1_ASAP7_75t_R {u_regs.clear_cmd$_SDFF_PP0_}]
attach $flop CLK [net_of $init_cmd CLK]
attach $flop D $clear_write
attach $flop QN $clear_cmd_n

# the core detects the rising edge of the pulse, as it does init_cmd's
set init_cmd_q [cell {u_control.init_cmd_q$_SDFF_PP0_}]
set core_reset [net_of [cell {u_core_reset.srst_q[1]$_DFF_P_}] QN]

set clear_cmd [add_net eco1_clear_cmd]
set gate [add_cell INVx1_ASAP7_75t_R eco1_clear_cmd_gate]
attach $gate A $clear_cmd_n
attach $gate Y $clear_cmd

set clear_next [add_net eco1_clear_cmd_q_next]
set gate [add_cell NOR2x1_ASAP7_75t_R eco1_clear_cmd_q_gate]
attach $gate A $clear_cmd_n
attach $gate B $core_reset
attach $gate Y $clear_next

set clear_cmd_q_n [add_net eco1_clear_cmd_q_n]
set flop [add_cell DFFHQNx1_ASAP7_75t_R {u_control.clear_cmd_q$_SDFF_PP0_}]
attach $flop CLK [net_of $init_cmd_q CLK]
attach $flop D $clear_next
attach $flop QN $clear_cmd_q_n

set clear_start [add_net u_control.clear_start]
set gate [add_cell AND2x2_ASAP7_75t_R eco1_clear_start_gate]
attach $gate A $clear_cmd
attach $gate B $clear_cmd_q_n
attach $gate Y $clear_start

# The statistics take the clear through three nets that initialisation's clear term drives:
# the reset-or-clear OR, the clear itself and its inverse. Each load of these nets that leads
# only to statistics registers moves to a copy that the new clear joins. A load that leads to
# the fatal status or the ready flags stays, and a load that leads to both stops the stage.
set statistics {u_control.cnt_drop u_control.cnt_trunc u_control.cnt_empty u_control.cnt_ecc_corr
  u_control.cnt_ecc_unc u_control.st_ecc_last}
proc through_buffers {net} {
  for {set level 0} {$level < 8} {incr level} {
    set inst [driver $net]
    if {![string match {BUF*} [[$inst getMaster] getName]]} {
      break
    }
    set net [net_of $inst A]
  }
  return $net
}
set core_reset_flop [cell {u_core_reset.srst_q[1]$_DFF_P_}]
set reset_or_clear {}
foreach net [input_nets [driver [net_of [cell {u_control.cnt_empty[0]$_SDFF_PP0_}] D]]] {
  set source [through_buffers $net]
  set inst [driver $source]
  if {[string match INV* [[$inst getMaster] getName]]} {
    set inst [driver [through_buffers [net_of $inst A]]]
  }
  if {[string match OR2* [[$inst getMaster] getName]]} {
    foreach input [input_nets $inst] {
      if {[driver [through_buffers $input]] eq $core_reset_flop} {
        set reset_or_clear $inst
        set reset_term $input
      }
    }
  }
}
if {$reset_or_clear eq ""} {
  error "no OR of the core reset in front of cnt_empty\[0\]"
}
set clear_term [lindex [lmap net [input_nets $reset_or_clear] {expr {$net ne $reset_term ? $net : [continue]}}] 0]
set reset_or_clear_net [net_of $reset_or_clear Y]
set clear_inverter {}
foreach iterm [$clear_term getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
    set clear_inverter $inst
  }
}
if {$clear_inverter eq ""} {
  error "no inverter on the clear term [$clear_term getName]"
}
set clear_inverse [net_of $clear_inverter Y]
set handled [list $reset_or_clear $clear_inverter]
set clear_copies {}
foreach iterm [$clear_inverse getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match *INV* [[$inst getMaster] getName]]} {
    lappend clear_copies [net_of $inst Y]
    lappend handled $inst
  }
}

set statistics_reset [add_net eco1_statistics_reset]
set gate [add_cell OR3x4_ASAP7_75t_R eco1_statistics_reset_gate]
attach $gate A $reset_term
attach $gate B $clear_term
attach $gate C $clear_start
attach $gate Y $statistics_reset

set statistics_clear [add_net eco1_statistics_clear]
set gate [add_cell OR2x2_ASAP7_75t_R eco1_statistics_clear_gate]
attach $gate A $clear_term
attach $gate B $clear_start
attach $gate Y $statistics_clear

set statistics_keep [add_net eco1_statistics_keep]
set gate [add_cell NOR2x1_ASAP7_75t_R eco1_statistics_keep_gate]
attach $gate A $clear_term
attach $gate B $clear_start
attach $gate Y $statistics_keep

set moved {}
foreach {old new} [list $reset_or_clear_net $statistics_reset $clear_term $statistics_clear \
    $clear_inverse $statistics_keep {*}[concat {*}[lmap copy $clear_copies {list $copy $statistics_clear}]]] {
  foreach iterm [$old getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[lsearch -exact $added $inst] >= 0 || [lsearch -exact $handled $inst] >= 0} {
      continue
    }
    set reached {}
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend reached {*}[registers_reached [$output getNet]]
      }
    }
    set reached [lsort -unique $reached]
    set inside [lmap name $reached {expr {[lsearch -exact $statistics $name] >= 0 ? $name : [continue]}}]
    if {[llength $reached] == 0 || [llength $inside] == 0} {
      continue
    }
    if {[llength $inside] != [llength $reached]} {
      error "[$inst getName]/[[$iterm getMTerm] getName] on [$old getName] leads to statistics and to $reached"
    }
    lappend moved "[$inst getName]/[[$iterm getMTerm] getName] [$old getName] -> [$new getName]"
    move_load $iterm $new
  }
}

# ID 0x514D0002: the address decode of ID feeds bits 0, 16, 18, 19, 22, 24, 28 and 30 of the
# read data. Its AND into bit 0 takes another of that gate's inputs instead, and bit 1 gets an
# AND with it ahead of the inverter that forms its read value.
proc read_bit {bit} {
  return [cell "u_regs.r_data_q\[$bit\]\$_DFFE_PP_"]
}
proc read_cone {bit} {
  set cone {}
  set nets [input_nets [driver [net_of [read_bit $bit] D]]]
  for {set level 0} {$level < 4} {incr level} {
    set next {}
    foreach net $nets {
      set inst [driver $net]
      if {[[$inst getMaster] isSequential]} {
        continue
      }
      dict set cone [$net getName] $net
      lappend next {*}[input_nets $inst]
    }
    set nets $next
  }
  return $cone
}
set id_bits {0 16 18 19 22 24 28 30}
foreach bit $id_bits {
  set cones($bit) [read_cone $bit]
}
set id_select {}
dict for {name net} $cones(0) {
  if {[llength [$net getITerms]] != [llength $id_bits] + 1} {
    continue
  }
  set bits {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set output [[net_of [$iterm getInst] Y] getName]
    foreach bit $id_bits {
      if {[dict exists $cones($bit) $output]} {
        lappend bits $bit
      }
    }
  }
  if {[lsort -integer -unique $bits] eq $id_bits} {
    lappend id_select $net
  }
}
if {[llength $id_select] != 1} {
  error "ID decode: [llength $id_select] candidate nets"
}
set id_select [lindex $id_select 0]
set bit0_and {}
foreach iterm [$id_select getITerms] {
  if {[$iterm isInputSignal] && [dict exists $cones(0) [[net_of [$iterm getInst] Y] getName]]} {
    set bit0_and $iterm
  }
}
expect_master [$bit0_and getInst] AND*
set other [lindex [lmap net [input_nets [$bit0_and getInst]] {expr {$net ne $id_select ? $net : [continue]}}] 0]
lappend moved "[[$bit0_and getInst] getName]/[[$bit0_and getMTerm] getName] [$id_select getName] -> [$other getName]"
move_load $bit0_and $other

set bit1_value [driver [net_of [read_bit 1] D]]
set bit1_inverter {}
foreach net [input_nets $bit1_value] {
  if {[string match INV* [[[driver $net] getMaster] getName]] && [string match AND* [[[driver [lindex [input_nets [driver $net]] 0]] getMaster] getName]]} {
    set bit1_inverter [driver $net]
  }
}
if {$bit1_inverter eq ""} {
  error "no inverter of an AND tree in front of read data bit 1"
}
set bit1_terms [net_of $bit1_inverter A]
set id_term [add_net eco1_id_bit1]
set gate [add_cell AND2x2_ASAP7_75t_R eco1_id_bit1_gate]
attach $gate A $bit1_terms
attach $gate B $id_select
attach $gate Y $id_term
lappend moved "[$bit1_inverter getName]/A [$bit1_terms getName] -> [$id_term getName]"
move_load [$bit1_inverter findITerm A] $id_term

# Each new cell starts at the middle of the cells that it connects to, taking those of release
# 1.0 and the new ones already set, and goes to the nearest free site later, with every cell of
# release 1.0 locked. Clock nets and nets of 40 pins or more are left out of the middle.
set unset $added
set placed_new {}
while {[llength $unset] > 0} {
  set still {}
  set progress 0
  foreach inst $unset {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] >= 40} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer ne $inst && ([lsearch -exact $added $peer] < 0 || [lsearch -exact $placed_new $peer] >= 0)} {
          lassign [$peer getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      lappend still $inst
      continue
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
    lappend placed_new $inst
    set progress 1
  }
  if {!$progress} {
    error "no place for [lmap inst $still {$inst getName}]"
  }
  set unset $still
}

set report [open $work/change.txt w]
puts $report "cells added"
foreach inst $added {
  puts $report [format "  %-36s %s" [$inst getName] [[$inst getMaster] getName]]
}
puts $report "loads moved"
foreach line $moved {
  puts $report "  $line"
}
close $report

# placement with release 1.0 locked; fill goes and comes back after routing
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
  }
}
proc lock_start {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::statuses [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc unlock_start {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::statuses [$inst getName]]} {
      $inst setPlacementStatus [dict get $::statuses [$inst getName]]
    }
  }
}
lock_start
detailed_placement
unlock_start
global_connect
check_placement

# only the nets whose pins changed are routed again
proc route_touched {} {
  foreach net [dict values $::touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set pin_strips [close_record_pin_strips]
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  foreach strip $pin_strips {
    odb::dbObstruction_destroy $strip
  }
}
route_touched

# timing on the sign-off's extraction, as in the hold repair stage of release 1.0
set ::flow_dir [file join [file dirname [info script]] .. flow]
proc read_extracted {name} {
  set def $::work/$name.def
  set spef $::work/$name.spef
  write_def $def
  exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef openroad -exit -no_splash $::flow_dir/extract.tcl \
    > $::work/$name.extract.log 2>@1
  read_spef $spef
  read_clocked_timing
}

proc new_endpoints {} {
  set pins {}
  foreach inst $::added {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

proc report_round {name} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay min -scenes fast -group_path_count 10 -format end
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end
  set data_nets {}
  foreach net [dict values $::touched] {
    if {[$net getSigType] eq "SIGNAL" && ![string match clknet* [$net getName]]} {
      lappend data_nets [$net getName]
    }
  }
  foreach {side scene} {max slow min fast} {
    report_checks -path_delay $side -scenes $scene -through [get_nets $data_nets] -group_path_count 10 -format end
  }
  write_summary $::stage $name.txt
}
read_extracted routed
report_round routed

# hold and setup repair on what the change touched: release 1.0's cells keep their masters and
# places, so the repair can only add buffers, and the endpoints that release 1.0 left above
# the hold target (10 ps at the fast corner) are not repaired
set_dont_touch [get_cells [dict keys $statuses]]
set hold_target 10.0
set hold_margin 12.0
proc worst {side scene} {
  return [path_slack [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack]]
}
set round 0
while {([worst min fast] < $hold_target || [worst max slow] < 0.0) && $round < 3} {
  incr round
  set before [lmap inst [$block getInsts] {$inst getName}]
  global_route -start_incremental
  if {[worst max slow] < 0.0} {
    repair_timing -setup -skip_pin_swap -skip_gate_cloning
  }
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
  lock_start
  detailed_placement
  unlock_start
  set ::touched {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $before [$inst getName]] >= 0} {
      continue
    }
    lappend added $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        touch [$iterm getNet]
      }
    }
  }
  puts "repair round $round: [dict size $touched] nets routed again"
  route_touched
  read_extracted round$round
  report_round round$round
}
unset_dont_touch [get_cells [dict keys $statuses]]

# Release 1.0 lets the top hold axi_clk's edge at its pin from 40.1 ps before clk's to 79.9 ps
# after it, a window set by the hold of the crossing paths at the fast corner. The new edge
# detector's path from axi_clk came out shorter (13.5 ps of hold on the first trial), which would
# narrow that window, so buffers go in front of it until its hold slack reaches the target. Each
# BUFx2 added 11.7 ps there on the trial.
set crossing_target 45.0
set detector {u_control.clear_cmd_q$_SDFF_PP0_/D}
proc detector_hold {} {
  return [path_slack [find_timing_paths -path_delay min -to [get_pins $::detector] -scenes fast]]
}
set crossing_rounds 0
while {[detector_hold] < $crossing_target && $crossing_rounds < 3} {
  incr crossing_rounds
  set count [expr {int(ceil(($crossing_target - [detector_hold]) / 11.0))}]
  set before [lmap inst [$block getInsts] {$inst getName}]
  global_route -start_incremental
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $detector] \
      -buffer_name eco1_crossing_delay -net_name eco1_crossing_delay
  }
  lock_start
  detailed_placement
  unlock_start
  set ::touched {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $before [$inst getName]] >= 0} {
      continue
    }
    lappend added $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        touch [$iterm getNet]
      }
    }
  }
  puts "crossing round $crossing_rounds: $count buffers, [dict size $touched] nets routed again"
  global_connect
  route_touched
  read_extracted crossing$crossing_rounds
  report_round crossing$crossing_rounds
}
puts "crossing: hold at the edge detector [figure [detector_hold]] ps at the fast corner, target $crossing_target"
if {[detector_hold] < $crossing_target} {
  error "the edge detector's hold stays under $crossing_target ps"
}

filler_placement FILLER*_ASAP7_75t_*
global_connect
check_placement

# the router's checker over the whole block
file delete $work/drc.rpt
drt::check_drc -output_file $work/drc.rpt
set violations 0
if {[file exists $work/drc.rpt]} {
  set report [open $work/drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
}
puts "change: [llength $added] cells added, $round repair rounds, $crossing_rounds crossing rounds, $violations routing violations"

set report [open $work/change.txt a]
puts $report "cells after repair"
foreach inst $added {
  puts $report [format "  %-36s %-24s %s" [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
}
close $report
report_design_area
report_cell_usage

write_db $eco/final/$design.odb
write_def $eco/final/$design.def
set physical [list $tap_master]
foreach flavour {L R SL} {
  lappend physical FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_verilog -remove_cells $physical $eco/final/$design.v
if {$violations > 0} {
  file rename -force $eco/final/$design.odb $eco/final/${design}_violations.odb
  error "the change left $violations routing violations, see $work/drc.rpt"
}
