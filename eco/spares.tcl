source [file join [file dirname [info script]] .. flow corners.tcl]

set out $::env(SPARES)
set work $out/change
file mkdir $work $out/final
read_db $build/final/$design.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# setup slack of every register at SS on release 2.0's extraction
read_spef $build/final/$design.spef
read_clocked_timing
set slacks {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1] {
  dict set slacks [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]
}

remove_fillers
global_route -start_incremental

# the group, as derived in the plan's section on spare cells
set group_cells {
  flop DFFHQNx1_ASAP7_75t_R 2
  inv INVx1_ASAP7_75t_R 3
  inv_strong INVx4_ASAP7_75t_R 1
  buf BUFx2_ASAP7_75t_R 2
  buf_strong BUFx4_ASAP7_75t_R 1
  nand NAND2x1_ASAP7_75t_R 2
  nor NOR2x1_ASAP7_75t_R 2
  aoi AOI21x1_ASAP7_75t_R 1
  oai OAI21x1_ASAP7_75t_R 1
  xor XOR2x1_ASAP7_75t_R 1
  xnor XNOR2x1_ASAP7_75t_R 1
  mux AO22x1_ASAP7_75t_R 2
}
set tie_master TIELOx1_ASAP7_75t_R

# Manhattan distance from a function register to the nearest group, in um. A register with
# less slack gets a shorter reach: a gate put into its path at distance d costs
# 35.5 + 3.3 d - 0.004 d^2 ps at SS with both legs of wire, and 5% more under the late derate.
# Registers whose reach is under 15 um are listed instead of getting groups of their own.
set reach_um 30.0
set tight_um 15.0
proc gate_cost {distance} {
  return [expr {1.05 * (35.5 + 3.3 * $distance - 0.004 * $distance * $distance)}]
}
proc reach_of {slack} {
  if {$slack eq ""} {
    return $::reach_um
  }
  set reach 0.0
  while {$reach < $::reach_um && [gate_cost [expr {$reach + 0.5}]] <= $slack} {
    set reach [expr {$reach + 0.5}]
  }
  return $reach
}

# function registers and their places
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    lassign [$inst getLocation] x y
    set pin "[string map {\\ {}} [$inst getName]]/D"
    set slack [expr {[dict exists $slacks $pin] ? [dict get $slacks $pin] : ""}]
    lappend registers [list [$inst getName] [expr {($x + [$master getWidth] / 2) / double($dbu)}] \
      [expr {($y + [$master getHeight] / 2) / double($dbu)}] [reach_of $slack] $slack]
  }
}
puts "spares: [llength $registers] function registers"

# The places along the data flow, each found by its registers, get a group at the register
# nearest to the median of theirs, which stays there. The register unit's is set by its read
# data, where a new ID is made on metal.
set places {
  {crossbar bank 0} {u_crossbar.gen_bank\[0\].*}
  {crossbar bank 1} {u_crossbar.gen_bank\[1\].*}
  {crossbar bank 2} {u_crossbar.gen_bank\[2\].*}
  {crossbar bank 3} {u_crossbar.gen_bank\[3\].*}
  {enqueue pipeline} {u_enqueue.*}
  {dequeue answer FIFO} {u_dequeue.u_answer_fifo.*}
  {dequeue loop} {u_dequeue.*}
  {free manager bank 0} {u_free_manager.gen_bank\[0\].*}
  {free manager bank 1} {u_free_manager.gen_bank\[1\].*}
  {free manager bank 2} {u_free_manager.gen_bank\[2\].*}
  {free manager bank 3} {u_free_manager.gen_bank\[3\].*}
  {register unit} {u_regs.r_data_q*}
  {control} {u_control.*}
  {status event FIFO} {u_status.u_event_fifo.*}
}
proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}
proc place_of {name} {
  foreach {place pattern} $::places {
    if {[string match $pattern [string map {\\ {}} $name]]} {
      return $place
    }
  }
  return other
}
set centres {}
foreach {place pattern} $places {
  set xs {}
  set ys {}
  foreach register $registers {
    lassign $register name x y
    if {[string match $pattern [string map {\\ {}} $name]]} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    error "no register matches $pattern ($place)"
  }
  set mx [median $xs]
  set my [median $ys]
  set best Inf
  foreach x $xs y $ys {
    set d [expr {abs($x - $mx) + abs($y - $my)}]
    if {$d < $best} {
      set best $d
      set anchor [list $x $y]
    }
  }
  lappend centres $anchor
}
set anchors [llength $centres]

proc nearest {x y centres} {
  set best 0
  set distance Inf
  set index 0
  foreach centre $centres {
    lassign $centre cx cy
    set d [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$d < $distance} {
      set distance $d
      set best $index
    }
    incr index
  }
  return [list $best $distance]
}

# Groups are added at the farthest register until every register lies within the reach. Each
# added one moves to the register nearest to the middle of the registers that it serves, the
# middle taken along the diagonals, where a Manhattan ball is a square.
proc settle {centres} {
  for {set round 0} {$round < 8} {incr round} {
    set served [lrepeat [llength $centres] {}]
    foreach register $::registers {
      lassign $register name x y
      set index [lindex [nearest $x $y $centres] 0]
      lset served $index [concat [lindex $served $index] [list [list $x $y]]]
    }
    set moved {}
    set index 0
    foreach centre $centres points $served {
      if {[incr index] <= $::anchors || [llength $points] == 0} {
        lappend moved $centre
        continue
      }
      set us [lmap point $points {expr {[lindex $point 0] + [lindex $point 1]}}]
      set vs [lmap point $points {expr {[lindex $point 0] - [lindex $point 1]}}]
      set u [expr {([tcl::mathfunc::min {*}$us] + [tcl::mathfunc::max {*}$us]) / 2.0}]
      set v [expr {([tcl::mathfunc::min {*}$vs] + [tcl::mathfunc::max {*}$vs]) / 2.0}]
      set mx [expr {($u + $v) / 2.0}]
      set my [expr {($u - $v) / 2.0}]
      lassign [lindex [lsort -real -index 2 [lmap point $points {list {*}$point [expr {abs([lindex $point 0] - $mx) + abs([lindex $point 1] - $my)}]}]] 0] px py
      lappend moved [list $px $py]
    }
    set centres $moved
  }
  return $centres
}
proc farthest {centres} {
  set worst {}
  set distance -1
  foreach register $::registers {
    lassign $register name x y
    set d [lindex [nearest $x $y $centres] 1]
    if {$d > $distance} {
      set distance $d
      set worst $register
    }
  }
  return [list $worst $distance]
}
set centres [settle $centres]
while {[lindex [farthest $centres] 1] > $reach_um} {
  lassign [lindex [farthest $centres] 0] name x y
  lappend centres [list $x $y]
  set centres [settle $centres]
}
set flat_groups [llength $centres]

# then groups for the registers that lie beyond their own reach, each at the register that
# brings the most of them within reach
proc short_of {centres} {
  set short {}
  foreach register $::registers {
    lassign $register name x y reach
    if {$reach >= $::tight_um && [lindex [nearest $x $y $centres] 1] > $reach} {
      lappend short $register
    }
  }
  return $short
}
while {[llength [set short [short_of $centres]]] > 0} {
  set best {}
  set most 0
  foreach candidate $short {
    lassign $candidate name cx cy
    set count 0
    foreach register $short {
      lassign $register name x y reach
      if {abs($x - $cx) + abs($y - $cy) <= $reach} {
        incr count
      }
    }
    if {$count > $most} {
      set most $count
      set best [list $cx $cy]
    }
  }
  lappend centres $best
}
set tight [lmap register $registers {expr {[lindex $register 3] < $tight_um ? $register : [continue]}}]
puts "spares: [llength $centres] groups, $flat_groups for a reach of $reach_um um and\
  [expr {[llength $centres] - $flat_groups}] for registers with less slack;\
  [llength $tight] registers have too little slack for a gate at $tight_um um"

# each group is named after the place that holds most of the registers it serves; resets and
# the status unit's own registers go by their unit
set labels [concat $places {{register unit} {u_regs.*} {status unit} {u_status.*} {control} {u_*_reset.*} {crossbar} {u_crossbar.*} {free manager} {u_free_manager.*}}]
proc label_of {name} {
  foreach {place pattern} $::labels {
    if {[string match $pattern [string map {\\ {}} $name]]} {
      return $place
    }
  }
  error "$name belongs to no place"
}
set served [lrepeat [llength $centres] {}]
foreach register $registers {
  lassign $register name x y
  set index [lindex [nearest $x $y $centres] 0]
  lset served $index [concat [lindex $served $index] [list [label_of $name]]]
}
set groups {}
set index 0
foreach centre $centres names $served {
  if {$index < $anchors} {
    set region [lindex $places [expr {2 * $index}]]
  } else {
    set counts {}
    foreach name $names {
      dict incr counts $name
    }
    set region [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  }
  lappend groups [list $region {*}$centre]
  incr index
}
set order [lmap name [dict keys $places] {expr {$name}}]
lappend order {status unit} crossbar {free manager}
set groups [lsort -command {apply {{a b} {
  set rank [expr {[lsearch -exact $::order [lindex $a 0]] - [lsearch -exact $::order [lindex $b 0]]}]
  if {$rank != 0} {return $rank}
  if {[lindex $a 1] != [lindex $b 1]} {return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : 1}]}
  return [expr {[lindex $a 2] < [lindex $b 2] ? -1 : [lindex $a 2] > [lindex $b 2]}]
}}} $groups]

# the groups, each with its tie cell, start at their centres and go to the nearest free
# sites, with every cell of release 2.0 locked
proc add_cell {master name} {
  set lib_master [$::db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "no master $master"
  }
  return [odb::dbInst_create $::block $lib_master $name]
}
set statuses {}
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}
set spares {}
set tie_nets {}
set index 0
foreach group $groups {
  lassign $group region cx cy
  set tag [format g%02d $index]
  set tie_net [odb::dbNet_create $block spare_${tag}_tie_lo]
  $tie_net setSigType SIGNAL
  lappend tie_nets $tie_net
  set tie [add_cell $tie_master spare_${tag}_tie]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  foreach {kind master count} $group_cells {
    for {set k 0} {$k < $count} {incr k} {
      set inst [add_cell $master spare_${tag}_${kind}_$k]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend members $inst
    }
  }
  foreach inst $members {
    $inst setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend spares [list $inst $tag $region [$tie_net getName]]
  }
  incr index
}

foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}
foreach spare $spares {
  set inst [lindex $spare 0]
  $inst setPlacementStatus FIRM
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
global_connect
check_placement

# only the tie nets are new, and nothing else is routed again
global_route -end_incremental
set pin_strips [close_record_pin_strips]
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
foreach strip $pin_strips {
  odb::dbObstruction_destroy $strip
}

filler_placement FILLER*_ASAP7_75t_*
global_connect
check_placement

file delete $work/drc.rpt
drt::check_drc -output_file $work/drc.rpt
set violations 0
if {[file exists $work/drc.rpt]} {
  set report [open $work/drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
}

# the reach as placed: from each function register to the middle of its nearest group
set middles {}
foreach group $groups tag [lmap index [lsearch -all $groups *] {format g%02d $index}] {
  set xs {}
  set ys {}
  foreach spare $spares {
    lassign $spare inst spare_tag
    if {$spare_tag eq $tag} {
      set box [$inst getBBox]
      lappend xs [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
      lappend ys [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
    }
  }
  lappend middles [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}] \
    [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
set reached [lrepeat [llength $groups] {0 0.0 {}}]
set beyond {}
foreach register $registers {
  lassign $register name x y reach slack
  lassign [nearest $x $y $middles] index distance
  if {$reach >= $tight_um && $distance > $reach} {
    lappend beyond [list $name $slack $reach $distance]
  }
  lassign [lindex $reached $index] count farthest far_name
  incr count
  if {$distance > $farthest} {
    set farthest $distance
    set far_name $name
  }
  lset reached $index [list $count $farthest $far_name]
}

# The revision in ID is read from the register unit's read data, whose decode of address 0x000
# is made of AND terms of the address register's inverted outputs. A change that sets a new
# revision joins the widest disjoint terms in spare gates and flips each changed bit with an XOR
# on the data input of that bit's hold mux.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
set zero_bits {}
for {set bit 0} {$bit < 12} {incr bit} {
  set flop [$block findInst "u_regs.ar_addr_q\[$bit\]\$_DFFE_PP_"]
  if {$flop eq "NULL"} {
    error "no register u_regs.ar_addr_q\[$bit\]"
  }
  dict set zero_bits [[[$flop findITerm QN] getNet] getName] [list $bit]
}
for {set level 0} {$level < 3} {incr level} {
  foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match AND* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set bits {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
        if {$input eq "NULL" || ![dict exists $zero_bits [$input getName]]} {
          set bits {}
          break
        }
        lappend bits {*}[dict get $zero_bits [$input getName]]
      }
    }
    if {[llength $bits] > 0 && [llength $bits] == [llength [lsort -unique $bits]]} {
      dict set zero_bits [$net getName] [lsort -integer $bits]
    }
  }
}
set terms {}
set covered {}
foreach {name bits} [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $zero_bits] {
  if {[llength $bits] > 1 && [llength [lmap bit $bits {expr {$bit in $covered ? $bit : [continue]}}]] == 0} {
    lappend terms $name $bits
    lappend covered {*}$bits
  }
}
if {[lsort -integer $covered] ne {0 1 2 3 4 5 6 7 8 9 10 11}} {
  error "the AND terms of the address decode cover bits [lsort -integer $covered] only"
}

# each revision bit's hold mux, reached from the register's data pin through hold buffers; its
# enable is the net that every one of them shares
set muxes {}
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [$block findInst "u_regs.r_data_q\[$bit\]\$_DFFE_PP_"]
  if {$flop eq "NULL"} {
    error "no register u_regs.r_data_q\[$bit\]"
  }
  set net [[$flop findITerm D] getNet]
  set mux [[driver_of $net] getInst]
  while {[string match BUF* [[$mux getMaster] getName]]} {
    set mux [[driver_of [[$mux findITerm A] getNet]] getInst]
  }
  if {![string match AO32* [[$mux getMaster] getName]]} {
    error "u_regs.r_data_q\[$bit\] is loaded through [[$mux getMaster] getName], not a hold mux"
  }
  lappend muxes $bit $mux
}
set enable {}
foreach pin {B1 B2} {
  set shared 1
  foreach {bit mux} $muxes {
    if {[[$mux findITerm $pin] getNet] ne [[[lindex $muxes 1] findITerm $pin] getNet]} {
      set shared 0
    }
  }
  if {$shared} {
    set enable $pin
  }
}
if {$enable eq ""} {
  error "the revision bits' hold muxes share no enable"
}
set data_pin [expr {$enable eq "B1" ? "B2" : "B1"}]

set report [open $work/groups.txt w]
puts $report [format "%-5s %-22s %9s %9s %7s %7s %9s %10s  %s" group region x_um y_um w_um h_um registers reach_um farthest]
set worst 0.0
foreach group $groups middle $middles result $reached tag [lmap index [lsearch -all $groups *] {format g%02d $index}] {
  lassign $middle mx my width height
  lassign $result count farthest far_name
  set worst [expr {max($worst, $farthest)}]
  puts $report [format "%-5s %-22s %9.2f %9.2f %7.2f %7.2f %9d %10.2f  %s" $tag [lindex $group 0] $mx $my $width $height $count $farthest $far_name]
}
puts $report "\n[llength $groups] groups of [expr {[llength $spares] / [llength $groups]}] cells, [llength $spares] cells;\
  farthest register [format %.2f $worst] um from its group's middle"
puts $report "registers beyond their reach after placement: [llength $beyond]"
foreach item $beyond {
  puts $report [format "  %-60s slack %6.1f ps, reach %4.1f um, group at %5.1f um" {*}$item]
}
puts $report "\n[llength $tight] registers with too little setup slack at SS for a gate at $tight_um um (listed in tight_registers.txt)"

puts $report "\naddress 0x000 (ID) as the AND of these terms, each high when its bits of u_regs.ar_addr_q are 0:"
foreach {name bits} $terms {
  puts $report [format "  %-12s bits %s" $name [join $bits ,]]
}
puts $report "\nrevision bits: the hold mux of each bit and the net on its data pin $data_pin, with the nearest group"
foreach {bit mux} $muxes {
  lassign [$mux getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  lassign [nearest $x $y $middles] index distance
  puts $report [format "  ID\[%2d\]  %-14s %-22s at %6.1f %6.1f  %-24s group g%02d at %4.1f um" $bit [$mux getName] \
    [[$mux getMaster] getName] $x $y [[[$mux findITerm $data_pin] getNet] getName] $index $distance]
}
close $report

set report [open $work/tight_registers.txt w]
puts $report [format "%-64s %9s" register slack_ps]
foreach register $tight {
  puts $report [format "%-64s %9.1f" [lindex $register 0] [lindex $register 4]]
}
close $report

# the spare list of the hand-off
set list [open $out/final/spare_list.tsv w]
puts $list [join {instance cell x_um y_um orient group region tie_net} \t]
foreach spare $spares {
  lassign $spare inst tag region tie_net
  lassign [$inst getLocation] x y
  puts $list [join [list [$inst getName] [[$inst getMaster] getName] [format %.3f [expr {$x / double($dbu)}]] \
    [format %.3f [expr {$y / double($dbu)}]] [$inst getOrient] $tag $region $tie_net] \t]
}
close $list
puts "spares: [llength $groups] groups, [llength $spares] cells, reach [format %.2f $worst] um, $violations routing violations"

foreach net $tie_nets {
  $net setDoNotTouch 1
}
write_db $out/final/$design.odb
write_def $out/final/$design.def
set physical [list $tap_master]
foreach flavour {L R SL} {
  lappend physical FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_verilog -remove_cells $physical $out/final/$design.v
if {$violations > 0} {
  file rename -force $out/final/$design.odb $out/final/${design}_violations.odb
  error "the spares left $violations routing violations, see $work/drc.rpt"
}
if {$worst > $reach_um + 5.0} {
  error "a register lies [format %.2f $worst] um from its nearest group, over the reach of $reach_um um"
}
