source [file join [file dirname [info script]] setup.tcl]
read_db $build/groute/$design.odb

# this database does not load in the open tools that draw the pictures, so the global
# route's capacity and usage of every gcell and routing layer pass to them as a table,
# one line a row. The usage includes what obstructions and layer adjustments take.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "$build/groute/$design.odb holds no global route"
}
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
file mkdir $::env(PICTURE_DIR)
set table_file $::env(PICTURE_DIR)/gcell_usage.txt
set table [open $table_file w]
puts $table "gcells $columns $rows"
set total_capacity 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] == 0} {
    continue
  }
  for {set y 0} {$y < $rows} {incr y} {
    set capacity {}
    set usage {}
    for {set x 0} {$x < $columns} {incr x} {
      lappend capacity [$grid getCapacity $layer $x $y]
      lappend usage [$grid getUsage $layer $x $y]
    }
    set total_capacity [expr {$total_capacity + [tcl::mathop::+ {*}$capacity]}]
    puts $table "[$layer getName] $y capacity $capacity"
    puts $table "[$layer getName] $y usage $usage"
  }
}
close $table
if {$total_capacity == 0} {
  file delete $table_file
  error "$build/groute/$design.odb holds no global route"
}
puts "gcell usage of $columns x $rows gcells written to $table_file"
