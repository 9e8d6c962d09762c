source [file join [file dirname [info script]] setup.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_def $build/final/$design.def

set pictures $::env(PICTURE_DIR)
file mkdir $pictures
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width 1600

# the pin markers stand outside the die, so the view takes a margin around it
set die [$block getDieArea]
set margin 8.0
set area [list [expr {[$die xMin] / double($dbu) - $margin}] [expr {[$die yMin] / double($dbu) - $margin}] \
  [expr {[$die xMax] / double($dbu) + $margin}] [expr {[$die yMax] / double($dbu) + $margin}]]
set pixels_per_micron [expr {$width / ([lindex $area 2] - [lindex $area 0])}]

# macro labels from the generate indices and the memory's name ("bank 1 half 0", "tail 2"),
# broken into lines where a line would be wider than the macro
set font_size 9
set char_width [expr {0.7 * $font_size / $pixels_per_micron}]
set line_height [expr {1.4 * $font_size / $pixels_per_micron}]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach macro $macros {
  set words {}
  foreach part [split [$macro getName] .] {
    if {[regexp {^gen_([a-z]+)\\?\[(\d+)\\?\]$} $part -> what index]} {
      lappend words $what $index
    } elseif {[regexp {^u_([a-z_]+)_mem$} $part -> what] && $what ni $words} {
      lappend words {*}[split $what _]
    }
  }
  set box [$macro getBBox]
  set room [expr {[$box getDX] / double($dbu)}]
  set lines {}
  foreach word $words {
    if {[llength $lines] > 0 && ([string length [lindex $lines end]] + 1 + [string length $word]) * $char_width < $room} {
      lset lines end "[lindex $lines end] $word"
    } else {
      lappend lines $word
    }
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + ([llength $lines] - 1) * $line_height / 2.0}]
  foreach line $lines {
    gui::add_label $x $y $line center white $font_size
    set y [expr {$y - $line_height}]
  }
}

# floorplan: macros, placed cells and pins; supply, fill, taps and wires left out. The pins'
# markers come with their names, which are not drawn at this scale.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Shape Types/Pin Names" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Labels" visible true
save_image -area $area -width $width $pictures/floorplan.png

# global-route usage: each gcell's capacity and usage per layer, as the global route left them.
# The router books the layers that a macro obstructs as full, so over the macros they are
# taken out of both, and the map there shows only the wires that pass above them.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set tech [ord::get_db_tech]
set table [open $pictures/gcell_usage.txt]
gets $table header
if {$header ne "gcells [llength $grid_x] [llength $grid_y]"} {
  error "gcell table ($header) does not match the grid of $build/final/$design.def"
}
while {[gets $table line] >= 0} {
  set layer [$tech findLayer [lindex $line 0]]
  set y [lindex $line 1]
  set x 0
  if {[lindex $line 2] eq "capacity"} {
    foreach value [lrange $line 3 end] {
      $grid setCapacity $layer $x $y $value
      incr x
    }
  } else {
    foreach value [lrange $line 3 end] {
      $grid setUsage $layer $x $y $value
      incr x
    }
  }
}
close $table

proc gcells_inside {starts low high end} {
  set inside {}
  for {set i 0} {$i < [llength $starts]} {incr i} {
    set next [expr {$i + 1 < [llength $starts] ? [lindex $starts [expr {$i + 1}]] : $end}]
    set centre [expr {([lindex $starts $i] + $next) / 2}]
    if {$centre > $low && $centre < $high} {
      lappend inside $i
    }
  }
  return $inside
}
foreach macro $macros {
  set layers [lsort -unique [lmap shape [[$macro getMaster] getObstructions] {$shape getTechLayer}]]
  set box [$macro getBBox]
  foreach x [gcells_inside $grid_x [$box xMin] [$box xMax] [$die xMax]] {
    foreach y [gcells_inside $grid_y [$box yMin] [$box yMax] [$die yMax]] {
      foreach layer $layers {
        $grid setCapacity $layer $x $y 0
        $grid setUsage $layer $x $y 0
      }
    }
  }
}

# the map hides the instances below it, so the macros are outlined as a selection above it
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Shape Types/Pins" visible false
gui::set_display_controls "Shape Types/Pin Names" visible false
gui::set_display_controls "Misc/Highlight selected" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
foreach macro $macros {
  gui::selection_add_inst [$macro getName]
}
gui::set_heatmap Routing DisplayMin 0
gui::set_heatmap Routing DisplayMax 100
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
save_image -area $area -width $width $pictures/congestion.png
