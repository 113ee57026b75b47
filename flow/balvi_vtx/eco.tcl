# ECO on the routed layout

set ::env(STAGE_INPUT) 5_route
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/../lib/eco.tcl
source $flow_dir/../lib/trunk_access.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $trunk_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set before [eco_snapshot]

# Apply the listed changes, if any, and route them
set eco_changes [expr {[info exists ::env(ECO_CHANGES)] ? $::env(ECO_CHANGES) : "$flow_dir/eco_changes.tcl"}]
flow_log "changes from $eco_changes"
global_route -start_incremental
source $eco_changes
eco_route_changes $before

# Move trunk cells that the router reaches by long jogs
trunk_access_eco

# Time the routed wires at both corners
eco_check 5_eco_in

# Repair what misses, sizing first, and route the changes
if {[info procs hook_eco] ne ""} {
  run_hook eco
} else {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer $max_route_layer \
    -output_drc [report_path 5_eco.drc.rpt] -droute_end_iter 64
}

# Time them again and list the changes
eco_check 5_eco
eco_report_changes $before [eco_snapshot] [report_path 5_eco.changes.rpt]
check_antennas -report_file [report_path 5_eco.antenna.rpt]
write_stage 5_eco
