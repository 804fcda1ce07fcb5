# ============================================================================
# clock_trees.tcl  Clock trees from the test muxes
# ============================================================================

source flow/common.tcl
open_stage 4_place.odb
read_flow_constraints
set_wire_estimates
set_dont_use $dont_use_cells
estimate_parasitics -placement

# ============================================================================
# Clock trees
# ============================================================================

# Trees are built from the test muxes down. The raw clk_core net, which
# carries only the dividers, the div_sync stages, the mux inputs and at the
# top the lanes' clock pins, gets a trunk of its own: built as part of the
# mux trees, the divider flops would be delayed to the mux branches'
# insertion and the divided clocks would start late by that much.
#
# SRAM clock pins are taken off the tree first and hung after it, in the
# cts stage, on buffers of their own beside the nearest leaf of the
# register tree: the tree builder gives macros a tree of their own, clocked
# well ahead of the registers.
#
# Clock pins that no trunk starts from get a root buffer of their own
foreach name $clock_port_buffers {
  buffer_clock_port $name $clock_root_buffer
}
detailed_placement

set detached [detach_clock_pins $detached_clock_pins]

set tree_nets {}
foreach name $clock_tree_nets {
  lappend tree_nets [get_name [get_nets $name]]
}
clock_tree_synthesis -clk_nets $tree_nets \
  -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable {*}$clock_tree_options

# The pins are hung on the tree in the cts stage, on its placement
# parasitics. Each pin's instance records the net that it left.
foreach {iterm net_name} $detached {
  odb::dbStringProperty_create [$iterm getInst] detached_clock_net \
    "[[$iterm getMTerm] getName] $net_name"
}

save_stage 5_0_trees.odb
