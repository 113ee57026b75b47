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
set report_file [file join $reports $stage.clock.rpt]

# Load the slow corner only, with the tree's propagated clocks. The setup reads
# BUILD_DIR/STAGE_INPUT.odb, and an absolute STAGE_INPUT points it at the database itself.
set ::env(VIEW_CORNER) slow
set ::env(STAGE_INPUT) [file rootname $database]
set ::clock_tree_built [expr {$stage_number >= 4}]
source [file join $script_dir .. flow balvi_vtx setup.tcl]
set_propagated_clock [all_clocks]
puts "\[clock\] read $database at the $signoff_corner corner"

# Read the stage's SPEF, extract routed wires, or estimate placed ones
set spef [file rootname $database].spef
set parasitics [expr {[file exists $spef] ? "spef" : ($stage_number >= 5 ? "extract" : "placement")}]
if {[info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) ne ""} {
  set parasitics $::env(CHECK_PARASITICS)
}
switch $parasitics {
  spef {read_spef $spef}
  extract {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules}
  placement - global_routing {estimate_parasitics -$parasitics}
  default {
    puts "\[clock\] ERROR: parasitics '$parasitics' is none of spef, extract, placement and global_routing"
    exit 1
  }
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
puts $out "corner $signoff_corner with the SDC's derates, propagated clocks, parasitics $parasitics"
puts $out "limits: clk insertion at most $insertion_max ns on every sink, skew at most $skew_max ns among each clock's registers,"
puts $out "        every macro read clock no later than its earliest read register"
puts $out ""
puts $out [format "%-6s %7s %9s %6s %8s %8s %8s %8s  %s" clock sinks registers macros min_ns max_ns mean_ns skew_ns result]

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

set failures {}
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
    set low [set high [set mean [set skew ""]]]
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
  puts $out [format "%-6s %7d %9d %6d %8s %8s %8s %8s  %s" $clock [llength $sinks] $registers $macros \
    [ns_text $low] [ns_text $high] [ns_text $mean] [ns_text $skew] $result]
  puts "\[clock\] $clock insertion [ns_text $low] to [ns_text $high] ns, mean [ns_text $mean], skew [ns_text $skew]: $result"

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
