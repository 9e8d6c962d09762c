source [file join [file dirname [info script]] .. flow setup.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_def $build/final/$design.def

set pictures $::env(PICTURE_DIR)
file mkdir $pictures
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width 1600

# the change's cells, as its report lists them after repair
set changed {}
set in_list 0
set report [open $::env(PICTURE_MARKS)]
foreach line [split [read $report] "\n"] {
  if {$line eq "cells after repair"} {
    set in_list 1
  } elseif {$in_list && [regexp {^  (\S+)\s} $line -> name]} {
    lappend changed $name
  } elseif {$in_list} {
    set in_list 0
  }
}
close $report
if {[llength $changed] == 0} {
  error "no cells listed after repair in $::env(PICTURE_MARKS)"
}

set xs {}
set ys {}
foreach name $changed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$name is not in $build/final/$design.def"
  }
  set box [$inst getBBox]
  lappend xs [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
  lappend ys [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
  gui::highlight_inst $name 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![string match clknet* [$net getName]]} {
      gui::highlight_net [$net getName] 1
    }
  }
}

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Labels" visible true

# whole block, with a box around the change
set die [$block getDieArea]
set margin 8.0
set area [list [expr {[$die xMin] / double($dbu) - $margin}] [expr {[$die yMin] / double($dbu) - $margin}] \
  [expr {[$die xMax] / double($dbu) + $margin}] [expr {[$die yMax] / double($dbu) + $margin}]]
set pad 4.0
set x0 [expr {[tcl::mathfunc::min {*}$xs] - $pad}]
set x1 [expr {[tcl::mathfunc::max {*}$xs] + $pad}]
set y0 [expr {[tcl::mathfunc::min {*}$ys] - $pad}]
set y1 [expr {[tcl::mathfunc::max {*}$ys] + $pad}]
foreach {a b c d} [list $x0 $y0 $x1 $y0 $x1 $y0 $x1 $y1 $x1 $y1 $x0 $y1 $x0 $y1 $x0 $y0] {
  gui::add_ruler $a $b $c $d "" "" 0
}
gui::add_label [expr {($x0 + $x1) / 2.0}] [expr {$y1 + 3.0}] "[llength $changed] cells of the change" center yellow 10
save_image -area $area -width $width $pictures/change_block.png

# the change up close, with its cells and the signal nets they touch highlighted
gui::clear_rulers
gui::clear_labels
foreach name $changed {
  set box [[$block findInst $name] getBBox]
  gui::add_label [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 0.3}] $name center white 8
}
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
save_image -area [list $x0 $y0 $x1 $y1] -width $width $pictures/change_detail.png
