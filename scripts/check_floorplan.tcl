# ---------------------------------------------------------------------------
# check_floorplan.tcl  Floorplan, scan and layer targets of a placed level
# ---------------------------------------------------------------------------

# Run under openroad with LEVEL (solver_tile or solver_top) and ODB set.
# Optional: SIGNAL_LAYERS and CLOCK_LAYERS as the flow passed them, and
# SCAN_STITCHED=1 once the chains are stitched.

set level $::env(LEVEL)
read_db $::env(ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

set failures 0
set open     0
proc pass {item message} { puts [format "PASS  %-14s %s" $item $message] }
proc fail {item message} { puts [format "FAIL  %-14s %s" $item $message]; incr ::failures }
proc note {item message} { puts [format "OPEN  %-14s %s" $item $message]; incr ::open }

# ---------------------------------------------------------------------------
# Targets by level
# ---------------------------------------------------------------------------

array set target {
  solver_tile,halo      1.0
  solver_tile,min_util  56.0
  solver_tile,chains    4
  solver_tile,signal    M2-M6
  solver_tile,clock     M5-M6
  solver_tile,top_layer M6
  solver_tile,reserved  {M6 5}
  solver_top,halo       0.0
  solver_top,min_util   0.0
  solver_top,chains     33
  solver_top,signal     M2-M7
  solver_top,clock      M6-M7
  solver_top,top_layer  M7
  solver_top,reserved   {M7 4}
}
if {![info exists target($level,chains)]} {
  error "unknown level $level"
}

set die [$block getDieArea]
set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {![[$inst getMaster] isFiller]} {
    lappend cells $inst
  }
}

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------

set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set core [$block getCoreArea]
set free [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set util [expr {100.0 * $cell_area / $free}]
set message [format "%.1f%% (%.0f um2 of cells over %.0f um2 of core less macros)" $util $cell_area $free]
if {$util >= $target($level,min_util)} {
  pass utilization $message
} else {
  fail utilization "$message, target $target($level,min_util)%"
}

# ---------------------------------------------------------------------------
# Macros: orientation and keep-outs
# ---------------------------------------------------------------------------

set bad {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend bad "[$inst getName] [$inst getOrient]"
  }
}
if {![llength $macros]} {
  fail orientation "no macro found"
} elseif {[llength $bad]} {
  fail orientation "not upright: [join $bad {, }]"
} else {
  pass orientation "[llength $macros] macros upright"
}

set halo [expr {round($target($level,halo) * $dbu)}]
set intruders 0
if {$halo > 0} {
  foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
      set keep [$macro getBBox]
      if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
          [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
        if {$intruders < 5} {
          puts "      [$inst getName] within the keep-out of [$macro getName]"
        }
        incr intruders
        break
      }
    }
  }
  if {$intruders} {
    fail keep-out "$intruders cells inside the $target($level,halo) um keep-out"
  } else {
    pass keep-out "no cell within $target($level,halo) um of a macro"
  }
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

proc pin_box {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  return $boxes
}

proc edge_of {box} {
  set die [$::block getDieArea]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

if {$level eq "solver_tile"} {
  # Centre span: between the inner edges of the macro columns that touch
  # the south half of the tile
  set span_west [$die xMin]
  set span_east [$die xMax]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMax] <= $middle && [$box xMax] > $span_west} { set span_west [$box xMax] }
    if {[$box xMin] >= $middle && [$box xMin] < $span_east} { set span_east [$box xMin] }
  }
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr count
    foreach box [pin_box $bterm] {
      set layer [[$box getTechLayer] getName]
      set problem ""
      if {[edge_of $box] ne "south"} {
        set problem "on the [edge_of $box] edge"
      } elseif {[$box xMin] < $span_west || [$box xMax] > $span_east} {
        set problem "outside the centre span"
      } elseif {$layer ni {M3 M5}} {
        set problem "on $layer"
      }
      foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] && [$box xMin] < [$keep xMax] && [$box yMax] > [$keep yMin] && [$box yMin] < [$keep yMax]} {
          set problem "over [$macro getName]"
        }
      }
      if {$problem ne ""} {
        lappend wrong "[$bterm getName] $problem"
      }
    }
  }
  if {[llength $wrong]} {
    fail pins "[llength $wrong] misplaced: [join [lrange $wrong 0 4] {, }]"
  } else {
    pass pins [format "%d signal pins on the south edge within %.1f to %.1f um, on M3 and M5" \
      $count [um $span_west] [um $span_east]]
  }
} else {
  # Spine: the gap between the two tile rows
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set spine_low  [$die yMin]
  set spine_high [$die yMax]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$box yMax] <= $middle && [$box yMax] > $spine_low}  { set spine_low  [$box yMax] }
    if {[$box yMin] >= $middle && [$box yMin] < $spine_high} { set spine_high [$box yMin] }
  }
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match lin_* $name]} {
      set side west
    } elseif {[string match map_* $name]} {
      set side east
    } else {
      continue
    }
    foreach box [pin_box $bterm] {
      if {[edge_of $box] ne $side} {
        lappend wrong "$name on the [edge_of $box] edge"
      } elseif {[$box yMin] < $spine_low - 8 * $dbu || [$box yMax] > $spine_high + 8 * $dbu} {
        lappend wrong "$name off the spine"
      }
    }
  }
  if {[llength $wrong]} {
    fail pins "[llength $wrong] misplaced: [join [lrange $wrong 0 4] {, }]"
  } else {
    pass pins "lin_ pins on the west edge, map_ pins on the east edge, at the spine"
  }

  # Channels: every gap between tiles, and between a tile and the die edge
  set widest 0
  set where ""
  foreach macro $macros {
    set box [$macro getBBox]
    set gaps [list \
      west  [expr {[$box xMin] - [$die xMin]}] east  [expr {[$die xMax] - [$box xMax]}] \
      south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    foreach other $macros {
      if {$other eq $macro} continue
      set that [$other getBBox]
      set overlap_y [expr {min([$box yMax], [$that yMax]) - max([$box yMin], [$that yMin])}]
      set overlap_x [expr {min([$box xMax], [$that xMax]) - max([$box xMin], [$that xMin])}]
      if {$overlap_y > 0 && [$that xMin] >= [$box xMax]} {
        lappend gaps east [expr {[$that xMin] - [$box xMax]}]
      }
      if {$overlap_x > 0 && [$that yMin] >= [$box yMax]} {
        lappend gaps north [expr {[$that yMin] - [$box yMax]}]
      }
    }
    # The nearest neighbour or edge on each side counts
    foreach side {west east south north} {
      set nearest ""
      foreach {gap_side gap} $gaps {
        if {$gap_side eq $side && ($nearest eq "" || $gap < $nearest)} { set nearest $gap }
      }
      if {$nearest ne "" && $nearest > $widest} {
        set widest $nearest
        set where "[$macro getName] $side"
      }
    }
  }
  if {$widest > 8 * $dbu} {
    fail channels [format "widest channel %.2f um (%s), limit 8 um" [um $widest] $where]
  } else {
    pass channels [format "widest channel %.2f um" [um $widest]]
  }
  set ratio [expr {double([$die dx]) / [$die dy]}]
  if {abs($ratio - 2.0) > 0.01} {
    fail outline [format "%.1f x %.1f um is %.3f:1, not 2:1" [um [$die dx]] [um [$die dy]] $ratio]
  } else {
    pass outline [format "%.1f x %.1f um, 2:1" [um [$die dx]] [um [$die dy]]]
  }
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# A chain is traced from its scan_in port through SI pins to a scan_out port
set scan_flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set traced 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" || [[[$iterm getInst] getMaster] isBlock]} {
      incr traced
      break
    }
  }
}
set stitched [expr {[info exists ::env(SCAN_STITCHED)] && $::env(SCAN_STITCHED)}]
if {$traced == 0 && !$stitched} {
  note chains "not yet stitched: $scan_flops scan flops, 0 of $target($level,chains) chains reach a scan_in port"
} elseif {$traced != $target($level,chains)} {
  fail chains "$traced chains start at a scan_in port, target $target($level,chains)"
} else {
  pass chains "$traced chains"
}

# ---------------------------------------------------------------------------
# Routing layers and reserved tracks
# ---------------------------------------------------------------------------

foreach {kind key} {signal SIGNAL_LAYERS clock CLOCK_LAYERS} {
  if {![info exists ::env($key)]} {
    fail layers "the flow's $kind layer setting was not given"
  } elseif {$::env($key) ne $target($level,$kind)} {
    fail layers "$kind routing on $::env($key), target $target($level,$kind)"
  } else {
    pass layers "$kind routing on $::env($key)"
  }
}

# Wire layers come from the path encoding. A path names its layer and each
# via moves it to the via's far side, so a via that lands above the top
# layer counts too. One decoder serves every net, as in the layout check,
# because deleting decoders corrupted the heap.
set top_level [[$tech findLayer $target($level,top_layer)] getRoutingLevel]
set decoder [odb::dbWireDecoder]
set routed 0
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op ni [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                  $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} continue
    if {[[$decoder getLayer] getRoutingLevel] > $top_level} {
      if {$high < 5} {
        puts "      [$net getName] on [[$decoder getLayer] getName]"
      }
      incr high
      break
    }
  }
}
if {$high} {
  fail layers "$high of $routed routed signal nets above $target($level,top_layer)"
} elseif {$routed} {
  pass layers "no signal wire above $target($level,top_layer) on $routed routed nets"
} else {
  note layers "not routed yet: no signal net has a wire"
}

lassign $target($level,reserved) layer_name period
set layer [$tech findLayer $layer_name]
set grid  [$block findTrackGrid $layer]
set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $layer} continue
  dict set covered [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}] 1
}
set missing 0
set reserved {}
for {set i [expr {$period - 1}]} {$i < [llength $tracks]} {incr i $period} {
  set track [lindex $tracks $i]
  lappend reserved $track
  if {![dict exists $covered $track]} {
    incr missing
  }
}
set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
set touched 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      foreach track $reserved {
        if {$horizontal && [$box yMin] < $track + $half && [$box yMax] > $track - $half} { incr touched }
        if {!$horizontal && [$box xMin] < $track + $half && [$box xMax] > $track - $half} { incr touched }
      }
    }
  }
}
if {![llength $reserved] || $missing} {
  fail reserved "$missing of [llength $reserved] reserved $layer_name tracks have no obstruction"
} elseif {$touched} {
  fail reserved "$touched supply shapes on or beside reserved $layer_name tracks"
} else {
  pass reserved "[llength $reserved] $layer_name tracks (every ${period}th) kept free of block wires"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan $level: $failures failed, $open open"
  exit 1
}
puts "check_floorplan $level: passed, $open open"
