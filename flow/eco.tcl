# ---------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed database and routing of its changes
# ---------------------------------------------------------------------------

# Slew, capacitance, setup and hold are repaired on the extracted wires of
# the detailed route. The new cells are legalized, the changed nets get new
# guides, and the detailed router routes the block again from the guides.

source flow/setup.tcl
source flow/rules.tcl
suppress_message STA 1212
load_stage $out_dir/route.odb {slow fast} 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $out_dir/reports
file mkdir $reports

set clock_layers [split $::env(CLOCK_LAYERS) -]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
apply_padding

# The timer reads the extraction in full only from the SPEF (see final.tcl)
proc read_extraction {name} {
  global platform_dir out_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/$name.spef
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $out_dir/$name.spef] 1]
  read_spef $out_dir/$name.spef
  sta::set_path_divider /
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

# ---------------------------------------------------------------------------
# Rounds
# ---------------------------------------------------------------------------

# A round repairs on the extracted wires of the last route, legalizes and
# routes the tile again. The re-route moves wires and so timing once more
# (-178 ps after repair read -236 ps after routing on the tile), so the
# stage runs two rounds, the second on the wires of the first (ECO_ROUNDS sets
# another count).
set rounds 2
if {[info exists ::env(ECO_ROUNDS)]} {
  set rounds $::env(ECO_ROUNDS)
}
set end_iter {}
if {[info exists ::env(DROUTE_END_ITER)]} {
  set end_iter [list -droute_end_iter $::env(DROUTE_END_ITER)]
}

for {set round 1} {$round <= $rounds} {incr round} {
  array unset pins_before
  array unset place_before
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins_before([$net getName]) [net_pins $net]
  }
  foreach inst [$block getInsts] {
    set place_before([$inst getName]) "[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
  }

  read_extraction eco_before_$round
  report_state "routed (round $round)"
  report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_before_$round.txt

  # Repair
  global_route -start_incremental
  unset_dont_use [get_lib_cells */HB*xp67*]
  repair_design {*}[repair_design_margins]
  report_state "after repair_design"
  # Setup on the worst paths first, bounded, then hold without taking setup
  # slack (see cts.tcl)
  repair_timing -setup -setup_margin 0 -repair_tns 20 -max_passes 50
  report_state "after setup repair"
  repair_timing -hold -hold_margin 2 -max_buffer_percent 5
  report_state "after hold repair"
  detailed_placement
  check_placement -verbose

  # Cells added, moved, turned or resized
  array unset changed_insts
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now "[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
    if {![info exists place_before($name)] || $place_before($name) ne $now} {
      set changed_insts($name) 1
    }
  }

  # Nets whose pins or cells changed, counted for the report
  set changed_nets 0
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
    incr changed_nets $changed
  }

  # With only the changed nets' wires destroyed, the detailed router took
  # the remaining wires in and stopped on broken connectivity of untouched
  # nets (checkConnectivity break). Every signal wire is therefore
  # destroyed, the global route's guides stay, and the router routes the
  # tile again from them.
  set destroyed 0
  foreach net [$block getNets] {
    incr destroyed [destroy_wire $net]
  }
  puts "eco: round $round, [array size changed_insts] cells added, moved or resized on $changed_nets nets; $destroyed wires routed again"
  # With a congestion report file, the second round's incremental route
  # stopped with ODB-0269, writing markers to a file named after a clock
  # pin (product.q_out[50]/CLK), so the ECO's route writes none
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 1 {*}$end_iter -verbose 1
  file delete $out_dir/eco_before_$round.spef
}

save_stage eco

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

read_extraction eco_after
report_state "eco"
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/eco_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast > $reports/eco_hold.txt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical.txt
set slew_pins [sta::max_slew_violation_count]
set cap_pins  [sta::max_capacitance_violation_count]
puts "eco: $slew_pins slew and $cap_pins capacitance violations on extracted wires after $rounds rounds"
file delete $out_dir/eco_after.spef
