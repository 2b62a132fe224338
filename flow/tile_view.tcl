# ---------------------------------------------------------------------------
# tile_view.tcl  The tile's M6 obstructions in the top's routers
# ---------------------------------------------------------------------------

# The top's layout stages read a tile view without M6 obstructions
# (BLOCK_LEFS): the global router merges a block's obstructions layer by
# layer, and with M6 in them it counts no M7 capacity over any tile. The
# floorplan draws the tile's M6 shapes as the top's own obstructions for the
# global router. Ahead of detailed routing they move into the master, from
# the tile's full view (BLOCK_OBS_LEF), so that the detailed router,
# sign-off and hand-off see the tile as its own LEF draws it.

# Obstruction rectangles (um) of one layer in a LEF macro
proc lef_obstructions {lef layer_name} {
  set rects {}
  set inside 0
  set layer ""
  set view [open $lef]
  while {[gets $view line] >= 0} {
    set line [string trim $line]
    if {$line eq "OBS"} {
      set inside 1
      continue
    }
    if {!$inside} continue
    if {$line eq "END"} break
    if {[regexp {^LAYER (\S+)} $line -> layer]} continue
    if {$layer eq $layer_name && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      lappend rects [list $x0 $y0 $x1 $y1]
    }
  }
  close $view
  if {![llength $rects]} {
    error "no $layer_name obstruction in $lef"
  }
  return $rects
}

# The full view's obstructions of one layer join the master
proc add_master_obstructions {master_name lef layer_name} {
  set master [[ord::get_db] findMaster $master_name]
  set layer  [[ord::get_db_tech] findLayer $layer_name]
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $layer} {
      error "$master_name already has $layer_name obstructions"
    }
  }
  set count 0
  foreach rect [lef_obstructions $lef $layer_name] {
    lassign [lmap value $rect {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $master $layer $x0 $y0 $x1 $y1
    incr count
  }
  puts "$master_name: $count $layer_name obstructions added from [file tail $lef]"

  # The floorplan's copies over the instances go
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master} {
      lappend boxes [$inst getBBox]
    }
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} continue
    foreach inst_box $boxes {
      if {[$box xMin] >= [$inst_box xMin] && [$box xMax] <= [$inst_box xMax]
          && [$box yMin] >= [$inst_box yMin] && [$box yMax] <= [$inst_box yMax]} {
        odb::dbObstruction_destroy $obstruction
        incr removed
        break
      }
    }
  }
  if {$removed != $count * [llength $boxes]} {
    error "removed $removed drawn $layer_name obstructions, expected [expr {$count * [llength $boxes]}]"
  }
  puts "top: $removed drawn $layer_name obstructions over the tiles removed"
}
