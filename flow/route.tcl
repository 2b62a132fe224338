# ---------------------------------------------------------------------------
# route.tcl  Detailed route
# ---------------------------------------------------------------------------

source flow/setup.tcl
source flow/rules.tcl
load_stage $out_dir/groute.odb {slow fast} 1
set_propagated_clock [all_clocks]
set reports $out_dir/reports
file mkdir $reports

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -output_maze $reports/route_maze.log \
  -verbose 1
save_stage route
