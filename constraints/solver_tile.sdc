# ---------------------------------------------------------------------------
# solver_tile.sdc  Tile clock, derates and port budgets
# ---------------------------------------------------------------------------

# The mode files set tile_period and tile_budget (ps) before this file is
# read. Units are ps and fF, as in the ASAP7 Liberty.

# ---------------------------------------------------------------------------
# clk_core
# ---------------------------------------------------------------------------

create_clock -name clk_core -period $tile_period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_*]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Functional mode holds the scan enable low, so shift paths are not timed
# against the functional period. The layout flow sets flow_scan_free and
# leaves the enable timed, so that repair buffers its fan-out and the shift
# paths get hold repair.
set scan_inputs [get_ports {scan_en scan_in[*]}]
if {$tile_mode eq "func" && ![info exists ::flow_scan_free]} {
  set_case_analysis 0 [get_ports scan_en]
  set scan_inputs [get_ports {scan_in[*]}]
}

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

# Each side of the boundary takes half the period (constraints/README.rst)
set_load 4 [all_outputs]

# The abstract is written without drivers, because the timing model would
# count the clock port's driver into every arc
if {![info exists ::tile_abstract]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Control
set control [get_ports {rst_n tile_id[*]}]
set_input_delay  {*}$outside -max $tile_budget $control
set_input_delay  {*}$outside -min 0            $control

# Broadcast
set bcast_in [get_ports {bcast_valid bcast_kind[*] bcast_index[*] bcast_data[*]}]
set_input_delay  {*}$outside -max $tile_budget $bcast_in
set_input_delay  {*}$outside -min 0            $bcast_in
set_output_delay {*}$outside -max $tile_budget [get_ports bcast_credit]
set_output_delay {*}$outside -min 0            [get_ports bcast_credit]

# Contributions
set contrib_in [get_ports {contrib_valid contrib_last contrib_data[*]}]
set_input_delay  {*}$outside -max $tile_budget $contrib_in
set_input_delay  {*}$outside -min 0            $contrib_in
set_output_delay {*}$outside -max $tile_budget [get_ports contrib_ready]
set_output_delay {*}$outside -min 0            [get_ports contrib_ready]

# Results
set result_out [get_ports {result_valid result_kind[*] result_index[*] result_data[*]}]
set_input_delay  {*}$outside -max $tile_budget [get_ports result_ready]
set_input_delay  {*}$outside -min 0            [get_ports result_ready]
set_output_delay {*}$outside -max $tile_budget $result_out
set_output_delay {*}$outside -min 0            $result_out

# Scan
set_input_delay  {*}$outside -max $tile_budget $scan_inputs
set_input_delay  {*}$outside -min 0            $scan_inputs
set_output_delay {*}$outside -max $tile_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0            [get_ports {scan_out[*]}]

# The layout flow times the scan enable at the functional period, where it
# never switches, so it gets the whole period there. The shift mode keeps
# its budget.
if {[info exists ::flow_scan_free]} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
}
