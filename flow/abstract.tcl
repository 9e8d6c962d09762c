set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  error "CORNER is $corner, and must be SS, TT or FF"
}

# one scene, with this corner's libraries alone
set scenes [list $corner $corner]
source [file join [file dirname [info script]] setup.tcl]
set corner_libraries [corner_libraries $corner]

set spef $::env(SPEF)
foreach input [list $build/final/$design.odb $spef $::env(SDC)] {
  if {![file isfile $input] || [file size $input] == 0} {
    error "$input is missing or empty"
  }
}

read_db $build/final/$design.odb

# parasitics before the constraints, so that the port budgets count from the extracted tree
read_spef $spef

# drivers without parasitics must drive nothing (unread macro outputs, carries, open pins), or
# the file is not of this layout
set block [ord::get_db_block]
tee -variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially} $annotation -> partial]} {
  error "no count of annotated drivers:\n$annotation"
}
set bare {}
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
  set driver [expr {[string match */* $name] ? [get_pins $name] : [get_ports $name]}]
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend bare $name
  }
}
if {[llength $bare] > 0 || $partial > 0} {
  error "$spef does not cover the layout: [llength $bare] loaded drivers bare, such as [lindex $bare 0], and $partial in part"
}

# the functional constraints without their input drivers, which belong to the top
file mkdir $build/views/$corner
set sdc [open $::env(SDC)]
set constraints [read $sdc]
close $sdc
set undriven [regsub -all -line {^[ \t]*set_driving_cell\M(?:[^\n]*\\\n)*[^\n]*$} $constraints {}]
set ::env(SDC) $build/views/$corner/func.sdc
set sdc [open $::env(SDC) w]
puts -nonewline $sdc $undriven
close $sdc

set ::clock_tree_built 1
read_timing_setup
set_propagated_clock [all_clocks]

# port paths, to compare with the model
report_checks -path_delay max -from [all_inputs] -format end -group_path_count 5
report_checks -path_delay min -from [all_inputs] -format end -group_path_count 5
report_checks -path_delay max -to [all_outputs] -format end -group_path_count 5
report_checks -path_delay min -to [all_outputs] -format end -group_path_count 5

# timing model, read back
file mkdir $build/final
set model $build/final/${design}_$corner.lib
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $model
if {![file isfile $model] || [file size $model] == 0} {
  error "$model was not written"
}

# the model is headed 0.7 V and 25 C at every corner, so it takes the cells' own conditions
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

read_liberty $model
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
set model_pins [llength [get_lib_pins ${design}_$corner/$design/*]]
if {$model_pins != $ports} {
  error "$model has $model_pins pins for $ports ports"
}
puts "timing model: $model, $model_pins pins"

if {$corner ne "SS"} {
  exit
}

# abstract and pin order in the slow session only, since they hold no timing. Every layer is
# closed over the whole outline, because the block routes M1 to M7 and has its own grid on M8
# and M9.
set abstract $build/final/$design.lef
write_abstract_lef -bloat_occupied_layers $abstract
if {![file isfile $abstract] || [file size $abstract] == 0} {
  error "$abstract was not written"
}
read_lef -library $abstract
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || [llength [$master getMTerms]] != [llength [$block getBTerms]]} {
  error "$abstract does not read back with the [llength [$block getBTerms]] pins of the block"
}
foreach mterm [$master getMTerms] {
  set layers [expr {[$mterm getSigType] in {POWER GROUND} ? {M9} : {M4 M5 M6 M7}}]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ni $layers} {
        error "$abstract has [$mterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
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
set order [open $build/final/pin_order.txt w]
dict for {edge pins} $edges {
  foreach pin [lsort -real -index 0 $pins] {
    puts $order [format "%-6s %9.3f %-3s %s" $edge {*}$pin]
  }
}
close $order
