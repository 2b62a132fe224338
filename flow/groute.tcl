# ---------------------------------------------------------------------------
# groute.tcl  Global route and repair on its parasitics
# ---------------------------------------------------------------------------

source flow/setup.tcl
source flow/rules.tcl
suppress_message STA 1212
load_stage $out_dir/cts.odb {slow fast} 1
set_propagated_clock [all_clocks]

set clock_layers [split $::env(CLOCK_LAYERS) -]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
apply_clock_rules {*}$clock_layers
apply_padding
# A level may route its clock trunks without the spacing rule
# (GROUTE_CLOCK_NDR=0): at the top the router took it off a few nets a round,
# and each round ran its congestion iterations again. The trunk layers stay.
if {[info exists ::env(GROUTE_CLOCK_NDR)] && !$::env(GROUTE_CLOCK_NDR)} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}

# A level whose repair puts buffers far from any row can widen the
# legalizer's search (DPL_MAX_DISPLACEMENT, as in placement)
set legalize_args {}
if {[info exists ::env(DPL_MAX_DISPLACEMENT)]} {
  set legalize_args [list -max_displacement $::env(DPL_MAX_DISPLACEMENT)]
}
set reports $out_dir/reports
file mkdir $reports

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# M2 carries most pin access, so it keeps more room than the upper layers
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-[lindex [split $::env(SIGNAL_LAYERS) -] 1] 0.25
# A level can override layers (GROUTE_ADJUSTMENTS, pairs of layers and
# value). At the top, the tiles leave one M6 track in five open, so a
# routing cell over a tile holds one or two M6 tracks, and a 0.25 reduction
# rounds them down to none.
if {[info exists ::env(GROUTE_ADJUSTMENTS)]} {
  foreach {layers value} $::env(GROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $value
  }
}
# The worst tenth of the nets by slack are routed first, so that congestion
# detours fall on nets with room to spare
# At the top, congestion iterations ran past an hour without clearing the
# overflow, so a level can bound them (GROUTE_ITERATIONS) and leave the rest
# to the detailed router
set iteration_args {}
if {[info exists ::env(GROUTE_ITERATIONS)]} {
  set iteration_args [list -congestion_iterations $::env(GROUTE_ITERATIONS)]
}
global_route -allow_congestion -critical_nets_percentage 10 {*}$iteration_args \
  -congestion_report_file $reports/congestion.rpt -verbose

# Global route took over half an hour on the tile, so repair can restart
# from here
save_stage routed_globally

# ---------------------------------------------------------------------------
# Repair on global-route parasitics
# ---------------------------------------------------------------------------

# Timing repair on these parasitics stalled in its first iteration on the
# tile, so a first pass may route without it
if {![info exists ::env(SKIP_GROUTE_REPAIR)]} {
  estimate_parasitics -global_routing
  repair_design {*}[repair_design_margins]
  # Setup repair is bounded: with -repair_tns 100 -max_passes 100 it printed
  # its first row on the tile and no second in 25 minutes; with 20 and 50 it
  # took a copy of the tile's global route from -508.6 to -118.3 ps in
  # minutes, so that detailed route starts with timing nearly met.
  # A level may leave setup to the routed database (GROUTE_SETUP_REPAIR=0).
  # SKIP_SETUP_REPAIR skips it here and after the tree.
  set setup_repair [expr {![info exists ::env(SKIP_SETUP_REPAIR)]}]
  if {[info exists ::env(GROUTE_SETUP_REPAIR)] && !$::env(GROUTE_SETUP_REPAIR)} {
    set setup_repair 0
  }
  if {$setup_repair} {
    repair_timing -setup -setup_margin 5 -repair_tns 20 -max_passes 50
  }
  # Hold repair may not take setup slack, and only it gets the delay cells
  # (see cts.tcl)
  unset_dont_use [get_lib_cells */HB*xp67*]
  repair_timing -hold -hold_margin 5 -max_buffer_percent 30
  set_dont_use [get_lib_cells */HB*xp67*]
  global_route -start_incremental
  detailed_placement {*}$legalize_args
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repair.rpt
}
check_placement -verbose
global_connect
estimate_parasitics -global_routing

save_stage groute

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
puts "failing setup endpoints: [sta::endpoint_violation_count max]"
puts "failing hold endpoints: [sta::endpoint_violation_count min]"
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/groute_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast > $reports/groute_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.txt
catch {report_clock_skew -setup -digits 1}
