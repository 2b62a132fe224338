# ---------------------------------------------------------------------------
# handoff.tcl  Hand-off views of a level and their read-back
# ---------------------------------------------------------------------------

source flow/platform.tcl
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
} else {
  suppress_msg 1212
}

set level $::env(LEVEL)
set step  $::env(STEP)
set view  $::env(VIEW_DIR)

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc read_cell_libs {corner} {
  foreach lib [concat [cell_libs $corner] [sram_libs]] {
    read_liberty $lib
  }
  if {[setting BLOCK_LIB] ne ""} {
    read_liberty [setting BLOCK_LIB]
  }
}

# The reader must use the file's own divider
proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

set failures 0
proc pass {item message} { puts [format "PASS  %-14s %s" $item $message] }
proc fail {item message} { puts [format "FAIL  %-14s %s" $item $message]; incr ::failures }

proc verdict {} {
  if {$::failures} {
    puts "handoff $::level $::step: $::failures failed"
    exit 1
  }
  puts "handoff $::level $::step: passed"
}

# ---------------------------------------------------------------------------
# Liberty and clock latency
# ---------------------------------------------------------------------------

# One corner per session, so that the fast view keeps its own clock-to-output
if {$step eq "timing"} {
  set corner $::env(CORNER)
  read_db $::env(ODB)
  read_cell_libs $corner
  read_parasitics $::env(SPEF)

  # The model is written without input drivers, because write_timing_model
  # counts the clock port's driver into every arc. The top's SDC has no
  # switch for that, so the command is dropped for this session.
  rename set_driving_cell ""
  proc set_driving_cell {args} {}
  read_sdc constraints/${level}_func.sdc
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${level}_$corner -cell_name $level $view/${level}_$corner.lib

  # Clock arrival at the registers and SRAMs, which the top balances
  # against its own registers
  if {$level eq "solver_tile"} {
    set sinks [concat [all_registers -clock_pins] \
      [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]]
    set arrivals [lmap pin $sinks {get_property $pin arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / max(1, [llength $arrivals])}]
    set latency [open $view/clock_latency_$corner.txt w]
    puts $latency [format "sinks %d min %.1f mean %.1f max %.1f" [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
    close $latency
  }
  exit
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# Written once the SPEF is read, as sign-off reads them, so that the port
# budgets name the register nearest the mean clock arrival
if {$step eq "sdc"} {
  set mode $::env(MODE)
  read_db $::env(ODB)
  read_cell_libs SS
  read_parasitics $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc constraints/${level}_$mode.sdc
  write_sdc $view/${level}_$mode.sdc
  exit
}

# ---------------------------------------------------------------------------
# Netlists and LEF
# ---------------------------------------------------------------------------

# The plain netlist leaves out the cells without signal pins (fill, taps,
# decaps), as sign-off's does. The netlist with supply pins keeps them for
# LVS.
if {$step eq "netlist"} {
  read_db $::env(ODB)
  set block [ord::get_db_block]
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
      }
      if {!$signals} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $view/$level.v
  write_verilog -include_pwr_gnd $view/$level.pg.v
  if {[setting WRITE_LEF] eq "1"} {
    write_abstract_lef $view/$level.lef
  }
  exit
}

# ---------------------------------------------------------------------------
# Read-back as a macro
# ---------------------------------------------------------------------------

# A level's LEF and its three Liberty views are read as a macro in OpenROAD,
# and a netlist with supply pins is linked against them: the top's with the
# tile's views, the tile's with the top's views beside it
if {$step eq "macro"} {
  set macro    $::env(MACRO)
  set macro_in $::env(MACRO_DIR)
  set netlist  $::env(NETLIST)
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
  }
  read_lef $macro_in/$macro.lef
  define_corners SS TT FF
  foreach corner {SS TT FF} {
    foreach lib [concat [cell_libs $corner] [sram_libs] [list $macro_in/${macro}_$corner.lib]] {
      read_liberty -corner $corner $lib
    }
  }
  read_verilog $netlist
  link_design $level

  set master [[ord::get_db] findMaster $macro]
  if {$master eq "NULL" || ![$master isBlock]} {
    fail lef "$macro is no block master in $macro_in/$macro.lef"
    verdict
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  pass lef [format "%s block of %.3f x %.3f um" $macro \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]

  set used 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    incr cells
    if {[$inst getMaster] eq $master} {
      incr used
    }
  }
  set expected [expr {$macro eq "solver_tile" ? 8 : 0}]
  if {$used != $expected} {
    fail link "$used $macro instances in $netlist, expected $expected"
  } else {
    pass link "$level linked from [file tail $netlist], $cells instances, $used of them $macro"
  }

  # Signal pins and directions of the LEF against each Liberty view. The
  # model lists the supply pins as inputs and each bus beside its bits, and
  # both are left out.
  set lef_pins {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
      continue
    }
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
  foreach corner {SS TT FF} {
    set cell [get_lib_cells -quiet ${macro}_$corner/$macro]
    if {$cell eq ""} {
      fail liberty "no cell $macro in library ${macro}_$corner"
      continue
    }
    set lib_pins {}
    foreach pin [get_lib_pins -quiet -of_objects $cell] {
      set name [get_property $pin name]
      set direction [get_property $pin direction]
      if {$name ni $supplies && $direction in {input output inout}} {
        dict set lib_pins $name $direction
      }
    }
    foreach name [dict keys $lib_pins] {
      if {[llength [dict filter $lib_pins key "$name\\\[*"]]} {
        dict unset lib_pins $name
      }
    }
    set differ {}
    foreach name [lsort -unique [concat [dict keys $lef_pins] [dict keys $lib_pins]]] {
      set in_lef [expr {[dict exists $lef_pins $name] ? [dict get $lef_pins $name] : "none"}]
      set in_lib [expr {[dict exists $lib_pins $name] ? [dict get $lib_pins $name] : "none"}]
      if {$in_lef ne $in_lib} {
        lappend differ "$name (LEF $in_lef, Liberty $in_lib)"
      }
    }
    if {![dict size $lib_pins]} {
      fail liberty "$macro $corner: no signal pin in the Liberty view"
    } elseif {[llength $differ]} {
      fail liberty "$macro $corner: [llength $differ] pins differ: [join [lrange $differ 0 4] {, }]"
    } else {
      pass liberty "$macro $corner: [dict size $lib_pins] signal pins, as in the LEF"
    }

    if {$macro ne "solver_tile"} continue
    set file $macro_in/clock_latency_$corner.txt
    if {![file exists $file]} {
      fail latency "no file $file"
    } elseif {![regexp {^sinks (\d+) min (\S+) mean (\S+) max (\S+)$} [string trim [exec cat $file]] -> count low mean high]
              || $count == 0 || !($low <= $mean && $mean <= $high)} {
      fail latency "$corner: not understood: [string trim [exec cat $file]]"
    } else {
      pass latency "$corner: mean $mean ps over $count sinks ($low to $high)"
    }
  }
  verdict
  exit
}

# ---------------------------------------------------------------------------
# Read-back of the timing views
# ---------------------------------------------------------------------------

# The netlist, SPEF and SDC of one mode and corner in sta. The worst setup
# and hold slack must lie within TOLERANCE_PCT of sign-off's, taken from
# every slack item of its run for the same mode and corner.
if {$step eq "slack"} {
  set mode      $::env(MODE)
  set corner    $::env(CORNER)
  set tolerance [setting TOLERANCE_PCT 1]
  set facts     [setting SIGNOFF_DIR build/signoff]/$level/timing/$mode/$corner/sta.tsv

  set worst {}
  if {![file exists $facts]} {
    fail signoff "no file $facts"
  } else {
    set stream [open $facts]
    while {[gets $stream line] >= 0} {
      set fields [split $line \t]
      if {[lindex $fields 0] ne "slack"} continue
      set side  [lindex $fields 1]
      set value [lindex $fields 4]
      if {$side ni {max min} || ![string is double -strict $value]} {
        close $stream
        fail signoff "slack line not understood in $facts: $line"
        verdict
      }
      set value [expr {$value * 1000.0}]
      if {![dict exists $worst $side] || $value < [dict get $worst $side]} {
        dict set worst $side $value
      }
    }
    close $stream
  }

  read_cell_libs $corner
  read_verilog $view/$level.v
  link_design $level
  read_parasitics $view/${level}_$corner.spef
  read_sdc $view/${level}_$mode.sdc
  set_propagated_clock [all_clocks]

  # Every loaded net must be annotated. A driver without loads (a repair
  # buffer left dangling) has no net in the SPEF and is only counted. A pin
  # that cannot be looked up counts as loaded.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set lines [split [string trim $annotation] \n]
  set heads [lsearch -all -regexp $lines {^Found \d+ (partially )?unannotated drivers}]
  if {[llength $heads] != 2 ||
      ![regexp {^Found (\d+) unannotated drivers} [lindex $lines [lindex $heads 0]] -> unannotated] ||
      ![regexp {^Found (\d+) partially unannotated drivers} [lindex $lines [lindex $heads 1]] -> partial] ||
      [lindex $heads 1] - [lindex $heads 0] - 1 != $unannotated} {
    fail parasitics "annotation report not understood: [lrange $lines 0 5]"
  } else {
    set loaded {}
    foreach line [lrange $lines [lindex $heads 0]+1 [lindex $heads 1]-1] {
      set name [string trim $line]
      set pin [get_pins -quiet $name]
      set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
      if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
          [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend loaded $name
      }
    }
    set spare [expr {$unannotated - [llength $loaded]}]
    if {[llength $loaded] || $partial} {
      fail parasitics "[llength $loaded] loaded drivers unannotated ([join [lrange $loaded 0 4] {, }]), $partial partially, from ${level}_$corner.spef"
    } else {
      pass parasitics "every loaded net annotated from ${level}_$corner.spef, $spare drivers without loads"
    }
  }

  foreach {item side} {setup max hold min} {
    set slack [worst_slack -$side]
    if {![string is double -strict $slack] || abs($slack) > 1e9} {
      fail $item "$mode $corner: no slack found (got '$slack')"
      continue
    }
    if {![dict exists $worst $side]} {
      fail $item [format "%s %s: %.1f ps, sign-off gives no %s slack in %s" $mode $corner $slack $side $facts]
      continue
    }
    set reference [dict get $worst $side]
    set difference [expr {$slack - $reference}]
    set figure [format "%s %s: %.1f ps, sign-off %.1f ps, difference %.2f ps" $mode $corner $slack $reference $difference]
    if {abs($difference) <= $tolerance / 100.0 * abs($reference)} {
      pass $item "$figure, within $tolerance%"
    } else {
      fail $item "$figure, over $tolerance%"
    }
  }
  verdict
  exit
}

error "STEP must be timing, sdc, netlist, macro or slack, not $step"
