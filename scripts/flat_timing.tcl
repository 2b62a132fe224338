# ---------------------------------------------------------------------------
# flat_timing.tcl  Flat timing of the top with its eight tiles
# ---------------------------------------------------------------------------

source flow/platform.tcl
suppress_msg 1212

set corner $::env(CORNER)
if {$corner ni {SS FF}} {
  error "CORNER must be SS or FF, not $corner"
}
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Netlists and parasitics of the sign-off runs unless others are named
set signoff_dir    [setting SIGNOFF_DIR  build/signoff]
set top_netlist    [setting TOP_NETLIST  $signoff_dir/solver_top/layout/final.v]
set tile_netlist   [setting TILE_NETLIST $signoff_dir/solver_tile/layout/final.v]
set top_spef       [setting TOP_SPEF     $signoff_dir/solver_top/parasitics/$corner.spef]
set tile_spef      [setting TILE_SPEF    $signoff_dir/solver_tile/parasitics/$corner.spef]
set sdc_file       [setting SDC          constraints/solver_top_func.sdc]
set placement_only [expr {[setting PLACEMENT_ONLY 0] eq "1"}]

set failures 0
proc pass {item message} { puts [format "PASS  %-14s %s" $item $message] }
proc fail {item message} { puts [format "FAIL  %-14s %s" $item $message]; incr ::failures }

array set limit {
  setup_ps  0
  hold_ps   0
  skew_ps   100
}
# A self-test may tighten a limit, never loosen it
foreach {name value} [setting LIMITS {}] {
  if {![info exists limit($name)]} {
    error "LIMITS names no limit $name"
  }
  if {($name eq "skew_ps" && $value > $limit($name)) || ($name ne "skew_ps" && $value < $limit($name))} {
    error "LIMITS may only tighten $name ($limit($name))"
  }
  set limit($name) $value
  puts "limit $name set to $value"
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

set inputs [list $top_netlist $tile_netlist]
if {!$placement_only} {
  lappend inputs $top_spef $tile_spef
}
set missing {}
foreach file $inputs {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  foreach file $missing {
    fail [expr {[string match *.spef $file] ? "parasitics" : "netlist"}] "no file $file"
  }
  puts "flat_timing $corner: not run, $failures inputs missing"
  exit 1
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

# The tiles' timing comes from their own netlist here, so the tile's
# abstract Liberty is never read
foreach lib [concat [cell_libs $corner] [sram_libs]] {
  read_liberty $lib
}
foreach netlist [list $top_netlist $tile_netlist] {
  read_verilog $netlist
}
link_design solver_top

set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == solver_tile" *] {get_full_name $cell}]]
if {$tiles ne {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}} {
  error "expected tiles u_tile_0 to u_tile_7, found: $tiles"
}
puts "corner $corner, [llength [get_cells -hierarchical *]] instances, tiles $tiles"

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# A flat layout may use a slash inside names, and then its SPEF names a
# different divider; the reader must use the file's own
proc read_parasitics {spef args} {
  set stream [open $spef]
  set divider /
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $stream
  sta::set_path_divider $divider
  read_spef {*}$args $spef
  sta::set_path_divider /
}

if {$placement_only} {
  puts [format "NOTE  %-14s %s" parasitics "placement only: no SPEF read, wires have no load"]
} else {
  foreach tile $tiles {
    read_parasitics $tile_spef -path $tile
  }
  read_parasitics $top_spef
  set ::clock_tree_built 1

  # A SPEF that does not fit the netlist is read with warnings only, so
  # every driver must be annotated
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail parasitics "annotation report not understood: [string trim $annotation]"
  } elseif {$unannotated || $partial} {
    fail parasitics "$unannotated drivers unannotated, $partial partially, from $top_spef and $tile_spef"
  } else {
    pass parasitics "every driver annotated from $top_spef and $tile_spef (8 tiles)"
  }
}

read_sdc $sdc_file
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------

report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

foreach {item side} {setup max hold min} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  if {![string is double -strict $wns] || ![string is double -strict $tns] || abs($wns) > 1e9} {
    fail $item "no slack found at $corner (got '$wns')"
    continue
  }
  set figure [format "%s WNS %.1f ps, TNS %.3f ns, limit WNS at least %s ps" $corner $wns [expr {$tns / 1000.0}] $limit(${item}_ps)]
  if {$wns >= $limit(${item}_ps)} {
    pass $item $figure
  } else {
    fail $item $figure
  }
}

# ---------------------------------------------------------------------------
# Clock skew across levels
# ---------------------------------------------------------------------------

# Latest arrival of the active edge at every flop of both levels, by clock.
# Clock gates and latches are no sinks of the tree.
set arrivals {}
foreach clock [all_clocks] {
  foreach {option edge} {-rise_clock rise -fall_clock fall} {
    foreach pin [all_registers -clock_pins -edge_triggered $option $clock] {
      set arrival [get_property $pin arrival_max_$edge]
      if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
        dict lappend arrivals [get_name $clock] [list $arrival [get_full_name $pin]]
      }
    }
  }
}
set flops [llength [all_registers -clock_pins -edge_triggered]]
set measured 0
dict for {clock list} $arrivals {
  incr measured [llength $list]
  set list [lsort -real -index 0 $list]
  lassign [lindex $list 0] earliest early_pin
  lassign [lindex $list end] latest late_pin
  set in_tiles [llength [lsearch -all -glob -index 1 $list u_tile_*]]
  puts [format "      %s earliest %.1f ps at %s, latest %.1f ps at %s" $clock $earliest $early_pin $latest $late_pin]
  set figure [format "%s %s %.1f ps over %d flops (%d in tiles), limit %s ps" \
    $corner $clock [expr {$latest - $earliest}] [llength $list] $in_tiles $limit(skew_ps)]
  if {$latest - $earliest <= $limit(skew_ps)} {
    pass skew $figure
  } else {
    fail skew $figure
  }
}
if {!$measured} {
  fail skew "no flop clock pin has a clock arrival"
} elseif {$measured < $flops} {
  fail skew "[expr {$flops - $measured}] of $flops flop clock pins have no clock or no arrival"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

set scope [expr {$placement_only ? "placement only, " : ""}]
if {$failures} {
  puts "flat_timing $corner: ${scope}$failures failed"
  exit 1
}
puts "flat_timing $corner: ${scope}passed"
