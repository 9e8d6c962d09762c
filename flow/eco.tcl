source [file join [file dirname [info script]] corners.tcl]
read_stage route

set block [ord::get_db_block]
file mkdir $build/eco

# the sign-off's extraction, which the layout tool's own extractor does not match: on run r09
# it put the gated clock leaves up to 7 ps early and read setup 12 ps short. The routed
# layout goes out as DEF, the open extractor reads it with the platform's rules, and the
# parasitics come back before the constraints, so that the port budgets count from the
# extracted tree.
set ::flow_dir [file dirname [info script]]
proc read_extracted {name} {
  set def $::build/eco/$name.def
  set spef $::build/eco/$name.spef
  write_def $def
  exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef openroad -exit -no_splash $::flow_dir/extract.tcl \
    > $::build/eco/$name.extract.log 2>@1
  read_spef $spef
  read_clocked_timing
}

proc report_round {name} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay min -scenes fast -group_path_count 10 -format end
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end
  write_summary eco $name.txt
}

# instances by name with their master, place and orientation
proc instance_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

read_extracted routed
report_round before

# hold repair on the sign-off's parasitics. The route stage repairs on global-route estimates,
# and in run r09 the sign-off then read hold at the port registers up to 6 ps short of the
# 10 ps that the repair had kept. The wires of the nets whose cells were added, resized or
# moved are taken up and routed again; the rest stay.
set hold_target 10.0
set hold_margin 12.0
remove_fillers
set round 0
proc worst_hold {} {
  return [path_slack [find_timing_paths -path_delay min -scenes fast -sort_by_slack]]
}
while {[worst_hold] < $hold_target && $round < 3} {
  incr round
  set before [instance_states]
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco round $round: [dict size $touched] nets routed again"
  global_route -end_incremental
  set pin_strips [close_record_pin_strips]
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  foreach strip $pin_strips {
    odb::dbObstruction_destroy $strip
  }
  read_extracted round$round
  report_round round$round
}

filler_placement FILLER*_ASAP7_75t_*
global_connect
check_placement

# the router's checker over the whole block
file delete $build/eco/drc.rpt
drt::check_drc -output_file $build/eco/drc.rpt
set violations 0
if {[file exists $build/eco/drc.rpt]} {
  set report [open $build/eco/drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
}
puts "eco: $round rounds, $violations routing violations"
report_design_area
report_cell_usage
write_summary eco
save_stage eco
write_def $build/eco/$design.def
if {$violations > 0} {
  file rename -force $build/eco/$design.odb $build/eco/${design}_violations.odb
  error "the repair left $violations routing violations, see $build/eco/drc.rpt"
}
