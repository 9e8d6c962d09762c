source [file join [file dirname [info script]] .. flow corners.tcl]

set start $::env(SPARES)/final/$design.odb
set out $::env(EMPTY_COUNT)
set work $out/change
file mkdir $work $out/final
read_db $start
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_timing_setup
global_route -start_incremental

proc register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regsub {\$.*$} [$inst getName] ""] eq $name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# the dequeue registers that the change reads, each through its inverted output
set ahead1 [register u_dequeue.d3_ahead1_q]
set ahead2 [register u_dequeue.d3_ahead2_q]
set nonempty [register u_dequeue.d4_nonempty_q]
set stopped [register u_dequeue.stopped_q]
foreach inst [list $ahead1 $ahead2 $nonempty $stopped] {
  if {[$inst findITerm QN] eq "NULL" || [$inst findITerm Q] ne "NULL"} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no inverted output alone"
  }
}
set ahead1_n [pin_net $ahead1 QN]
set ahead2_n [pin_net $ahead2 QN]
set nonempty_n [pin_net $nonempty QN]
set stopped_n [pin_net $stopped QN]

# Only the data net of the fatal flag register holds fatal, held off in a core reset as the mended
# RTL takes it; the empty counter's data net gets the new term.
set fatal_flag [register u_dequeue.fatal_q]
set fatal [pin_net $fatal_flag D]
set counter [register u_dequeue.empty_inc_q]
set counted [pin_net $counter D]

# the new registers take the gated clock of the d4 and d5 stages
set clock_d4 [pin_net $nonempty CLK]
set clock_d5 [pin_net [register u_dequeue.d5_mark_q] CLK]
foreach net [list $clock_d4 $clock_d5] {
  if {[$net getSigType] ne "CLOCK"} {
    error "[$net getName] is not a clock net"
  }
}

# the group whose unused cells lie nearest, by the farthest of the registers above
set needed {flop 2 nor 2 oai 1 inv 1 mux 2}
set anchors [list $ahead1 $ahead2 $nonempty $stopped $fatal_flag $counter]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(g\d+)_([a-z_]+)_\d+$} [$inst getName] -> tag kind]} {
    continue
  }
  set tie [$block findNet spare_${tag}_tie_lo]
  set unused 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
      set unused 0
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set unused 0
    }
  }
  if {$unused} {
    lappend unused_cells($tag,$kind) $inst
    set tags($tag) 1
  }
}
set chosen {}
set best Inf
foreach tag [lsort [array names tags]] {
  set enough 1
  foreach {kind count} $needed {
    if {![info exists unused_cells($tag,$kind)] || [llength $unused_cells($tag,$kind)] < $count} {
      set enough 0
    }
  }
  if {!$enough} {
    continue
  }
  set farthest 0.0
  foreach anchor $anchors {
    set farthest [expr {max($farthest, [distance [lindex $unused_cells($tag,flop) 0] $anchor])}]
  }
  if {$farthest < $best} {
    set best $farthest
    set chosen $tag
  }
}
if {$chosen eq ""} {
  error "no group has the unused spares that the change needs"
}
set tie [$block findNet spare_${chosen}_tie_lo]
puts [format "empty count: group %s, farthest register %.1f um" $chosen $best]

# the spares and their roles
lassign $unused_cells($chosen,flop) flop_d4 flop_d5
set early_gate [lindex $unused_cells($chosen,oai) 0]
lassign $unused_cells($chosen,nor) fp_gate ahead1_gate
set ahead2_gate [lindex $unused_cells($chosen,inv) 0]
lassign $unused_cells($chosen,mux) forward_gate count_gate
set taken [list $flop_d4 $flop_d5 $early_gate $fp_gate $ahead1_gate $ahead2_gate $forward_gate $count_gate]

foreach inst $taken {
  $inst setDoNotTouch 0
}
$tie setDoNotTouch 0

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

proc wire {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[[$inst getMaster] getName] has no pin $pin"
  }
  $iterm disconnect
  $iterm connect $net
}

# new nets, named after the mended RTL's signals
set false_pop_d4_n [new_net u_dequeue.d4_false_pop_q_n]
set false_pop_n [new_net u_dequeue.false_pop_n]
set early [new_net u_dequeue.false_pop_early]
set false_pop_d5 [new_net u_dequeue.d5_false_pop]
set ahead1_false [new_net u_dequeue.ahead1_false_pop]
set ahead2_net [new_net u_dequeue.d3_ahead2]
set forward [new_net u_dequeue.d4_false_pop_d]
set counted_new [new_net u_dequeue.empty_inc_d]

# early = d4_false_pop_q | (d4_nonempty_q & stopped_q)
wire $early_gate A1 $nonempty_n
wire $early_gate A2 $stopped_n
wire $early_gate B $false_pop_d4_n
wire $early_gate Y $early

# !false_pop into d5_true_count_q, whose inverted output is the d5 flag
wire $fp_gate A $fatal
wire $fp_gate B $early
wire $fp_gate Y $false_pop_n
wire $flop_d5 CLK $clock_d5
wire $flop_d5 D $false_pop_n
wire $flop_d5 QN $false_pop_d5

# d4_false_pop_q <= (d3_ahead1_q & false_pop) | (d3_ahead2_q & !d5_true_count_q)
wire $ahead1_gate A $ahead1_n
wire $ahead1_gate B $false_pop_n
wire $ahead1_gate Y $ahead1_false
wire $ahead2_gate A $ahead2_n
wire $ahead2_gate Y $ahead2_net
wire $forward_gate A1 $ahead2_net
wire $forward_gate A2 $false_pop_d5
wire $forward_gate B1 $ahead1_false
wire $forward_gate B2 $ahead1_false
wire $forward_gate Y $forward
wire $flop_d4 CLK $clock_d4
wire $flop_d4 D $forward
wire $flop_d4 QN $false_pop_d4_n

# the counter takes its old term and !d4_false_pop_q; B1 and B2 stay on the tie net
wire $count_gate A1 $counted
wire $count_gate A2 $false_pop_d4_n
wire $count_gate Y $counted_new
wire $counter D $counted_new

foreach inst $taken {
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
$tie setDoNotTouch 1

set touched [list $ahead1_n $ahead2_n $nonempty_n $stopped_n $fatal $counted $clock_d4 $clock_d5 $tie \
  $false_pop_d4_n $false_pop_n $early $false_pop_d5 $ahead1_false $ahead2_net $forward $counted_new]

set report [open $work/change.txt w]
puts $report [format "group %s, farthest register %.1f um from its first unused cell" $chosen $best]
foreach inst $taken {
  puts $report [format "%-22s %-22s at %6.2f %6.2f" [$inst getName] [[$inst getMaster] getName] {*}[centre $inst]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set net [$iterm getNet]
      puts $report [format "    %-4s %s" [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]]
    }
  }
}
puts $report "[$counter getName]/D [$counted getName] -> [$counted_new getName]"
close $report

set list [open $work/taken_spares.tsv w]
puts $list [join {instance cell group} \t]
foreach inst $taken {
  puts $list [join [list [$inst getName] [[$inst getMaster] getName] $chosen] \t]
}
close $list

# only the nets whose pins changed are routed again, with fill and every cell left in place
foreach net $touched {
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
global_connect

file delete $work/drc.rpt
drt::check_drc -output_file $work/drc.rpt
set violations 0
if {[file exists $work/drc.rpt]} {
  set drc [open $work/drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $drc]]
  close $drc
}

# routed length of each touched net
set report [open $work/change.txt a]
puts $report "routed length"
foreach net $touched {
  set route [$net getWire]
  set length [expr {$route eq "NULL" ? 0.0 : [$route getLength] / double($dbu)}]
  puts $report [format "  %-32s %8.2f um  %d pins" [$net getName] $length [llength [$net getITerms]]]
}
close $report
puts "empty count: $violations routing violations"

# the spare list of the hand-off keeps the spares still unused
set names [lmap inst $taken {$inst getName}]
set source [open $::env(SPARES)/final/spare_list.tsv]
set list [open $out/final/spare_list.tsv w]
foreach line [split [string trimright [read $source] \n] \n] {
  if {[lindex [split $line \t] 0] ni $names} {
    puts $list $line
  }
}
close $source
close $list

write_db $out/final/$design.odb
write_def $out/final/$design.def
set physical [list $tap_master]
foreach flavour {L R SL} {
  lappend physical FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_verilog -remove_cells $physical $out/final/$design.v
if {$violations > 0} {
  file rename -force $out/final/$design.odb $out/final/${design}_violations.odb
  error "the change left $violations routing violations, see $work/drc.rpt"
}
