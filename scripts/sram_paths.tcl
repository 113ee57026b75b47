# SRAM read paths

set script_dir [file dirname [file normalize [info script]]]
set build_dir [file normalize $::env(BUILD_DIR)]
set slack_min [expr {[info exists ::env(SRAM_SLACK_MIN)] ? $::env(SRAM_SLACK_MIN) : 0.0}]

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
  puts "\[sram\] ERROR: no database '$database'"
  exit 1
}
set stage [file rootname [file tail $database]]
set stage_number [scan $stage %d]
set reports [file join $build_dir reports]
if {[info exists ::env(CHECK_REPORTS)] && $::env(CHECK_REPORTS) ne ""} {
  set reports [file normalize $::env(CHECK_REPORTS)]
}
file mkdir $reports
set report_file [file join $reports $stage.sram_paths.rpt]

# Load the slow corner only, with ideal clocks before the tree and propagated ones after
# it. The setup reads BUILD_DIR/STAGE_INPUT.odb, and an absolute STAGE_INPUT points it at
# the database itself.
set ::env(VIEW_CORNER) slow
set ::env(STAGE_INPUT) [file rootname $database]
set ::clock_tree_built [expr {$stage_number >= 4}]
source [file join $script_dir .. flow balvi_vtx setup.tcl]
source [file join $script_dir .. flow lib sram_clock.tcl]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set block [ord::get_db_block]
puts "\[sram\] read $database at the $signoff_corner corner"

# Read sign-off's slow parasitics of a routed stage, or estimate a placed one
set failures {}
if {$stage_number >= 5} {
  set parasitics [file rootname $database]_slow.spef
  if {![file exists $parasitics]} {
    puts "\[sram\] ERROR: $stage is routed, and there is no sign-off SPEF $parasitics"
    exit 1
  }
  read_spef -corner slow $parasitics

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
puts "\[sram\] parasitics $parasitics"

# Time in ns as text, or a dash where there is none
proc ns_text {value} {
  if {$value eq ""} {
    return -
  }
  return [format %.3f $value]
}

set out [open $report_file w]
puts $out "SRAM read paths"
puts $out "stage $stage ($database)"
puts $out "corner $signoff_corner with the SDC's derates and [expr {$::clock_tree_built ? {propagated clocks} : {ideal clocks}}]"
puts $out "parasitics $parasitics"
puts $out "limit: setup slack at least $slack_min ns on every path from a macro clock pin through its read data"
puts $out "macro_ns and reg_ns are the late clock arrivals at the macro and at the register, diff_ns their difference,"
puts $out "read_ns the delay from the macro clock pin to the register's data pin"
puts $out ""
puts $out [format "%-40s %-12s %8s %8s %8s %8s %8s  %s" macro "read pin" macro_ns reg_ns diff_ns read_ns slack_ns register]

set paths 0
set worst ""
set summary {}
foreach inst [$block getInsts] {
  if {![is_macro $inst]} {
    continue
  }
  foreach port {A B} {
    set read_pins [sram_read_pins $inst $port]
    if {[llength $read_pins] == 0} {
      continue
    }
    set unread 0
    foreach iterm [$inst getITerms] {
      if {[string match ${port}_DOUT* [[$iterm getMTerm] getName]] && $iterm ni $read_pins} {
        incr unread
      }
    }
    set clock_pin [get_pins -quiet [$inst getName]/${port}_CLK]
    set clock_name [get_full_name $clock_pin]
    set macro_arrival [expr {$::clock_tree_built ? [sram_pin_arrival $clock_name] : 0.0}]
    if {$macro_arrival eq ""} {
      lappend failures "$clock_name has no clock arrival"
      set macro_arrival ""
    }
    set port_worst ""
    set port_paths 0

    # Time each read data pin to every register it reaches
    foreach read_pin $read_pins {
      set pin [get_pins [$inst getName]/[[$read_pin getMTerm] getName]]
      set pin_name [get_full_name $pin]
      set expected [lmap reader [sram_read_registers $read_pin] {get_full_name [get_cells [$reader getName]]}]
      set path_ends [find_timing_paths -from $clock_pin -through $pin -path_delay max \
        -group_path_count 100 -endpoint_path_count 1 -unique_paths_to_endpoint]
      set timed {}
      foreach path_end $path_ends {
        set endpoint [get_property $path_end endpoint]
        set register [get_full_name [get_cells -of_objects $endpoint]]
        lappend timed $register
        set slack [get_property $path_end slack]
        set data_arrival [sta::time_sta_ui [$path_end data_arrival_time]]
        set register_arrival [expr {$::clock_tree_built ? [sram_pin_arrival $register/CLK] : 0.0}]
        if {$register_arrival eq ""} {
          lappend failures "$register/CLK has no clock arrival"
          set register_arrival ""
        }
        set difference ""
        set read_delay ""
        if {$macro_arrival ne "" && $register_arrival ne ""} {
          set difference [expr {$macro_arrival - $register_arrival}]
        }
        if {$macro_arrival ne ""} {
          set read_delay [expr {$data_arrival - $macro_arrival}]
        }
        puts $out [format "%-40s %-12s %8s %8s %8s %8s %8.3f  %s" [get_full_name [get_cells [$inst getName]]] \
          [get_property $pin lib_pin_name] [ns_text $macro_arrival] [ns_text $register_arrival] \
          [ns_text $difference] [ns_text $read_delay] $slack [get_full_name $endpoint]]
        incr paths
        incr port_paths
        if {$port_worst eq "" || $slack < [lindex $port_worst 0]} {
          set port_worst [list $slack [get_full_name $endpoint]]
        }
        if {$slack < $slack_min} {
          lappend failures [format "%s to %s: slack %.3f ns" $pin_name [get_full_name $endpoint] $slack]
        }
      }

      # Check that every register behind the pin is a timed endpoint
      if {[llength $expected] == 0} {
        lappend failures "$pin_name reaches no register"
      }
      foreach register $expected {
        if {$register ni $timed} {
          lappend failures "$pin_name to $register is not timed"
        }
      }
    }
    if {$port_worst ne ""} {
      lappend summary [format "%-40s %-6s %3d paths, %2d read pins unused, worst slack %7.3f ns at %s" \
        [get_full_name [get_cells [$inst getName]]] ${port}_CLK $port_paths $unread {*}$port_worst]
      if {$worst eq "" || [lindex $port_worst 0] < [lindex $worst 0]} {
        set worst $port_worst
      }
    }
  }
}
if {$paths == 0} {
  lappend failures "no SRAM read path found"
}

puts $out ""
puts $out "worst path of each macro port"
foreach line $summary {
  puts $out "  $line"
  puts "\[sram\] $line"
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
puts "\[sram\] $paths read paths, worst slack [expr {$worst eq "" ? "none" : [format %.3f [lindex $worst 0]]}] ns"
puts "\[sram\] wrote $report_file"
if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 9] {
    puts "\[sram\] FAIL: $failure"
  }
  if {[llength $failures] > 10} {
    puts "\[sram\] FAIL: [expr {[llength $failures] - 10}] more in the report"
  }
  exit 1
}
puts "\[sram\] PASS"
exit 0
