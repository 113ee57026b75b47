# ECO bookkeeping

# Note each instance's master and each net's routed length
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  set wires [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set wires [$net getName] [$wire getLength]
    }
  }
  return [list $cells $wires]
}

# Name the net on each signal pin of an instance
proc eco_pin_nets {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set pins {}
  if {$inst eq "NULL"} {
    return $pins
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  return [join $pins " "]
}

# List what changed between two snapshots, cell by cell and net by net
proc eco_report_changes {before after file} {
  lassign $before cells_before wires_before
  lassign $after cells_after wires_after
  set resized {}
  set added {}
  set removed {}
  dict for {name master} $cells_after {
    if {![dict exists $cells_before $name]} {
      lappend added [list $name $master]
    } elseif {[dict get $cells_before $name] ne $master} {
      lappend resized [list $name [dict get $cells_before $name] $master]
    }
  }
  dict for {name master} $cells_before {
    if {![dict exists $cells_after $name]} {
      lappend removed [list $name $master]
    }
  }
  set rerouted {}
  dict for {name length} $wires_after {
    if {![dict exists $wires_before $name]} {
      lappend rerouted [list $name new $length]
    } elseif {[dict get $wires_before $name] != $length} {
      lappend rerouted [list $name [dict get $wires_before $name] $length]
    }
  }
  dict for {name length} $wires_before {
    if {![dict exists $wires_after $name]} {
      lappend rerouted [list $name $length removed]
    }
  }

  set out [open $file w]
  puts $out "ECO changes: [llength $resized] resized, [llength $added] added, [llength $removed] removed cells, [llength $rerouted] nets rerouted"
  if {[llength $resized] + [llength $added] + [llength $removed] + [llength $rerouted] == 0} {
    puts $out "No change was needed."
  }
  puts $out "\nResized cells (instance, old master, new master, pins)"
  foreach item [lsort -index 0 $resized] {
    lassign $item name old new
    puts $out "  $name $old -> $new  [eco_pin_nets $name]"
  }
  puts $out "\nAdded cells (instance, master, pins)"
  foreach item [lsort -index 0 $added] {
    lassign $item name master
    puts $out "  $name $master  [eco_pin_nets $name]"
  }
  puts $out "\nRemoved cells (instance, master)"
  foreach item [lsort -index 0 $removed] {
    puts $out "  [join $item { }]"
  }
  puts $out "\nRerouted nets (net, routed length before and after, dbu)"
  foreach item [lsort -index 0 $rerouted] {
    puts $out "  [join $item { }]"
  }
  close $out
  flow_log "ECO changed [llength $resized] cell sizes, added [llength $added] and removed [llength $removed] cells, rerouted [llength $rerouted] nets"
}

# Extract the layout as sign-off does, in the open extractor, and read each corner's parasitics.
# The layout tool's own extractor reads the wide trunk wires at their width and a via at 2 ohm,
# which hid up to 0.4 ns of clock skew and 0.1 ns of hold.
proc read_signoff_parasitics {stage} {
  set def_file [build_path $stage.def]
  write_def $def_file
  set log_file [report_path $stage.extract.log]
  set ::env(RC_DEF) $def_file
  set ::env(RC_PREFIX) [build_path $stage]
  set script [file normalize [file join $::flow_dir .. .. scripts extract_rc.tcl]]
  if {[catch {exec $::env(OPENROAD) -no_init -no_splash -exit -threads $::env(EXTRACT_THREADS) $script >& $log_file}]} {
    flow_fail "extraction of $stage failed, see $log_file"
  }
  foreach corner $::corners {
    read_spef -corner $corner [build_path ${stage}_$corner.spef]
  }
  flow_log "read sign-off's parasitics of $stage at [join $::corners {, }]"

  # Take the port budgets' reference register again on the routed wires, as sign-off does. Read
  # before the parasitics, the constraints chose a register that sat 48 ps early on them.
  read_sdc [build_path 1_synth.sdc]
  set_propagated_clock [all_clocks]
}

# Time the routed wires at both corners and count what misses
proc eco_check {stage} {
  read_signoff_parasitics $stage
  set file [report_path $stage.misses.rpt]
  set out [open $file w]
  foreach corner $::corners {
    puts $out "$corner setup WNS [format %.3f [worst_slack -max -corner $corner]] ns, hold WNS [format %.3f [worst_slack -min -corner $corner]] ns"
  }
  close $out
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_timing_summary $stage
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  flow_log "$stage: $misses slew, capacitance and fanout misses"
  return $misses
}

# Place and route what the listed changes added or rewired, with every other cell locked
proc eco_route_changes {before {drc_name 5_eco.changes} {dirty_nets {}}} {
  set block [ord::get_db_block]
  lassign $before cells_before
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [master_name $inst]} {
      lappend touched $inst
    }
  }
  if {[llength $touched] == 0 && [llength $dirty_nets] == 0} {
    global_route -end_incremental
    flow_log "ECO changes: none"
    return
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $touched} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set nets {}
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
        lappend nets $net
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  foreach net_name $dirty_nets {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && $net ni $nets} {
      lappend nets $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::max_route_layer \
    -output_drc [report_path $drc_name.drc.rpt] -droute_end_iter 64
  route_violations [report_path $drc_name.drc.rpt]
  flow_log "ECO changes: [llength $touched] cells placed and [llength $nets] nets routed"
}
