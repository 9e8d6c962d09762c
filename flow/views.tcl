set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {func shift} || $corner ni {SS TT FF}} {
  error "MODE $mode and CORNER $corner: the views are written for func or shift at SS, TT or FF"
}
set handoff $::env(HANDOFF)
set work $::env(BUILD)/views/${mode}_$corner
file mkdir $handoff $work
set flow [file dirname [info script]]

# the routed block with its parasitics, in one scene of this corner's libraries alone
proc open_block {spef} {
  # The kit's clock gates carry a condition on their clock arc that the timer reads as off once
  # scan_en is held at 1, which leaves every register behind a gate unclocked in shift. The
  # session reads copies of the sequential libraries without it, as the sign-off does.
  rename ::read_liberty ::read_kit_liberty
  proc ::read_liberty {args} {
    set library [lindex $args end]
    if {[string match *_SEQ_* [file tail $library]]} {
      set copy $::work/[file rootname [file tail $library]].lib
      set file [open $library]
      set text [read $file]
      close $file
      set file [open $copy w]
      puts -nonewline $file [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text {}]
      close $file
      lset args end $copy
    }
    ::read_kit_liberty {*}$args
  }
  set ::scenes [list $::corner $::corner]
  uplevel #0 [list source $::flow/setup.tcl]
  rename ::read_liberty {}
  rename ::read_kit_liberty ::read_liberty

  foreach input [list $::build/final/$::design.odb $spef] {
    if {![file isfile $input] || [file size $input] == 0} {
      error "$input is missing or empty"
    }
  }
  read_db $::build/final/$::design.odb
  read_spef $spef

  # drivers without parasitics must drive nothing (unread macro outputs, carries, open pins),
  # or the file is not of this layout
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
}

# The sign-off's constraints of this mode and corner, in its units, with the clock arrival at
# each port budget's reference register in place of the register. Only the warning that the
# divided clock has no way from clk to its own pin may remain.
proc read_port_setting {} {
  set_cmd_units -time ns -capacitance fF
  tee -variable log [list read_sdc $::work/context.sdc]
  set warnings [regexp -all -inline -line {^\[WARNING (?!STA-1062)[A-Z]+-\d+\].*$} $log]
  if {[llength $warnings] > 0} {
    error "$::work/context.sdc reads with warnings:\n[join $warnings \n]"
  }
}

# worst late and early path of each port other than a clock, in ps
proc write_port_slacks {file} {
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
  }
  set out [open $file w]
  foreach port [get_ports] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports || $direction ni {input output}} {
      continue
    }
    foreach side {max min} {
      set paths [find_timing_paths [expr {$direction eq "input" ? "-from" : "-to"}] $port -path_delay $side \
        -sort_by_slack -group_path_count 1]
      foreach path $paths {
        puts $out [join [list $name $side [format %.4f [expr {[$path slack] * 1e12}]] \
          [format %.4f [expr {[$path data_arrival_time] * 1e12}]] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
      }
    }
  }
  close $out
}
