# ============================================================================
# views_sdc.tcl  Self-contained hand-off constraints of one mode
# ============================================================================

source flow/common.tcl

set mode       $::env(MODE)
set output     $::env(OUTPUT)
set procedures $::env(SDC_PROCEDURES)
set source_sdc constraints/$design_name.$mode.sdc

# ============================================================================
# Routed layout at every corner
# ============================================================================

read_physical_views
read_db $build_dir/6_final.odb

# With every corner loaded, at_mean_arrival takes the register nearest the
# mean arrival at all three, so one reference pin serves each corner
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach file [cell_liberty $corner] {
    read_liberty -corner $corner $file
  }
  foreach block $hard_blocks {
    read_liberty -corner $corner $build_root/$block/${block}_$corner.lib
  }

  # The memories' one typical view serves every corner
  foreach macro $synth_macros {
    read_liberty -corner $corner [memory_liberty $macro]
  }
}

read_spef $::env(SPEF)

set ::clock_tree_built 1
read_constraints $source_sdc

# ============================================================================
# Hand-off text
# ============================================================================

set channel [open $source_sdc]
set text [read $channel]
close $channel

# The sign-off procedures give way to the reference pins that they chose
set source_line "source $procedures\n"
if {[string first $source_line $text] < 0} {
  utl::error FLW 60 "$source_sdc does not source $procedures"
}
set text [string map [list $source_line \
  "# Port budgets refer to registers of the routed layout, chosen at SS, TT and FF\n"] $text]

foreach clock [lsort -unique [regexp -all -inline {\[at_mean_arrival \S+?\]} $text]] {
  set name [string range [lindex $clock 1] 0 end-1]
  set words [at_mean_arrival $name]
  if {[llength $words] != 4} {
    utl::error FLW 61 "$name has no propagated arrival on the routed layout"
  }
  set pin [get_full_name [lindex $words 3]]
  set text [string map [list $clock "\[list -clock $name -reference_pin \[get_pins {$pin}\]\]"] $text]
  utl::info FLW 62 "$name budgets refer to $pin"
}

# The layout's trees are built, so its clocks are propagated without the
# flow's switch. The switch for port drivers defaults to on and stays.
set opening "if {\[info exists ::clock_tree_built\] && \$::clock_tree_built} {\n"
while {[set start [string first $opening $text]] >= 0} {
  set end [string first "\n\}\n" $text $start]
  set body [string range $text [expr {$start + [string length $opening]}] $end]
  regsub -all -line {^  } $body "" body
  set text [string replace $text $start [expr {$end + 2}] $body]
}

foreach word [list $procedures at_mean_arrival clock_tree_built] {
  if {[string first $word $text] >= 0} {
    utl::error FLW 63 "$output would still depend on $word"
  }
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
utl::info FLW 64 "$output written from $source_sdc"
