set scenes {slow SS fast FF}
source [file join [file dirname [info script]] setup.tcl]

# the tree is estimated on M5, which has about a third of the platform's clock resistance
proc read_clocked_timing {} {
  set ::clock_tree_built 1
  read_timing_setup
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
  hold_crossing_window
}

# slack of the dequeue loop through each next-pointer macro: into its address and enables
# from the head records (D2), and from its read data onwards (D3). A macro without one of
# these paths is cut off from the loop, so it stops the stage once the report is written.
proc report_loop_slack {file} {
  set heads [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *head_mem*]
  set out [open $file w]
  puts $out [format "%-58s %10s %10s %10s %10s" macro d2_ps d3_ps loop_ps hold_ps]
  set worst_loop none
  set missing {}
  foreach ram [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == fakeram7_2048x39"] {get_full_name $cell}]] {
    set inputs [get_pins -of_objects [get_cells $ram] -filter "direction == input && name != clk"]
    set d2 [path_slack [find_timing_paths -path_delay max -from $heads -to $inputs -scenes slow -sort_by_slack]]
    set d3 [path_slack [find_timing_paths -path_delay max -from [get_cells $ram] -scenes slow -sort_by_slack]]
    set hold [path_slack [find_timing_paths -path_delay min -to $inputs -scenes fast -sort_by_slack]]
    foreach {name figure} [list D2 $d2 D3 $d3 hold $hold] {
      if {$figure eq "none"} {
        lappend missing "$ram has no $name path"
      }
    }
    if {$d2 eq "none" || $d3 eq "none"} {
      set loop none
    } else {
      set loop [expr {min($d2, $d3)}]
      if {$worst_loop eq "none" || $loop < $worst_loop} {
        set worst_loop $loop
      }
    }
    puts $out [format "%-58s %10s %10s %10s %10s" $ram [figure $d2] [figure $d3] [figure $loop] [figure $hold]]
  }
  close $out
  if {[llength $missing] > 0} {
    error "dequeue loop:\n[join $missing \n]"
  }
  if {$worst_loop eq "none"} {
    error "dequeue loop: no next-pointer macro found"
  }
  return $worst_loop
}

# the worst slack of the paths, or none where there is no path
proc path_slack {paths} {
  if {[llength $paths] == 0} {
    return none
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc figure {slack} {
  if {$slack eq "none"} {
    return none
  }
  return [format %.1f $slack]
}

# worst setup at the slow corner and hold at the fast one, into the stage's summary
proc write_summary {stage {name summary.txt}} {
  set summary [open $::build/$stage/$name w]
  foreach {name side scene} {setup max slow hold min fast} {
    set paths [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack]
    puts $summary [format "%s_wns_ps %s" $name [figure [path_slack $paths]]]
    puts $summary [format "%s_tns_ps %.1f" $name [total_negative $side $scene]]
  }
  close $summary
}

proc total_negative {side scene} {
  set total 0.0
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
  }
  return $total
}

# the record pins are left on M4 alone. The M5 track along a record's pin edge is the only
# one that can take a via into its pins, and the stubs of neighbouring pins on it broke the
# end-of-line rules where the pins crowd, so it is closed while the detailed router works
proc close_record_pin_strips {} {
  set block [ord::get_db_block]
  set m5 [[ord::get_db_tech] findLayer M5]
  set dbu [$block getDbUnitsPerMicron]
  set pin_depth [expr {round(0.024 * $dbu)}]
  set via_half [expr {round(0.012 * $dbu)}]
  set pin_strips {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] in {MY R180}} {
      set x0 [expr {[$box xMax] - $pin_depth}]
      set x1 [expr {[$box xMax] + $via_half}]
    } else {
      set x0 [expr {[$box xMin] - $via_half}]
      set x1 [expr {[$box xMin] + $pin_depth}]
    }
    lappend pin_strips [odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]]
  }
  return $pin_strips
}
