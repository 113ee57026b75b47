# Routing

set ::env(STAGE_INPUT) 4_cts
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $trunk_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Hold the trunk, the nets on the wide rule, to its layers
set ::trunk_net_names {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend ::trunk_net_names [$net getName]
  }
}
flow_log "[llength $::trunk_net_names] nets on the trunk rule"
run_hook trunk

# Global route, which must end without overflow. The router writes a congestion report only where
# it overflows, so drop those of earlier runs.
file delete [report_path 5_route.congestion.rpt] [report_path 5_route.congestion_repair.rpt]
global_route -congestion_iterations 100 -congestion_report_file [report_path 5_route.congestion.rpt] -verbose
estimate_parasitics -global_routing
report_timing_summary 5_route_global

# Repair timing on global-route wires
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Route again in full, since incremental routing round the repairs left a few tracks of overflow
global_route -congestion_iterations 100 -congestion_report_file [report_path 5_route.congestion_repair.rpt] -verbose

# Antennas, with diodes where jumpers don't serve
repair_antennas -ratio_margin 10
check_antennas -report_file [report_path 5_route.antenna_global.rpt]

# Detailed route
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $max_route_layer \
  -output_drc [report_path 5_route.drc.rpt] -droute_end_iter 64 -verbose 1

# Diodes for the nets whose detailed wires break the antenna rule, then route those again. The ECO
# stage routes again the nets of any violation that the router leaves.
repair_antennas -ratio_margin 10
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $max_route_layer \
  -output_drc [report_path 5_route.drc.rpt] -droute_end_iter 64 -verbose 1
check_antennas -report_file [report_path 5_route.antenna.rpt]
route_violations [report_path 5_route.drc.rpt]
write_stage 5_route
