# ---------------------------------------------------------------------------
# setup.tcl  OpenROAD session set-up shared by the stages
# ---------------------------------------------------------------------------

source flow/platform.tcl

set design    $::env(DESIGN)
set out_dir   $::env(OUT_DIR)
set threads   $::env(THREADS)
set_thread_count $threads

# Libraries and views
proc read_views {} {
  global tech_lef cell_lefs sram_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach lef $sram_lefs {
    read_lef $lef
  }
  if {[info exists ::env(BLOCK_LEFS)]} {
    foreach lef $::env(BLOCK_LEFS) {
      read_lef $lef
    }
  }
}

# Slow corner only unless the stage asks for more. Blocks bring their own
# view for each corner.
proc read_timing {{corners slow}} {
  array set letter {slow SS typical TT fast FF}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set libs [concat [cell_libs $letter($corner)] [sram_libs]]
    if {[info exists ::env(BLOCK_LIB_[string toupper $corner])]} {
      lappend libs $::env(BLOCK_LIB_[string toupper $corner])
    }
    foreach lib $libs {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

proc read_sdc_files {} {
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
}

# Layer resistance and capacitance from the platform's correlation; clock
# nets are estimated on M5, where the tree will run
# Electrical repair with a margin under the slew and capacitance limits
# (REPAIR_SLEW_MARGIN, REPAIR_CAP_MARGIN, in percent). Without one, a weak
# cell that drives a long net just under the limit on placement estimates
# ends over it on extracted wires, and its slew slows every later stage of
# the path (runs/solver_tile_closure.rst).
proc repair_design_margins {} {
  set args {}
  foreach {name flag} {REPAIR_SLEW_MARGIN -slew_margin REPAIR_CAP_MARGIN -cap_margin} {
    if {[info exists ::env($name)]} {
      lappend args $flag $::env($name)
    }
  }
  return $args
}

proc set_parasitic_layers {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Layout stages time the scan enable as a data input (see the SDC). Once
# the tree is built, the port budgets follow its mean arrival.
proc load_stage {odb {corners slow} {tree_built 0}} {
  read_db $odb
  read_timing $corners
  set ::flow_scan_free 1
  set ::clock_tree_built $tree_built
  read_sdc_files
  set_parasitic_layers
  set_dont_use $::dont_use_cells
}

proc save_stage {name} {
  global out_dir
  write_db $out_dir/$name.odb.part
  file rename -force $out_dir/$name.odb.part $out_dir/$name.odb
}
