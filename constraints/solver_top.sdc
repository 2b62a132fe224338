# ---------------------------------------------------------------------------
# solver_top.sdc  Top clocks, crossings and port budgets
# ---------------------------------------------------------------------------

# The mode files set top_mode, the two periods and the scan budget (ps)
# before this file is read. Units are ps and fF, as in the ASAP7 Liberty.

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_map  -period $map_period  [get_ports clk_map]
set_clock_uncertainty -setup 35 [get_clocks {clk_core clk_map}]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_map}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

set scan_inputs [get_ports {scan_en scan_in[*]}]
if {$top_mode eq "func"} {
  # Functional mode: the reset synchronizers are in use and the scan enable
  # is low, so neither test path is timed at the functional periods.
  # The layout flow sets flow_scan_free and leaves the enable timed, as in
  # the tile, so that repair buffers its fan-out: held at 0 it reached the
  # routed top unbuffered (6,982 fF at sign-off in shift).
  set_case_analysis 0 [get_ports scan_mode]
  if {![info exists ::flow_scan_free]} {
    set_case_analysis 0 [get_ports scan_en]
  }
  set scan_inputs [get_ports {scan_in[*]}]
} else {
  # Shift mode holds only the test mode. The scan enable stays a timed input,
  # because held at 1 it would stop every clock gate in OpenSTA and leave
  # the gated registers untimed.
  set_case_analysis 1 [get_ports scan_mode]
}

# ---------------------------------------------------------------------------
# Crossings between clk_core and clk_map
# ---------------------------------------------------------------------------

# The two clocks are asynchronous. Every path between them ends in a
# synchronizer or is qualified by one, so it keeps a setup bound of one core
# period, which holds the skew between the bits of a Gray pointer and the
# age of a FIFO word below one cycle of either clock, and it has no hold
# check, because the capture edge can fall anywhere.
set fifo u_output_fifo

# Write pointer (Gray) into clk_map
set_max_delay 1176 -ignore_clock_latency \
  -from [get_cells $fifo.write_gray*] -to [get_cells $fifo.write_gray_sync*first_stage*]
set_false_path -hold \
  -from [get_cells $fifo.write_gray*] -to [get_cells $fifo.write_gray_sync*first_stage*]

# Read pointer (Gray) into clk_core
set_max_delay 1176 -ignore_clock_latency \
  -from [get_cells $fifo.read_gray*] -to [get_cells $fifo.read_gray_sync*first_stage*]
set_false_path -hold \
  -from [get_cells $fifo.read_gray*] -to [get_cells $fifo.read_gray_sync*first_stage*]

# Reset handshake, core side request and acknowledge into clk_map
set_max_delay 1176 -ignore_clock_latency \
  -from [get_cells "$fifo.core_request* $fifo.core_acknowledge*"] \
  -to   [get_cells "$fifo.core_request_sync*first_stage* $fifo.core_acknowledge_sync*first_stage*"]
set_false_path -hold \
  -from [get_cells "$fifo.core_request* $fifo.core_acknowledge*"] \
  -to   [get_cells "$fifo.core_request_sync*first_stage* $fifo.core_acknowledge_sync*first_stage*"]

# Reset handshake, map side request and acknowledge into clk_core
set_max_delay 1176 -ignore_clock_latency \
  -from [get_cells "$fifo.map_request* $fifo.map_acknowledge*"] \
  -to   [get_cells "$fifo.map_request_sync*first_stage* $fifo.map_acknowledge_sync*first_stage*"]
set_false_path -hold \
  -from [get_cells "$fifo.map_request* $fifo.map_acknowledge*"] \
  -to   [get_cells "$fifo.map_request_sync*first_stage* $fifo.map_acknowledge_sync*first_stage*"]

# FIFO words, written in clk_core and read in clk_map only once the
# synchronized write pointer shows them, so they are still when sampled
set_max_delay 1176 -ignore_clock_latency \
  -from [get_cells $fifo.entry*word*] -to [get_clocks clk_map]
set_false_path -hold \
  -from [get_cells $fifo.entry*word*] -to [get_clocks clk_map]

# ---------------------------------------------------------------------------
# Reset inputs
# ---------------------------------------------------------------------------

# Both resets are asserted asynchronously and released through their own
# synchronizer. The release is bounded to one core period and has no hold
# check, because it is not related to either clock.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_core_n rst_map_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_map_n}]

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The tile abstract gives its inputs no transition limit, and the broadcast
# and contribution nets reach all eight tiles from one driver, so the kit's
# own cell limit is set on the whole design for the repair to buffer them.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set map_outside  [at_mean_arrival clk_map]

# Linearizer link
set_input_delay  {*}$core_outside -max 530 [get_ports {lin_valid lin_data[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {lin_valid lin_data[*]}]
set_output_delay {*}$core_outside -max 530 [get_ports lin_ready]
set_output_delay {*}$core_outside -min 0   [get_ports lin_ready]

# Map-store link
set_input_delay  {*}$map_outside -max 800 [get_ports map_ready]
set_input_delay  {*}$map_outside -min 0   [get_ports map_ready]
set_output_delay {*}$map_outside -max 800 [get_ports {map_valid map_data[*]}]
set_output_delay {*}$map_outside -min 0   [get_ports {map_valid map_data[*]}]

# Scan: chains 0 to 31 in clk_core, chain 32 in clk_map
set core_chains {}
for {set chain 0} {$chain < 32} {incr chain} {
  lappend core_chains $chain
}
set core_scan_in  [get_ports [lmap chain $core_chains {string cat scan_in\[$chain\]}]]
set core_scan_out [get_ports [lmap chain $core_chains {string cat scan_out\[$chain\]}]]
set map_scan_in   [get_ports {scan_in[32]}]
set map_scan_out  [get_ports {scan_out[32]}]
if {$top_mode eq "shift"} {
  lappend core_scan_in {*}[get_ports scan_en]
}
set_input_delay  {*}$core_outside -max $scan_budget $core_scan_in
set_input_delay  {*}$core_outside -min 0            $core_scan_in
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0            $core_scan_out
set_input_delay  {*}$map_outside  -max $scan_budget $map_scan_in
set_input_delay  {*}$map_outside  -min 0            $map_scan_in
set_output_delay {*}$map_outside  -max $scan_budget $map_scan_out
set_output_delay {*}$map_outside  -min 0            $map_scan_out
# The layout flow times the scan enable in functional mode, where it never
# switches. It gets the time of the shift mode (10 ns period, 5 ns budget),
# since at the functional period its tree across the die missed by 832 ps
# after placement and drove setup repair over 5,381 enable pins.
if {$top_mode eq "func" && [info exists ::flow_scan_free]} {
  set enable_time 5000
  set_input_delay {*}$core_outside -max [expr {$core_period - $enable_time}] [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
  set_input_delay {*}$map_outside  -max [expr {$map_period - $enable_time}] -add_delay [get_ports scan_en]
  set_input_delay {*}$map_outside  -min 0 -add_delay [get_ports scan_en]
}
if {$top_mode eq "shift"} {
  # The scan enable reaches registers of both clocks
  set_input_delay {*}$map_outside -max $scan_budget -add_delay [get_ports scan_en]
  set_input_delay {*}$map_outside -min 0            -add_delay [get_ports scan_en]
}
