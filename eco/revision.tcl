source [file join [file dirname [info script]] .. flow corners.tcl]

set start $::env(SPARES)/final/$design.odb
set out $::env(REVISION)
set work $out/change
file mkdir $work $out/final
read_db $start
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_timing_setup
global_route -start_incremental

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$net getName] has no driver"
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

# A trial change on release 2.1 with its spares alone: ID 0x514D0002 becomes 0x514D0003, so bit 0
# flips on a read of address 0x000. The hold mux of ID bit 0 is reached through the buffers in
# front of the read data register.
set bit 0
set flop [$block findInst "u_regs.r_data_q\[$bit\]\$_DFFE_PP_"]
if {$flop eq "NULL"} {
  error "no register u_regs.r_data_q\[$bit\]"
}
set mux [[driver_of [[$flop findITerm D] getNet]] getInst]
while {[string match BUF* [[$mux getMaster] getName]]} {
  set mux [[driver_of [[$mux findITerm A] getNet]] getInst]
}
if {![string match AO32* [[$mux getMaster] getName]]} {
  error "u_regs.r_data_q\[$bit\] is loaded through [[$mux getMaster] getName], not a hold mux"
}
set data_pin [$mux findITerm B2]
set data_net [$data_pin getNet]

# The decode of address 0x000 must be an AND tree over the inverted outputs of all twelve
# address bits, so that the XOR flips the bit on a read of ID and nowhere else.
set decode [$block findNet _019670_]
if {$decode eq "NULL"} {
  error "no decode net _019670_"
}
set leaves {}
set nets [list $decode]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    set output [driver_of $net]
    set inst [$output getInst]
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[string match {u_regs.ar_addr_q*} $name] && [[$output getMTerm] getName] eq "QN"} {
      lappend leaves [regsub {\$.*$} $name ""]
    } elseif {[string match AND* $master] || [string match BUF* $master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    } else {
      error "[$decode getName] reaches [$inst getName] ($master), which is neither an AND nor an address bit"
    }
  }
  set nets $next
}
set expected [lsort [lmap index {0 1 2 3 4 5 6 7 8 9 10 11} {format {u_regs.ar_addr_q[%d]} $index}]]
if {[lsort -unique $leaves] ne $expected} {
  error "[$decode getName] is the AND of [lsort -unique $leaves], not of every address bit"
}

# the nearest spare XOR whose inputs are still on its group's tie net
set spare {}
set best Inf
foreach inst [$block getInsts] {
  if {![string match {spare_g*_xor_*} [$inst getName]] || ![string match XOR2x1* [[$inst getMaster] getName]]} {
    continue
  }
  set tie [[$inst findITerm A] getNet]
  if {$tie eq "NULL" || ![string match {spare_g*_tie_lo} [$tie getName]] || [[$inst findITerm B] getNet] ne $tie
      || [[$inst findITerm Y] getNet] ne "NULL"} {
    continue
  }
  set d [distance $inst $mux]
  if {$d < $best} {
    set best $d
    set spare $inst
  }
}
if {$spare eq ""} {
  error "no unused spare XOR2x1 left"
}
set tie [[$spare findITerm A] getNet]
puts [format "revision: %s (%s) at %.1f um from the hold mux %s" [$spare getName] [[$spare getMaster] getName] $best [$mux getName]]

# Spare gates and their tie nets carry dont_touch, which stops any change of their pins, so it
# is taken off for the edit and put back afterwards.
$spare setDoNotTouch 0
$tie setDoNotTouch 0
set flipped [odb::dbNet_create $block revision_id_bit$bit]
$flipped setSigType SIGNAL
[$spare findITerm A] disconnect
[$spare findITerm B] disconnect
[$spare findITerm A] connect $data_net
[$spare findITerm B] connect $decode
[$spare findITerm Y] connect $flipped
$data_pin disconnect
$data_pin connect $flipped
$spare setDoNotTouch 1
$tie setDoNotTouch 1

set touched [list $flipped $data_net $decode $tie]
set report [open $work/change.txt w]
puts $report "[$spare getName] [[$spare getMaster] getName] at [centre $spare], group tie net [$tie getName]"
puts $report "  A  [$tie getName] -> [$data_net getName]"
puts $report "  B  [$tie getName] -> [$decode getName]"
puts $report "  Y  unconnected -> [$flipped getName]"
puts $report "[$mux getName]/B2 [$data_net getName] -> [$flipped getName]"
close $report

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
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
  puts $report [format "  %-24s %8.2f um  %d pins" [$net getName] $length [llength [$net getITerms]]]
  puts [format "revision: %s routed over %.2f um" [$net getName] $length]
}
close $report
puts "revision: $violations routing violations"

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
