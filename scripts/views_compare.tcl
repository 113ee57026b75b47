# Timing model against the block's own timing

proc compare_log {message} {
  puts "\[compare\] $message"
  flush stdout
}

proc compare_fail {message} {
  puts "\[compare\] FAIL: $message"
  flush stdout
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set views [env_or VIEWS_DIR [file join $::env(BUILD_DIR) views]]
set reports [env_or COMPARE_WORK [file join $::env(BUILD_DIR) reports]]
set design [env_or DESIGN balvi_vtx]
set corner [env_or VIEW_CORNER slow]
set mode [env_or VIEW_MODE func]
set step [env_or COMPARE_STEP model]
set figures [env_or COMPARE_FIGURES [file join $reports views_${mode}_$corner.ports.txt]]
if {$mode ni {func shift} || $corner ni {slow typ fast} || $step ni {block model}} {
  compare_fail "no mode '$mode', corner '$corner' or step '$step'"
}

# Block step: the block's own figures of a mode at this corner
# Every port but the clocks is listed. A port that the mode's constraints time takes the clock of its
# path. An output that the mode sets false is still compared, on its unconstrained arrival, because
# the layout tool writes arcs for such outputs into the model. An input without a path is untimed,
# and the model must have no arc on it.
if {$step eq "block"} {
  source [file join [file dirname [file normalize [info script]]] .. flow $design config.tcl]
  set spef [file join $views ${design}_$corner.spef]
  set layout [env_or COMPARE_DB [file join $::env(BUILD_DIR) 6_final.odb]]
  foreach file [list $spef $layout $::env(SDC_FILE)] {
    if {![file readable $file]} {
      compare_fail "cannot read $file"
    }
  }
  compare_log "block figures of the $mode mode at $corner, from [file tail $layout] and [file tail $spef]"

  # Read the kit and this corner's Liberty, cells first
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
  define_corners $corner
  set libs [lsort [glob -nocomplain [file join $::env(KIT_DIR) *_${corner}_*.lib]]]
  set cell_libs [lsearch -all -inline -not $libs */RM_*]
  set macro_libs [lsearch -all -inline $libs */RM_*]
  if {[llength $cell_libs] != 1 || [llength $macro_libs] != [llength $sram_names]} {
    compare_fail "kit folder $::env(KIT_DIR) lacks the $corner Liberty files"
  }
  foreach lib [concat $cell_libs $macro_libs] {
    read_liberty $lib
  }

  # Read the layout with the constraints of the mode, as the views run does
  set ::SIGNOFF_MODE $mode
  set ::SIGNOFF_CORNER $corner
  set ::SIGNOFF_ROLE view
  read_db $layout
  read_spef $spef
  set ::SDC_LEAVE_DRIVER_OUT 1
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $spef

  # Sort the ports by the mode's own constraints
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] {get_name $source}]
  }
  set timed {}
  set untimed {}
  foreach port [all_inputs] {
    set name [get_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set path [lindex [find_timing_paths -from $port -path_delay max -group_path_count 1 -sort_by_slack] 0]
    if {[llength $path]} {
      lappend timed [list $port [get_name [get_property $path endpoint_clock]] {}]
    } else {
      lappend untimed $name
    }
  }
  foreach port [all_outputs] {
    set path [lindex [find_timing_paths -to $port -path_delay max -group_path_count 1 -sort_by_slack] 0]
    if {[llength $path]} {
      lappend timed [list $port [get_name [get_property $path startpoint_clock]] {}]
      continue
    }
    set path [lindex [find_timing_paths -to $port -path_delay max -group_path_count 1 -unconstrained -sort_by_slack] 0]
    if {[llength $path] == 0} {
      compare_fail "output [get_name $port] has no path from a register"
    }
    lappend timed [list $port [get_name [get_property $path startpoint_clock]] -unconstrained]
  }
  set false_outputs [llength [lsearch -all -index 2 $timed -unconstrained]]
  compare_log "[expr {[llength $timed] - $false_outputs}] ports timed, $false_outputs outputs set false, [llength $untimed] inputs untimed"

  # Write the clocks, with their mean arrival at the registers for the chip-top trial
  set channel [open $figures w]
  foreach clock [all_clocks] {
    puts $channel "clock [get_name $clock] [get_property $clock period]"
    set early 0.0
    set late 0.0
    set sinks [all_registers -clock $clock -clock_pins]
    foreach pin $sinks {
      set early [expr {$early + [get_property $pin arrival_min_rise]}]
      set late [expr {$late + [get_property $pin arrival_max_rise]}]
    }
    puts $channel [format "arrival %s %.4f %.4f" [get_name $clock] [expr {$early / [llength $sinks]}] [expr {$late / [llength $sinks]}]]
  }

  # Give each port a zero delay from its clock's edge at the pin, and take off the uncertainty
  set_clock_uncertainty -setup 0.0 [all_clocks]
  set_clock_uncertainty -hold 0.0 [all_clocks]
  foreach item $timed {
    lassign $item port clock
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0.0 -clock $clock $port
    } else {
      set_output_delay 0.0 -clock $clock $port
    }
  }

  # Write each port's figures
  foreach name $untimed {
    puts $channel "untimed $name"
  }
  foreach item $timed {
    lassign $item port clock extra
    set name [get_name $port]
    if {[get_property $port direction] eq "input"} {
      set setup [lindex [find_timing_paths -from $port -path_delay max -group_path_count 1 -sort_by_slack] 0]
      set hold [lindex [find_timing_paths -from $port -path_delay min -group_path_count 1 -sort_by_slack] 0]
      if {[llength $setup] == 0 || [llength $hold] == 0} {
        compare_fail "input $name has only a setup or only a hold path"
      }
      set period [get_property [get_clocks $clock] period]
      puts $channel [format "input %s %s %.4f %.4f" $name $clock \
        [expr {$period - [get_property $setup slack]}] [expr {-[get_property $hold slack]}]]
    } else {
      set late [lindex [find_timing_paths -to $port -path_delay max -group_path_count 1 -sort_by_slack {*}$extra] 0]
      set early [lindex [find_timing_paths -to $port -path_delay min -group_path_count 1 -sort_by_slack {*}$extra] 0]
      if {[llength $late] == 0 || [llength $early] == 0} {
        compare_fail "output $name has no timed path"
      }
      set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
      puts $channel [format "output %s %s %.4f %.4f %.4f%s" $name $clock \
        [get_property $late arrival] [get_property $early arrival] $load [expr {$extra eq "" ? "" : " false"}]]
    }
  }
  close $channel
  compare_log "wrote [file tail $figures]"
  exit 0
}

# Model step: compare the model of the mode with the block's figures
set model [env_or COMPARE_MODEL [file join $views ${design}_${mode}_$corner.lib]]
set netlist [env_or COMPARE_NETLIST [file join $views $design.v]]
set tolerance [env_or COMPARE_TOLERANCE 0.025]
set optimism [env_or COMPARE_OPTIMISM 0.005]
foreach file [list $model $figures $netlist] {
  if {![file readable $file]} {
    compare_fail "cannot read $file"
  }
}
compare_log "model [file tail $model] against [file tail $figures]"
compare_log "tolerance $tolerance ns either way, $optimism ns on the optimistic side"

# Read the block's figures
set clocks {}
set rows {}
set channel [open $figures]
while {[gets $channel line] >= 0} {
  switch [lindex $line 0] {
    clock {dict set clocks [lindex $line 1] [lindex $line 2]}
    arrival {}
    input - output - unread - untimed {lappend rows $line}
    default {compare_fail "unparsed line in $figures: $line"}
  }
}
close $channel
if {[dict size $clocks] == 0 || [llength $rows] == 0} {
  compare_fail "$figures holds no clock or no port"
}

# Write a top with the model as its one instance, with the netlist's port declarations
set declarations {}
set channel [open $netlist]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
    lappend declarations [list $direction $range $name]
  } elseif {[regexp {^\s*wire\s} $line]} {
    break
  }
}
close $channel
if {[llength $declarations] == 0} {
  compare_fail "no port declarations in $netlist"
}
set wrapper [file join $reports views_compare_top_${mode}_$corner.v]
set channel [open $wrapper w]
puts $channel "module compare_top ([join [lmap item $declarations {lindex $item 2}] {, }]);"
foreach item $declarations {
  lassign $item direction range name
  puts $channel "  $direction $range$name;"
}
puts $channel "  $design block ([join [lmap item $declarations {format .%s(%s) [lindex $item 2] [lindex $item 2]}] {, }]);"
puts $channel "endmodule"
close $channel

# Time the top with zero port delays and propagated clocks
# The model's checks count from its clock tree, whose delay reaches them only through a propagated clock
read_liberty $model
read_verilog $wrapper
link_design compare_top
dict for {clock period} $clocks {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set first_clock [lindex [dict keys $clocks] 0]
foreach row $rows {
  lassign $row kind name clock
  set port [get_ports $name]
  if {[llength $port] != 1} {
    compare_fail "the model has no port $name"
  }
  # Give a port without a clock a delay too, so that any arc of the model on it shows as a path
  if {$kind in {unread untimed}} {
    set clock $first_clock
  }
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0.0 -clock $clock $port
  } else {
    set_output_delay 0.0 -clock $clock $port
  }
  if {$kind eq "output"} {
    set_load [lindex $row 5] $port
  }
}

# Compare each port
set header [format "%-18s %-6s %-18s %9s %9s %9s" Port Clock Figure Block Model Diff]
compare_log $header
set worst 0.0
set failures 0
set counts {input 0 output 0 unread 0 untimed 0}
set ranges {}
foreach row $rows {
  lassign $row kind name clock first second
  set port [get_ports $name]
  dict incr counts $kind
  if {$kind in {unread untimed}} {
    if {[llength [find_timing_paths -from $port -path_delay min_max -group_path_count 1]] ||
        [llength [find_timing_paths -to $port -path_delay min_max -group_path_count 1]]} {
      compare_log [format "%-18s %-6s %s in the block, timed in the model" $name - $kind]
      incr failures
    }
    continue
  } elseif {$kind eq "input"} {
    set setup [find_timing_paths -from $port -path_delay max -group_path_count 1]
    set hold [find_timing_paths -from $port -path_delay min -group_path_count 1]
    if {[llength $setup] == 0 || [llength $hold] == 0} {
      compare_log [format "%-18s %-6s no arc in the model" $name $clock]
      incr failures
      continue
    }
    set period [dict get $clocks $clock]
    set values [list setup 1 $first [expr {$period - [get_property $setup slack]}] \
      hold 1 $second [expr {-[get_property $hold slack]}]]
  } else {
    set late [find_timing_paths -to $port -path_delay max -group_path_count 1]
    set early [find_timing_paths -to $port -path_delay min -group_path_count 1]
    if {[llength $late] == 0 || [llength $early] == 0} {
      compare_log [format "%-18s %-6s no arc in the model" $name $clock]
      incr failures
      continue
    }
    set values [list "clock-to-out max" 1 $first [get_property $late arrival] \
      "clock-to-out min" -1 $second [get_property $early arrival]]
  }
  # A model figure is optimistic where it is below the block's, or above it for the early output
  set note [expr {[lindex $row 6] eq "false" ? "  (false in the mode)" : ""}]
  foreach {figure sign block_value model_value} $values {
    set difference [expr {$model_value - $block_value}]
    set mark ""
    if {abs($difference) > $tolerance} {
      set mark "  over"
      incr failures
    } elseif {$sign * $difference < -$optimism} {
      set mark "  optimistic"
      incr failures
    }
    set worst [expr {max($worst, abs($difference))}]
    dict lappend ranges $figure $difference
    compare_log [format "%-18s %-6s %-18s %9.4f %9.4f %+9.4f%s%s" $name $clock $figure $block_value $model_value $difference $mark $note]
  }
}

# Summarize the differences in ps, one row for this corner and mode
set columns {}
foreach figure {setup hold "clock-to-out max" "clock-to-out min"} {
  if {[dict exists $ranges $figure]} {
    set values [lsort -real [dict get $ranges $figure]]
    set low [string map {-0.0 0.0 +0.0 0.0} [format %+.1f [expr {1000 * [lindex $values 0]}]]]
    set high [string map {-0.0 0.0 +0.0 0.0} [format %+.1f [expr {1000 * [lindex $values end]}]]]
    lappend columns "$low to $high"
  } else {
    lappend columns none
  }
}
set unread [expr {[dict get $counts unread] + [dict get $counts untimed]}]
compare_log [format "%d ports, largest difference %.4f ns" [llength $rows] $worst]
compare_log [format "row %-5s %-6s %6d %7d %7d  %-16s %-16s %-16s %-16s %7.1f  %s" $corner $mode \
  [dict get $counts input] [dict get $counts output] $unread {*}$columns [expr {1000 * $worst}] \
  [expr {$failures ? "FAIL" : "pass"}]]
if {$failures} {
  compare_fail "$failures figures over the tolerance, optimistic, without an arc, or timed where the block has no path"
}
compare_log "PASS"
