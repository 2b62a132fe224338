# ---------------------------------------------------------------------------
# cts.tcl  Clock tree, then setup and hold repair
# ---------------------------------------------------------------------------

source flow/setup.tcl
source flow/rules.tcl
suppress_message STA 1212
load_stage $out_dir/stitched.odb {slow fast}

set block [ord::get_db_block]
set clock_layers [split $::env(CLOCK_LAYERS) -]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
apply_padding

# A level whose repair puts buffers far from any row can widen the
# legalizer's search (DPL_MAX_DISPLACEMENT, as in placement)
set legalize_args {}
if {[info exists ::env(DPL_MAX_DISPLACEMENT)]} {
  set legalize_args [list -max_displacement $::env(DPL_MAX_DISPLACEMENT)]
}

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers. Their clock pins leave the net here and join
# the nearest register leaf after the tree is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm clk]
  lappend sram_clocks $iterm [[$iterm getNet] getName]
  $iterm disconnect
}
puts "SRAM clock pins held off the tree: [expr {[llength $sram_clocks] / 2}]"

# ---------------------------------------------------------------------------
# Hardened blocks
# ---------------------------------------------------------------------------

# The tiles' clock pins leave the net too. They get a tree of their own
# below, because the tree builder balances them as plain sinks and cannot
# see the insertion delay inside the tile.
set clock_nets {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    lappend clock_nets [[$block findBTerm [get_full_name $port]] getNet]
  }
}
set block_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match fakeram_* [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] in $clock_nets} {
      lappend block_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
puts "block clock pins held off the tree: [expr {[llength $block_clocks] / 2}]"

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------

set_wire_rc -clock -layer [lindex $clock_layers 0]
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 35 \
  -balance_levels \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# SRAMs onto the register tree
# ---------------------------------------------------------------------------

# Nets of the ungated tree, walked from the clock port through buffers
proc ungated_leaves {root_net} {
  set leaves {}
  set queue [list $root_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match clkbuf* [$inst getName]]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[[$inst getMaster] isSequential]} {
        incr registers
      }
    }
    if {$registers > 0 && $driver ne ""} {
      lappend leaves [list $net $driver]
    }
  }
  return $leaves
}

if {[llength $sram_clocks]} {
  set root [$block findNet [lindex $sram_clocks 1]]
  set leaves [ungated_leaves $root]
  if {![llength $leaves]} {
    error "no register leaf found on [$root getName]"
  }
  set sram_buffers 0
  foreach {iterm net_name} $sram_clocks {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net driver
      lassign [$driver getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    # A buffer of its own beside the SRAM's clock pin, fed from the net
    # that feeds the nearest leaf's driver. On the leaf itself the pin hung
    # on up to 128 ps of wire with a 323 ps slew.
    set driver [lindex [lsearch -exact -inline -index 0 $leaves $best] 1]
    set parent [[$driver findITerm A] getNet]
    set sram_net [odb::dbNet_create $block "sram_clock_$sram_buffers"]
    $sram_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [$driver getMaster] "sram_clock_buffer_$sram_buffers"]
    incr sram_buffers
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $sram_net
    $iterm connect $sram_net
    puts [format "SRAM %s clock buffered from %s, %.1f um from the leaf's driver" \
      [[$iterm getInst] getName] [$parent getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  }
}

# ---------------------------------------------------------------------------
# Block clock tree and balance
# ---------------------------------------------------------------------------

set buffer_count 0
proc add_buffer {master_name x y input output} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master clock_balance_$::buffer_count]
  incr ::buffer_count
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc mean_arrival {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / max(1, [llength $arrivals])}]
}

# One buffer in front of the given loads of a net
proc insert_delay {net loads} {
  lassign [[lindex $loads 0] getAvgXY] found x y
  set output [new_clock_net "[$net getName]_delay_$::buffer_count"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  add_buffer BUFx4_ASAP7_75t_L $x $y $net $output
}

if {[llength $block_clocks]} {
  set latency_file [open $::env(BLOCK_LATENCY)]
  regexp {mean ([0-9.]+)} [read $latency_file] -> block_latency
  close $latency_file
  puts "latency inside a block: $block_latency ps"

  foreach clock_net [lsort -unique [lmap {iterm net} $block_clocks {set net}]] {
    set clock_name [$clock_net getName]
    set pins {}
    foreach {iterm net} $block_clocks {
      if {$net eq $clock_net} { lappend pins $iterm }
    }

    # Root at the middle of the pins, one leaf beside each pin
    set xs [lmap iterm $pins {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $pins {lindex [$iterm getAvgXY] 2}]
    set root_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set root_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set spine [new_clock_net "${clock_name}_blocks"]
    set root [add_buffer BUFx12f_ASAP7_75t_L $root_x $root_y $clock_net $spine]
    foreach iterm $pins x $xs y $ys {
      set leaf_net [new_clock_net "${clock_name}_[[$iterm getInst] getName]"]
      add_buffer BUFx8_ASAP7_75t_L $x $y $spine $leaf_net
      $iterm connect $leaf_net
    }
    detailed_placement {*}$legalize_args
    estimate_parasitics -placement

    set registers {}
    foreach pin [all_registers -clock_pins] {
      if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
      if {$clock_name ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
      lappend registers $pin
    }
    set block_pins [lmap iterm $pins {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]

    # The earlier of the two trees gets one more buffer at its root in each
    # round, until the two meet or the order flips. The block tree's entry
    # on the clock net is followed, so that a buffer for the top's tree
    # never lies in front of the block's as well (both had grown by the
    # same step in every round).
    set block_entry $root
    set last_sign 0
    for {set round 0} {$round < 40} {incr round} {
      set top_arrival   [mean_arrival $registers]
      set block_arrival [expr {[mean_arrival $block_pins] + $block_latency}]
      puts [format "balance round %d: top registers %.1f ps, block registers %.1f ps" \
        $round $top_arrival $block_arrival]
      set difference [expr {$block_arrival - $top_arrival}]
      if {abs($difference) < 12} break
      set sign [expr {$difference > 0 ? 1 : -1}]
      if {$last_sign != 0 && $sign != $last_sign} {
        puts "balance: order flipped, one buffer step from even"
        break
      }
      set last_sign $sign
      if {$sign > 0} {
        set loads [lmap iterm [$clock_net getITerms] {
          expr {[$iterm getIoType] eq "INPUT" && [$iterm getInst] ne $block_entry ? $iterm : [continue]}
        }]
        insert_delay $clock_net $loads
      } else {
        set entry_input [$block_entry findITerm A]
        set buffer [insert_delay [$entry_input getNet] [list $entry_input]]
        set block_entry $buffer
      }
      detailed_placement {*}$legalize_args
      estimate_parasitics -placement
    }
  }
}
apply_clock_rules {*}$clock_layers

# Port budgets again, now against the tree's mean arrival
set ::clock_tree_built 1
read_sdc_files
set_propagated_clock [all_clocks]
save_stage tree
if {[info exists ::env(STOP_AFTER_TREE)]} {
  estimate_parasitics -placement
  report_clock_skew -setup -digits 1
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
  exit
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# The chains were stitched after placement repair, so their long nets are
# buffered here first
estimate_parasitics -placement
repair_design {*}[repair_design_margins]
detailed_placement {*}$legalize_args
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# Setup first at the slow corner, then hold at both. The hold margin covers
# the few picoseconds that flat timing reads worse than the tile alone. The
# delay cells, barred with the other xp sizes, serve hold repair only: free
# for the other repairs, they became weak long-wire repeaters.
if {![info exists ::env(SKIP_SETUP_REPAIR)]} {
  repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 100
}
# Hold repair may not take setup slack: with -allow_setup_violations it put
# delay cells on SRAM address nets that the setup paths share.
unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing -hold -hold_margin 5 -max_buffer_percent 30
set_dont_use [get_lib_cells */HB*xp67*]
detailed_placement {*}$legalize_args
check_placement -verbose
global_connect
estimate_parasitics -placement

save_stage cts

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set reports $out_dir/reports
file mkdir $reports
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
puts "failing setup endpoints: [sta::endpoint_violation_count max]"
puts "failing hold endpoints: [sta::endpoint_violation_count min]"
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast > $reports/cts_hold.txt
report_clock_skew -setup -digits 1
