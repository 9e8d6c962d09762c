source [file join [file dirname [info script]] corners.tcl]
read_stage cts
read_clocked_timing

set block [ord::get_db_block]
file mkdir $build/route

# global route; any overflow stops the stage with its map in the congestion report.
# Where the centre opens into the south strip beside bank 2, the strip's wires pass under
# the macro row's lower edge on M2, M4 and M6 in gcells that the macros half cover. At the
# platform's flat 0.25 that corner was six tracks short; above the pin layers the detailed
# router needs less in hand, so M4 to M7 keep 0.10.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
file delete $build/route/congestion.rpt
global_route -congestion_report_file $build/route/congestion.rpt -allow_congestion -verbose
set overflow 0
if {[file exists $build/route/congestion.rpt]} {
  set report [open $build/route/congestion.rpt]
  set overflow [regexp -all -line {^violation type: .*congestion} [read $report]]
  close $report
}
puts "global route: $overflow congested gcells"
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
save_stage groute
write_summary groute
if {$overflow > 0} {
  error "global route leaves $overflow congested gcells, see $build/route/congestion.rpt"
}

# repair on the global routes only where they lost what the tree stage had
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 5
  repair_timing -hold -hold_margin 10 {*}$route_hold_options
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/route/congestion_repair.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# ASAP7's technology LEF has no antenna rules, so this finds nothing until it gets some
set antenna_violations [check_antennas -report_file $build/route/antenna_global.rpt]
puts "antennas on the global routes: $antenna_violations"

set pin_strips [close_record_pin_strips]

# signals on M2 to M7, M1 for pin access only; M8 and M9 carry the supply alone
file delete $build/route/drc.rpt
detailed_route -output_drc $build/route/drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set violations 0
if {[file exists $build/route/drc.rpt]} {
  set report [open $build/route/drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
}
puts "detailed route: $violations violations"
foreach strip $pin_strips {
  odb::dbObstruction_destroy $strip
}
set antenna_violations [check_antennas -report_file $build/route/antenna.rpt]
puts "antennas after detailed routing: $antenna_violations"

# fill every gap in the rows, each in its neighbours' flavour; decaps would need room
# that the wires already took
filler_placement FILLER*_ASAP7_75t_*
global_connect
check_placement

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
puts "dequeue loop: worst [format %.1f [report_loop_slack $build/route/loop_slack.rpt]] ps"
write_summary route
save_stage route
write_def $build/route/$design.def

# the routed database stays for a look, but the stage fails
if {$violations > 0} {
  file rename -force $build/route/$design.odb $build/route/${design}_violations.odb
  error "detailed route leaves $violations violations, see $build/route/drc.rpt"
}
