# ---------------------------------------------------------------------------
# floorplan_tile.tcl  Tile outline, macro columns, rows and pins
# ---------------------------------------------------------------------------

source flow/setup.tcl
suppress_message STA 1212
read_views
read_timing
read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc snap {value grid} { return [expr {round($value / $grid) * $grid}] }

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# Sizes from the kit: the two SRAM masters and the row site
set wide [[ord::get_db] findMaster fakeram_256x128]
set pose [[ord::get_db] findMaster fakeram_256x64]
set macro_width [um [$wide getWidth]]
set wide_height [um [$wide getHeight]]
set pose_height [um [$pose getHeight]]

# The outline is a setting (flow/README.rst derives it). The centre takes
# what the four columns and their pin channels leave of the width.
set pin_channel  5.0
lassign $::env(TILE_OUTLINE) tile_width tile_height
set centre_width [expr {$tile_width - 4 * $macro_width - 2 * $pin_channel}]
if {$centre_width < 40.0} {
  error "tile outline $tile_width um leaves a centre of $centre_width um"
}
if {$wide_height + $pose_height > $tile_height} {
  error "tile outline $tile_height um is lower than a macro column"
}

# The rows start one row above the die edge. A ground rail on the edge
# itself loses its vias to pdngen, which removes every via that leaves the
# die, and the bottom row's cells are then cut off from the grid.
set row_height 0.27
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $tile_width $tile_height] \
  -core_area [list 0 $row_height $tile_width $tile_height]
source $platform_dir/openRoad/make_tracks.tcl

# Rows end a fraction of a site or row short of the die, and macros stay
# inside the rows
set core_top  [um [[$block getCoreArea] yMax]]
set core_east [um [[$block getCoreArea] xMax]]

# ---------------------------------------------------------------------------
# Macro columns
# ---------------------------------------------------------------------------

# Macro x on the 0.432 um grid (site, M3 and M5 pitches), y on the M4
# pitch, so that the M4 pins meet M4 tracks
set grid_x 0.432
set grid_y 0.048

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set block_banks [instances_of fakeram_256x128]
set pose_banks  [instances_of fakeram_256x64]
if {[llength $block_banks] != 4 || [llength $pose_banks] != 5} {
  error "expected 4 block banks and 5 pose banks, found [llength $block_banks] and [llength $pose_banks]"
}

# Columns from west to east. Pins sit on the macro's west edge, so the west
# columns are mirrored to face east; each column faces its pin channel or the
# centre.
set inner_west [snap [expr {$macro_width + $pin_channel}] $grid_x]
set inner_east [snap [expr {$tile_width - 2 * $macro_width - $pin_channel}] $grid_x]
set outer_east [expr {floor(($core_east - $macro_width) / $grid_x) * $grid_x}]
set columns [list \
  [list 0.0         MY] \
  [list $inner_west MY] \
  [list $inner_east R0] \
  [list $outer_east R0]]

# Columns stand against the north edge, pose bank below block bank. Height
# beyond the columns becomes a band along the spine edge for the port units.
# Abutted, the block bank's lowest M4 pin came closer to the pose bank's top
# edge shapes than M4 spacing allows, so four M4 pitches separate the banks.
set bank_gap [expr {4 * $grid_y}]
set column_height [expr {$pose_height + $bank_gap + $wide_height}]
set pose_y  [expr {floor(($core_top - $column_height) / $grid_y) * $grid_y}]
set block_y [expr {$pose_y + $pose_height + $bank_gap}]
foreach column $columns block_bank [lrange $block_banks 0 3] pose_bank [lrange $pose_banks 0 3] {
  lassign $column x orient
  place_macro -macro_name $pose_bank  -location [list $x $pose_y]  -orientation $orient
  place_macro -macro_name $block_bank -location [list $x $block_y] -orientation $orient
}

# Fifth pose bank at the far end of the centre, facing west
set centre_west [expr {$inner_west + $macro_width}]
set centre_east $inner_east
set fifth_x [snap [expr {($centre_west + $centre_east - $macro_width) / 2}] $grid_x]
set fifth_y [expr {floor(($core_top - $pose_height) / $grid_y) * $grid_y}]
place_macro -macro_name [lindex $pose_banks 4] -location [list $fifth_x $fifth_y] -orientation R0

foreach inst [concat $block_banks $pose_banks] {
  [$block findInst $inst] setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Rows, halos and taps
# ---------------------------------------------------------------------------

# One micron of keep-out around every macro, which leaves three microns of
# rows in each pin channel for hold buffers
set macro_halo 1.0
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 2.0

# Global placement ignores rows, so the keep-outs are also hard blockages
set halo_dbu [expr {round($macro_halo * $dbu)}]
set die [$block getDieArea]
foreach inst [concat $block_banks $pose_banks] {
  set box [[$block findInst $inst] getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$die xMin], [$box xMin] - $halo_dbu)}] [expr {max([$die yMin], [$box yMin] - $halo_dbu)}] \
    [expr {min([$die xMax], [$box xMax] + $halo_dbu)}] [expr {min([$die yMax], [$box yMax] + $halo_dbu)}]
}

# Utilization that the scan netlist will give: cell area with every flop at
# its scan twin's size, over the core less the macros
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive flavour]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set free_area [expr {$tile_width * $tile_height - $macro_area}]
puts [format "projected utilization %.1f%% (%.0f um2 of cells in %.0f um2)" \
  [expr {100.0 * $cell_area / $free_area}] $cell_area $free_area]

# ---------------------------------------------------------------------------
# Layout rules
# ---------------------------------------------------------------------------

source flow/rules.tcl
reserve_tracks M6 5
create_clock_rules M5 M6

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

source flow/pdn_tile.tcl

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Every signal pin sits on the south (spine) edge inside the centre span,
# alternating M5 and M3, in data-flow order from west to east: scan and
# control, contributions, broadcast, results. The clock takes the middle.
proc bus_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}
set pin_order [bus_ports {
  scan_in* scan_en tile_id* rst_n
  contrib_valid contrib_last contrib_data* contrib_ready
  bcast_valid bcast_kind* bcast_index* bcast_data* bcast_credit
  result_ready result_valid result_kind* result_index* result_data*
  scan_out*
}]
set middle [expr {[llength $pin_order] / 2}]
set pin_order [linsert $pin_order $middle clk_core]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $pin_order} {
    error "port [$bterm getName] has no place in the pin order"
  }
}

# The span runs between the inner columns, less a margin, and steps over
# the M5 straps of the grid
set pin_margin 1.0
set span_west  [expr {$centre_west + $pin_margin}]
set span_east  [expr {$centre_east - $pin_margin}]
set strap_clearance 0.1
set free [list [list $span_west $span_east]]
foreach swire [concat [[$block findNet VDD] getSWires] [[$block findNet VSS] getSWires]] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
    set low  [expr {[um [$box xMin]] - $strap_clearance}]
    set high [expr {[um [$box xMax]] + $strap_clearance}]
    set cut {}
    foreach interval $free {
      lassign $interval a b
      if {$high <= $a || $low >= $b} {
        lappend cut $interval
        continue
      }
      if {$low > $a} { lappend cut [list $a $low] }
      if {$high < $b} { lappend cut [list $high $b] }
    }
    set free $cut
  }
}
set free [lsort -real -index 0 $free]
set free_length 0.0
foreach interval $free {
  set free_length [expr {$free_length + [lindex $interval 1] - [lindex $interval 0]}]
}

set pin_pitch  [expr {$free_length / [llength $pin_order]}]
set pin_layers {M5 M3}
set pin_depth  0.2
array set track_offset {M3 0.009 M5 0.012}
array set track_pitch  {M3 0.036 M5 0.048}
array set pin_width    {M3 0.018 M5 0.024}

# Walk the free intervals, one pin each pitch; a pin keeps half a pitch
# from an interval's ends
set slot 0
set interval 0
set along [expr {$pin_pitch / 2}]
foreach name $pin_order {
  while {$along > [lindex $free $interval 1] - [lindex $free $interval 0]} {
    set along [expr {$along - ([lindex $free $interval 1] - [lindex $free $interval 0])}]
    incr interval
  }
  set x [expr {[lindex $free $interval 0] + $along}]
  set layer [lindex $pin_layers [expr {$slot % 2}]]
  set x [expr {$track_offset($layer) + round(($x - $track_offset($layer)) / $track_pitch($layer)) * $track_pitch($layer)}]
  place_pin -pin_name $name -layer $layer -location [list $x [expr {$pin_depth / 2}]] \
    -pin_size [list $pin_width($layer) $pin_depth] -force_to_die_boundary -placed_status
  set along [expr {$along + $pin_pitch}]
  incr slot
}

save_stage floorplan
report_design_area
