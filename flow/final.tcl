# ---------------------------------------------------------------------------
# final.tcl  Fill, checks and final database
# ---------------------------------------------------------------------------

source flow/setup.tcl
source flow/rules.tcl
suppress_message STA 1212
# The tile's final stage starts from its timing ECO (FINAL_SOURCE=eco)
set source route
if {[info exists ::env(FINAL_SOURCE)]} {
  set source $::env(FINAL_SOURCE)
}
load_stage $out_dir/$source.odb {slow fast} 1
set_propagated_clock [all_clocks]
set reports $out_dir/reports
file mkdir $reports

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# The legalizer fills each threshold-voltage region with its own flavour
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R \
  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Database, DEF and netlist
# ---------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
save_stage final
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# ---------------------------------------------------------------------------
# Timing on extracted parasitics
# ---------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
# The timer reads the extraction in full only from the SPEF: straight after
# extract_parasitics it saw no wire resistance, and the tile's setup read
# -130 ps where the same extraction read back gives sign-off's -368 ps
write_spef $out_dir/final.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $out_dir/final.spef] 1]
read_spef $out_dir/final.spef
sta::set_path_divider /
report_worst_slack -max
report_worst_slack -min
report_tns
puts "failing setup endpoints: [sta::endpoint_violation_count max]"
puts "failing hold endpoints: [sta::endpoint_violation_count min]"
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast > $reports/final_hold.txt
catch {report_clock_skew -setup -digits 1}
report_design_area

