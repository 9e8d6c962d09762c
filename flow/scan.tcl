source [file join [file dirname [info script]] setup.tcl]
read_stage pdn

set block [ord::get_db_block]

# the port or cell behind a net, looking through buffers, inverters and clock gates
proc upstream {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return [list cell $driver]
    }
  }
  return {none {}}
}

# scan twins of the flops; reset synchronizers stay plain: their first stages have
# asynchronous pins, and the stage after them is recognised by what feeds it
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped {}
set synchronizers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFASRHQN} $master]} {
    lappend synchronizers [$inst getName]
    continue
  }
  if {[regexp {^DFFHQx4} $master]} {
    error "[$inst getName]: $master has no scan twin, keep it out of synthesis"
  }
  if {![regexp {^DFFHQN(x[123])(_ASAP7_75t_\w+)$} $master -> drive flavour]} {
    continue
  }
  lassign [upstream [[$inst findITerm D] getNet]] kind source
  if {$kind eq "cell" && [regexp {^DFFASRHQN} [[$source getMaster] getName]]} {
    lappend synchronizers [$inst getName]
    continue
  }
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFH$drive$flavour] $name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $data
  [$flop findITerm QN] connect $output
  [$flop findITerm SE] connect $scan_enable
  lappend swapped $flop
}
global_connect
puts "scan: [llength $swapped] flops swapped, synchronizer flops kept out: [lsort $synchronizers]"

# a first placement gives the locations that the chains follow
global_placement -density 0.6

# chains per clock tree in proportion to its flops
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set domains {}
foreach flop $swapped {
  lassign [upstream [[$flop findITerm CLK] getNet]] kind root
  if {$kind ne "port" || $root ni {clk axi_clk}} {
    error "[$flop getName] is clocked from '$root', not from clk or axi_clk"
  }
  dict lappend domains $root $flop
}
set axi_chains [expr {[dict exists $domains axi_clk]
  ? max(1, round($chains * double([llength [dict get $domains axi_clk]]) / [llength $swapped])) : 0}]
set counts [dict create clk [expr {$chains - $axi_chains}] axi_clk $axi_chains]

# each chain takes an upright strip of its tree's flops: down the strip's west half and
# up its east half, so that both ends come out near the scan pins on the north edge
set stitched {}
dict for {root flops} $domains {
  set strips [dict get $counts $root]
  set flops [lsort -integer -index 1 [lmap flop $flops {list $flop {*}[$flop getLocation]}]]
  set size [expr {double([llength $flops]) / $strips}]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members [lrange $flops [expr {round($strip * $size)}] [expr {round(($strip + 1) * $size) - 1}]]
    set half [expr {[llength $members] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 2 [lrange $members $half end]]
    set order [lmap member [concat $down $up] {lindex $member 0}]
    set x [lindex $members $half 1]
    lappend stitched [list $x $root $order]
  }
}

# scan pairs in the order of their pins along the north edge
set pairs {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set box [[lindex [$input getBPins] 0] getBBox]
  lappend pairs [list [$box xMin] $chain]
}
set pairs [lsort -integer -index 0 $pairs]

# the scan flops have only QN, so the data inverts at every stage of a chain
foreach chain [lsort -integer -index 0 $stitched] pair $pairs {
  lassign $chain x root order
  set index [lindex $pair 1]
  set input [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $input connect $net
  }
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }

  # the port's tie-off goes, with the cells that only fed it
  set old [$output getNet]
  $output disconnect
  $output connect $net
  set nets [list $old]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} continue; set iterm}]
    if {[llength $loads] > 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      foreach term [$driver getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          lappend nets [$term getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
  puts [format "scan: chain %2d on %-7s %5d flops" $index $root [llength $order]]
}

save_stage scan
