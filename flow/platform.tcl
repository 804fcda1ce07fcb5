# ============================================================================
# platform.tcl  ASAP7 kit views and cell choices
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
# BUILD_ROOT moves every result of the flow, for runs side by side
set build_root build
if {[info exists ::env(BUILD_ROOT)]} {
  set build_root $::env(BUILD_ROOT)
}
set library_dir  $build_root/lib

# ============================================================================
# Cell libraries
# ============================================================================

# LVT comes first, so flops and clock buffers are LVT. SLVT is mapped only
# where the delay target asks for it.
set threshold_flavours {LVT RVT SLVT}

set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $threshold_flavours {
  set tag [string map {VT ""} $flavour]
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Unpacked copies under the build root, one list per corner
proc cell_liberty {corner} {
  global library_dir threshold_flavours
  set files {}
  foreach flavour $threshold_flavours {
    lappend files $library_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    lappend files $library_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib
    foreach group {AO OA SIMPLE} {
      lappend files $library_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib
    }
  }
  return $files
}

# SS, 0.63 V, 100 C is the corner of every stage before sign-off
set slow_corner SS

# FF, 0.77 V, 0 C for hold repair, alone in its session
set fast_corner FF

# Kit clamps, falling-edge scan flops and clock gates out of mapping.
# DFFHQx4 has no scan twin, and DFFASRHQNx1 no scan flop with a clear, so
# neither is mapped.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDFL*
  ICG*
  DFFHQx4_*
  DFFASRHQNx1_*
}

# Synthesis maps no scan flop, because the floorplan swaps each DFFHQN for
# the SDFH of its drive. The resizer may then size SDFH like any cell.
set synth_dont_use_cells [concat $dont_use_cells SDFH*]

# Physical cells
set site_name        asap7sc7p5t
set tap_cell         TAPCELL_ASAP7_75t_L
# The flop that dfflibmap gives every register, from the first flavour
set phase_flop_master DFFHQNx1_ASAP7_75t_L
set tie_high_cell    TIEHIx1_ASAP7_75t_L
set tie_low_cell     TIELOx1_ASAP7_75t_L
set scan_lockup_cell DLLx1_ASAP7_75t_L
set port_driver      BUFx2_ASAP7_75t_R
set tap_distance     25.0

# ============================================================================
# Memories
# ============================================================================

# Typical-only views; the SDC derates them by 10%
set memory_macros {fakeram7_128x64 fakeram_256x128 fakeram_256x64}

proc memory_lef {name} {
  global platform_dir
  return $platform_dir/lef/$name.lef
}

proc memory_liberty {name} {
  global platform_dir
  return $platform_dir/lib/NLDM/$name.lib
}

# ============================================================================
# Extraction and layout
# ============================================================================

set rcx_rules   $platform_dir/rcx_patterns.rules

# The technology LEF gives the cut layers no resistance, so the extractor
# would count every via as a short. The kit's figures, the set_layer_rc -via
# lines of its setRC.tcl in kilohms, go into the database before extraction.
proc set_kit_via_resistance {} {
  global platform_dir
  set channel [open $platform_dir/setRC.tcl]
  set count 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
      [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
      incr count
    }
  }
  close $channel
  if {$count == 0} {
    utl::error FLW 40 "no via resistance found in $platform_dir/setRC.tcl"
  }
}
set klayout_tech $platform_dir/KLayout/asap7.lyt

proc cell_gds {} {
  global platform_dir threshold_flavours
  set files {}
  foreach flavour $threshold_flavours {
    set tag [string map {VT ""} $flavour]
    lappend files $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
  }
  return $files
}

# ============================================================================
# Wire estimates
# ============================================================================

# The kit's figures for M2 to M7, as ORFS sets them
proc set_kit_wire_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}
