# ============================================================================
# synth.tcl  Yosys synthesis of one level at the slow corner
# ============================================================================

yosys -import

set level     $::env(LEVEL)
source flow/platform.tcl
set build_dir $build_root/$level
source flow/$level.config.tcl
file mkdir $build_dir/reports/synth

# ============================================================================
# Views and sources
# ============================================================================

# Cells and macros as black boxes with their Liberty. The wrappers instantiate
# kit cells by name, so the frontend must see them first.
set liberty [cell_liberty $slow_corner]
foreach file $liberty {
  read_liberty -lib -overwrite -setattr liberty_cell $file
}
foreach macro $synth_macros {
  read_liberty -lib -overwrite -setattr liberty_cell [memory_liberty $macro]
}

set slang_args [list --top $design_name --ignore-assertions]
if {[llength $synth_separate_modules]} {
  lappend slang_args --keep-hierarchy
}
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $design_name

# Divider, div_sync and synchronizer flops keep their names and their cells
# whatever synthesis concludes about them: the SDC, the scan swap and the
# crossing check find them by name.
foreach pattern $keep_registers {
  setattr -set keep 1 "$design_name/c:\$driver\$$pattern"
}

# ============================================================================
# Generic synthesis
# ============================================================================

# No adder map and no early ABC pass, so that the final ABC run maps every
# adder for delay across the three flavours; the kit's FAx1 and HAxp5 are
# too slow at this period.
# Modules with wide XOR trees are mapped in an ABC run of their own. On the
# flattened lane, SOP balancing rebuilt the CRC's trees from AND-OR gates and
# grew the lane by a third.
foreach module $synth_separate_modules {
  setattr -mod -set keep_hierarchy 1 $module*
}
synth -top $design_name -flatten -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Flops are named after the register bit they hold, so equivalence checks
# pair them by name
splitnets -driver
yosys rename -wire -suffix _reg t:\$_*DFF* t:\$_*FF*
opt_clean -purge

# ============================================================================
# Mapping
# ============================================================================

set dont_use_args {}
foreach cell $synth_dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# The first flavour's sequential library gives every flop
set flop_liberty [lindex [lsearch -all -inline $liberty *_SEQ_*] 0]
dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt

setundef -zero

set liberty_args {}
foreach file $liberty {
  lappend liberty_args -liberty $file
}
set constraint_file $build_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script \
  {*}$liberty_args {*}$dont_use_args \
  -constr $constraint_file -D $abc_delay_ps

setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge

# The netlist readers downstream take no parameters on a black box, and the
# hardened lane is built at its defaults
foreach module $synth_blackboxes {
  set cells [tee -q -s result.string dump t:$module]
  set names {}
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}

hilomap -singleton \
  -hicell $tie_high_cell H \
  -locell $tie_low_cell L
insbuf -buf $abc_driver A Y

# ============================================================================
# Checks and netlist
# ============================================================================

tee -o $build_dir/reports/synth/check.txt check -assert -mapped
tee -o $build_dir/reports/synth/stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v

# Cell count on the placed_cells basis, with the flavour shares
set counts [dict create LVT 0 RVT 0 SLVT 0]
set total  0
set others 0
set channel [open $build_dir/synth.v]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s+(\S+)\s+\S+\s*\($} $line -> type]} continue
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $type -> tag]} {
    dict incr counts [dict get {L LVT R RVT SL SLVT} $tag]
    incr total
  } else {
    incr others
  }
}
close $channel

set channel [open $build_dir/reports/synth/cells.txt w]
puts $channel [format "%-18s %s" design $design_name]
puts $channel [format "%-18s %6d" placed_cells $total]
puts $channel [format "%-18s %6d" macros_and_blocks $others]
foreach flavour {LVT RVT SLVT} {
  set count [dict get $counts $flavour]
  puts $channel [format "%-18s %6d  %5.1f%%" $flavour $count [expr {$total ? 100.0 * $count / $total : 0}]]
}
close $channel
puts [exec cat $build_dir/reports/synth/cells.txt]
