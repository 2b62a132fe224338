# ---------------------------------------------------------------------------
# path_wires.tcl  Placement estimate against extraction on the worst paths
# ---------------------------------------------------------------------------

# ODB names a routed database and SPEF its extraction. For the nets of the
# worst setup paths at the slow corner the script prints the pin spread
# (half perimeter) and the wire capacitance of the placement estimate
# against the extraction, so that spread cells (long half perimeter) can be
# told from detours and an optimistic wire model (extraction above the
# estimate).

source flow/setup.tcl
read_db $::env(ODB)
read_timing slow
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc_files
set_propagated_clock [all_clocks]
set_parasitic_layers
set paths [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 3}]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Nets of the worst paths, in path order
proc path_nets {count} {
  set nets {}
  foreach path [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set net [get_nets -of_objects $pin]
      set name [get_full_name $net]
      if {$name ni $nets} {
        lappend nets $name
      }
    }
  }
  return $nets
}

proc net_figures {name} {
  set net [get_nets $name]
  set pins [get_pins -of_objects $net]
  set wire_cap [$net wire_capacitance [sta::cmd_scene] max]
  return [list [llength $pins] [expr {$wire_cap * 1e15}]]
}

# Placement estimate
estimate_parasitics -placement
set nets [path_nets $paths]
report_worst_slack -max
array set estimate {}
foreach name $nets {
  set estimate($name) [net_figures $name]
}

# Extraction
read_spef $::env(SPEF)
report_worst_slack -max

puts [format "%-40s %5s %9s %9s %9s %6s" net pins "hpwl um" "est fF" "ext fF" ratio]
set total_estimate 0.0
set total_extracted 0.0
foreach name $nets {
  set db_net [sta::sta_to_db_net [get_nets $name]]
  set xs {}
  set ys {}
  foreach iterm [$db_net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set hpwl [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
  if {[$db_net getWire] eq "NULL"} {
    error "net $name has no routed wire"
  }
  lassign $estimate($name) pin_count estimated_cap
  lassign [net_figures $name] pin_count extracted_cap
  puts [format "%-40s %5d %9.1f %9.2f %9.2f %6.2f" $name $pin_count $hpwl $estimated_cap $extracted_cap \
    [expr {$estimated_cap > 0 ? $extracted_cap / $estimated_cap : 0}]]
  set total_estimate  [expr {$total_estimate + $estimated_cap}]
  set total_extracted [expr {$total_extracted + $extracted_cap}]
}
puts [format "wire capacitance of the path nets: estimate %.1f fF, extracted %.1f fF, ratio %.2f" \
  $total_estimate $total_extracted [expr {$total_extracted / $total_estimate}]]
