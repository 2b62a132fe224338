# ---------------------------------------------------------------------------
# place_detail.tcl  Repair and detailed placement
# ---------------------------------------------------------------------------

source flow/setup.tcl
source flow/rules.tcl
suppress_message STA 1212
load_stage $out_dir/global.odb

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
apply_padding
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# An input port that meets logic gets a buffer of its own, so that the pin
# sees one known load. Ports that reach only registers keep their direct
# connection, since every port is registered at the pin edge.
set clock_ports {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    lappend clock_ports [get_full_name $port]
  }
}
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set logic 0
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isSequential]} {
      set logic 1
    }
  }
  if {$logic} {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name port_buffer_$port_buffers -net_name port_buffer_net_$port_buffers
    incr port_buffers
  }
}
puts "input ports buffered: $port_buffers"

# A fan-out limit makes repair build trees for the scan enable and the
# resets, where the slew repair alone strings buffers in a chain
set_max_fanout 32 [current_design]
repair_design {*}[repair_design_margins]
# At the top, repair puts long-wire buffers along nets that cross the tiles,
# hundreds of rows from the nearest channel, so a level can widen the
# legalizer's search (DPL_MAX_DISPLACEMENT, in sites and rows)
set legalize_args {}
if {[info exists ::env(DPL_MAX_DISPLACEMENT)]} {
  set legalize_args [list -max_displacement $::env(DPL_MAX_DISPLACEMENT)]
}
detailed_placement {*}$legalize_args
estimate_parasitics -placement

# Worst endpoints
# A full TNS repair ran past 15 minutes at 2,600 failing endpoints, so each
# pass takes about the worst 400 of them, worst first. The second pass picks
# up what the first left behind, such as the reset fan-out once the lanes
# are repaired. The margin leaves room for legalization.
for {set pass 1} {$pass <= 2} {incr pass} {
  set failing [sta::endpoint_violation_count max]
  puts "failing endpoints before repair pass $pass: $failing"
  if {$failing == 0} {
    break
  }
  set tns_percent [expr {min(100, max(1, 40000 / $failing))}]
  repair_timing -setup -setup_margin 15 -repair_tns $tns_percent -max_passes 100
}
detailed_placement {*}$legalize_args
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set reports $out_dir/reports
file mkdir $reports
report_design_area
report_worst_slack -max
report_tns
puts "failing endpoints: [sta::endpoint_violation_count max]"

# Threshold flavours
set vt_counts [dict create SL 0 L 0 R 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} {
    dict incr vt_counts $vt
    incr cells
  }
}
dict for {vt count} $vt_counts {
  puts [format "%-2s cells %6d  %4.1f%%" $vt $count [expr {100.0 * $count / max(1, $cells)}]]
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout input_pin} \
  -digits 1 > $reports/place_setup.txt
report_checks -path_delay max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
save_stage placed
