# ---------------------------------------------------------------------------
# synth.tcl  Yosys synthesis of one level at the slow corner
# ---------------------------------------------------------------------------

yosys -import
source flow/platform.tcl

set design   $::env(DESIGN)
set out_dir  $::env(OUT_DIR)
set lib_copy $::env(BUILD_DIR)/lib
file mkdir $out_dir $lib_copy

# ABC reads no compressed Liberty, so the slow views are unpacked once
set libs {}
foreach lib [concat [cell_libs SS] [sram_libs]] {
  set plain $lib_copy/[file rootname [file tail $lib]]
  if {[file extension $lib] ne ".gz"} {
    set plain $lib_copy/[file tail $lib]
  }
  # Each synthesis unpacks into a file of its own, since both levels run side
  # by side and may find the same view missing.
  if {![file exists $plain]} {
    set part $plain.[pid]
    if {[file extension $lib] eq ".gz"} {
      exec gzip -dc $lib > $part
    } else {
      file copy -force $lib $part
    }
    file rename -force $part $plain
  }
  lappend libs $plain
}
set macro_libs [sram_libs]
if {[info exists ::env(BLOCK_LIBS)]} {
  lappend libs {*}$::env(BLOCK_LIBS)
  lappend macro_libs {*}$::env(BLOCK_LIBS)
}

set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# ---------------------------------------------------------------------------
# Read
# ---------------------------------------------------------------------------

# Kit cells, SRAMs and hardened blocks stand as black boxes. Register arrays
# stay flops, because their entries sit behind clock gates of their own.
foreach lib $libs {
  read_liberty -lib -overwrite $lib
}
set slang_args {}
if {[info exists ::env(BLACK_BOXES)]} {
  foreach module $::env(BLACK_BOXES) {
    lappend slang_args --blackboxed-module $module
  }
}
set lane_module fma_lane
set lane_source [lsearch -inline -glob $::env(RTL_FILES) *$lane_module.sv]
if {$lane_source ne ""} {
  lappend slang_args --blackboxed-module $lane_module
}

# Register array shapes
# The front end flattens an unpacked array into one vector, first element on
# top. A second read with memories gives each array's width, size and first
# index, so that its flops can be named by element and bit as in the RTL. It
# runs in a Yosys of its own, because work in this session would move the
# generated names and with them the mapping.
set probe $out_dir/arrays.ys
set file [open $probe w]
foreach lib $libs {
  puts $file "read_liberty -lib $lib"
}
puts $file "read_slang -D SYNTHESIS --ignore-assertions --top $design $slang_args $::env(RTL_FILES)"
puts $file "memory_collect"
puts $file "tee -q -o $out_dir/arrays.il dump t:\$mem_v2"
close $file
exec -ignorestderr [file readlink /proc/[pid]/exe] -q -s $probe

set arrays [dict create]
set file [open $out_dir/arrays.il]
foreach line [split [read $file] \n] {
  regexp {attribute \\src "([^:]+):(\d+)\.(\d+)} $line -> source row column
  if {[regexp {^\s*cell \$mem_v2 (\S+)} $line -> array]} {
    set shape [dict create source $source row $row column $column]
  }
  foreach key {WIDTH OFFSET SIZE} {
    if {[regexp "parameter \\\\$key (\\d+)" $line -> value]} {
      dict set shape $key $value
    }
  }
  if {[regexp {^\s*end\s*$} $line] && [info exists shape]} {
    if {[string index $array 0] eq "\\"} {
      dict set arrays [string range $array 1 end] $shape
    }
    unset shape
  }
}
close $file

# The shapes carry no direction, so only arrays declared [N] or [low:high]
# are renamed
dict for {array shape} $arrays {
  set file [open [dict get $shape source]]
  set lines [split [read $file] \n]
  close $file
  set text [string range [lindex $lines [dict get $shape row]-1] [dict get $shape column]-1 end]
  regexp {^\w+\s*((?:\[[^\]]*\]\s*)*)} $text -> dimensions
  set dimensions [regexp -all -inline {\[[^\]]*\]} $dimensions]
  set ascending [expr {[llength $dimensions] == 1}]
  if {[regexp {\[\s*(\d+)\s*:\s*(\d+)\s*\]} [lindex $dimensions 0] -> left right]} {
    set ascending [expr {$ascending && $left < $right}]
  } elseif {[string match {*:*} [lindex $dimensions 0]]} {
    set ascending 0
  }
  if {!$ascending} {
    puts "register array $array $dimensions keeps its vector names"
    dict unset arrays $array
  }
}

read_slang -D SYNTHESIS --ignore-assertions --no-implicit-memories --top $design {*}$slang_args {*}$::env(RTL_FILES)

# FMA lanes
# The front end flattens every module, so the lane is read on its own and
# kept whole until mapped. Its black-box instances carry the lane's local
# parameters, which the real module does not take.
if {$lane_source ne ""} {
  delete =$lane_module
  set file [open $lane_source]
  set text [read $file]
  close $file
  foreach {match name} [regexp -all -inline {localparam\s+[^=;]*?(\w+)\s*=} $text] {
    setparam -unset $name t:$lane_module
  }
  read_slang -D SYNTHESIS --ignore-assertions --no-implicit-memories --top $lane_module $lane_source
  setattr -mod -set keep_hierarchy 1 $lane_module
}
setattr -unset init
hierarchy -check -top $design

# ---------------------------------------------------------------------------
# Generic synthesis
# ---------------------------------------------------------------------------

# No adder map and no generic ABC pass, so the Liberty mapping sees plain
# gates and Kogge-Stone carry chains. State machines keep their encoding and
# no flop is merged into a ROM's read port, so that every register keeps the
# RTL's name and contents.
synth -flatten -top $design -noabc -nofsm -nordff -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print
renames -wire
opt -purge

# ---------------------------------------------------------------------------
# Mapping
# ---------------------------------------------------------------------------

set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file

# Lanes: one ABC run per pipeline stage, LVT only
# A single run relaxes every cone to the depth of the slowest one, which is
# the addend alignment and add of stage 3. LVT alone keeps SLVT for repair.
if {$lane_source ne ""} {
  set lane_lib_args {}
  foreach lib $libs {
    if {[string match *_LVT_* $lib]} {
      lappend lane_lib_args -liberty $lib
    }
  }
  dfflegalize -cell {$_DFF_P_} 01 $lane_module
  foreach stage {stage1 stage2 stage3 result} {
    select -set registers $lane_module/w:${stage}* %ci1 t:\$_DFF_P_ %i
    select -set logic @registers %ci1:+\$_DFF_P_\[D\] %ci*:-\$_DFF_P_\[Q\] t:\$_DFF_P_ %d t:* %i
    select -count @registers
    select -count @logic
    abc -script flow/abc_speed.script {*}$lane_lib_args {*}$dont_use_args -constr $constraints @logic
  }
}

dfflibmap -liberty $lib_copy/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

abc -script flow/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $constraints -D $::env(PERIOD_PS)
setattr -mod -unset keep_hierarchy $lane_module
flatten
opt_clean -purge

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ---------------------------------------------------------------------------
# Register names
# ---------------------------------------------------------------------------

# Array flops by element and bit
tee -q -o $out_dir/flops.txt select -list t:*DFF*
set file [open $out_dir/flops.txt]
set flops [split [read $file] \n]
close $file
set names {}
foreach flop $flops {
  if {![regexp {^[^/]+/(.*)\[(\d+)\](\$[^$]*)$} $flop -> array bit suffix]
      || ![dict exists $arrays $array]} {
    continue
  }
  set width   [dict get $arrays $array WIDTH]
  set element [expr {[dict get $arrays $array OFFSET] + [dict get $arrays $array SIZE] - 1 - $bit / $width}]
  if {$width == 1} {
    set name "$array\[$element\]$suffix"
  } else {
    set name "$array\[$element\]\[[expr {$bit % $width}]\]$suffix"
  }
  lappend names "$array\[$bit\]$suffix" $name
}

# An array of single bits swaps names among its own flops, so every flop
# passes through a name of its own first
yosys cd $design
foreach {old new} $names {
  renames $old $old.array
}
foreach {old new} $names {
  renames $old.array $new
}
yosys cd ..
puts "array flops renamed: [expr {[llength $names] / 2}]"

# ---------------------------------------------------------------------------
# Reports and netlist
# ---------------------------------------------------------------------------

tee -o $out_dir/synth_check.txt check
tee -o $out_dir/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v

# The front end hands a black box all of its module's parameters, which the
# block's Liberty view does not have, so they are dropped from its instances
if {[info exists ::env(BLACK_BOXES)]} {
  set file [open $out_dir/synth.v]
  set text [read $file]
  close $file
  foreach module $::env(BLACK_BOXES) {
    regsub -all "(\n\\s*$module) #\\((?:\[^()\]|\\(\[^()\]*\\))*\\)" $text {\1} text
  }
  set file [open $out_dir/synth.v w]
  puts -nonewline $file $text
  close $file
}
