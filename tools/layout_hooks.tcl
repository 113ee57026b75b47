# Layout tool hooks

proc hook_setup {} {
  set_effort normal
}

# Step the new tracks with the rows
proc hook_tracks {} {
  align_tracks
}

# Repair on extracted wires. Estimates had met hold into the SRAMs, whose hold time at the slow
# corner (about 1 ns) grows with the sharper slews of the routed wires. The first pass only sizes
# cells, and the second buffers what sizing left.
proc hook_eco {} {
  set extract [list -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules]
  repair_routed_timing -skip_hold -setup_margin $::eco_setup_margin -extract_args $extract \
    -repair_args {-skip_buffering -skip_gate_cloning}
  repair_routed_timing -setup_margin $::eco_setup_margin -hold_margin $::hold_margin -extract_args $extract
}

# Keep the clock trunk on its layers in detailed routing too, which otherwise strays from the
# global route's layers to lower metal for tens of microns
proc hook_trunk {} {
  set_net_routing -layers $::trunk_layers $::trunk_net_names
  puts "\[flow\] [llength $::trunk_net_names] trunk nets held to $::trunk_layers"
}
