source [file join [file dirname [info script]] setup.tcl]
read_stage pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails under every row, straps north-south on M5 and M7 and east-west on M6 and M8,
# supply pins on M9 where the top's grid lands. Most of the drop falls in the rails and M5,
# which is why M5 and M6 are the dense ones. The sign-off of run r09 read 1.64 % (VDD) and
# 2.10 % (VSS) static drop at 106.3 mW, typical corner, from the bumps of the integration notes.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch 5.400 -offset 0.300

# each M6 strap covers four pins of a record column, which then cannot leave on M6; one strap
# runs along the line where the head records meet, so that none covers their end pins,
# whose read data all leave towards that line
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set heads [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match *head_mem* [$inst getName]]} continue
  list [[$inst getBBox] yMin] [[$inst getBBox] yMax]
}]]
set meet [expr {([lindex $heads 0 1] + [lindex $heads end 0]) / 2.0 / $dbu}]
set core_y0 [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set m6_offset [format %.3f [expr {fmod($meet - $core_y0, 2.7)}]]
puts "M6 straps from $m6_offset um, one along the head records' meeting line at [format %.3f $meet] um"
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.400 -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.800 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -pitch 5.400 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -pitch 5.400 -offset 4.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# via arrays above M6 keep the deck's cut spacing, which the default arrays break
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# next-pointer macros: their M4 supply bars meet the core's M5 straps
define_pdn_grid -name rams -voltage_domains CORE -macro -cells fakeram7_2048x39 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid rams -layers {M4 M5}

# record macros draw about 5 mW each in 8.4 x 33.6 um, eight times the block's density,
# so they get straps of their own at a quarter of the core's pitch
define_pdn_grid -name records -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid records -layer M5 -width 0.120 -pitch 1.350 -offset 0.600
add_pdn_connect -grid records -layers {M4 M5}
add_pdn_connect -grid records -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
