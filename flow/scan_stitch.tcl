# ---------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by placement
# ---------------------------------------------------------------------------

source flow/setup.tcl

set in_odb $out_dir/placed.odb
if {[info exists ::env(STITCH_ODB)]} {
  set in_odb $::env(STITCH_ODB)
}
read_db $in_odb
set block [ord::get_db_block]

set problems {}
proc problem {text} {
  lappend ::problems $text
  puts "FAIL $text"
}

# Middle of an instance or a pin
proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------------------
# Net tracing
# ---------------------------------------------------------------------------

proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# An inverter whose output reaches only the given flop
proc stage_inverter {inverter flop_name} {
  set output [$inverter findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getInst] eq $inverter} continue
    if {[[$iterm getInst] getName] ne $flop_name} {
      return 0
    }
  }
  return 1
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Buffers, inverters and clock gates are passed on the way to a clock port
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      return ""
    }
    if {[string match "*dbBTerm*" $source]} {
      return [$source getName]
    }
    set inst [$source getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Buffers only: an inverter on a scan path would be a change of polarity
# that the chain report does not carry
proc through_buffers {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set source [driver $net]
    if {$source eq "NULL" || [string match "*dbBTerm*" $source]} {
      return $source
    }
    set master [[$source getInst] getMaster]
    if {![regexp {^(BUF|HB)} [$master getName]]} {
      return $source
    }
    set net [[lindex [signal_inputs [$source getInst]] 0] getNet]
  }
  return NULL
}

# ---------------------------------------------------------------------------
# Scan flops and their domains
# ---------------------------------------------------------------------------

set flops {}
set domain_of [dict create]
set place_of  [dict create]
set tiles     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  if {[$master isBlock]} {
    if {[$master getName] eq "solver_tile"} {
      lappend tiles $inst
    }
    continue
  }
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  if {![string match SDF* [$master getName]]} {
    if {![string match *reset_sync* $name]} {
      problem "functional flop without scan: $name ([$master getName])"
    }
    continue
  }
  if {[string match *reset_sync* $name]} {
    problem "reset synchronizer flop is a scan flop: $name"
    continue
  }
  if {![$inst isPlaced]} {
    problem "scan flop not placed: $name"
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    problem "no clock port found for $name"
    continue
  }
  lappend flops $name
  dict set domain_of $name $root
  dict set place_of  $name [center $inst]
}
puts "scan flops: [llength $flops]"

if {$design eq "solver_tile"} {
  set expected_domains {clk_core}
} else {
  set expected_domains {clk_core clk_map}
  if {[llength $tiles] != 8} {
    problem "expected 8 tiles, found [llength $tiles]"
  }
}
set domains [lsort -unique [dict values $domain_of]]
foreach domain $domains {
  if {$domain ni $expected_domains} {
    problem "scan flops clocked from $domain"
  }
}

# ---------------------------------------------------------------------------
# Synchronizer pairs
# ---------------------------------------------------------------------------

# A first stage travels with its second stage as one unit, so the first
# stage feeds nothing but its own second stage and no chain ends on it
set second_of [dict create]
foreach name $flops {
  if {![string match *sync*first_stage* $name]} {
    continue
  }
  set second [string map {first_stage second_stage} $name]
  if {![dict exists $domain_of $second]} {
    problem "no second stage for $name"
  } elseif {[dict get $domain_of $second] ne [dict get $domain_of $name]} {
    problem "synchronizer stages of $name in two domains"
  } else {
    dict set second_of $name $second
  }
}
set paired [dict values $second_of]

# Units by domain: {x y names}
set units [dict create]
foreach name $flops {
  if {$name in $paired} {
    continue
  }
  set names [list $name]
  if {[dict exists $second_of $name]} {
    lappend names [dict get $second_of $name]
  }
  lassign [dict get $place_of $name] x y
  dict lappend units [dict get $domain_of $name] [list $x $y $names]
}

# ---------------------------------------------------------------------------
# Ordering
# ---------------------------------------------------------------------------

proc unit_count {group} {
  set count 0
  foreach unit $group {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

# Splits a group into parts of equal flop count along x or y
proc split_group {group parts axis} {
  set index [expr {$axis eq "x" ? 0 : 1}]
  set sorted [lsort -integer -index $index $group]
  set total  [unit_count $sorted]
  set result {}
  set part   {}
  set count  0
  set done   0
  foreach unit $sorted {
    lappend part $unit
    incr count [llength [lindex $unit 2]]
    if {[llength $result] < $parts - 1 && $count >= ($done + 1) * $total / double($parts)} {
      lappend result $part
      set part {}
      incr done
    }
  }
  lappend result $part
  while {[llength $result] < $parts} {
    lappend result {}
  }
  return $result
}

# Four parts as quadrants, anything else as strips
proc partition {group parts} {
  if {$parts == 4} {
    set result {}
    foreach half [split_group $group 2 x] {
      lappend result {*}[split_group $half 2 y]
    }
    return $result
  }
  return [split_group $group $parts x]
}

# Serpentine in horizontal bands, begun at the corner nearest the start.
# The band height sqrt(3 w h / n) balances the zigzag inside a band against
# the return between bands.
proc serpentine {group start} {
  if {[llength $group] < 2} {
    return $group
  }
  set xs {}
  set ys {}
  foreach unit $group {
    lappend xs [lindex $unit 0]
    lappend ys [lindex $unit 1]
  }
  set x_low  [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low  [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set width  [expr {max($x_high - $x_low, 1)}]
  set height [expr {max($y_high - $y_low, 1)}]
  set band_height [expr {sqrt(3.0 * $width * $height / [llength $group])}]
  set bands [expr {max(1, int(round($height / $band_height)))}]

  lassign $start start_x start_y
  set upward  [expr {abs($start_y - $y_low) <= abs($start_y - $y_high)}]
  set eastward [expr {abs($start_x - $x_low) <= abs($start_x - $x_high)}]

  set members [dict create]
  foreach unit $group {
    set band [expr {min($bands - 1, int(($bands * ([lindex $unit 1] - $y_low)) / ($height + 1)))}]
    if {!$upward} {
      set band [expr {$bands - 1 - $band}]
    }
    dict lappend members $band $unit
  }
  set ordered {}
  for {set band 0} {$band < $bands} {incr band} {
    if {![dict exists $members $band]} {
      continue
    }
    set direction [expr {(($band % 2) == 0) == $eastward ? "-increasing" : "-decreasing"}]
    lappend ordered {*}[lsort -integer $direction -index 0 [dict get $members $band]]
  }
  return $ordered
}

proc flatten {group} {
  set names {}
  foreach unit $group {
    lappend names {*}[lindex $unit 2]
  }
  return $names
}

# ---------------------------------------------------------------------------
# Chain plans
# ---------------------------------------------------------------------------

# Each plan: chain number, head net, flops, tail (a net that the last QN
# joins, or a scan_out port), and the tile chain it passes through
set plans {}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    problem "no port $name"
    return NULL
  }
  return [$bterm getNet]
}

proc port_place {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {0 0}
  }
  return [center $bterm]
}

proc domain_units {domain} {
  if {[dict exists $::units $domain]} {
    return [dict get $::units $domain]
  }
  return {}
}

if {$design eq "solver_tile"} {
  set chains 4
  set groups [partition [domain_units clk_core] $chains]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set start [port_place scan_in\[$chain\]]
    set order [flatten [serpentine [lindex $groups $chain] $start]]
    lappend plans [list $chain [port_net scan_in\[$chain\]] $order scan_out\[$chain\] ""]
  }
} else {
  # Tile t: the tile whose scan_in[c] comes from scan_in[4t+c]
  set tile_of [dict create]
  foreach tile $tiles {
    for {set c 0} {$c < 4} {incr c} {
      set iterm  [$tile findITerm scan_in\[$c\]]
      set source [through_buffers [$iterm getNet]]
      if {$source eq "NULL" || ![string match "*dbBTerm*" $source] \
          || ![regexp {^scan_in\[([0-9]+)\]$} [$source getName] -> port]} {
        problem "[$tile getName] scan_in\[$c\] does not come from a scan_in port"
        continue
      }
      if {$port % 4 != $c} {
        problem "[$tile getName] scan_in\[$c\] comes from scan_in\[$port\]"
        continue
      }
      dict set tile_of [expr {$port / 4}] $tile
    }
  }

  # Chain ends
  # Chains 0 to 31 end on a core register beside their scan_out port, so
  # that the port is timed from that register and not from inside a tile
  # across the die. Single registers are paired with ports nearest first,
  # and they leave the pool before the tiles share it out.
  set pairs {}
  set index 0
  foreach unit [domain_units clk_core] {
    lassign $unit x y names
    if {[llength $names] == 1} {
      for {set chain 0} {$chain < 32} {incr chain} {
        lassign [port_place scan_out\[$chain\]] port_x port_y
        lappend pairs [list [expr {abs($x - $port_x) + abs($y - $port_y)}] $index $chain]
      }
    }
    incr index
  }
  set chain_end [dict create]
  set end_units [dict create]
  foreach entry [lsort -integer -index 0 $pairs] {
    lassign $entry distance index chain
    if {[dict exists $chain_end $chain] || [dict exists $end_units $index]} {
      continue
    }
    set name [lindex [lindex [domain_units clk_core] $index] 2 0]
    dict set chain_end $chain $name
    dict set end_units $index $chain
    puts [format "chain %2d ends on %s, %.2f um from scan_out\[%d\]" \
      $chain $name [expr {double($distance) / [$block getDbUnitsPerMicron]}] $chain]
    if {[dict size $chain_end] == 32} {
      break
    }
  }
  for {set chain 0} {$chain < 32} {incr chain} {
    if {![dict exists $chain_end $chain]} {
      problem "no core register left to end chain $chain"
    }
  }

  # Top core flops go to the nearest tile that still has room. Each tile
  # takes an eighth of them and one more at most, which keeps the 32 chains
  # close in length.
  set core_units {}
  set index 0
  foreach unit [domain_units clk_core] {
    if {![dict exists $end_units $index]} {
      lappend core_units $unit
    }
    incr index
  }
  set capacity [expr {([unit_count $core_units] + 7) / 8 + 1}]
  set distances {}
  set index 0
  foreach unit $core_units {
    lassign $unit x y
    dict for {t tile} $tile_of {
      set box [$tile getBBox]
      set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
      set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
      lappend distances [list [expr {$dx + $dy}] $index $t]
    }
    incr index
  }
  set owner [dict create]
  set load  [dict create]
  foreach t [dict keys $tile_of] {
    dict set load $t 0
  }
  foreach entry [lsort -integer -index 0 $distances] {
    lassign $entry distance index t
    if {[dict exists $owner $index]} {
      continue
    }
    set size [llength [lindex [lindex $core_units $index] 2]]
    if {[dict get $load $t] + $size > $capacity} {
      continue
    }
    dict set owner $index $t
    dict incr load $t $size
  }
  set near [dict create]
  set index 0
  foreach unit $core_units {
    if {![dict exists $owner $index]} {
      problem "no tile took [lindex $unit 2]"
    } else {
      dict lappend near [dict get $owner $index] $unit
    }
    incr index
  }

  # Each chain ends on the tile's own scan_in pin
  for {set t 0} {$t < 8} {incr t} {
    if {![dict exists $tile_of $t]} {
      continue
    }
    set tile  [dict get $tile_of $t]
    set group {}
    if {[dict exists $near $t]} {
      set group [dict get $near $t]
    }
    set parts [partition $group 4]
    for {set c 0} {$c < 4} {incr c} {
      set chain [expr {4 * $t + $c}]
      set tile_pin [$tile findITerm scan_in\[$c\]]
      set order [serpentine [lindex $parts $c] [port_place scan_in\[$chain\]]]
      if {[llength $order] > 1} {
        lassign [lindex $order 0] first_x first_y
        lassign [lindex $order end] last_x last_y
        lassign [center $tile_pin] pin_x pin_y
        if {abs($first_x - $pin_x) + abs($first_y - $pin_y) < abs($last_x - $pin_x) + abs($last_y - $pin_y)} {
          set order [lreverse $order]
        }
      }
      lappend plans [list $chain [$tile_pin getNet] [flatten $order] $tile_pin "[$tile getName]/$c"]
    }
  }

  set order [flatten [serpentine [domain_units clk_map] [port_place scan_in\[32\]]]]
  lappend plans [list 32 [port_net scan_in\[32\]] $order scan_out\[32\] ""]
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

set net_count 0
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_net_[incr ::net_count]"]
    $iterm connect $net
  }
  return $net
}

# The scan_out port keeps its output buffer, whose tie-low input becomes
# the last flop's output. A port driven by a bare tie cell is moved instead.
proc join_port {port net} {
  set port_net [port_net $port]
  set source [driver $port_net]
  if {$source ne "NULL" && [string match "*dbITerm*" $source]} {
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set input [lindex [signal_inputs $inst] 0]
      $input disconnect
      $input connect $net
      return
    }
    if {[string match TIE* $master]} {
      $source disconnect
      [$::block findBTerm $port] connect $net
      if {[llength [$port_net getITerms]] == 0 && [llength [$port_net getBTerms]] == 0} {
        odb::dbNet_destroy $port_net
      }
      return
    }
  }
  problem "$port is driven by neither a buffer nor a tie cell"
}

foreach plan $plans {
  lassign $plan chain head order tail through
  set previous $head
  foreach name $order {
    set inst [$block findInst $name]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst]
  }
  if {[llength $order] == 0} {
    continue
  }
  if {$through ne ""} {
    $tail disconnect
    $tail connect $previous
  } else {
    join_port $tail $previous
  }
}

# Tie cells whose only loads were scan_out buffers
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set empty 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] eq "SIGNAL" && $net ne "NULL"
        && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      set empty 0
    }
  }
  if {$empty} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] eq "SIGNAL" && $net ne "NULL"} {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}

# ---------------------------------------------------------------------------
# Port buffers and chain ends of the top
# ---------------------------------------------------------------------------

if {$design ne "solver_tile"} {
  # Buffer origin beside a pin, in um: the pin's row at the nearer core edge,
  # one buffer width further in for each buffer already put in that row. The
  # clock tree stage legalizes them with the rest.
  set row_fill [dict create]
  proc beside_pin {bterm width} {
    set core [$::block getCoreArea]
    set row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
    lassign [center $bterm] x y
    set row [expr {max(0, ($y - [$core yMin]) / $row_height)}]
    set east [expr {2 * $x > [$core xMin] + [$core xMax]}]
    set key "$row $east"
    set count 0
    if {[dict exists $::row_fill $key]} {
      set count [dict get $::row_fill $key]
    }
    dict set ::row_fill $key [expr {$count + 1}]
    set origin_x [expr {$east ? [$core xMax] - ($count + 1) * $width : [$core xMin] + $count * $width}]
    set origin_y [expr {[$core yMin] + $row * $row_height}]
    set dbu [$::block getDbUnitsPerMicron]
    return [list [expr {double($origin_x) / $dbu}] [expr {double($origin_y) / $dbu}]]
  }

  suppress_message STA 1212
  read_timing
  set port_buffer BUFx2_ASAP7_75t_R
  set port_buffer_width [[[ord::get_db] findMaster $port_buffer] getWidth]

  # Every output port is driven by a buffer of its own beside its pin
  set output_buffers 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    insert_buffer -load_pins [get_ports [$bterm getName]] -buffer_cell $port_buffer \
      -location [beside_pin $bterm $port_buffer_width] \
      -buffer_name port_out_buffer_ -net_name port_out_net_
    incr output_buffers
  }
  puts "output ports buffered: $output_buffers"

  # The scan enable port meets one buffer, and repair in the later stages
  # builds the tree behind it
  set enable [$block findBTerm scan_en]
  set loads [[$enable getNet] getITerms]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    insert_buffer -net [[$enable getNet] getName] -buffer_cell $port_buffer \
      -location [beside_pin $enable $port_buffer_width] \
      -buffer_name port_in_buffer_ -net_name port_in_net_
    puts "scan_en buffered"
  }

  # The chain end register takes the net between the tile and the port
  # buffer, and the port buffer takes the register's output
  dict for {chain name} $chain_end {
    set buffer [[driver [port_net scan_out\[$chain\]]] getInst]
    set input  [lindex [signal_inputs $buffer] 0]
    set tile_net [$input getNet]
    set register [$block findInst $name]
    $input disconnect
    $input connect [output_net $register]
    set si [$register findITerm SI]
    $si disconnect
    $si connect $tile_net
  }
}

# ---------------------------------------------------------------------------
# Check by tracing back from every scan_out port
# ---------------------------------------------------------------------------

# The walk reads only the stitched connections, so it checks the plans as
# well as the wiring
set chain_count [expr {$design eq "solver_tile" ? 4 : 33}]
set seen [dict create]
set report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [port_net scan_out\[$chain\]]
  set walk {}
  set through ""
  set after_tile 0
  set complete 0
  for {set step 0} {$step < 1000000 && $net ne "NULL"} {incr step} {
    set source [through_buffers $net]
    if {$source eq "NULL"} {
      break
    }
    if {[string match "*dbBTerm*" $source]} {
      set complete [expr {[$source getName] eq "scan_in\[$chain\]"}]
      break
    }
    set inst [$source getInst]
    if {[[$inst getMaster] isBlock]} {
      if {$through ne "" || ![regexp {^scan_out\[([0-9])\]$} [[$source getMTerm] getName] -> c]} {
        break
      }
      set through "[$inst getName]/$c"
      set after_tile [llength $walk]
      set net [[$inst findITerm scan_in\[$c\]] getNet]
      continue
    }
    if {![string match SDF* [[$inst getMaster] getName]] || [[$source getMTerm] getName] ne "QN"} {
      break
    }
    set walk [linsert $walk 0 [$inst getName]]
    set net [[$inst findITerm SI] getNet]
  }
  if {!$complete} {
    problem "chain $chain does not trace back to scan_in\[$chain\]"
    continue
  }

  if {$design eq "solver_top" && $chain < 32} {
    set expected "[[dict get $tile_of [expr {$chain / 4}]] getName]/[expr {$chain % 4}]"
    if {$through ne $expected} {
      problem "chain $chain passes through '$through', not $expected"
    }
    # Exactly the planned register between the tile and the port
    set end ""
    if {[dict exists $chain_end $chain]} {
      set end [dict get $chain_end $chain]
    }
    set tail [lrange $walk [expr {[llength $walk] - $after_tile}] end]
    if {$tail ne [list $end]} {
      problem "chain $chain ends on [llength $tail] registers after the tile ([join $tail ", "]), not on $end alone"
    }
  }
  if {$design eq "solver_top" && $chain == 32 && $through ne ""} {
    problem "chain 32 passes through $through"
  }
  set chain_domains {}
  foreach name $walk {
    if {[dict exists $seen $name]} {
      problem "$name is on chains [dict get $seen $name] and $chain"
    }
    dict set seen $name $chain
    if {[dict exists $domain_of $name]} {
      lappend chain_domains [dict get $domain_of $name]
    }
  }
  set chain_domains [lsort -unique $chain_domains]
  if {[llength $chain_domains] > 1} {
    problem "chain $chain mixes $chain_domains"
  }
  if {$design eq "solver_top" && [llength $walk] > 0} {
    set wanted [expr {$chain == 32 ? "clk_map" : "clk_core"}]
    if {$chain_domains ne $wanted} {
      problem "chain $chain is clocked from $chain_domains, not $wanted"
    }
  }

  # Synchronizer order and fan-out
  set position 0
  foreach name $walk {
    if {[dict exists $second_of $name]} {
      set second [dict get $second_of $name]
      if {[lindex $walk [expr {$position + 1}]] ne $second} {
        problem "$name is not followed by $second on chain $chain"
      }
      # The flops have only QN, so synthesis puts an inverter between the
      # stages. It passes when it feeds nothing but the second stage.
      foreach iterm [[[[$block findInst $name] findITerm QN] getNet] getITerms] {
        set reader [$iterm getInst]
        if {[$reader getName] in [list $name $second]} continue
        if {[string match INV* [[$reader getMaster] getName]] && [stage_inverter $reader $second]} continue
        problem "$name also feeds [$reader getName]"
      }
    }
    incr position
  }
  if {[llength $walk] > 0 && [string match *sync*first_stage* [lindex $walk end]]} {
    problem "chain $chain ends on [lindex $walk end]"
  }

  set first "-"
  set last  "-"
  if {[llength $walk] > 0} {
    set first [lindex $walk 0]
    set last  [lindex $walk end]
  }
  if {$through eq ""} {
    set through "-"
  }
  lappend report [list $chain [llength $walk] $through $first $last]
}

foreach name $flops {
  if {![dict exists $seen $name]} {
    problem "scan flop left unstitched: $name"
  }
}

# Every output port hangs on a buffer of its own, and scan_en meets one
# buffer, each within reach of its pin
if {$design ne "solver_tile"} {
  set reach_um 10
  foreach bterm [$block getBTerms] {
    set net  [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
      set pins [$net getITerms]
      if {[llength $pins] != 1 || [llength [$net getBTerms]] != 1 || [[lindex $pins 0] getIoType] ne "OUTPUT"} {
        problem "$name is not driven by a buffer of its own"
        continue
      }
    } elseif {$name eq "scan_en"} {
      set pins [$net getITerms]
      if {[llength $pins] != 1} {
        problem "scan_en meets [llength $pins] pins, not one buffer"
        continue
      }
    } else {
      continue
    }
    set buffer [[lindex $pins 0] getInst]
    if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
      problem "$name meets [$buffer getName] ([[$buffer getMaster] getName]), not a buffer"
      continue
    }
    lassign [center $bterm] pin_x pin_y
    lassign [center $buffer] buffer_x buffer_y
    set distance [expr {double(abs($pin_x - $buffer_x) + abs($pin_y - $buffer_y)) / [$block getDbUnitsPerMicron]}]
    if {$distance > $reach_um} {
      problem [format "%s buffer %s is %.1f um from the pin" $name [$buffer getName] $distance]
    }
  }
}

# Tile chains may differ by one synchronizer pair at most
if {$design eq "solver_tile" && [llength $report] == 4} {
  set lengths {}
  foreach line $report {
    lappend lengths [lindex $line 1]
  }
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2} {
    problem "chain lengths $lengths are not balanced"
  }
}

# ---------------------------------------------------------------------------
# Chain report, database and netlist
# ---------------------------------------------------------------------------

set report_file [open $out_dir/scan_chains.txt w]
puts $report_file [format "%-6s %-7s %-20s %-60s %s" chain length through first last]
foreach line $report {
  puts $report_file [format "%-6s %-7s %-20s %-60s %s" {*}$line]
}
close $report_file
puts "chains: [llength $report], scan flops stitched: [dict size $seen] of [llength $flops]"

if {[llength $problems] > 0} {
  puts "scan stitch failed: [llength $problems] problems"
  exit 1
}

save_stage stitched
write_verilog $out_dir/stitched.v
