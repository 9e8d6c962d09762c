source [file join [file dirname [info script]] views.tcl]
set signoff $::env(SIGNOFF)/timing/$mode/$corner
foreach input [list $::env(SDC) $signoff/effective.sdc $signoff/sta.tsv] {
  if {![file isfile $input] || [file size $input] == 0} {
    error "$input is missing or empty"
  }
}
open_block $::env(SPEF)
set block [ord::get_db_block]

# The mode's constraints without their input drivers, which belong to the top. The flow leaves
# scan_en free, so it is held as in the sign-off's constraints of this mode.
set sdc [open $::env(SDC)]
set constraints [read $sdc]
close $sdc
set driver_pattern {^[ \t]*set_driving_cell\M(?:[^\n]*\\\n)*[^\n]*$}
set drivers [regexp -all -inline -line $driver_pattern $constraints]
set ::env(SDC) $work/constraints.sdc
set sdc [open $::env(SDC) w]
puts -nonewline $sdc [regsub -all -line $driver_pattern $constraints {}]
close $sdc
set file [open $signoff/effective.sdc]
set held [regexp -all -inline -line {^set_case_analysis .*$} [read $file]]
close $file
foreach line $held {
  eval $line
}

# the block's constraints for the top, read before the tree counts, so against ideal clocks
if {$corner eq "SS"} {
  read_timing_setup
  write_sdc -digits 4 $handoff/${design}_$mode.sdc
}

# timing model on the built tree, read back
set ::clock_tree_built 1
read_timing_setup
set_propagated_clock [all_clocks]
set name ${design}_${mode}_$corner
set model $handoff/$name.lib
write_timing_model -scene $corner -library_name $name -cell_name $design $model
if {![file isfile $model] || [file size $model] == 0} {
  error "$model was not written"
}

# the model is headed 0.7 V and 25 C at every corner, so it takes the cells' own conditions
set corner_libraries [corner_libraries $corner]
set cells [open [lindex $corner_libraries 0]]
if {[string match *.gz [lindex $corner_libraries 0]]} {
  zlib push gunzip $cells
}
set cell_header [read $cells 8000]
close $cells
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $cell_header -> voltage]
    || ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $cell_header -> temperature]} {
  error "no nominal conditions in [lindex $corner_libraries 0]"
}
set file [open $model]
set text [read $file]
close $file
regsub {nom_temperature : [^;]*;} $text "nom_temperature : $temperature;" text
regsub {nom_voltage : [^;]*;} $text "nom_voltage : $voltage;" text
regsub {voltage_map\("VDD", [^)]*\);} $text "voltage_map(\"VDD\", $voltage);" text
set file [open $model w]
puts -nonewline $file $text
close $file

read_liberty -corner $corner $model
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
set model_pins [llength [get_lib_pins $name/$design/*]]
if {$model_pins != $ports} {
  error "$model has $model_pins pins for $ports ports"
}
puts "timing model: $model, $model_pins pins"

# With the drivers back, the clock arrival at each register that the sign-off's port budgets
# follow, early and late, for the comparison of the model with the sign-off
foreach line $drivers {
  eval $line
}
set file [open $signoff/sta.tsv]
set references [regexp -all -inline -line {^reference\t(\S+)\t(\S+)\t\S+$} [read $file]]
close $file
set out [open $work/reference.tsv w]
foreach {line clock pin} $references {
  tee -variable arrival [list report_arrival -digits 6 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> early late]} {
    error "no rising arrival of $clock at $pin:\n$arrival"
  }
  puts $out [join [list $clock $pin $early $late] \t]
}
close $out

if {$mode ne "func" || $corner ne "SS"} {
  exit
}

# abstract and pin order in the functional slow session only, since they hold no timing. Every
# layer is closed over the whole outline, because the block routes M1 to M7 and has its own
# grid on M8 and M9.
set abstract $handoff/$design.lef
write_abstract_lef -bloat_occupied_layers $abstract
if {![file isfile $abstract] || [file size $abstract] == 0} {
  error "$abstract was not written"
}
read_lef -library $abstract
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || [llength [$master getMTerms]] != [llength [$block getBTerms]]} {
  error "$abstract does not read back with the [llength [$block getBTerms]] pins of the block"
}
puts "abstract: $abstract, [llength [$master getMTerms]] pins"

# pin order of each edge, from the routed block
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set edges {west {} east {} south {} north {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [$bpin getBBox]
  set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box xMin] == [$die xMin]} {
    dict lappend edges west [list $y $layer [$bterm getName]]
  } elseif {[$box xMax] == [$die xMax]} {
    dict lappend edges east [list $y $layer [$bterm getName]]
  } elseif {[$box yMin] == [$die yMin]} {
    dict lappend edges south [list $x $layer [$bterm getName]]
  } elseif {[$box yMax] == [$die yMax]} {
    dict lappend edges north [list $x $layer [$bterm getName]]
  } else {
    error "[$bterm getName] is not on an edge of the die"
  }
}
set order [open $handoff/pin_order.txt w]
dict for {edge pins} $edges {
  foreach pin [lsort -real -index 0 $pins] {
    puts $order [format "%-6s %9.3f %-3s %s" $edge {*}$pin]
  }
}
close $order
