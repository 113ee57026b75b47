# Clock insertion delay and skew

set script_dir [file dirname [file normalize [info script]]]
set build_dir [file normalize $::env(BUILD_DIR)]
set insertion_max [expr {[info exists ::env(CLOCK_INSERTION_MAX)] ? $::env(CLOCK_INSERTION_MAX) : 3.0}]
set skew_max [expr {[info exists ::env(CLOCK_SKEW_MAX)] ? $::env(CLOCK_SKEW_MAX) : 0.6}]

# Pick the database, the latest stage unless one is given
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  set database [file normalize $::env(CHECK_DB)]
} else {
  set database ""
  foreach stage {3_place 4_cts 5_route 6_final} {
    if {[file exists [file join $build_dir $stage.odb]]} {
      set database [file join $build_dir $stage.odb]
    }
  }
}
if {![file exists $database]} {
  puts "\[clock\] ERROR: no database '$database'"
  exit 1
}
set stage [file rootname [file tail $database]]
set stage_number [scan $stage %d]
set reports [file join $build_dir reports]
if {[info exists ::env(CHECK_REPORTS)] && $::env(CHECK_REPORTS) ne ""} {
  set reports [file normalize $::env(CHECK_REPORTS)]
}
file mkdir $reports
set limit_lines [list \
  "limits: clk insertion at most $insertion_max ns on every sink, skew at most $skew_max ns among each clock's registers," \
  "        every macro read clock no later than its earliest read register, every clock pin reached" \
  "min, max, mean and skew are taken over a clock's registers, insertion is its latest sink"]

# Summarize the corner reports
if {[info exists ::env(CLOCK_SUMMARY)]} {
  set corners $::env(CLOCK_SUMMARY)
  set summary_file [file join $reports $stage.clock.rpt]
  set clock_lines {}
  set corner_lines {}
  set failures {}
  if {[llength $corners] == 0} {
    lappend failures "no corner to summarize"
  }
  foreach corner $corners {
    set corner_report [file join $reports $stage.clock_$corner.rpt]
    set parasitics -
    set result ""
    set rows [dict create]
    set corner_failures {}
    set lines {}
    if {[file exists $corner_report]} {
      set channel [open $corner_report]
      set lines [split [read $channel] \n]
      close $channel
    } else {
      lappend corner_failures "no report [file tail $corner_report]"
    }
    set listing 0
    foreach line $lines {
      if {[regexp {^parasitics (.+)$} $line -> parasitics]} {
        continue
      }
      if {[regexp {^(clk|hclk) +\d+ +\d+ +\d+ +(\S+) +(\S+) +(\S+) +(\S+) +(\S+) +(PASS|FAIL)$} $line -> clock low high mean skew insertion clock_result]} {
        dict set rows $clock [list $low $high $mean $skew $insertion $clock_result]
      } elseif {[regexp {^result: (PASS|FAIL)$} $line -> result]} {
        set listing 1
      } elseif {$listing && [regexp {^  (\S.*)$} $line -> failure]} {
        lappend corner_failures $failure
      }
    }

    # Fail a corner whose report is cut short
    if {[llength $lines] > 0} {
      if {$parasitics eq "-"} {
        lappend corner_failures "no parasitics line in [file tail $corner_report]"
      }
      foreach clock {clk hclk} {
        if {![dict exists $rows $clock]} {
          lappend corner_failures "no $clock row in [file tail $corner_report]"
        }
      }
      if {$result eq ""} {
        lappend corner_failures "no result line in [file tail $corner_report]"
      } elseif {$result eq "FAIL" && [llength $corner_failures] == 0} {
        lappend corner_failures "[file tail $corner_report] fails without a reason"
      }
    }
    set corner_result [expr {$result eq "PASS" && [llength $corner_failures] == 0 ? "PASS" : "FAIL"}]

    foreach clock {clk hclk} {
      set row [expr {[dict exists $rows $clock] ? [dict get $rows $clock] : {- - - - - -}}]
      lappend clock_lines [format "%-7s %-6s %8s %8s %8s %8s %9s  %s" $corner $clock {*}$row]
      if {$clock eq "clk" && [dict exists $rows clk]} {
        lassign $row low high mean skew insertion
        puts "\[clock\] $corner: clk skew $skew ns, insertion $insertion ns: $corner_result"
      } elseif {$clock eq "clk"} {
        puts "\[clock\] $corner: no clk figures: $corner_result"
      }
    }
    lappend corner_lines [format "%-7s %-6s %s" $corner $corner_result $parasitics]
    foreach failure $corner_failures {
      lappend failures "$corner: $failure"
    }
  }

  set out [open $summary_file w]
  puts $out "Clock insertion delay and skew at each corner"
  puts $out "stage $stage ($database)"
  foreach line $limit_lines {
    puts $out $line
  }
  puts $out ""
  puts $out [format "%-7s %-6s %8s %8s %8s %8s %9s  %s" corner clock min_ns max_ns mean_ns skew_ns insert_ns result]
  foreach line $clock_lines {
    puts $out $line
  }
  puts $out ""
  puts $out [format "%-7s %-6s %s" corner result parasitics]
  foreach line $corner_lines {
    puts $out $line
  }
  puts $out ""
  puts $out "result: [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]"
  foreach failure $failures {
    puts $out "  $failure"
  }
  close $out
  puts "\[clock\] wrote $summary_file"
  if {[llength $failures] > 0} {
    foreach failure $failures {
      puts "\[clock\] FAIL: $failure"
    }
    exit 1
  }
  puts "\[clock\] PASS at [join $corners {, }]"
  exit 0
}

# Pick the corner
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
if {$corner ni {slow typ fast}} {
  puts "\[clock\] ERROR: corner '$corner' is none of slow, typ and fast"
  exit 1
}

# Drop the last report first, so that a session that stops early leaves none behind for the summary
set report_file [file join $reports $stage.clock_$corner.rpt]
file delete $report_file

# Load this corner alone, with the tree's propagated clocks. The setup reads
# BUILD_DIR/STAGE_INPUT.odb, and an absolute STAGE_INPUT points it at the database itself.
set ::env(VIEW_CORNER) $corner
set ::env(STAGE_INPUT) [file rootname $database]
set ::clock_tree_built [expr {$stage_number >= 4}]
source [file join $script_dir .. flow balvi_vtx setup.tcl]
set_propagated_clock [all_clocks]
puts "\[clock\] read $database at the $corner corner"

# Read sign-off's parasitics of a routed stage, or estimate a placed one
set failures {}
if {$stage_number >= 5} {
  set parasitics [file rootname $database]_$corner.spef
  if {![file exists $parasitics]} {
    puts "\[clock\] ERROR: $stage is routed, and there is no sign-off SPEF $parasitics"
    exit 1
  }
  read_spef -corner $corner $parasitics

  # Check that the SPEF covers every net with a load, because a net it lacks is timed without wire
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set bare [dict create]
  set section ""
  foreach line [split [sta::redirect_string_end] \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line -> section]} {
      dict set bare $section {}
    } elseif {[regexp {^ +(\S+)$} $line -> driver] && $section ne ""} {
      set pin [get_pins -quiet $driver]
      set net [get_nets -quiet -of_objects [expr {$pin ne "" ? $pin : [get_ports -quiet $driver]}]]
      if {$section eq "partially unannotated" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter direction==input]] > 0)} {
        dict lappend bare $section $driver
      }
    } elseif {[string trim $line] ne ""} {
      lappend failures "unparsed line of the parasitic annotation: $line"
    }
  }
  if {[dict size $bare] != 2} {
    lappend failures "no count of unannotated drivers after read_spef"
  }
  dict for {section drivers} $bare {
    if {[llength $drivers] > 0} {
      lappend failures "$section drivers with loads in $parasitics: [llength $drivers], first [lindex $drivers 0]"
    }
  }
} else {
  set parasitics "placement estimates"
  estimate_parasitics -placement
}
puts "\[clock\] parasitics $parasitics"

# Collect the register and macro clock pins behind a port, through buffers,
# inverters and clock gates
proc clock_sinks {port} {
  set block [ord::get_db_block]
  set sinks {}
  set others {}
  set nets [list [[$block findBTerm $port] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set mterm [$iterm getMTerm]
      set pin_name "[$inst getName]/[$mterm getName]"
      if {[is_macro $inst]} {
        if {[$mterm getSigType] eq "CLOCK"} {
          lappend sinks [list macro $pin_name]
        } else {
          lappend others $pin_name
        }
      } elseif {[is_flop $inst]} {
        if {[$mterm getName] eq "CLK"} {
          lappend sinks [list register $pin_name]
        } else {
          lappend others $pin_name
        }
      } elseif {[string match $::clock_gate_pattern [master_name $inst]] && [$mterm getName] eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[pass_through_input $inst] ne "NULL"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend others $pin_name
      }
    }
  }
  return [list $sinks $others [llength $nets]]
}

# Late rising arrival at a pin in ns with the pin's name, or an empty string if the clock does not reach it
proc clock_arrival {pin_name clock} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return ""
  }
  set names [lmap item [get_property $pin clocks] {get_name $item}]
  if {$clock ni $names} {
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return [list $arrival [get_full_name $pin]]
}

# Time in ns as text, or a dash where there is none
proc ns_text {value} {
  if {$value eq ""} {
    return -
  }
  return [format %.3f $value]
}

set out [open $report_file w]
puts $out "Clock insertion delay and skew"
puts $out "stage $stage ($database)"
puts $out "corner $corner with the SDC's derates and propagated clocks"
puts $out "parasitics $parasitics"
foreach line $limit_lines {
  puts $out $line
}
puts $out ""
puts $out [format "%-6s %7s %9s %6s %8s %8s %8s %8s %9s  %s" clock sinks registers macros min_ns max_ns mean_ns skew_ns insert_ns result]

# Collect every register clock pin, and every macro clock pin that a tie cell does not hold
proc design_clock_pins {} {
  set pins {}
  set tied {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_flop $inst]} {
      lappend pins "[$inst getName]/CLK"
    } elseif {[is_macro $inst]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
          continue
        }
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
        if {$driver ne "NULL" && ![string match "*BTerm*" $driver] && [string match $::tie_pattern [master_name [$driver getInst]]]} {
          lappend tied $pin_name
        } else {
          lappend pins $pin_name
        }
      }
    }
  }
  return [list $pins $tied]
}

set details {}
set reached [dict create]
foreach clock {clk hclk} {
  if {![get_property [get_clocks $clock] is_propagated]} {
    lappend failures "$clock is not propagated"
  }

  # Take the arrival at every sink
  lassign [clock_sinks $clock] sinks others net_count
  set arrivals {}
  set missing {}
  set registers 0
  set macros 0
  foreach sink $sinks {
    lassign $sink kind pin_name
    dict set reached $pin_name $clock
    if {$kind eq "macro"} {
      incr macros
    } else {
      incr registers
    }
    set arrival [clock_arrival $pin_name $clock]
    if {$arrival eq ""} {
      lappend missing $pin_name
    } else {
      lappend arrivals [list [lindex $arrival 0] $kind [lindex $arrival 1]]
    }
  }
  puts "\[clock\] $clock: [llength $sinks] sinks ($registers registers, $macros macro pins) on $net_count nets"

  # Sum up insertion and skew
  set arrivals [lsort -real -index 0 $arrivals]
  set result PASS
  if {[llength $arrivals] == 0} {
    set low [set high [set mean [set skew [set latest ""]]]]
    set result FAIL
    lappend failures "$clock has no sink with an arrival"
  } else {
    # Skew and mean over the registers, because the macros are clocked ahead of their read
    # registers on purpose
    set register_arrivals [lsearch -all -inline -exact -index 1 $arrivals register]
    if {[llength $register_arrivals] == 0} {
      set register_arrivals $arrivals
    }
    set low [lindex $register_arrivals 0 0]
    set high [lindex $register_arrivals end 0]
    set sum 0.0
    foreach item $register_arrivals {
      set sum [expr {$sum + [lindex $item 0]}]
    }
    set mean [expr {$sum / [llength $register_arrivals]}]
    set skew [expr {$high - $low}]
    set latest [lindex $arrivals end 0]
    if {$clock eq "clk" && $latest > $insertion_max} {
      set result FAIL
      lappend failures [format "%s insertion %.3f ns over %.3f ns" $clock $latest $insertion_max]
    }
    if {$skew > $skew_max} {
      set result FAIL
      lappend failures [format "%s skew %.3f ns over %.3f ns" $clock $skew $skew_max]
    }
  }
  if {[llength $missing] > 0} {
    set result FAIL
    lappend failures "$clock: [llength $missing] sinks without a propagated arrival"
  }
  puts $out [format "%-6s %7d %9d %6d %8s %8s %8s %8s %9s  %s" $clock [llength $sinks] $registers $macros \
    [ns_text $low] [ns_text $high] [ns_text $mean] [ns_text $skew] [ns_text $latest] $result]
  puts "\[clock\] $clock insertion [ns_text $low] to [ns_text $high] ns, mean [ns_text $mean], skew [ns_text $skew], latest sink [ns_text $latest]: $result"

  # List the sinks at both ends, every macro pin and what lacks an arrival
  lappend details "" "$clock, earliest sinks (ns)"
  foreach item [lrange $arrivals 0 4] {
    lappend details [format "  %8.3f  %-8s %s" {*}$item]
  }
  lappend details "$clock, latest sinks (ns)"
  foreach item [lrange $arrivals end-4 end] {
    lappend details [format "  %8.3f  %-8s %s" {*}$item]
  }
  lappend details "$clock, macro clock pins (ns)"
  foreach item $arrivals {
    if {[lindex $item 1] eq "macro"} {
      lappend details [format "  %8.3f  %s" [lindex $item 0] [lindex $item 2]]
    }
  }
  foreach pin_name $missing {
    lappend details "  no arrival: [string map {\\ {}} $pin_name]"
  }
  foreach pin_name $others {
    lappend details "  clock reaches a pin that is neither a clock pin nor a buffer: [string map {\\ {}} $pin_name]"
  }
}

# Check that every macro read clock leads its earliest read register
source [file join $script_dir .. flow lib sram_clock.tcl]
lappend details "" "macro read clocks against their earliest read register (ns)"
set leads 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_macro $inst]} {
    continue
  }
  foreach port {A B} {
    set clock_pin [$inst findITerm ${port}_CLK]
    set read_pins [sram_read_pins $inst $port]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [llength $read_pins] == 0} {
      continue
    }
    set pin_name "[$inst getName]/${port}_CLK"
    set macro_latency [sram_pin_arrival $pin_name]
    set register_latency ""
    foreach read_pin $read_pins {
      foreach reader [sram_read_registers $read_pin] {
        set latency [sram_pin_arrival [$reader getName]/CLK]
        if {$latency ne "" && ($register_latency eq "" || $latency < $register_latency)} {
          set register_latency $latency
        }
      }
    }
    if {$macro_latency eq "" || $register_latency eq ""} {
      lappend failures "[string map {\\ {}} $pin_name] has no clock arrival or no clocked read register"
      continue
    }
    set lead [expr {$register_latency - $macro_latency}]
    incr leads
    lappend details [format "  %8.3f %8.3f  lead %6.3f  %s" $macro_latency $register_latency $lead [string map {\\ {}} $pin_name]]
    if {$lead < 0.0} {
      lappend failures [format "%s arrives %.3f ns after its earliest read register" [string map {\\ {}} $pin_name] [expr {-$lead}]]
    }
  }
}
puts "\[clock\] $leads macro read clocks compared with their read registers"
if {$leads == 0} {
  lappend failures "no macro read clock was compared with its read registers"
}

# Check that every register and macro clock pin hangs on a clock
lassign [design_clock_pins] all_pins tied_pins
set unreached {}
foreach pin_name $all_pins {
  if {![dict exists $reached $pin_name]} {
    lappend unreached $pin_name
  }
}
puts "\[clock\] [llength $all_pins] register and macro clock pins, [llength $unreached] reached from no clock port, [llength $tied_pins] macro clock pins tied off"
if {[llength $unreached] > 0} {
  lappend failures "[llength $unreached] register or macro clock pins are reached from no clock port"
}
lappend details "" "clock pins reached from no clock port: [llength $unreached]"
foreach pin_name [lrange $unreached 0 49] {
  lappend details "  [string map {\\ {}} $pin_name]"
}
lappend details "macro clock pins held by tie cells, not counted: [llength $tied_pins]"
foreach pin_name $tied_pins {
  lappend details "  [string map {\\ {}} $pin_name]"
}

foreach line $details {
  puts $out $line
}
puts $out ""
if {[llength $failures] == 0} {
  puts $out "result: PASS"
} else {
  puts $out "result: FAIL"
  foreach failure $failures {
    puts $out "  $failure"
  }
}
close $out
puts "\[clock\] wrote $report_file"

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "\[clock\] FAIL: $failure"
  }
  exit 1
}
puts "\[clock\] PASS"
exit 0
