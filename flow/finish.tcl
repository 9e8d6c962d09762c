source [file join [file dirname [info script]] corners.tcl]
read_stage route
read_clocked_timing

set block [ord::get_db_block]
file mkdir $build/final

# wires from the routing guides, without extraction
estimate_parasitics -global_routing

# setup at the slow corner, hold at the fast one
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -fields {fanout capacitance slew} -digits 1
report_checks -path_delay max -scenes fast -format end
report_checks -path_delay min -scenes slow -format end
report_clock_skew -setup
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage
puts "dequeue loop: worst [format %.1f [report_loop_slack $build/final/loop_slack.rpt]] ps"
write_summary final

check_placement
save_stage final
write_def $build/final/$design.def
set physical [list $tap_master]
foreach flavour {L R SL} {
  lappend physical FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_verilog -remove_cells $physical $build/final/$design.v

# parasitics of the routed block for the views, by the platform's extraction rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final/$design.spef
