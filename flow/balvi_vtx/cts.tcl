# Clock tree

set ::env(STAGE_INPUT) 3_place
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $trunk_layers
foreach {layer adjustment} $place_route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Give each region a root of its own, then build the trees; the fanout limit of 8 holds for the
# leaves too
source $flow_dir/../lib/clock_regions.tcl
insert_region_roots clk $cts_root_buffer
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffer -root_buf $cts_tree_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -max_skew $cts_max_skew \
  -apply_ndr none
set_propagated_clock [all_clocks]

# Clock each macro ahead of its read registers
source $flow_dir/../lib/sram_clock.tcl
advance_sram_clocks $cts_cluster_size $sram_clock_rounds
isolate_sram_clocks $sram_clock_buffer $cts_cluster_size

# Put the trunk, every clock net above the leaf buffers, on the wide rule. The walk passes
# through the clock gates, so that the gated trees get the rule as well.
foreach ndr_file [glob -nocomplain [file join $::env(KIT_DIR) *.tcl]] {
  source $ndr_file
}
set rules [$block getNonDefaultRules]
if {[llength $rules] == 0} {
  flow_fail "the kit folder defines no non-default rule for the clock trunk"
}
set trunk_rule [lindex $rules 0]
set trunk_nets 0
set ::trunk_net_names {}
set pending {}
foreach port [concat [get_ports clk] [get_ports hclk]] {
  lappend pending [[$block findBTerm [get_name $port]] getNet]
}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set stages 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set inst [$iterm getInst]
    set gate [string match *lgcp* [[$inst getMaster] getName]]
    if {$gate || ([pass_through_input $inst] ne "NULL" && ![is_macro $inst])} {
      incr stages
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  if {$stages > 0} {
    $net setNonDefaultRule $trunk_rule
    lappend ::trunk_net_names [$net getName]
    incr trunk_nets
  }
}
flow_log "trunk rule [$trunk_rule getName] on $trunk_nets clock nets"

# Hold the trunk to its layers in the routers
run_hook trunk

# Time with the tree as built
set ::clock_tree_built 1
read_sdc [build_path 1_synth.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > [report_path 4_cts.skew.rpt]
report_sram_clock [report_path 4_cts.sram_clock.rpt]

# Repair timing with the tree
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_timing_summary 4_cts
run_hook cts
write_stage 4_cts
