# ---------------------------------------------------------------------------
# congestion_image.tcl  Picture of the global router's M6 congestion
# ---------------------------------------------------------------------------

# ODB names a globally routed database and PNG the picture. Each 4 um bin
# is shaded by the highest M6 usage over capacity of its routing cells (the
# router counts obstructions as usage): none below 0.9, then four shades up
# to 1.3 and more. flow/image.py draws it.

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set grid  [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "$::env(ODB) holds no global route"
}
set layer [[ord::get_db_tech] findLayer M6]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set bin [expr {4 * $dbu}]

array set worst {}
for {set column 0} {$column < [llength $grid_x]} {incr column} {
  set x [lindex $grid_x $column]
  for {set row 0} {$row < [llength $grid_y]} {incr row} {
    set capacity [$grid getCapacity $layer $column $row]
    if {$capacity <= 0} continue
    set ratio [expr {double([$grid getUsage $layer $column $row]) / $capacity}]
    set key "[expr {$x / $bin}] [expr {[lindex $grid_y $row] / $bin}]"
    if {![info exists worst($key)] || $ratio > $worst($key)} {
      set worst($key) $ratio
    }
  }
}

set dump $::env(OUT_DIR)/[file rootname [file tail $::env(PNG)]].txt
set out [open $dump w]
puts $out [format "die %.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
puts $out "bins 0 0 [expr {double($bin) / $dbu}]"
set over 0
foreach key [array names worst] {
  if {$worst($key) < 0.9} continue
  puts $out "fill $key [format %.4f [expr {min(1.0, ($worst($key) - 0.9) / 0.4)}]]"
  if {$worst($key) > 1.0} {
    incr over
  }
}
close $out
puts "bins over capacity on M6: $over"
exec $::env(PYTHON_EXE) flow/image.py $dump $::env(PNG) 2>@ stderr
file delete $dump
