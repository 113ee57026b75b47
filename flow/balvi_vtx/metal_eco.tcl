# Metal-only ECO on a released layout

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
source $flow_dir/../lib/common.tcl
source $flow_dir/../lib/metal_eco.tcl
set start_dir $::env(METAL_START)
set scratch_dir [build_path scratch]
file mkdir $scratch_dir [file join $::env(BUILD_DIR) reports]
set start_instances_file [file join $scratch_dir start.instances]
set changed_file [file join $scratch_dir changed_nets.txt]

# Rounds of spare diodes and routing on nets that break an antenna rule
set antenna_rounds 2

if {$::env(METAL_STEP) eq "route"} {
  # Note the start
  metal_read_def [file join $start_dir 6_final.def]
  set start_instances [metal_instances]
  metal_write_instances $start_instances $start_instances_file
  set start_pins [metal_net_pins]

  # Apply the change list
  set changes $::env(METAL_CHANGES)
  flow_log "changes from $changes"
  source $changes
  metal_require_instances $start_instances "by the change list"
  lassign [metal_pin_changes $start_pins [metal_net_pins]] changed rewired
  if {[llength $changed] == 0} {
    flow_fail "the change list rewires no pin"
  }
  flow_log "[llength $changed] nets changed: [join $changed {, }]"

  # Route the changed nets
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock $trunk_layers
  foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  metal_hold_nets $changed

  # Keep the changed nets at the trunk rule's spacing on the trunk's layers. The held trunk wires are
  # plain shapes to the router, which would otherwise leave only the layer's own spacing to them.
  set block [ord::get_db_block]
  set trunk_rule ""
  foreach rule [$block getNonDefaultRules] {
    if {[$rule getName] eq "clock_trunk"} {
      set trunk_rule $rule
    }
  }
  if {$trunk_rule eq ""} {
    flow_fail "the start layout has no clock_trunk rule"
  }
  set widths {}
  set spacings {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set spacing [$layer getSpacing]
    set layer_rule [$trunk_rule getLayerRule $layer]
    if {[$layer getName] in [split [string map {- " "} $trunk_layers]] && $layer_rule ne "NULL"} {
      set spacing [$layer_rule getSpacing]
    }
    lappend widths [$layer getName] [microns [$layer getWidth]]
    lappend spacings [$layer getName] [microns $spacing]
  }
  create_ndr -name metal_change -width $widths -spacing $spacings
  foreach name $changed {
    assign_ndr -ndr metal_change -net $name
  }
  flow_log "changed nets kept at [join $spacings { }] um"
  metal_clear_wires $changed
  if {[metal_route [report_path metal_eco.drc.rpt]] > 0} {
    flow_fail "the changed nets are not routed clean, see [report_path metal_eco.drc.rpt]"
  }

  # Mend antenna faults with spare diodes
  for {set round 1} {1} {incr round} {
    set faulty [metal_antenna_nets $changed [report_path metal_eco.antenna_nets.rpt]]
    if {[llength $faulty] == 0} {
      break
    }
    if {$round > $antenna_rounds} {
      flow_fail "antenna faults remain after $antenna_rounds rounds on [join $faulty {, }]"
    }
    flow_log "round $round: antenna faults on [join $faulty {, }]"
    foreach name $faulty {
      if {[metal_connect_diode $name] eq ""} {
        flow_fail "antenna fault on $name and no free spare diode left"
      }
    }
    metal_clear_wires $faulty
    if {[metal_route [report_path metal_eco.drc_antenna$round.rpt]] > 0} {
      flow_fail "the changed nets are not routed clean after antenna round $round"
    }
  }
  flow_log "changed nets clear of antenna faults"
  metal_require_instances $start_instances "by routing"

  # Save the routed nets
  lassign [metal_pin_changes $start_pins [metal_net_pins]] changed rewired
  set out [open $changed_file w]
  puts $out [join $changed \n]
  close $out
  set out [open [report_path metal_eco.rewired.rpt] w]
  puts $out "Rewired pins: [llength $rewired] (instance/pin, old net, new net)"
  foreach item $rewired {
    puts $out "  [join $item {  }]"
  }
  close $out
  metal_drop_held_wires
  foreach name $changed {
    [$block findNet $name] setNonDefaultRule NULL
  }
  write_def [file join $scratch_dir routed.def]

  # Drop the spacing rule from the routed segments, whose widths are the layers' own, since the
  # released DEF does not define it
  set channel [open [file join $scratch_dir routed.def]]
  set text [read $channel]
  close $channel
  set tapers [regsub -all { TAPERRULE metal_change} $text {} text]
  set channel [open [file join $scratch_dir routed.def] w]
  puts -nonewline $channel $text
  close $channel
  flow_log "took the spacing rule off $tapers routed segments"
  flow_log "wrote the routed nets to [file join $scratch_dir routed.def]"
} elseif {$::env(METAL_STEP) eq "load"} {
  # Check the spliced layout
  metal_read_def [file join $scratch_dir patched.def]
  metal_require_instances [metal_read_instances $start_instances_file] "in the result"

  # Check antennas and rules
  set antenna_count [check_antennas -report_file [report_path metal_eco.antenna.rpt]]
  if {$antenna_count != 0} {
    flow_fail "$antenna_count antenna violations in the result, see [report_path metal_eco.antenna.rpt]"
  }
  flow_log "antenna check: no violation"
  set block [ord::get_db_block]
  set margin [dbu 2.0]
  set drc_total 0
  set unrouted {}
  set index 0
  foreach name [metal_read_lines $changed_file] {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set box [$wire getBBox]
    set file [report_path metal_eco.check_drc.[incr index].rpt]
    drt::check_drc -output_file $file -box [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    lassign [route_violations $file] violations unrouted
    incr drc_total $violations
  }
  if {$drc_total > 0 || [llength $unrouted] > 0} {
    flow_fail "$drc_total rule violations around the changed nets, unrouted nets [lrange $unrouted 0 9]"
  }
  write_stage 6_final
} elseif {$::env(METAL_STEP) eq "finish"} {
  # Write netlist, constraints and timing
  set ::env(STAGE_INPUT) [build_path 6_final]
  set ::clock_tree_built 1
  source [file join $flow_dir setup.tcl]
  set_propagated_clock [all_clocks]
  write_verilog [build_path 6_final.v]
  write_sdc [build_path 6_final.sdc]
  foreach corner $corners {
    read_spef -corner $corner [build_path 6_final_$corner.spef]
  }
  report_timing_summary 6_final
} else {
  flow_fail "unknown METAL_STEP '$::env(METAL_STEP)'"
}
