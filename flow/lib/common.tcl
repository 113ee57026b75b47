# Flow helpers

proc flow_log {message} {
  puts "\[flow\] $message"
  flush stdout
}

proc flow_fail {message} {
  puts "\[flow\] ERROR: $message"
  flush stdout
  exit 1
}

# Call a tool hook if the hook file defines it
proc run_hook {name} {
  if {[info procs hook_$name] ne ""} {
    flow_log "hook $name"
    hook_$name
  }
}

proc build_path {name} {
  return [file join $::env(BUILD_DIR) $name]
}

proc report_path {name} {
  return [file join $::env(BUILD_DIR) reports $name]
}

# Save the database with a DEF beside it for the open tools
proc write_stage {name} {
  write_db [build_path $name.odb]
  write_def [build_path $name.def]
  flow_log "wrote [build_path $name.odb] and $name.def"
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Timing summary at the slow corner
proc report_timing_summary {stage} {
  set file [report_path $stage.timing.rpt]
  report_checks -path_delay max -group_path_count 20 -format end > $file
  report_checks -path_delay max -to [all_registers -data_pins] -group_path_count 20 -format end >> $file
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $file
  report_checks -path_delay max -to [all_registers -data_pins] -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $file
  report_checks -path_delay min -group_path_count 3 -digits 3 >> $file
  report_tns -digits 3 >> $file
  report_wns -digits 3 >> $file
  report_worst_slack -max -digits 3 >> $file
  report_worst_slack -min -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  flow_log "$stage setup WNS [format %.3f [sta::worst_slack -max]] ns, TNS [format %.1f [sta::total_negative_slack -max]] ns"
  flow_log "$stage hold WNS [format %.3f [sta::worst_slack -min]] ns"
  report_design_area
}

# Count the violations that the router lists in its report and the signal nets that have a load
# but no wires, and note the report as the latest one
proc route_violations {drc_report} {
  if {![file exists $drc_report]} {
    flow_fail "the router wrote no report $drc_report"
  }
  set channel [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  set ::latest_drc_report $drc_report
  flow_log "router: $violations violations in [file tail $drc_report], [llength $unrouted] nets without wires"
  return [list $violations $unrouted]
}

# Stop unless the latest routing left no violation and every signal net with a load has wires.
# CI relies on this in place of sign-off's own routing check, which it leaves to make signoff.
proc require_clean_route {drc_report} {
  lassign [route_violations $drc_report] violations unrouted
  if {$violations > 0 || [llength $unrouted] > 0} {
    flow_fail "routing is not clean: $violations violations, unrouted nets [lrange $unrouted 0 9]"
  }
}

# Nets that the router's report names in its violations
proc route_violation_nets {drc_report} {
  set nets {}
  if {[file exists $drc_report]} {
    set channel [open $drc_report]
    foreach {- name} [regexp -all -inline -line {net:(\S+)} [read $channel]] {
      if {$name ni $nets} {
        lappend nets $name
      }
    }
    close $channel
  }
  return $nets
}
