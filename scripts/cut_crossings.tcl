# ---------------------------------------------------------------------------
# cut_crossings.tcl  Nets and horizontal tracks at vertical cuts of the top
# ---------------------------------------------------------------------------

# ODB names a placed or globally routed top. For each cut the script prints
# the signal nets whose pins lie on both sides, split into nets between the
# top's own cells and nets with a tile pin, and, once the database holds a
# global route, the horizontal capacity and usage that the router counts in
# the routing cells along the cut on M2, M4 and M6. The router counts
# obstructions as usage, so capacity less usage is what is left.

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set step  [expr {[info exists ::env(CUT_STEP)] ? $::env(CUT_STEP) : 40.0}]

# Cuts every step and at the centre
set cuts {}
for {set x $step} {$x < [$die xMax] / $dbu} {set x [expr {$x + $step}]} {
  lappend cuts $x
}
lappend cuts [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set cuts [lsort -real -unique $cuts]

# Pin spans of every signal net
set spans {}
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set xs {}
  set tile_pin 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set tile_pin 1
    }
    if {![$inst isPlaced]} {
      error "[$inst getName] is not placed"
    }
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    lappend xs $x
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    set tile_pin 1
  }
  if {[llength $xs] < 2} continue
  set xs [lsort -integer $xs]
  lappend spans [list [lindex $xs 0] [lindex $xs end] $tile_pin]
  incr nets
}
puts "signal nets with two or more pins: $nets"

# Router's capacity along each cut
set grid [$block getGCellGrid]
set layers {}
if {$grid ne "NULL"} {
  foreach name {M2 M4 M6} {
    lappend layers [[ord::get_db_tech] findLayer $name]
  }
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
}

puts [format "%8s %7s %7s %7s   %s" "x (um)" "nets" "own" "tile" "router capacity / usage per layer"]
set worst_own 0
foreach cut $cuts {
  set at [expr {round($cut * $dbu)}]
  set own 0
  set tile 0
  foreach span $spans {
    lassign $span low high tile_pin
    if {$low < $at && $high > $at} {
      if {$tile_pin} {
        incr tile
      } else {
        incr own
      }
    }
  }
  if {$own > $worst_own} {
    set worst_own $own
  }
  set router ""
  set left 0
  if {$grid ne "NULL"} {
    set column [expr {[$grid getXIdx $at] }]
    foreach layer $layers {
      set capacity 0
      set usage 0
      for {set row 0} {$row < [llength $grid_y]} {incr row} {
        set capacity [expr {$capacity + [$grid getCapacity $layer $column $row]}]
        set usage    [expr {$usage + [$grid getUsage $layer $column $row]}]
      }
      append router [format "  %s %6.0f / %6.0f" [$layer getName] $capacity $usage]
      set left [expr {$left + $capacity - $usage}]
    }
    append router [format "  left %6.0f" $left]
  }
  puts [format "%8.1f %7d %7d %7d %s" $cut [expr {$own + $tile}] $own $tile $router]
}
puts "worst own-logic crossing: $worst_own"
