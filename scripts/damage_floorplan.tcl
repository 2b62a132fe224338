# ---------------------------------------------------------------------------
# damage_floorplan.tcl  Known-bad tile copy for the floorplan check
# ---------------------------------------------------------------------------

# Turns the first macro to R90 and moves the first signal pin to the north
# edge. A routed copy also gets a piece of signal wire on M7, above the
# tile's top layer. The copy is written to OUT.
read_db $::env(ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    puts "turned [$inst getName] to R90"
    break
  }
}

set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set width [expr {[$box xMax] - [$box xMin]}]
      set depth [expr {[$box yMax] - [$box yMin]}]
      set x [$box xMin]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $depth}] [expr {$x + $width}] [$die yMax]
    }
  }
  puts "moved [$bterm getName] to the north edge"
  break
}

# Wire above the top layer, on the first routed signal net
set signal ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set signal $net
    break
  }
}
if {$signal ne ""} {
  set layer  [[ord::get_db_tech] findLayer M7]
  set x      [expr {([$die xMin] + [$die xMax]) / 2}]
  set y      [expr {([$die yMin] + [$die yMax]) / 2}]
  set length 5000
  set encoder [odb::dbWireEncoder]
  $encoder append [$signal getWire]
  $encoder newPath $layer ROUTED
  if {[$layer getDirection] eq "HORIZONTAL"} {
    $encoder addPoint $x $y
    $encoder addPoint [expr {$x + $length}] $y
  } else {
    $encoder addPoint $x $y
    $encoder addPoint $x [expr {$y + $length}]
  }
  $encoder end
  puts "gave [$signal getName] $length dbu of wire on M7"
}

write_db $::env(OUT)
