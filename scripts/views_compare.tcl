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
set design [env_or DESIGN balvi_vtx]
set corner [env_or VIEW_CORNER slow]
set model [env_or COMPARE_MODEL [file join $views ${design}_func_$corner.lib]]
set figures [env_or COMPARE_FIGURES [file join $::env(BUILD_DIR) reports views_func_$corner.ports.txt]]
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
    input - output - unread {lappend rows $line}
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
set wrapper [file join [env_or COMPARE_WORK [file join $::env(BUILD_DIR) reports]] views_compare_top_$corner.v]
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
foreach row $rows {
  lassign $row kind name clock
  if {$kind eq "unread"} {
    continue
  } elseif {$kind eq "input"} {
    set_input_delay 0.0 -clock $clock [get_ports $name]
  } else {
    set_output_delay 0.0 -clock $clock [get_ports $name]
    set_load [lindex $row 5] [get_ports $name]
  }
}

# Compare each port
set header [format "%-18s %-6s %-18s %9s %9s %9s" Port Clock Figure Block Model Diff]
compare_log $header
set worst 0.0
set failures 0
foreach row $rows {
  lassign $row kind name clock first second
  set port [get_ports $name]
  if {$kind eq "unread"} {
    if {[llength [find_timing_paths -from $port -path_delay min_max -group_path_count 1]]} {
      compare_log [format "%-18s %-6s unread in the block, timed in the model" $name -]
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
    compare_log [format "%-18s %-6s %-18s %9.4f %9.4f %+9.4f%s" $name $clock $figure $block_value $model_value $difference $mark]
  }
}

compare_log [format "%d ports, largest difference %.4f ns" [llength $rows] $worst]
if {$failures} {
  compare_fail "$failures figures over the tolerance, optimistic, or without an arc"
}
compare_log "PASS"
