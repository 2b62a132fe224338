# ---------------------------------------------------------------------------
# cut_units.tcl  Nets of the top's own logic at vertical cuts, by unit
# ---------------------------------------------------------------------------

# ODB names a placed or routed top database. Every cell is labelled with a
# unit of the top as flow/regions_top.tcl does (registers by name, other
# cells by majority votes of their neighbours). At each cut (CUTS, um) the
# script counts the signal nets with pins on both sides that touch no tile
# pin, and lists them by driving unit and receiving units, so that a unit
# whose own nets cross the cut can be told from a bus between units.

source flow/platform.tcl
read_db $::env(ODB)
source flow/regions_top.tcl
set cuts [expr {[info exists ::env(CUTS)] ? $::env(CUTS) : {200 280 360 440 520}}]
set least [expr {[info exists ::env(LEAST)] ? $::env(LEAST) : 15}]
array set label [label_units $::top_units]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc unit_of {inst} {
  global label
  if {[[$inst getMaster] isBlock]} {
    return TILE
  }
  set name [$inst getName]
  return [expr {[info exists label($name)] ? $label($name) : "unlabelled"}]
}

set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver ""
  set sinks {}
  set xs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    lappend xs $x
    if {[$iterm isOutputSignal]} {
      set driver [unit_of $inst]
    } else {
      lappend sinks [unit_of $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend xs [[$bterm getBBox] xMin]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver PORT
    } else {
      lappend sinks PORT
    }
  }
  if {[llength $xs] < 2 || "TILE" in [concat $driver $sinks]} continue
  set xs [lsort -integer $xs]
  lappend nets [list [lindex $xs 0] [lindex $xs end] "$driver > [join [lsort -unique $sinks] {, }]"]
}
puts "own-logic nets with two or more pins: [llength $nets]"

foreach cut $cuts {
  set x [expr {round($cut * $dbu)}]
  array unset pairs
  set total 0
  foreach net $nets {
    lassign $net low high pair
    if {$low < $x && $high >= $x} {
      incr total
      incr pairs($pair)
    }
  }
  puts [format "cut %.1f um: %d own-logic nets" $cut $total]
  foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing [array get pairs]] {
    if {$count < $least} break
    puts [format "  %5d  %s" $count $pair]
  }
}
