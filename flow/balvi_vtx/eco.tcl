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

# Apply the listed changes, if any, and route them with the nets of any violation that the
# routing stage left
set eco_changes [expr {[info exists ::env(ECO_CHANGES)] ? $::env(ECO_CHANGES) : "$flow_dir/eco_changes.tcl"}]
flow_log "changes from $eco_changes"
set ::latest_drc_report [report_path 5_route.drc.rpt]
global_route -start_incremental
source $eco_changes
eco_route_changes $before 5_eco.changes [route_violation_nets $::latest_drc_report]

# Move trunk cells that the router reaches by long jogs
trunk_access_eco

# Time sign-off's parasitics at both corners
eco_check 5_eco_in

# Repair what misses on them, route the changes and extract again, until setup and hold meet
# their margins or the rounds run out
set stage 5_eco_in
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set setup_slack [worst_slack -max -corner $signoff_corner]
  set hold_slack [worst_slack -min]
  if {$setup_slack >= $eco_setup_margin && $hold_slack >= $eco_hold_target} {
    break
  }
  flow_log [format "round %d: setup %.3f ns, hold %.3f ns" $round $setup_slack $hold_slack]
  set before_round [eco_snapshot]
  global_route -start_incremental
  if {[info procs hook_eco] ne ""} {
    run_hook eco
  } else {
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  eco_route_changes $before_round 5_eco_round$round
  set stage 5_eco_round$round
  eco_check $stage
}

# Require the latest routing to be clean, list the changes, and save the stage with the
# parasitics of its last extraction
require_clean_route $::latest_drc_report
eco_report_changes $before [eco_snapshot] [report_path 5_eco.changes.rpt]
check_antennas -report_file [report_path 5_eco.antenna.rpt]
write_stage 5_eco
foreach corner {slow typ fast} {
  file copy -force [build_path ${stage}_$corner.spef] [build_path 5_eco_$corner.spef]
}
for {set index 1} {$index < $round} {incr index} {
  file delete {*}[glob -nocomplain [build_path 5_eco_round$index.def] [build_path 5_eco_round${index}_*.spef]]
}
