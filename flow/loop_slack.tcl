set design queue_manager
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
set corner $::env(LOOP_CORNER)
set spef [expr {[info exists ::env(LOOP_SPEF)] ? $::env(LOOP_SPEF) : "$build/signoff/parasitics/$corner.spef"}]
set out $build/loop_slack
file mkdir $out

# SS times the loop itself, FF the hold into the macros
switch $corner {
  SS { set side max }
  FF { set side min }
  default { error "LOOP_CORNER is $corner, not SS or FF" }
}

# libraries of the one corner, macros' typical views under the derates of the constraints
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_2048x39.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $build/final/$design.def

# functional mode on the built tree, whose mean arrival the port budgets follow
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# LOOP_SPEF=extract times on the session's own extraction with the platform's rules. The
# kit's technology LEF gives the cuts no resistance, so they take the platform's via figures
# from its RC settings (ohms).
if {$spef eq "extract"} {
  foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $out/extracted.spef
  write_spef $spef
}
if {![file exists $spef]} {
  error "no parasitics at $spef"
}
read_spef $spef

# drivers without parasitics must drive nothing, or the file is not of this layout
tee -variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
  set driver [expr {[string match */* $name] ? [get_pins $name] : [get_ports $name]}]
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend bare $name
  }
}
if {[llength $bare] > 0} {
  error "$spef leaves [llength $bare] loaded drivers without parasitics, such as [lindex $bare 0]"
}

# per macro: D2 from the head records, and from the dequeued count and its enqueued-count copy
# that decide emptiness, into its address and enables; D3 from its read data onwards; or the
# hold into its inputs at the fast corner. A record's wrapper registers count as the record,
# since they merge a same-cycle write into its read data. D2 from any start point covers what
# the pipeline forwards into the address and enables, such as the turn of a queue that D3 has
# just found non-empty.
proc record_registers {pattern} {
  get_cells [lsearch -all -inline -glob [lmap cell [all_registers -cells] {get_full_name $cell}] $pattern]
}
set heads [record_registers *u_head_mem*]
set counts [concat [record_registers *u_deq_count_mem*] [record_registers *u_enq_copy_mem*]]
set head_records [get_cells -filter "ref_name == fakeregfile_128x64" *u_head_mem*]
set rams [lsort [lmap cell [get_cells -filter "ref_name == fakeram7_2048x39" *] {get_full_name $cell}]]
if {[llength $rams] != 8 || [llength $head_records] != 4} {
  error "found [llength $rams] next-pointer macros and [llength $head_records] head records, not 8 and 4"
}
set stages [expr {$side eq "max" ? {d2_head d2_count d2_any d3} : {hold}}]
set report [open $out/loop_slack_$corner.rpt w]
set paths_report $out/loop_slack_${corner}_paths.rpt
file delete $paths_report
puts $report "corner $corner, parasitics $spef\n"
set row "%-58s[string repeat " %11s" [llength $stages]]  %s"
puts $report [format $row macro {*}[lmap stage $stages {string cat $stage _ps}] "worst path"]
set faults {}
foreach ram $rams {
  set inputs [get_pins -of_objects [get_cells $ram] -filter "direction == input && name != clk"]
  set controls [get_pins -of_objects [get_cells $ram] -filter "name =~ addr_in* || name == ce_in || name == we_in"]
  set selections [dict create \
    d2_head [list -path_delay max -from $heads -to $controls] \
    d2_count [list -path_delay max -from $counts -to $controls] \
    d2_any [list -path_delay max -to $controls] \
    d3 [list -path_delay max -from [get_cells $ram]] \
    hold [list -path_delay min -to $inputs]]
  set figures {}
  set worst none
  set worst_ends -
  set missing {}
  foreach stage $stages {
    set selection [dict get $selections $stage]
    set paths [find_timing_paths {*}$selection -sort_by_slack]
    if {[llength $paths] == 0} {
      lappend figures none
      lappend faults "$ram has no $stage path"
      lappend missing $stage
      continue
    }
    set path [lindex $paths 0]
    set slack [sta::time_sta_ui [$path slack]]
    lappend figures [format %.1f $slack]
    if {$slack < 0} {
      lappend faults "$ram has $stage slack [format %.1f $slack] ps"
    }
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
      set worst_ends "[get_full_name [$path startpoint]] -> [get_full_name [$path endpoint]]"
    }
    report_checks {*}$selection -format full_clock_expanded -digits 1 >> $paths_report
  }
  if {[llength $missing] > 0} {
    set worst_ends "no [join $missing " or "] path"
  }
  puts $report [format $row $ram {*}$figures $worst_ends]
}

if {[llength $faults] > 0} {
  puts $report "\nFAIL\n[join $faults \n]"
  close $report
  error "dequeue loop at $corner:\n[join $faults \n]"
}
puts $report "\nPASS: every next-pointer macro has its paths, none negative"
close $report
puts "dequeue loop at $corner: every next-pointer macro has its paths, none negative"
