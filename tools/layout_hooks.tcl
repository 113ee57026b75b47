# Layout tool hooks

proc hook_setup {} {
  set_effort normal
}

# Step the new tracks with the rows
proc hook_tracks {} {
  align_tracks
}

# Repair on sign-off's parasitics, which the ECO stage has read. Sizing goes first, then buffers
# for what sizing left, then hold. No cell moves but those that the repair adds or resizes, since
# the stage routes only the nets of those cells again.
proc hook_eco {} {
  repair_design
  repair_timing -setup -setup_margin $::eco_setup_margin -sequence size
  repair_timing -setup -setup_margin $::eco_setup_margin -skip_cell_moves -skip_placing_again -skip_gate_cloning
  repair_timing -hold -hold_margin $::eco_hold_margin -skip_cell_moves -skip_placing_again
}

# Keep the clock trunk on its layers in detailed routing too, which otherwise strays from the
# global route's layers to lower metal for tens of microns
proc hook_trunk {} {
  set_net_routing -layers $::trunk_layers $::trunk_net_names
  puts "\[flow\] [llength $::trunk_net_names] trunk nets held to $::trunk_layers"
}
