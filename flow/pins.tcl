source [file join [file dirname [info script]] setup.tcl]
read_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# ports by channel, each bus in bit order
proc bus_order {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> name_a bit_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> name_b bit_b
  if {$name_a ne $name_b} {
    return [string compare $name_a $name_b]
  }
  return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
}
set ports [lsort -command bus_order [lmap bterm [$block getBTerms] {$bterm getName}]]
proc take {patterns} {
  global ports
  set group {}
  foreach pattern $patterns {
    foreach port $ports {
      if {[string match $pattern [regsub {\[\d+\]$} $port {}]] && $port ni $group} {
        lappend group $port
      }
    }
  }
  set ports [lmap port $ports {if {$port in $group} continue; set port}]
  return $group
}
set clocks [take {clk axi_clk rst_n axi_rst_n scan_en}]
set enqueue [concat [take enq_addr_*] [take enq_*]]
set dequeue [concat [take deq_desc_*] [take deq_evt_*] [take deq_*]]
set freed [take free_*]
set registers [take {axi_aw* axi_w* axi_b* axi_ar* axi_r*}]
set scan_inputs [take scan_in*]
set scan_outputs [take scan_out*]
if {[llength $ports] > 0} {
  error "ports on no edge: $ports"
}

# each group is centred where the logic behind it sits and pushed along the edge past
# its neighbours, away from the corners
set pitch 0.48
set corner 10.0
proc place_edge {edge items length layer} {
  global pitch corner die_width die_height
  set starts {}
  set next $corner
  set items [lmap item $items {
    lassign $item centre pins
    list [expr {$centre - $pitch * ([llength $pins] - 1) / 2.0}] $pins
  }]
  foreach item [lsort -real -index 0 $items] {
    lassign $item start pins
    set start [expr {max($next, $start)}]
    lappend starts [list $start $pins]
    set next [expr {$start + $pitch * [llength $pins]}]
  }
  set limit [expr {$length - $corner}]
  foreach item [lreverse $starts] {
    lassign $item start pins
    set start [expr {min($start, $limit - $pitch * ([llength $pins] - 1))}]
    if {$start < $corner} {
      error "$edge edge: the pins do not fit"
    }
    set limit [expr {$start - $pitch}]
    foreach pin $pins {
      switch $edge {
        west {set location [list 0 $start]}
        east {set location [list $die_width $start]}
        south {set location [list $start 0]}
        north {set location [list $start $die_height]}
      }
      place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
      set start [expr {$start + $pitch}]
    }
  }
}

# enqueue and dequeue at the middle of their sides, freed cells under the centre
place_edge west [list [list [expr {$die_height / 2}] $enqueue]] $die_height M4
place_edge east [list [list [expr {$die_height / 2}] $dequeue]] $die_height M4
place_edge south [list [list [expr {$die_width / 2}] $freed]] $die_width M5

# north: clocks, resets and scan enable over the middle, the register interface west of
# them, and each scan pair over the strip of the core that its chain covers
set north [list [list [expr {$die_width / 2}] $clocks] [list [expr {$die_width * 0.35}] $registers]]
set chains [llength $scan_inputs]
foreach input $scan_inputs output $scan_outputs {
  regexp {\[(\d+)\]} $input -> chain
  lappend north [list [expr {$die_width * ($chain + 0.5) / $chains}] [list $input $output]]
}
place_edge north $north $die_width M5

# pin order per edge for the hand-off
file mkdir $build/pins
set order_file [open $build/pins/pin_order.txt w]
foreach bterm [$block getBTerms] {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$x < 1.0} {
    lappend rows [list west $y [$bterm getName]]
  } elseif {$x > $die_width - 1.0} {
    lappend rows [list east $y [$bterm getName]]
  } elseif {$y < 1.0} {
    lappend rows [list south $x [$bterm getName]]
  } else {
    lappend rows [list north $x [$bterm getName]]
  }
}
foreach row [lsort -index 0 [lsort -real -index 1 $rows]] {
  puts $order_file [format "%-6s %9.3f %s" {*}$row]
}
close $order_file

save_stage pins
