set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  error "CORNER is $corner, and must be SS, TT or FF"
}

# one scene, with this corner's libraries alone
set scenes [list $corner $corner]
source [file join [file dirname [info script]] setup.tcl]

set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build/signoff/parasitics/$corner.spef"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$build/clocks"}]
foreach input [list $build/final/$design.odb $spef $::env(SDC)] {
  if {![file isfile $input] || [file size $input] == 0} {
    error "$input is missing or empty"
  }
}
file mkdir $out
file delete $out/clocks_$corner.rpt $out/clocks_$corner.tsv

read_db $build/final/$design.odb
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

# functional mode as signed off, on the built tree
set ::clock_tree_built 1
read_timing_setup
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# the rising edge at a clock pin, after the edge at the clock's port, midway between early
# and late as the port budgets take it; empty where the clock does not arrive
proc arrival {pin port} {
  set times {}
  foreach object [list $pin $port] {
    set early [get_property $object arrival_min_rise]
    set late [get_property $object arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      return ""
    }
    lappend times [expr {($early + $late) / 2.0}]
  }
  return [expr {[lindex $times 0] - [lindex $times 1]}]
}

proc statistics {values} {
  if {[llength $values] == 0} {
    return {}
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list count [llength $values] min [lindex $sorted 0] mean $mean max [lindex $sorted end]]
}

proc figure {value} {
  if {$value eq ""} {
    return none
  }
  if {[string is integer -strict $value]} {
    return $value
  }
  return [format %.1f $value]
}

set faults {}
set figures [dict create]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros [[$inst getMaster] getName] [$inst getName]
  }
}

# clock pins of the registers and macros of each clock, with their arrivals
set clocks {clk axi_clk}
set arrivals [dict create]
set register_of [dict create]
foreach clock $clocks {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    lappend faults "$clock is not defined"
    continue
  }
  dict set arrivals $clock registers {}
  dict set arrivals $clock macros {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[dict exists $macros [get_property $cell ref_name]]} {
      continue
    }
    set time [arrival $pin [get_ports $clock]]
    if {$time eq ""} {
      lappend faults "no arrival of $clock at [get_full_name $pin]"
      continue
    }
    dict set arrivals $clock registers [get_full_name $pin] $time
    dict set register_of [get_full_name $cell] [list $clock [get_full_name $pin]]
  }
  if {[dict size [dict get $arrivals $clock registers]] == 0} {
    lappend faults "$clock reaches no register"
  }
}

# every clock pin of a macro, by its Liberty, must be reached by one of the two clocks
dict for {master names} $macros {
  set clock_pins [lmap pin [get_lib_pins */$master/*] {
    if {![get_property $pin is_clock]} continue
    get_name $pin
  }]
  foreach name $names {
    foreach clock_pin $clock_pins {
      set pin [get_pins $name/$clock_pin]
      set reached [lmap found [get_property $pin clocks] {get_name $found}]
      if {[llength $reached] != 1 || ![dict exists $arrivals $reached]} {
        lappend faults "macro clock pin $name/$clock_pin is reached by '$reached'"
        continue
      }
      set time [arrival $pin [get_ports $reached]]
      if {$time eq ""} {
        lappend faults "no arrival of $reached at $name/$clock_pin"
        continue
      }
      dict set arrivals $reached macros $name/$clock_pin $time
    }
  }
}

foreach clock $clocks {
  foreach sinks {registers macros} {
    set found {}
    if {[dict exists $arrivals $clock]} {
      set found [statistics [dict values [dict get $arrivals $clock $sinks]]]
    }
    dict set figures ${clock}_$sinks [expr {$found eq "" ? 0 : [dict get $found count]}]
    foreach name {min mean max} {
      dict set figures ${clock}_${sinks}_$name [expr {$found eq "" ? "" : [dict get $found $name]}]
    }
  }
}
set means [lmap clock $clocks {dict get $figures ${clock}_registers_mean}]
dict set figures tree_offset [expr {"" in $means ? "" : [lindex $means 1] - [lindex $means 0]}]

# register pairs of every path between the trees, and the worst setup and hold of each way;
# skew is the capture register's arrival less the launch register's
foreach {launch capture} {clk axi_clk axi_clk clk} {
  set key ${launch}_to_$capture
  set skews {}
  set launchers {}
  set capturers {}
  set setup ""
  set hold ""
  if {[dict exists $arrivals $launch] && [dict exists $arrivals $capture]
      && [dict size [dict get $arrivals $launch registers]] > 0
      && [dict size [dict get $arrivals $capture registers]] > 0} {
    set from [get_pins [dict keys [dict get $arrivals $launch registers]]]
    set to [get_cells [dict keys [dict filter $register_of script {cell found} {
      expr {[lindex $found 0] eq $capture}
    }]]]
    set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
      set capture_pin [lindex [dict get $register_of [get_full_name [[$end endpoint] instance]]] 1]
      lappend capturers $capture_pin
      foreach start [get_fanin -to [$end endpoint] -startpoints_only -flat] {
        set launch_pin [get_full_name $start]
        if {![dict exists $arrivals $launch registers $launch_pin]} {
          continue
        }
        lappend launchers $launch_pin
        lappend skews [expr {[dict get $arrivals $capture registers $capture_pin]
          - [dict get $arrivals $launch registers $launch_pin]}]
      }
    }
    if {[llength $ends] > 0} {
      set setup [sta::time_sta_ui [[lindex $ends 0] slack]]
    }
    set holds [find_timing_paths -from $from -to $to -path_delay min -sort_by_slack]
    if {[llength $holds] > 0} {
      set hold [sta::time_sta_ui [[lindex $holds 0] slack]]
    }
  }
  set found [statistics $skews]
  if {$found eq ""} {
    lappend faults "no register pair from $launch to $capture"
    foreach name {pairs launch capture min max worst spread} {
      dict set figures ${key}_$name ""
    }
  } else {
    set low [dict get $found min]
    set high [dict get $found max]
    dict set figures ${key}_pairs [dict get $found count]
    dict set figures ${key}_launch [llength [lsort -unique $launchers]]
    dict set figures ${key}_capture [llength [lsort -unique $capturers]]
    dict set figures ${key}_min $low
    dict set figures ${key}_max $high
    dict set figures ${key}_worst [expr {abs($low) > abs($high) ? $low : $high}]
    dict set figures ${key}_spread [expr {$high - $low}]
  }
  if {$setup eq "" || $hold eq ""} {
    lappend faults "no setup or hold slack from $launch to $capture"
  }
  dict set figures ${key}_setup $setup
  dict set figures ${key}_hold $hold
}

# how far axi_clk may lag (positive) or lead clk at the pins before a crossing path fails:
# a lag adds to the setup slack of paths into axi_clk and takes from their hold, and the
# other way round for paths into clk
set limits [lmap key {clk_to_axi_clk_setup axi_clk_to_clk_hold clk_to_axi_clk_hold
    axi_clk_to_clk_setup} {dict get $figures $key}]
if {"" in $limits} {
  dict set figures pin_lead ""
  dict set figures pin_lag ""
} else {
  lassign $limits setup_in hold_out hold_in setup_out
  dict set figures pin_lead [expr {min($setup_in, $hold_out)}]
  dict set figures pin_lag [expr {min($hold_in, $setup_out)}]
}

# registers behind the functional ports: clocks, resets and scan are left out
set excluded [lmap port [get_ports {clk axi_clk rst_n axi_rst_n scan_*}] {get_full_name $port}]
set inputs [lmap port [all_inputs] {if {[get_full_name $port] in $excluded} continue; set port}]
set outputs [lmap port [all_outputs] {if {[get_full_name $port] in $excluded} continue; set port}]
set port_pins {}
set ends [concat [get_fanout -from $inputs -endpoints_only -flat] \
  [get_fanin -to $outputs -startpoints_only -flat]]
foreach pin $ends {
  set name [get_full_name $pin]
  set cell [string range $name 0 [expr {[string last / $name] - 1}]]
  if {[dict exists $register_of $cell]} {
    lappend port_pins [lindex [dict get $register_of $cell] 1]
  }
}
set port_pins [lsort -unique $port_pins]
foreach clock $clocks {
  set times {}
  if {[dict exists $arrivals $clock]} {
    foreach pin $port_pins {
      if {[dict exists $arrivals $clock registers $pin]} {
        lappend times [dict get $arrivals $clock registers $pin]
      }
    }
  }
  set found [statistics $times]
  if {$found eq ""} {
    lappend faults "$clock has no register on a port path"
    foreach name {registers min max spread from_mean} {
      dict set figures port_${clock}_$name ""
    }
    continue
  }
  set mean [dict get $figures ${clock}_registers_mean]
  dict set figures port_${clock}_registers [dict get $found count]
  dict set figures port_${clock}_min [dict get $found min]
  dict set figures port_${clock}_max [dict get $found max]
  dict set figures port_${clock}_spread [expr {[dict get $found max] - [dict get $found min]}]
  dict set figures port_${clock}_from_mean \
    [expr {max([dict get $found max] - $mean, $mean - [dict get $found min])}]
}

# report of this corner
set report [open $out/clocks_$corner.rpt w]
puts $report "clocks at $corner"
puts $report "database    $build/final/$design.odb"
puts $report "parasitics  $spef"
puts $report "constraints $::env(SDC), tree built, clocks propagated, scan_en at 0"
puts $report "times in ps: the rising edge at each clock pin after the edge at its port, midway"
puts $report "between early and late\n"

set row "%-9s %-10s %6s %8s %8s %8s"
puts $report "insertion delay"
puts $report [format $row clock sinks pins min mean max]
foreach clock $clocks {
  foreach sinks {registers macros} {
    set key ${clock}_$sinks
    puts $report [format $row $clock $sinks {*}[lmap name {"" _min _mean _max} {
      figure [dict get $figures $key$name]
    }]]
  }
}
puts $report "mean arrival of axi_clk less that of clk at the registers:\
  [figure [dict get $figures tree_offset]]\n"

set row "%-16s %6s %7s %8s %8s %8s %8s %8s %8s %8s"
puts $report "crossing registers, skew = capture arrival - launch arrival"
puts $report [format $row path pairs launch capture min max worst spread setup hold]
foreach key {clk_to_axi_clk axi_clk_to_clk} {
  puts $report [format $row [string map {_to_ " -> "} $key] \
    {*}[lmap name {pairs launch capture min max worst spread setup hold} {
      figure [dict get $figures ${key}_$name]
    }]]
}
puts $report "axi_clk may lead clk at the pins by [figure [dict get $figures pin_lead]] and lag it by\
  [figure [dict get $figures pin_lag]] before a crossing path fails\n"

set row "%-9s %9s %8s %8s %8s %10s"
puts $report "port registers (every port but clocks, resets and scan)"
puts $report [format $row clock registers min max spread from_mean]
foreach clock $clocks {
  puts $report [format $row $clock {*}[lmap name {registers min max spread from_mean} {
    figure [dict get $figures port_${clock}_$name]
  }]]
}

if {[llength $faults] > 0} {
  puts $report "\nFAIL\n[join $faults \n]"
  close $report
  error "clock figures at $corner:\n[join $faults \n]"
}
puts $report "\nPASS: every figure measured"
close $report

set table [open $out/clocks_$corner.tsv w]
dict for {name value} $figures {
  puts $table "$name\t[figure $value]"
}
close $table

# summary of the corners measured so far, one column each
set columns {}
foreach column {SS TT FF} {
  set file $out/clocks_$column.tsv
  if {![file isfile $file]} {
    continue
  }
  set values [open $file]
  set found [dict create]
  foreach line [split [string trim [read $values]] \n] {
    lassign [split $line \t] name value
    dict set found $name $value
  }
  close $values
  lappend columns $column $found
}
set summary [open $out/summary.txt w]
puts $summary "database $build/final/$design.odb"
puts $summary "times in ps; pins, registers, launch, capture and pairs are counts\n"
puts $summary [format "%-28s%s" figure [join [lmap {column found} $columns {format %10s $column}] ""]]
foreach name [dict keys $figures] {
  puts $summary [format "%-28s%s" $name [join [lmap {column found} $columns {
    format %10s [expr {[dict exists $found $name] ? [dict get $found $name] : "-"}]
  }] ""]]
}
set leads [lmap {column found} $columns {dict get $found pin_lead}]
set lags [lmap {column found} $columns {dict get $found pin_lag}]
puts $summary "\nat every corner above, axi_clk may lead clk at the pins by\
  [tcl::mathfunc::min {*}$leads] and lag it by [tcl::mathfunc::min {*}$lags]"
close $summary
puts [exec cat $out/clocks_$corner.rpt]
