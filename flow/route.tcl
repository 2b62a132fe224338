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

# The top routes over the tile's own M6 obstructions (see tile_view.tcl)
if {[info exists ::env(BLOCK_OBS_LEF)]} {
  source flow/tile_view.tcl
  add_master_obstructions solver_tile $::env(BLOCK_OBS_LEF) M6
}

# A route that does not converge can be ended after a given number of
# iterations (DROUTE_END_ITER); its remaining violations stay in the report
set end_iter {}
if {[info exists ::env(DROUTE_END_ITER)]} {
  set end_iter [list -droute_end_iter $::env(DROUTE_END_ITER)]
}
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -output_maze $reports/route_maze.log \
  -drc_report_iter_step 1 \
  {*}$end_iter \
  -verbose 1
save_stage route
