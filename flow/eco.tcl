# ---------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed database and routing of its changes
# ---------------------------------------------------------------------------

# Slew, capacitance, setup and hold are repaired on the extracted wires of
# the detailed route. Only the new and resized cells are legalized, the
# cells that the repair left alone being locked in place, and only the nets
# that changed are routed again, every other wire kept.

source flow/setup.tcl
source flow/rules.tcl
suppress_message STA 1212
# The typical corner is loaded too, for the clock pin slew (see below)
# Each round runs in a session of its own (see the Makefile), from the
# database of the round before (ECO_INPUT)
set eco_input $out_dir/route.odb
if {[info exists ::env(ECO_INPUT)]} {
  set eco_input $::env(ECO_INPUT)
}
load_stage $eco_input {slow typical fast} 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $out_dir/reports
file mkdir $reports $out_dir/logs

set clock_layers [split $::env(CLOCK_LAYERS) -]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
apply_padding

# The timer reads the extraction in full only from the SPEF (see final.tcl).
# extract_parasitics rewrites the wires of every net that it reads, and a
# detailed route on wires kept through it broke the connectivity of about
# 15,000 nets that the round had not touched (zero-length segments and pins
# not visited). The database is therefore extracted from its file in a
# session of its own, and the wires of this session stay as routed.
proc read_extraction {name odb} {
  global out_dir
  exec env EXTRACT_DB=$odb EXTRACT_SPEF=$out_dir/$name.spef \
    openroad -exit -no_init -threads $::env(THREADS) flow/extract.tcl \
    > $out_dir/logs/extract_$name.log 2>@1
  read_spef_file $out_dir/$name.spef
}

proc read_spef_file {file} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
  read_spef $file
  sta::set_path_divider /
}

# The resizer estimates the nets that it changes only when a parasitics
# source is set, and read_spef sets none: a net that a repair had split or
# buffered lost its extracted wires and was timed with none (a 60 um net
# read 0.00 fF of wire after insert_buffer, against 10.45 fF before). The
# placement estimate sets the source, and the SPEF is read over it, so that
# the nets that the repair changes are estimated on their Steiner trees and
# the others keep their extraction. With the platform's wire RC the
# estimate read the 300 worst endpoints of the tile's ECO database 25 ps
# better than the extraction (median), and a round gave back 38 ps on its
# re-route (-20.5 to -58.9 ps). Signal wire resistance and capacitance
# scaled by 1.2 read them 13 ps worse, so the estimate here scales them by
# 1.13. It also clears the nets that a cell replacement outside the repair
# commands marked, without which the repair stops with EST-0104.
set wire_rc_scale 1.13
proc annotate_extraction {name} {
  global out_dir wire_rc_scale
  set_wire_rc -signal -resistance [expr {3.23151e-2 * $wire_rc_scale}] \
    -capacitance [expr {1.73323e-1 * $wire_rc_scale}]
  estimate_parasitics -placement
  read_spef_file $out_dir/$name.spef
}

proc report_state {tag} {
  puts "$tag: setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps\
    ([sta::endpoint_violation_count max] endpoints),\
    hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps\
    ([sta::endpoint_violation_count min] endpoints)"
}

# Each net's pins and each cell's place before a round, to find what the
# repair and the legalizer changed
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc destroy_wire {net} {
  if {[$net getSigType] in {POWER GROUND}} { return 0 }
  if {[$net getWire] eq "NULL"} { return 0 }
  odb::dbWire_destroy [$net getWire]
  return 1
}

# Clock pin slew is held at the typical corner (60 ps). A leaf net whose
# late slew there comes within 10% of the limit gets the next larger
# buffer as its driver; the tree's structure and its other nets stay.
set clock_slew_limit [expr {0.9 * 60.0}]
set clock_upsize {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
proc clock_sinks {} {
  concat [all_registers -clock_pins] \
    [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
}
proc clock_slew_drivers {} {
  global clock_slew_limit
  set drivers {}
  set over 0
  set scene [sta::find_scene typical]
  foreach pin [clock_sinks] {
    # late slew at the typical corner, in the timer's units (ps)
    set slew 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set value [sta::Vertex_slew_scenes_string $vertex $edge [list $scene] max 0 3]
        if {![string is double -strict $value]} {
          error "eco: clock slew of [get_full_name $pin] not read (got '$value')"
        }
        set slew [expr {max($slew, $value)}]
      }
    }
    if {$slew <= $clock_slew_limit} continue
    incr over
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1} {
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] $cell
    }
  }
  puts "eco: $over clock pins over [format %.0f $clock_slew_limit] ps at the typical corner on [dict size $drivers] drivers"
  return [dict values $drivers]
}
proc upsize_clock_drivers {drivers} {
  global clock_upsize
  foreach cell $drivers {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set index [lsearch $clock_upsize $master]
    if {$index < 0 || $index == [llength $clock_upsize] - 1} {
      puts "eco: clock driver $name ($master) has no larger buffer in the list"
      continue
    }
    replace_cell $cell [lindex $clock_upsize [expr {$index + 1}]]
    puts "eco: clock driver $name $master to [lindex $clock_upsize [expr {$index + 1}]]"
  }
}

# The hold buffers (HB*xp67) are free for hold repair only. Free in the
# other repairs, they served as long-wire repeaters, and one such
# HB1xp67 drove 27 fF at a slew of 0.64 ns on the worst path once routed.
# Earlier stages left repeaters of this kind; each is given the buffer of
# the same threshold voltage that drives twice as much.
proc hold_cells_free {} {
  unset_dont_use [get_lib_cells */HB*xp67*]
}
proc hold_cells_barred {} {
  set_dont_use [get_lib_cells */HB*xp67*]
}
proc replace_weak_repeaters {} {
  set replaced 0
  foreach cell [get_cells -quiet -filter "ref_name =~ HB*xp67*" *] {
    set name [get_full_name $cell]
    if {[string match hold* $name]} continue
    regexp {_ASAP7_75t_([A-Z]+)$} [get_property $cell ref_name] -> flavour
    replace_cell $cell BUFx2_ASAP7_75t_$flavour
    incr replaced
  }
  puts "eco: $replaced repeaters on hold buffers replaced by BUFx2"
}
hold_cells_barred

# ---------------------------------------------------------------------------
# Rounds
# ---------------------------------------------------------------------------

# A round repairs on the extracted wires of the last route, legalizes and
# routes the changed nets. A session runs ECO_ROUNDS rounds (default 1),
# numbered from ECO_ROUND, and ends early at a round that finds nothing to
# repair. Two rounds in one session crashed twice in the second round's
# routing (a segmentation fault in pin access, and one in the incremental
# global route), so the Makefile starts a session for each round.
set first_round 1
if {[info exists ::env(ECO_ROUND)]} {
  set first_round $::env(ECO_ROUND)
}
set rounds 1
if {[info exists ::env(ECO_ROUNDS)]} {
  set rounds $::env(ECO_ROUNDS)
}
set end_iter {}
if {[info exists ::env(DROUTE_END_ITER)]} {
  set end_iter [list -droute_end_iter $::env(DROUTE_END_ITER)]
}

# Routing the whole tile again in a round, from the kept guides, moved the
# worst slack by -87 to -115 ps after the repair and left slew and
# capacitance pins on nets that no repair had seen, so every round keeps
# the wires of unchanged nets (ECO_FULL_ROUNDS makes the first rounds route
# the whole tile). The changed nets are estimated on the calibrated wire
# model (see annotate_extraction), so setup is repaired to a margin of 5 ps
# before a route of the changed nets alone, and 15 ps before a full route.
set full_rounds 0
if {[info exists ::env(ECO_FULL_ROUNDS)]} {
  set full_rounds $::env(ECO_FULL_ROUNDS)
}
proc round_margin {round} {
  global full_rounds
  if {[info exists ::env(ECO_SETUP_MARGIN)]} {
    return $::env(ECO_SETUP_MARGIN)
  }
  expr {$round <= $full_rounds ? 15 : 5}
}

# ---------------------------------------------------------------------------
# Steps of a round
# ---------------------------------------------------------------------------

# Each net's pins and each cell's place, master and orientation before the
# repair, to find what the repair and the legalizer changed
proc record_state {} {
  global block pins_before place_before
  array unset pins_before
  array unset place_before
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins_before([$net getName]) [net_pins $net]
  }
  foreach inst [$block getInsts] {
    set place_before([$inst getName]) "[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
  }
}

# Repair on the extracted wires of the last route and legalization of the
# new and resized cells; the global route is left open (incremental) for
# the caller to close
proc repair_and_legalize {spef margin clock_drivers global_routed slew_names} {
  global block place_before
  if {$global_routed} {
    global_route -start_incremental
  }
  upsize_clock_drivers $clock_drivers
  replace_weak_repeaters
  annotate_extraction $spef
  repair_design {*}[repair_design_margins]
  report_state "after repair_design"
  # Inserted with the incremental global route open, the repeaters stopped
  # the next repair with GRT-0703, so they wait for a round without it
  if {$global_routed} {
    puts "eco: slew repeaters left to a round without global route"
  } else {
    puts "eco: [slew_repeaters $slew_names] slew repeaters"
  }
  # Setup on the worst paths first, bounded, with a margin of $margin ps
  # for the route of the changed nets, then hold without taking setup
  # slack (see cts.tcl), 5 ps over, as in the earlier stages, since hold
  # inside a block reads a few ps worse in flat timing than alone
  if {$::env(ECO_ROUND) >= 3} {
    size_paths $margin
    report_state "after sizing"
  } else {
    repair_timing -setup -setup_margin $margin -repair_tns 20 -max_passes 50
    report_state "after setup repair"
    hold_cells_free
    repair_timing -hold -hold_margin 5 -max_buffer_percent 5
    hold_cells_barred
    report_state "after hold repair"
  }
  # Cells that the repair left alone are locked, so that the legalizer
  # moves only new and resized cells; they return to PLACED afterwards
  set locked_insts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![info exists place_before($name)]} continue
    if {$place_before($name) ne "[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"} continue
    $inst setPlacementStatus LOCKED
    lappend locked_insts $inst
  }
  detailed_placement
  foreach inst $locked_insts {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return [llength $locked_insts]
}

# On the database of round 2 every repair_timing move that swaps a cell
# crashed in the global router's database callback (signal 11 in
# addDirtyNet, also in a session of its own), and replace_cell did not.
# From round 3 on, setup is therefore repaired by swapping the slowest
# stage of each failing path for a faster cell of the same function (the
# same size at a lower threshold voltage, else the next size up), until
# the margin is met or a pass changes nothing. Hold is left as it stands.
proc faster_cell {cell} {
  set master [get_property $cell ref_name]
  if {![regexp {^([A-Za-z0-9]+)x(p?[0-9]+f?)_ASAP7_75t_([A-Z]+)$} $master -> family size flavour]} {
    return {}
  }
  set faster [dict get {R L L SL SL {}} $flavour]
  if {$faster ne {} && [llength [get_lib_cells -quiet */${family}x${size}_ASAP7_75t_$faster]]} {
    return ${family}x${size}_ASAP7_75t_$faster
  }
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set next {}
  foreach lib_cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$flavour] {
    set name [get_name $lib_cell]
    if {[get_property $lib_cell dont_use]} continue
    set cell_area [get_property $lib_cell area]
    if {$cell_area > $area && ($next eq {} || $cell_area < [lindex $next 1])} {
      set next [list $name $cell_area]
    }
  }
  return [lindex $next 0]
}

proc size_paths {margin} {
  for {set pass 1} {$pass <= 10} {incr pass} {
    if {[sta::worst_slack_cmd max] * 1e12 >= $margin} break

    # Slowest swappable stage of each failing path, read before any swap,
    # since a timing update invalidates the paths found
    set cells {}
    foreach path [find_timing_paths -path_delay max -group_path_count 20 -slack_max $margin -sort_by_slack] {
      set slowest {}
      set slowest_delay 0
      set last {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output" && $last ne {}} {
          set cell [get_cells -of_objects $pin]
          if {[faster_cell $cell] ne {} && $arrival - $last > $slowest_delay} {
            set slowest $cell
            set slowest_delay [expr {$arrival - $last}]
          }
        }
        set last $arrival
      }
      if {$slowest ne {}} {
        dict set cells [get_full_name $slowest] $slowest
      }
    }

    # A swap stays only if it raises the worst slack, or the total
    # negative slack without lowering the worst
    set kept 0
    dict for {name cell} $cells {
      set master [get_property $cell ref_name]
      set faster [faster_cell $cell]
      set worst [sta::worst_slack_cmd max]
      set total [sta::total_negative_slack_cmd max]
      replace_cell $cell $faster
      set worst_after [sta::worst_slack_cmd max]
      set total_after [sta::total_negative_slack_cmd max]
      if {$worst_after > $worst + 1e-14 || ($worst_after >= $worst && $total_after > $total + 1e-14)} {
        puts "eco: $name $master to $faster"
        incr kept
      } else {
        replace_cell $cell $master
      }
    }
    report_state "after sizing pass $pass"
    if {!$kept} break
  }
}

# Nets whose pins changed or which reach a cell that was added, moved,
# turned or resized
proc changed_nets {} {
  global block pins_before place_before
  array set changed_insts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now "[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
    if {![info exists place_before($name)] || $place_before($name) ne $now} {
      set changed_insts($name) 1
    }
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set changed [expr {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        if {[info exists changed_insts([[$iterm getInst] getName])]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} { lappend nets $net }
  }
  puts "eco: [array size changed_insts] cells added, moved or resized on [llength $nets] nets"
  return $nets
}

proc pin_count {net} {
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}
}

# Signal nets of two or more pins without a wire
proc unwired_nets {} {
  global block
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[pin_count $net] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend nets $net }
  }
  return $nets
}

# Signal nets of two or more pins without global-route guides
proc unguided_nets {} {
  global block
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[pin_count $net] < 2} continue
    if {![llength [$net getGuides]]} { lappend nets $net }
  }
  return $nets
}

# A net that the repair made can end the incremental global route without
# guides: net6421 of a tile trial did, and the detailed router then left it
# unrouted while it reported no violation. After a full rip-up, a plain
# global route routes every net again and gives it guides. With wires kept,
# a plain global route routes only the nets without one, and the global
# router then holds routes for those alone: the next repair's incremental
# route stopped with GRT-0703 on the first net it touched, as it did when
# one net of the database had no guides (it then loads none). Such nets
# therefore get guides on M1 to M4 over the box of their pins, widened by
# one routing cell, for the detailed router only, and the rounds end after
# that route.
# Guides on the named layers over a box, widened by whole routing cells
# on each side
proc guide_box {net names box low high} {
  global block
  set tech [ord::get_db_tech]
  set layers [lmap name $names {$tech findLayer $name}]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set die [$block getDieArea]
  set x0 [expr {max(0, ([$box xMin] / $step_x - $low) * $step_x)}]
  set y0 [expr {max(0, ([$box yMin] / $step_y - $low) * $step_y)}]
  set x1 [expr {min([$die xMax], ([$box xMax] / $step_x + $high) * $step_x)}]
  set y1 [expr {min([$die yMax], ([$box yMax] / $step_y + $high) * $step_y)}]
  foreach layer $layers via [concat [lrange $layers 1 end] [lindex $layers end]] {
    odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] 0
  }
  return "($x0 $y0) ($x1 $y1)"
}

proc guide_by_hand {nets {names {M1 M2 M3 M4}}} {
  foreach net $nets {
    set box [guide_box $net $names [$net getTermBBox] 1 2]
    puts "eco: [$net getName] guided by hand over $box on [lindex $names 0] to [lindex $names end]"
  }
}

proc guide_unrouted {full} {
  global guided_by_hand
  set missing [unguided_nets]
  if {![llength $missing]} return
  puts "eco: [llength $missing] nets without guides: [lrange [lmap net $missing {$net getName}] 0 19]"
  if {$full} {
    global_route -allow_congestion
  } else {
    guide_by_hand $missing
    set guided_by_hand 1
  }
  set missing [unguided_nets]
  if {[llength $missing]} {
    error "eco: [llength $missing] nets still without guides:\
      [lrange [lmap net $missing {$net getName}] 0 19]"
  }
}
set guided_by_hand 0

proc close_global_route {full} {
  # With a congestion report file, the second round's incremental route
  # stopped with ODB-0269, writing markers to a file named after a clock
  # pin (product.q_out[50]/CLK), so the ECO's route writes none
  global_route -end_incremental -allow_congestion
  guide_unrouted $full
}

# Nets left without a wire by an earlier route are routed first, every
# other wire kept
set routed_first 0
proc route_unwired {} {
  global routed_first
  set nets [unwired_nets]
  if {![llength $nets]} return
  set routed_first 1
  puts "eco: [llength $nets] nets without a wire routed first:\
    [lrange [lmap net $nets {$net getName}] 0 19]"
  guide_unrouted 0
  route_detailed
}

# Detailed route of the nets without wires. An ECO's route on kept wires can
# stop with DRT-1231, a pin without an access point on a net that was not
# touched; that net's wire is destroyed too and the route run again, at
# most ECO_ACCESS_RETRIES times (default 10).
proc route_detailed {} {
  global reports end_iter block
  set retries 10
  if {[info exists ::env(ECO_ACCESS_RETRIES)]} {
    set retries $::env(ECO_ACCESS_RETRIES)
  }
  for {set try 0} {1} {incr try} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 1 {*}$end_iter \
        -save_guide_updates -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} return
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
      error "eco: detailed route failed: $message"
    }
    if {$try >= $retries} {
      error "eco: detailed route stopped with DRT-1231 after $retries retries (last pin $pin)"
    }
    # Cell names keep their escapes in the database
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]
    }
    if {$inst eq "NULL"} {
      error "eco: DRT-1231 names pin $pin, whose cell is not found"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL" || ![destroy_wire $net]} {
      error "eco: DRT-1231 names pin $pin, whose net has no wire to route again"
    }
    puts "eco: DRT-1231 at $pin, wire of [$net getName] destroyed, route try [expr {$try + 2}]"
  }
}

# After a round on kept wires, the next round's incremental global route
# stopped with GRT-0703 (no segment connects to a pin position), so later
# rounds leave the global router out and guide each changed net over the
# box of its pins on M1 to M6. The detailed router then routes it directly,
# and in trial s the route read 29 ps better than the repair's estimate.
proc guide_changed {nets} {
  global repeater_guides
  set boxed {}
  set along {}
  foreach net $nets {
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    if {[dict exists $repeater_guides [$net getName]]} {
      lappend along $net
    } elseif {[pin_count $net] >= 2} {
      lappend boxed $net
    }
  }
  guide_by_hand $boxed {M1 M2 M3 M4 M5 M6}
  puts "eco: [llength $boxed] changed nets guided over the box of their pins, no global route"
  foreach net $along {
    guide_along_route $net
  }
}

# Both nets of a slew repeater keep the guides of the net that it split,
# which the global router had sent round the macro column, and get guides
# on M1 to M6 over the repeater and two routing cells round it. Routed
# inside their pin boxes, the three nets of the rebuilt tile stalled the
# detailed router (third iteration at 18 violations for over 15 minutes).
set repeater_guides {}
proc guide_along_route {net} {
  global block repeater_guides
  lassign [dict get $repeater_guides [$net getName]] saved cell
  foreach guide $saved {
    lassign $guide layer via x0 y0 x1 y1
    odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] 0
  }
  guide_box $net {M1 M2 M3 M4 M5 M6} [[$block findInst $cell] getBBox] 2 3
  puts "eco: [$net getName] guided along the route of the net that $cell split ([llength $saved] guides)"
}

# Routed length of a net's wire in database units
proc wire_length {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set length 0
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {[llength $last]} {
        incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                               $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last {}
    }
  }
  return $length
}

# The global router sends some nets that cross a macro column round it, up
# to seven times the box of their pins, and the detailed router follows
# its guides. The repair times the nets that it changes on their Steiner
# trees, so such a net gave back its delay at every route, and the tile's
# slew pins lay on them. A signal net routed over 50 um and over three
# times its pin box plus 5 um is routed again inside that box on M1 to M6.
proc detoured_nets {} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    if {[pin_count $net] < 2} continue
    if {[$net getWire] eq "NULL"} continue
    set box [$net getTermBBox]
    set pin_box [expr {[$box dx] + [$box dy] + 5 * $dbu}]
    set length [wire_length $net]
    if {$length > 50 * $dbu && $length > 3 * $pin_box} {
      lappend nets $net
    }
  }
  return $nets
}

# Nets whose loads break the slew limit, with those pins, from a report of
# report_check_types -max_slew -violators; every line of its slew section
# must read as a violating pin, and their count must match the timer's
proc slew_violation_nets {report} {
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set section 0
  set pins 0
  set names {}
  foreach line $lines {
    if {[regexp {^max slew} $line]} { set section 1; continue }
    if {!$section} continue
    if {[regexp {^max (capacitance|fanout)} $line]} break
    if {[regexp {^\s*$} $line] || [regexp {^Pin\s+Limit} $line] || [regexp {^-+$} $line]} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      error "eco: line of $report not read: '$line'"
    }
    incr pins
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {[llength $net] != 1} {
      error "eco: slew pin $pin of $report has no single net"
    }
    dict lappend names [get_full_name $net] $pin
  }
  if {$pins != [sta::max_slew_violation_count]} {
    error "eco: $pins slew pins read from $report, the timer counts [sta::max_slew_violation_count]"
  }
  return $names
}

# Points of a net's wire as a graph, with the routed distance between
# neighbouring points. The detailed router writes each segment as a path
# of its own, whose ends can meet another segment inside its length, so
# every segment is split at the points that lie on it. Vias join the
# points of one place, and the points on one pin are joined too, since a
# pin can join two pieces of wire.
proc wire_graph {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set segments {}
  set points {}
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      dict set points $point 1
      if {[llength $last] && $point ne $last} {
        lappend segments [list $last $point]
      }
      set last $point
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                               $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last {}
    }
  }
  set edges {}
  foreach segment $segments {
    lassign $segment from to
    lassign $from x0 y0
    lassign $to x1 y1
    set on {}
    foreach point [dict keys $points] {
      lassign $point x y
      if {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
        lappend on [list [expr {abs($x - $x0) + abs($y - $y0)}] $point]
      }
    }
    set on [lsort -integer -index 0 $on]
    foreach first [lrange $on 0 end-1] second [lrange $on 1 end] {
      set length [expr {[lindex $second 0] - [lindex $first 0]}]
      dict lappend edges [lindex $first 1] [list [lindex $second 1] $length]
      dict lappend edges [lindex $second 1] [list [lindex $first 1] $length]
    }
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set on {}
    foreach point [dict keys $edges] {
      lassign $point x y
      if {$x >= [$box xMin] - 50 && $x <= [$box xMax] + 50 && $y >= [$box yMin] - 50 && $y <= [$box yMax] + 50} {
        lappend on $point
      }
    }
    foreach point [lrange $on 1 end] {
      set first [lindex $on 0]
      set length [expr {abs([lindex $point 0] - [lindex $first 0]) + abs([lindex $point 1] - [lindex $first 1])}]
      dict lappend edges $point [list $first $length]
      dict lappend edges $first [list $point $length]
    }
  }
  return $edges
}

proc nearest_point {edges x y} {
  set best {}
  set best_distance {}
  foreach point [dict keys $edges] {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# Routed distance and previous point of every point from the source
proc wire_distances {edges source} {
  set distance [dict create $source 0]
  set previous [dict create]
  set open [list $source]
  while {[llength $open]} {
    set current [lindex $open 0]
    foreach point $open {
      if {[dict get $distance $point] < [dict get $distance $current]} { set current $point }
    }
    set open [lsearch -all -inline -not -exact $open $current]
    foreach edge [dict get $edges $current] {
      lassign $edge point length
      set through [expr {[dict get $distance $current] + $length}]
      if {![dict exists $distance $point] || $through < [dict get $distance $point]} {
        dict set distance $point $through
        dict set previous $point $current
        lappend open $point
      }
    }
  }
  return [list $distance $previous]
}

# The repair estimates a net on its Steiner tree, so a net whose extracted
# slew breaks the limit only because its route runs round a macro column
# looks short to it and is left alone. Routed again inside the boxes of
# their pins, three such nets stalled the detailed router (third iteration
# at 34 violations for over 15 minutes). A net of
# that kind that repair_design left unchanged, routed over 1.5 times its
# pin box plus 5 um, therefore gets a repeater of its driver's cell at the
# middle of its route to the farthest violating pin, which drives every pin
# beyond that point.
proc slew_repeaters {names} {
  set added 0
  dict for {name pins} $names {
    if {[catch {slew_repeater $name $pins} result]} {
      puts "eco: slew net $name left as it is: $result"
      continue
    }
    incr added $result
  }
  return $added
}

proc slew_repeater {name pins} {
  global block pins_before
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} { return 0 }
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} { return 0 }
  set box [$net getTermBBox]
  set pin_box [expr {[$box dx] + [$box dy] + 5 * $dbu}]
  set length [wire_length $net]
  puts "eco: slew net $name left by repair_design, routed [format %.1f [expr {double($length) / $dbu}]] um\
    over a pin box of [format %.1f [expr {double($pin_box) / $dbu}]] um"
  if {$length <= 1.5 * $pin_box} { return 0 }

  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    dict set loads [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $iterm
  }
  set sta_pins {}
  foreach pin [get_pins -of_objects [get_nets $name]] {
    dict set sta_pins [string map {\\ {}} [get_full_name $pin]] $pin
  }
  if {$driver eq {} || [dict size $sta_pins] != [dict size $loads] + 1} {
    error "eco: slew net $name has no driver or its pins differ between the database and the timer"
  }
  set edges [wire_graph $net]
  lassign [$driver getAvgXY] ok x y
  lassign [wire_distances $edges [nearest_point $edges $x $y]] distance previous

  # Farthest violating pin and the middle of the route to it. A driver
  # that breaks the limit itself counts every load pin as violating.
  set far {}
  set violating [lmap pin $pins {string map {\\ {}} $pin}]
  set violating [lsearch -all -inline -not -exact $violating \
    [string map {\\ {}} "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
  if {![llength $violating]} {
    set violating [dict keys $loads]
  }
  foreach pin $violating {
    if {![dict exists $loads $pin]} {
      error "eco: slew pin $pin is not a pin of $name"
    }
    set iterm [dict get $loads $pin]
    lassign [$iterm getAvgXY] ok x y
    set point [nearest_point $edges $x $y]
    if {![dict exists $distance $point]} {
      set far {}
      break
    }
    if {$far eq {} || [dict get $distance $point] > [dict get $distance $far]} { set far $point }
  }
  if {$far eq {}} {
    puts "eco: slew net $name, a violating pin is not joined to its driver in the wire's graph"
    return 0
  }
  if {[dict get $distance $far] < 20 * $dbu} {
    puts "eco: slew net $name, its farthest violating pin lies under 20 um along the route"
    return 0
  }
  set half [expr {[dict get $distance $far] / 2.0}]
  set point $far
  while {[dict get $distance [dict get $previous $point]] > $half} {
    set point [dict get $previous $point]
  }
  set before [dict get $previous $point]
  set share [expr {($half - [dict get $distance $before]) / double([dict get $distance $point] - [dict get $distance $before])}]
  set middle_x [expr {[lindex $before 0] + $share * ([lindex $point 0] - [lindex $before 0])}]
  set middle_y [expr {[lindex $before 1] + $share * ([lindex $point 1] - [lindex $before 1])}]

  # Pins whose route passes the middle
  set beyond {}
  dict for {pin iterm} $loads {
    lassign [$iterm getAvgXY] ok x y
    set step [nearest_point $edges $x $y]
    while {$step ne $point && [dict exists $previous $step]} {
      set step [dict get $previous $step]
    }
    if {$step eq $point} { lappend beyond [dict get $sta_pins $pin] }
  }
  # A driver that is no buffer gets a BUFx12f of its own threshold voltage
  set cell [[[$driver getInst] getMaster] getName]
  if {![string match BUF* $cell]} {
    regexp {_ASAP7_75t_([A-Z]+)$} $cell -> flavour
    set cell BUFx12f_ASAP7_75t_$flavour
  }
  set saved [lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  if {![llength $saved]} {
    error "net $name has no guides to follow"
  }
  insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -net [get_nets $name] -load_pins $beyond \
    -location [list [expr {$middle_x / $dbu}] [expr {$middle_y / $dbu}]] -buffer_name slew_repeater
  set repeater [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $beyond 0]] -filter "direction == output"]]
  global repeater_guides
  dict set repeater_guides $name [list $saved [get_full_name $repeater]]
  dict set repeater_guides [get_full_name [get_nets -of_objects [lindex $beyond 0]]] [list $saved [get_full_name $repeater]]
  puts "eco: [get_full_name $repeater] ($cell) on $name at\
    ([format %.1f [expr {$middle_x / $dbu}]] [format %.1f [expr {$middle_y / $dbu}]]) um,\
    [format %.1f [expr {$half / $dbu}]] um along the route, driving [llength $beyond] of [dict size $loads] pins"
  return 1
}

proc route_detours {} {
  set nets [detoured_nets]
  puts "eco: [llength $nets] detoured nets: [lrange [lmap net $nets {$net getName}] 0 19]"
  if {![llength $nets]} return
  foreach net $nets {
    destroy_wire $net
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
  }
  guide_by_hand $nets {M1 M2 M3 M4 M5 M6}
  route_detailed
  puts "eco: [llength [detoured_nets]] detoured nets after their route inside the pin box"
}

# ---------------------------------------------------------------------------
# Rounds
# ---------------------------------------------------------------------------

for {set round $first_round} {$round < $first_round + $rounds} {incr round} {
  route_unwired
  if {$guided_by_hand} {
    puts "eco: round $round not run, since nets were guided by hand"
    break
  }
  record_state
  # A database with wires added in this session is saved for the extraction
  set extract_db $eco_input
  if {$round > $first_round || $routed_first} {
    set extract_db $out_dir/eco_before_$round.odb
    write_db $extract_db
  }
  read_extraction eco_before_$round $extract_db
  report_state "routed (round $round)"
  report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_before_$round.txt
  set slew_names [slew_violation_nets $reports/eco_electrical_before_$round.txt]
  set clock_drivers [clock_slew_drivers]
  # A round with nothing to repair ends the stage
  if {![llength $clock_drivers] && [sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0
      && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
    puts "eco: round $round, nothing to repair"
    file delete $out_dir/eco_before_$round.spef
    break
  }

  set global_routed [expr {$round == 1 || $round <= $full_rounds}]
  set locked [repair_and_legalize eco_before_$round [round_margin $round] $clock_drivers $global_routed $slew_names]
  set changed [changed_nets]
  set destroyed 0
  if {$round <= $full_rounds} {
    foreach net [$block getNets] {
      incr destroyed [destroy_wire $net]
    }
  } else {
    foreach net $changed {
      incr destroyed [destroy_wire $net]
    }
  }
  puts "eco: round $round, $locked cells locked, $destroyed wires routed again"
  if {$global_routed} {
    close_global_route [expr {$round <= $full_rounds}]
  } else {
    guide_changed $changed
  }
  route_detailed
  route_detours
  file delete $out_dir/eco_before_$round.spef $out_dir/eco_before_$round.odb
  if {$guided_by_hand} {
    puts "eco: rounds end after round $round, since nets were guided by hand"
    incr round
    break
  }
}

set eco_output eco
if {[info exists ::env(ECO_OUTPUT)]} {
  set eco_output $::env(ECO_OUTPUT)
}
save_stage $eco_output
# A net left without a wire stops the stage once the database is saved, so
# that its cause can be read from it
set unwired [unwired_nets]
if {[llength $unwired]} {
  error "eco: [llength $unwired] nets without a wire after routing:\
    [lrange [lmap net $unwired {$net getName}] 0 19]"
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

read_extraction eco_after $out_dir/$eco_output.odb
report_state "eco"
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/eco_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast > $reports/eco_hold.txt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical.txt
set slew_pins [sta::max_slew_violation_count]
set cap_pins  [sta::max_capacitance_violation_count]
puts "eco: $slew_pins slew and $cap_pins capacitance violations on extracted wires"
file delete $out_dir/eco_after.spef
