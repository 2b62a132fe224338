# ---------------------------------------------------------------------------
# regions_top.tcl  Unit regions of the top's own logic
# ---------------------------------------------------------------------------

# Synthesis flattens the top, so only registers keep their unit's name.
# Each other cell joins the unit that most of its neighbours belong to,
# found by rounds of majority votes over its signal nets. Clock, reset and
# scan-enable nets and nets of high fanout carry no vote.
proc label_units {units {max_fanout 12} {rounds 30}} {
  set block [ord::get_db_block]
  array set label {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [$inst getName]
    lappend cells $inst
    foreach unit $units {
      if {[string match "$unit.*" $name]} {
        set label($name) $unit
        break
      }
    }
  }

  # Neighbours of each unlabelled cell
  array set neighbours {}
  foreach inst $cells {
    set name [$inst getName]
    if {[info exists label($name)]} continue
    set list {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[llength [$net getITerms]] > $max_fanout} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && ![[$other_inst getMaster] isBlock]} {
          lappend list [$other_inst getName]
        }
      }
    }
    set neighbours($name) $list
  }

  for {set round 0} {$round < $rounds} {incr round} {
    set changed 0
    foreach name [array names neighbours] {
      array unset votes
      foreach other $neighbours($name) {
        if {[info exists label($other)]} {
          incr votes($label($other))
        }
      }
      set best ""
      set best_count 0
      foreach unit [lsort [array names votes]] {
        if {$votes($unit) > $best_count} {
          set best $unit
          set best_count $votes($unit)
        }
      }
      if {$best ne "" && (![info exists label($name)] || $label($name) ne $best)} {
        set label($name) $best
        incr changed
      }
    }
    if {!$changed} break
  }
  puts "unit labels settled after [expr {$round + 1}] rounds"
  return [array get label]
}

# Cell area of each unit (um2)
proc unit_areas {labels} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  array set area {}
  foreach {name unit} $labels {
    set master [[$block findInst $name] getMaster]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![info exists area($unit)]} {
      set area($unit) 0.0
    }
    set area($unit) [expr {$area($unit) + $cell_area}]
  }
  return [array get area]
}

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------

# Channel geometry from the placed tiles (dbu): the spine between the rows
# and the middle one of the three vertical gaps
proc channel_geometry {} {
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend xs [list [$box xMin] [$box xMax]]
    lappend ys [list [$box yMin] [$box yMax]]
  }
  set columns [lsort -unique -integer -index 0 $xs]
  set rows    [lsort -unique -integer -index 0 $ys]
  if {[llength $columns] != 4 || [llength $rows] != 2} {
    error "expected four columns and two rows of tiles"
  }
  set die [$block getDieArea]
  set middle [expr {[llength $columns] / 2}]
  dict set geometry die_x     [list [$die xMin] [$die xMax]]
  dict set geometry spine     [list [lindex $rows 0 1] [lindex $rows 1 0]]
  dict set geometry rows      [list [lindex $rows 0 0] [lindex $rows 1 1]]
  dict set geometry centre    [list [lindex $columns [expr {$middle - 1}] 1] [lindex $columns $middle 0]]
  return $geometry
}

# Boxes of one group, sized from its cell area at the given utilization.
# Spine groups grow along the spine from the west end, the east end or the
# centre; the centre gap takes its full height on both sides of the spine.
proc group_boxes {place area utilization geometry} {
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [dict get $geometry die_x]  west east
  lassign [dict get $geometry spine]  spine_low spine_high
  lassign [dict get $geometry rows]   row_low row_high
  lassign [dict get $geometry centre] gap_low gap_high
  set needed [expr {$area / $utilization * $dbu * $dbu}]
  set spine_height [expr {$spine_high - $spine_low}]
  set length [expr {round($needed / $spine_height)}]
  switch $place {
    spine_west {
      return [list [list $west $spine_low [expr {$west + $length}] $spine_high]]
    }
    spine_east {
      return [list [list [expr {$east - $length}] $spine_low $east $spine_high]]
    }
    spine_centre {
      set middle [expr {($west + $east) / 2}]
      return [list [list [expr {$middle - $length / 2}] $spine_low [expr {$middle + $length / 2}] $spine_high]]
    }
    centre_gap {
      set available [expr {double($gap_high - $gap_low) * (($spine_low - $row_low) + ($row_high - $spine_high))}]
      if {$needed > $available} {
        error [format "centre gap holds %.0f um2, %.0f needed" [expr {$available / $dbu / $dbu}] [expr {$needed / $dbu / $dbu}]]
      }
      return [list [list $gap_low $row_low $gap_high $spine_low] [list $gap_low $spine_high $gap_high $row_high]]
    }
  }
  error "unknown place $place"
}

# plan: a list of {group place units}
proc create_unit_regions {plan utilization} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set units {}
  foreach entry $plan {
    lappend units {*}[lindex $entry 2]
  }
  set labels [label_units $units]
  array set area [unit_areas $labels]
  array set label $labels
  set geometry [channel_geometry]

  puts [format "%-14s %-12s %9s %9s %6s  %s" group place "cells um2" "room um2" util units]
  set spans {}
  foreach entry $plan {
    lassign $entry group place group_units
    set group_area 0.0
    foreach unit $group_units {
      if {![info exists area($unit)]} {
        error "no cell of $unit found"
      }
      set group_area [expr {$group_area + $area($unit)}]
    }
    set boxes [group_boxes $place $group_area $utilization $geometry]
    set region [odb::dbRegion_create $block $group]
    $region setRegionType INCLUSIVE
    set room 0.0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      odb::dbBox_create $region $x0 $y0 $x1 $y1
      set room [expr {$room + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
      if {$place ne "centre_gap"} {
        lappend spans [list $x0 $x1 $group]
      }
    }
    set db_group [odb::dbGroup_create $region $group]
    set members 0
    foreach {name unit} $labels {
      if {$unit in $group_units} {
        $db_group addInst [$block findInst $name]
        incr members
      }
    }
    puts [format "%-14s %-12s %9.1f %9.1f %6.2f  %s" $group $place $group_area $room \
      [expr {$group_area / $room}] $group_units]
  }

  # Spine groups must not overlap
  set spans [lsort -integer -index 0 $spans]
  for {set i 1} {$i < [llength $spans]} {incr i} {
    if {[lindex $spans $i 0] < [lindex $spans [expr {$i - 1}] 1]} {
      error "spine regions [lindex $spans [expr {$i - 1}] 2] and [lindex $spans $i 2] overlap"
    }
  }
  set free 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getGroup] eq "NULL"} {
      incr free
    }
  }
  puts "cells in no region: $free"
}

proc remove_unit_regions {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  puts "unit regions removed after global placement"
}
