source [file join [file dirname [info script]] setup.tcl]
read_stage eco

set block [ord::get_db_block]
check_placement
save_stage final
write_def $build/final/$design.def
set physical [list $tap_master]
foreach flavour {L R SL} {
  lappend physical FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_verilog -remove_cells $physical $build/final/$design.v
report_design_area
report_cell_usage
