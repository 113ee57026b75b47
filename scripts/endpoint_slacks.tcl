# Endpoint slacks on sign-off parasitics

set script_dir [file dirname [file normalize [info script]]]
set build_dir [file normalize $::env(BUILD_DIR)]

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
  puts "\[slack\] ERROR: no database '$database'"
  exit 1
}
set stage [file rootname [file tail $database]]
if {[scan $stage %d] < 5} {
  puts "\[slack\] ERROR: $stage is not routed, and only a routed stage has sign-off parasitics"
  exit 1
}

# Check the corner, side and files
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
if {$corner ni {slow typ fast}} {
  puts "\[slack\] ERROR: corner '$corner' is none of slow, typ and fast"
  exit 1
}
set side [expr {[info exists ::env(SLACK_SIDE)] ? $::env(SLACK_SIDE) : ""}]
if {$side ni {max min}} {
  puts "\[slack\] ERROR: SLACK_SIDE is '$side', and must be max (setup) or min (hold)"
  exit 1
}
foreach name {SLACK_PINS SLACK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "\[slack\] ERROR: $name is not set"
    exit 1
  }
}
set pin_file [file normalize $::env(SLACK_PINS)]
set out_file [file normalize $::env(SLACK_OUT)]

# Drop the last output first, so that a session that stops early leaves none behind
file delete $out_file
file mkdir [file dirname $out_file]

set parasitics [file rootname $database]_$corner.spef
foreach file [list $pin_file $parasitics] {
  if {![file exists $file]} {
    puts "\[slack\] ERROR: no file $file"
    exit 1
  }
}

# Read the endpoint names
set channel [open $pin_file]
set pin_names {}
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line ne ""} {
    lappend pin_names $line
  }
}
close $channel
if {[llength $pin_names] == 0} {
  puts "\[slack\] ERROR: $pin_file names no endpoint"
  exit 1
}

# Load this corner alone in the functional mode, with the tree's propagated clocks. The setup
# reads BUILD_DIR/STAGE_INPUT.odb, and an absolute STAGE_INPUT points it at the database itself.
set ::SIGNOFF_MODE func
set ::env(VIEW_CORNER) $corner
set ::env(STAGE_INPUT) [file rootname $database]
set ::clock_tree_built 1
source [file join $script_dir .. flow balvi_vtx setup.tcl]
set_propagated_clock [all_clocks]
puts "\[slack\] read $database at the $corner corner"

# Hold the test pins as sign-off's functional mode does. The flow leaves them free, so that it
# repairs hold on them, but sign-off holds scan_en and test_mode at 0 and ignores the chain ports.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
puts "\[slack\] scan_en and test_mode held at 0, scan_in and scan_out untimed"

# Read sign-off's parasitics of this corner
read_spef -corner $corner $parasitics

# Check that the SPEF covers every net with a load, because a net it lacks is timed without wire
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
puts "\[slack\] parasitics $parasitics"

# Take each endpoint's worst slack. A name is matched exactly, since get_pins also takes
# wildcards.
set check [expr {$side eq "max" ? "setup" : "hold"}]
set out [open $out_file w]
set missing 0
set unslacked 0
set worst ""
foreach pin_name $pin_names {
  set pins [get_pins -quiet $pin_name]
  if {[llength $pins] != 1 || [get_full_name $pins] ne $pin_name} {
    puts $out "$pin_name\tnot found"
    incr missing
    continue
  }
  set slack [get_property $pins slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    puts $out "$pin_name\tno slack"
    incr unslacked
    continue
  }
  puts $out [format "%s\t%.6f" $pin_name $slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
close $out
puts "\[slack\] wrote $out_file"
puts "\[slack\] [llength $pin_names] endpoints, $check slack on [expr {[llength $pin_names] - $missing - $unslacked}],\
  worst [expr {$worst eq "" ? "none" : [format "%.3f ns" $worst]}]"

if {$missing > 0} {
  lappend failures "$missing endpoints not found in $stage"
}
if {$unslacked > 0} {
  lappend failures "$unslacked endpoints without a $check slack"
}
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "\[slack\] FAIL: $failure"
  }
  exit 1
}
puts "\[slack\] PASS"
exit 0
