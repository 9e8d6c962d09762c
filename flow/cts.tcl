source [file join [file dirname [info script]] corners.tcl]
read_stage place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_wire_rc -clock -layer M5

# the tree builder would give the macros a tree of their own, clocked well before the
# registers that feed them, so their clock pins leave the clock nets until the tree stands
set macro_clocks {}
foreach port {clk axi_clk} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_clocks $iterm $net
    }
  }
}
foreach {iterm net} $macro_clocks {
  $iterm disconnect
}
puts "clock tree: [expr {[llength $macro_clocks] / 2}] macro clock pins held apart"

# wide spacing on the root nets only: trunks that had it down to half depth took about twice
# their tracks through the corner where the centre meets the south strip, which overflowed
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr root_only

# the tree's nets from a clock port down to the registers, through buffers and inverters
proc tree_nets {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set found {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# each macro clock pin gets a buffer of its own beside the register tree's leaf buffers,
# on the same parent net and of the same cell, so that it is clocked with its registers.
# One leaf buffer could not take a macro clock pin, which loads it as much as 55 flops.
set added 0
foreach {iterm old_net} $macro_clocks {
  set port [[lindex [$old_net getBTerms] 0] getName]
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set nearest ""
  set best 1e12
  foreach net [tree_nets $port] {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      continue
    }
    set leaf 0
    foreach load [$net getITerms] {
      if {![$load isOutputSignal] && [[[$load getInst] getMaster] isSequential]} {
        set leaf 1
        break
      }
    }
    if {!$leaf} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $driver
    }
  }
  if {$nearest eq ""} {
    error "no leaf of the $port tree for [[$iterm getInst] getName]"
  }
  set name "clkmacro_$added"
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  incr added
}
global_connect
detailed_placement
estimate_parasitics -placement
read_clocked_timing

# the two clocks cross at every register of the interface and share the port budgets'
# reference, so buffers at the root of whichever arrives earlier bring its mean arrival to
# that of the other. axi_clk reaches fewer registers and has so far been the early one.
proc arrival_gap {} {
  return [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
}
set gap [arrival_gap]
puts [format "clock arrival before balance: clk %.1f ps, axi_clk %.1f ps" \
  [mean_clock_arrival clk slow] [mean_clock_arrival axi_clk slow]]
set early [expr {$gap > 0 ? "axi_clk" : "clk"}]
set delay_cell [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set count 0
while {abs($gap) > 10.0 && $count < 12} {
  set root [[$block findBTerm $early] getNet]
  set name "clkbalance_${early}_$count"
  set buffer [odb::dbInst_create $block $delay_cell $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  foreach load [$root getITerms] {
    $load disconnect
    $load connect $net
  }
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  set pin [[lindex [[$block findBTerm $early] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 2 * $dbu)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  global_connect
  detailed_placement
  estimate_parasitics -placement
  read_clocked_timing
  set last $gap
  set gap [arrival_gap]
  incr count
  if {($last > 0) != ($gap > 0)} {
    break
  }
}
# a grade may size the last buffer from a list, to the cell that brings the arrivals closest
if {[info exists ::balance_trim_cells] && $count > 0} {
  set best_cell [[$buffer getMaster] getName]
  set best_gap $gap
  foreach cell $::balance_trim_cells {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    detailed_placement
    estimate_parasitics -placement
    read_clocked_timing
    set trial [arrival_gap]
    puts [format "clock balance: last buffer %s leaves %.1f ps" $cell $trial]
    if {abs($trial) < abs($best_gap)} {
      set best_cell $cell
      set best_gap $trial
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster $best_cell]
  detailed_placement
  estimate_parasitics -placement
  read_clocked_timing
  set gap [arrival_gap]
}
puts [format "clock arrival after %d buffers on %s: clk %.1f ps, axi_clk %.1f ps" $count $early \
  [mean_clock_arrival clk slow] [mean_clock_arrival axi_clk slow]]
if {abs($gap) > 10.0} {
  error [format "clk and axi_clk still arrive %.1f ps apart" $gap]
}
report_clock_skew -setup
report_clock_skew -hold

# port budgets now follow the tree
report_worst_slack -max
report_worst_slack -min
report_tns

repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -fields {fanout capacitance slew} -digits 1
report_clock_skew -setup
report_clock_skew -hold
report_design_area
report_cell_usage

file mkdir $build/cts
puts "dequeue loop: worst [format %.1f [report_loop_slack $build/cts/loop_slack.rpt]] ps"
puts [exec cat $build/cts/loop_slack.rpt]
write_summary cts
save_stage cts
write_def $build/cts/$design.def
