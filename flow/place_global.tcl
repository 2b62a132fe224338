# ---------------------------------------------------------------------------
# place_global.tcl  Timing-driven global placement
# ---------------------------------------------------------------------------

source flow/setup.tcl
source flow/rules.tcl
suppress_message STA 1212
load_stage $out_dir/scan.odb

set signal_layers $::env(SIGNAL_LAYERS)
set clock_layers  $::env(CLOCK_LAYERS)
set_routing_layers -signal $signal_layers -clock $clock_layers
puts "padded masters: [apply_padding]"

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

# Routability-driven only. The timing-driven passes repair the whole netlist
# at each overflow checkpoint, which ran past 15 minutes at 78,000 cells;
# repair runs once after placement instead. At the top, whose cells stand in
# channels between hardened tiles, the routability passes inflated the cells
# without end and the placer diverged (GPL-0305), so a level can turn them
# off with PLACE_ROUTABILITY=0.
set placement_mode {-routability_driven}
if {[info exists ::env(PLACE_ROUTABILITY)] && !$::env(PLACE_ROUTABILITY)} {
  set placement_mode {}
}
global_placement {*}$placement_mode -density $::env(PLACE_DENSITY)

# Global placement leaves cells over the macro keep-outs, which the
# floorplan check judges on this checkpoint, so it is legalized here too
detailed_placement
global_connect
estimate_parasitics -placement
report_design_area
save_stage global

