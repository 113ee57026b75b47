# Timing margins of one corner and mode

set script_dir [file dirname [file normalize [info script]]]

# Check the settings
foreach name {CHECK_DB MARGIN_SPEF MARGIN_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "\[margin\] ERROR: $name is not set"
    exit 1
  }
}
set database [file normalize $::env(CHECK_DB)]
set parasitics [file normalize $::env(MARGIN_SPEF)]
set report_file [file normalize $::env(MARGIN_REPORT)]
set analysis [expr {[info exists ::env(MARGIN_ANALYSIS)] ? $::env(MARGIN_ANALYSIS) : "signoff"}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set mode [expr {[info exists ::env(MARGIN_MODE)] ? $::env(MARGIN_MODE) : "func"}]
set path_count [expr {[info exists ::env(MARGIN_PATHS)] ? $::env(MARGIN_PATHS) : 5}]
set net_file [expr {[info exists ::env(MARGIN_NETS)] ? $::env(MARGIN_NETS) : ""}]
if {$corner ni {slow typ fast}} {
  puts "\[margin\] ERROR: corner '$corner' is none of slow, typ and fast"
  exit 1
}
if {$mode ni {func shift}} {
  puts "\[margin\] ERROR: mode '$mode' is neither func nor shift"
  exit 1
}
if {![string is integer -strict $path_count] || $path_count < 1} {
  puts "\[margin\] ERROR: MARGIN_PATHS is '$path_count', and must be a whole number of 1 or more"
  exit 1
}
foreach file [concat [list $database $parasitics] $net_file] {
  if {![file exists $file]} {
    puts "\[margin\] ERROR: no file $file"
    exit 1
  }
}
set stage [file rootname [file tail $database]]
if {[scan $stage %d] < 5} {
  puts "\[margin\] ERROR: $stage is not routed"
  exit 1
}

# Drop the last report, so that a session that stops early leaves none behind
file delete $report_file
file mkdir [file dirname $report_file]

# Load this corner alone, with the tree's propagated clocks
set ::SIGNOFF_MODE $mode
set ::env(VIEW_CORNER) $corner
set ::env(STAGE_INPUT) [file rootname $database]
set ::clock_tree_built 1
source [file join $script_dir .. flow balvi_vtx setup.tcl]
set_propagated_clock [all_clocks]
set cell_library [lindex [lsearch -all -inline -not [lsort [glob [file join $::env(KIT_DIR) *$corner*.lib]]] */RM_*] 0]
puts "\[margin\] $analysis: read $database at the $corner corner in mode $mode"

# Hold the test pins as sign-off does in each mode. The flow's setup leaves them free, so that it
# repairs hold on them, and the constraints then set neither the case values nor the false paths of
# the scan ports.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
} else {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

read_spef -corner $corner $parasitics

# Check that the SPEF covers every net with a load
set failures {}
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
puts "\[margin\] parasitics $parasitics"

# Write the worst slacks
set out [open $report_file w]
puts $out "analysis $analysis"
puts $out "database $database"
puts $out "corner $corner"
puts $out "mode $mode"
puts $out "liberty $cell_library"
puts $out "parasitics $parasitics"
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  if {![string is double -strict $worst] || abs($worst) > 1e6} {
    lappend failures "no worst $check slack"
    continue
  }
  puts $out [format "worst %s %.4f tns %.4f" $check $worst $total]
  puts "\[margin\] $analysis $corner $mode: worst $check [format %+.3f $worst] ns, TNS [format %.3f $total] ns"
}

# List the worst paths of each check over every path group
foreach {check side} {setup max hold min} {
  set ends {}
  foreach path [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      continue
    }
    set capture [get_property $path endpoint_clock]
    lappend ends [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [expr {$capture eq "" ? "-" : [get_name $capture]}]]
  }
  set ends [lsort -real -index 0 $ends]
  if {[llength $ends] == 0} {
    lappend failures "no $check path"
  }
  foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
    lassign $end slack from to clock
    puts $out [format "path %s %.4f %s %s %s" $check $slack $clock $from $to]
  }
}

# Give each listed net the worst slack through its driver
if {$net_file ne ""} {
  set channel [open $net_file]
  set names [lsearch -all -inline -not [split [read $channel] \n] ""]
  close $channel
  set missing 0
  foreach name $names {
    set block_net [[ord::get_db_block] findNet $name]
    set driver ""
    if {$block_net ne "NULL"} {
      foreach iterm [$block_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
      }
      foreach bterm [$block_net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set driver [get_ports -quiet [$bterm getName]]
        }
      }
    }
    if {$driver eq ""} {
      puts $out "net $name - - -"
      incr missing
      continue
    }
    set slacks {}
    foreach side {max min} {
      set slack [get_property $driver slack_$side]
      lappend slacks [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.4f $slack] : "none"}]
    }
    puts $out "net $name [get_full_name $driver] [join $slacks { }]"
  }
  puts "\[margin\] slacks of [expr {[llength $names] - $missing}] of [llength $names] nets from [file tail $net_file]"
  if {$missing > 0} {
    lappend failures "$missing nets of $net_file without a driver in $stage"
  }
}

puts $out "result: [expr {[llength $failures] == 0 ? "done" : "FAIL"}]"
foreach failure $failures {
  puts $out "  $failure"
}
close $out
puts "\[margin\] wrote $report_file"
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "\[margin\] FAIL: $failure"
  }
  exit 1
}
exit 0
