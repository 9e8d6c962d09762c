source [file join [file dirname [info script]] views.tcl]

# one scene, with this corner's libraries alone
set scenes [list $corner $corner]
source $flow/setup.tcl

# the kit, the block's abstract and its model of this corner
set abstract $handoff/$design.lef
set name ${design}_${mode}_$corner
set model $handoff/$name.lib
foreach input [list $abstract $model $work/context.sdc] {
  if {![file isfile $input] || [file size $input] == 0} {
    error "$input is missing or empty"
  }
}
foreach lef $lef_files {
  read_lef $lef
}
read_lef $abstract
read_liberty -corner $corner $model

# one instance of the block, each pin on a port of its own name
set master [[ord::get_db] findMaster $design]
set directions {}
set bits {}
set pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set pin [$mterm getName]
  if {[llength [get_lib_pins -quiet $name/$design/$pin]] != 1} {
    error "$model has no pin $pin of the abstract"
  }
  if {[regexp {^(.*)\[(\d+)\]$} $pin -> bus bit]} {
    dict lappend bits $bus $bit
  } else {
    set bus $pin
  }
  dict set directions $bus [string tolower [$mterm getIoType]]
}
if {[llength [get_lib_pins $name/$design/*]] != $pins} {
  error "$model has pins that $abstract lacks"
}
set top ${design}_top
set netlist [open $work/top.v w]
puts $netlist "module $top ([join [dict keys $directions] {, }]);"
dict for {bus direction} $directions {
  set range {}
  if {[dict exists $bits $bus]} {
    set indices [lsort -integer [dict get $bits $bus]]
    set range "\[[lindex $indices end]:[lindex $indices 0]\] "
  }
  puts $netlist "  $direction $range$bus;"
}
puts $netlist "  $design u_block ([join [lmap bus [dict keys $directions] {string cat .$bus ($bus)}] {, }]);"
puts $netlist "endmodule"
close $netlist
read_verilog $work/top.v
link_design $top

# the block as a macro in a die 40 um wider on every side
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set margin 40.0
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 2.16 2.16 [expr {$width + 2 * $margin - 2.16}] [expr {$height + 2 * $margin - 2.16}]]
source $platform/openRoad/make_tracks.tcl
place_macro -macro_name u_block -location [list $margin $margin]
set instance [$block findInst u_block]
$instance setPlacementStatus FIRM
check_macros
set box [$instance getBBox]
if {[$box dx] != [$master getWidth] || [$box dy] != [$master getHeight]} {
  error "u_block is placed [expr {double([$box dx]) / $dbu}] x [expr {double([$box dy]) / $dbu}] um, not $width x $height"
}

# every pin of the block reached from the top's edge, on the block's signal layers
set_routing_layers -signal M2-M7
place_pins -hor_layers M4 -ver_layers M5
global_route
set unrouted {}
foreach net [$block getNets] {
  if {[llength [$net getGuides]] == 0} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "[llength $unrouted] nets of the top reach no pin of the block, such as [lindex $unrouted 0]"
}
puts "top: [llength [$block getNets]] nets routed to the block's pins"

# across the ports, in the sign-off's setting of this mode and corner
read_port_setting
write_port_slacks $work/model.tsv
puts "read back: $model and $abstract at $top"
