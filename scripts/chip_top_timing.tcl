# Chip-top timing through the block's models

proc trial_log {message} {
  puts "\[trial\] $message"
  flush stdout
}

proc trial_fail {message} {
  puts "\[trial\] FAIL: $message"
  flush stdout
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design [env_or DESIGN balvi_vtx]
set views [env_or VIEWS_DIR [file join $::env(BUILD_DIR) views]]
set work [env_or TRIAL_DIR [file join $::env(BUILD_DIR) chip_top]]
set mode [env_or TRIAL_MODE func]
set corner [env_or TRIAL_CORNER slow]
set model [file join $views ${design}_${mode}_$corner.lib]
set handoff_sdc [file join $views ${design}_$mode.sdc]
set arrivals [env_or TRIAL_ARRIVALS [file join $::env(BUILD_DIR) reports views_shift_$corner.ports.txt]]
set libs [glob -nocomplain [file join $::env(KIT_DIR) sg13g2_stdcell_${corner}_*.lib]]
foreach file [list $model $handoff_sdc $arrivals [file join $work chip_top.odb] [file join $work chip_top.spef]] {
  if {![file readable $file]} {
    trial_fail "cannot read $file"
  }
}
if {[llength $libs] != 1} {
  trial_fail "kit folder $::env(KIT_DIR) holds no single $corner cell Liberty"
}
trial_log "$mode mode at $corner: [file tail $model] and [file tail $handoff_sdc]"

# Read the cells, which give the ports' driver, the block's model of this corner and the routed top
read_liberty [lindex $libs 0]
read_liberty $model
read_db [file join $work chip_top.odb]
read_spef [file join $work chip_top.spef]

# Take the block's mean clock arrival at its registers from the shift figures of the model check
# Scan and test pins do not touch the clock trees, so the arrivals hold in both modes.
set mean_arrival {}
set channel [open $arrivals]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "arrival"} {
    dict set mean_arrival [lindex $line 1] [lrange $line 2 3]
  }
}
close $channel

# Sort the hand-off constraints
# The top creates its own clocks and sets their uncertainty, and the model already holds the block's
# derates, so those lines and the block's current_design stay out. Every other line is read as it
# stands. The hand-off names each clock bare in its uncertainty, which is ambiguous at a top whose
# ports have the clocks' names, so the top names them through get_clocks.
set channel [open $handoff_sdc]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set kept {}
set left_out {}
set periods {}
set uncertainties {}
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  regexp {^\S+} $line command
  if {$command in {current_design create_clock set_clock_uncertainty set_timing_derate}} {
    dict incr left_out $command
  } else {
    lappend kept $line
  }
  if {[regexp {^create_clock -name (\S+) -period (\S+)} $line -> clock period]} {
    dict set periods $clock $period
  }
  if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> check value clock]} {
    dict set uncertainties $clock $check $value
  }
}
if {[dict size $periods] == 0} {
  trial_fail "$handoff_sdc creates no clock"
}
trial_log "hand-off SDC: [llength $kept] lines read, left out [join [lmap {command count} $left_out {format "%d %s" $count $command}] {, }]"

# Write the top's constraints
# Each clock of the block is created at the top port of the same name as chip_NAME. The port budgets
# name the clocks clk and hclk and count from the block's mean clock arrival, so these names are
# given to virtual clocks for the chip's registers, whose latency is set below to that arrival.
set top_sdc [file join $work chip_top_${mode}_$corner.sdc]
set channel [open $top_sdc w]
puts $channel "# Chip top, $mode mode at $corner\n"
puts $channel "# Clocks at the top's ports"
dict for {clock period} $periods {
  puts $channel "create_clock -name chip_$clock -period $period \[get_ports {$clock}\]"
  dict for {check value} [expr {[dict exists $uncertainties $clock] ? [dict get $uncertainties $clock] : {}}] {
    puts $channel "set_clock_uncertainty -$check $value \[get_clocks {chip_$clock}\]"
  }
}
puts $channel "set_propagated_clock \[get_clocks {[lmap clock [dict keys $periods] {string cat chip_ $clock}]}\]\n"
puts $channel "# The chip's registers, which the port budgets name"
dict for {clock period} $periods {
  puts $channel "create_clock -name $clock -period $period"
  dict for {check value} [expr {[dict exists $uncertainties $clock] ? [dict get $uncertainties $clock] : {}}] {
    puts $channel "set_clock_uncertainty -$check $value \[get_clocks {$clock}\]"
  }
}
puts $channel "\n# The block's constraints, from [file tail $handoff_sdc]"
puts $channel [join $kept \n]
close $channel

# Read them, and keep every message
if {[catch {with_output_to_variable messages {read_sdc $top_sdc}} error]} {
  trial_fail "SDC error in [file tail $top_sdc]: $error"
}
set sdc_faults [lsearch -all -inline -regexp [split $messages \n] {WARNING|ERROR}]
foreach fault $sdc_faults {
  trial_log "SDC: $fault"
}

# Put the chip's registers at the block's mean clock arrival, early for hold and late for setup
# The arrivals count from an ideal edge at the block's clock pin, so the top's own clock path, the
# ports' driver included, comes on top
set channel [open $top_sdc a]
puts $channel "\n# The chip's registers at the block's mean clock arrival"
dict for {clock period} $periods {
  if {![dict exists $mean_arrival $clock]} {
    trial_fail "$arrivals gives no mean arrival of $clock"
  }
  lassign [dict get $mean_arrival $clock] early late
  set pin [get_pins u_block/$clock]
  set early [format %.4f [expr {[get_property $pin arrival_min_rise] + $early}]]
  set late [format %.4f [expr {[get_property $pin arrival_max_rise] + $late}]]
  set_clock_latency -min $early [get_clocks $clock]
  set_clock_latency -max $late [get_clocks $clock]
  puts $channel "set_clock_latency -min $early \[get_clocks {$clock}\]"
  puts $channel "set_clock_latency -max $late \[get_clocks {$clock}\]"
  trial_log [format "%s reaches the block's registers at %.3f ns early and %.3f ns late on average" $clock $early $late]
}
close $channel

# Check the constraints for gaps
# The trial's own nets carry nothing of the block and are left untimed, so only the block's pins
# and the top ports that reach them count
set trial_net {^(link|cross)_}
with_output_to_variable report {check_setup -verbose}
set gaps 0
set own 0
set heading ""
foreach line [split $report \n] {
  if {[regexp {^Warning: (.*)$} $line -> heading]} {
    continue
  }
  set name [string trim $line]
  if {$name eq "" || [regexp {^\[(INFO|WARNING)} $name]} {
    continue
  }
  if {$heading eq "" || ![string is space [string index $line 0]]} {
    trial_fail "unparsed line from check_setup: $line"
  }
  if {[regexp $trial_net $name]} {
    incr own
    continue
  }
  trial_log "check_setup: $heading $name"
  incr gaps
}
trial_log "check_setup: $gaps gaps at the block's pins and ports, $own listings of the trial's own ports"

# Report the worst setup and hold paths
set report_file [file join $work chip_top_${mode}_$corner.timing.rpt]
report_checks -path_delay max -group_path_count 5 -format end > $report_file
report_checks -path_delay min -group_path_count 5 -format end >> $report_file
report_checks -path_delay max -digits 3 >> $report_file
report_checks -path_delay min -digits 3 >> $report_file
set results {}
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  set ends [llength [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]]
  if {[llength $paths] == 0} {
    trial_fail "no $check path is timed"
  }
  set worst [lindex $paths 0]
  set slack [get_property $worst slack]
  dict set results $check $slack
  trial_log [format "%s: worst slack %+.3f ns at %s (%s), %d endpoints timed" $check $slack \
    [get_full_name [get_property $worst endpoint]] [get_name [get_property $worst endpoint_clock]] $ends]
}
trial_log [format "row %-6s %-5s %+8.3f %+8.3f %5d %5d" $mode $corner [dict get $results setup] [dict get $results hold] \
  [llength $sdc_faults] $gaps]

if {[llength $sdc_faults] || $gaps} {
  trial_fail "[llength $sdc_faults] SDC messages and $gaps gaps in the constraints"
}
if {[dict get $results setup] < 0 || [dict get $results hold] < 0} {
  trial_fail "negative slack at the top"
}
trial_log "PASS"
