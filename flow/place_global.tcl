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
# Unit regions of the top's own logic (REGION_UTILIZATION), from the data
# flow: decoder and contribution router by the lin_ pins, output packer,
# FIFO and transmit by the map_ pins, the scalar unit in the centre gap,
# where its nets cross the spine on vertical layers, and the result merge,
# launch and sequencer on the spine around it
if {[info exists ::env(REGION_UTILIZATION)]} {
  source flow/regions_top.tcl
  create_unit_regions {
    {west         spine_west   {u_packet_decoder u_contrib_router u_reset_sync_core}}
    {east         spine_east   {u_output_fifo u_output_packer u_map_transmit u_reset_sync_map}}
    {scalar       centre_gap   {u_scalar_unit}}
    {centre_spine spine_centre {u_result_merge u_bcast_launch u_sequencer}}
  } $::env(REGION_UTILIZATION)
}

global_placement {*}$placement_mode -density $::env(PLACE_DENSITY)

# The detailed placer crashes on grouped cells with padding (a null master
# in its padding check), so the regions guide global placement only and are
# removed before legalization
if {[info exists ::env(REGION_UTILIZATION)]} {
  remove_unit_regions
}

# Synchronizer pairs
# Global placement can pull a synchronizer's stages apart, and repair then
# puts a long-wire buffer between them. The second stage and the inverter
# in front of it are moved onto the first stage, so that legalization
# sets the pair side by side.
set block [ord::get_db_block]
set pairs 0
foreach first [$block getInsts] {
  if {![string match "*.first_stage\$*" [$first getName]]} continue
  lassign [$first getLocation] x y
  set output [$first findITerm QN]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  foreach reader [[$output getNet] getITerms] {
    set inst [$reader getInst]
    if {$inst eq $first} continue
    set moved [list $inst]
    if {[string match INV* [[$inst getMaster] getName]]} {
      foreach next [[[$inst findITerm Y] getNet] getITerms] {
        if {[$next getInst] ne $inst} {
          lappend moved [$next getInst]
        }
      }
    }
    foreach cell $moved {
      if {[string match "*.second_stage\$*" [$cell getName]] || [string match INV* [[$cell getMaster] getName]]} {
        $cell setLocation $x $y
      }
    }
  }
  incr pairs
}
puts "synchronizer pairs gathered: $pairs"

# Global placement leaves cells over the macro keep-outs, which the
# floorplan check judges on this checkpoint, so it is legalized here too
detailed_placement
global_connect
estimate_parasitics -placement
report_design_area
save_stage global

