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

# the spare list's groups, each boxed and named
set groups {}
set closeup {}
set list [open $::env(SPARE_LIST)]
gets $list
while {[gets $list line] >= 0} {
  lassign [split $line \t] name cell x y orient group region tie_net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$name is not in $build/final/$design.def"
  }
  set box [$inst getBBox]
  dict lappend groups $group [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
  gui::highlight_inst $name 0
  if {$closeup eq "" && $region eq $::env(PICTURE_REGION)} {
    set closeup $group
  }
}
close $list
if {[dict size $groups] == 0} {
  error "no spare cells in $::env(SPARE_LIST)"
}

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Labels" visible true

set pad 1.5
dict for {group corners} $groups {
  set xs {}
  set ys {}
  foreach {a b c d} $corners {
    lappend xs $a $c
    lappend ys $b $d
  }
  set x0 [expr {[tcl::mathfunc::min {*}$xs] - $pad}]
  set x1 [expr {[tcl::mathfunc::max {*}$xs] + $pad}]
  set y0 [expr {[tcl::mathfunc::min {*}$ys] - $pad}]
  set y1 [expr {[tcl::mathfunc::max {*}$ys] + $pad}]
  foreach {a b c d} [list $x0 $y0 $x1 $y0 $x1 $y0 $x1 $y1 $x1 $y1 $x0 $y1 $x0 $y1 $x0 $y0] {
    gui::add_ruler $a $b $c $d "" "" 0
  }
  gui::add_label [expr {($x0 + $x1) / 2.0}] [expr {$y1 + 2.0}] $group center yellow 9
  dict set boxes $group [list $x0 $y0 $x1 $y1]
}

set die [$block getDieArea]
set margin 8.0
set area [list [expr {[$die xMin] / double($dbu) - $margin}] [expr {[$die yMin] / double($dbu) - $margin}] \
  [expr {[$die xMax] / double($dbu) + $margin}] [expr {[$die yMax] / double($dbu) + $margin}]]
save_image -area $area -width $width $pictures/spares_block.png

# one group up close, with its tie net
gui::clear_rulers
gui::clear_labels
if {$closeup eq ""} {
  error "no group in the region $::env(PICTURE_REGION)"
}
set group $closeup
lassign [dict get $boxes $group] x0 y0 x1 y1
set zoom 6.0
gui::highlight_net spare_${group}_tie_lo 1
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::add_label [expr {($x0 + $x1) / 2.0}] [expr {$y1 + 1.0}] "group $group" center yellow 10
save_image -area [list [expr {$x0 - $zoom}] [expr {$y0 - $zoom}] [expr {$x1 + $zoom}] [expr {$y1 + $zoom}]] \
  -width $width $pictures/spares_group.png
