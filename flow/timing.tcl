set corner $::env(CORNER)
set mode $::env(MODE)
set scenes [list $corner $corner]
source [file join [file dirname [info script]] setup.tcl]

set spef $::env(SPEF)
foreach input [list $build/final/$design.odb $spef $::env(SDC)] {
  if {![file isfile $input] || [file size $input] == 0} {
    error "$input is missing or empty"
  }
}
read_db $build/final/$design.odb

# the extracted parasitics ahead of the constraints, so that the port budgets count from the
# extracted tree; scan_en held as the mode holds it
read_spef $spef
set ::clock_tree_built 1
read_timing_setup
set_propagated_clock [all_clocks]
switch $mode {
  func { set_case_analysis 0 [get_ports scan_en] }
  shift { set_case_analysis 1 [get_ports scan_en] }
  default { error "MODE is $mode, and must be func or shift" }
}

# the worst endpoints of each side, setup and hold, into a table
set out $build/timing/$mode
file mkdir $out
set table [open $out/$corner.tsv w]
puts $table "side\tendpoint\tslack_ps"
foreach side {max min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no $side paths at $corner in $mode"
  }
  foreach path $paths {
    puts $table [format "%s\t%s\t%.2f" [expr {$side eq "max" ? "setup" : "hold"}] \
      [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]]
  }
}
close $table

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -fields {fanout capacitance slew} -digits 1
