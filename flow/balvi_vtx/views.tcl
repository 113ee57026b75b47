# Hand-off views

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
source $flow_dir/../lib/common.tcl
set views_dir [build_path views]
file mkdir $views_dir [file join $::env(BUILD_DIR) reports]
set design $::env(DESIGN)

set view_corners {slow typ fast}

# Read the kit's layers and cells
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}

# Read this corner's Liberty alone, cells first
set view_corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set view_mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
if {$view_corner ni $view_corners} {
  flow_fail "VIEW_CORNER is '$view_corner', and the corners are $view_corners"
}
define_corners $view_corner
set libs [lsort [glob -nocomplain [file join $::env(KIT_DIR) *_${view_corner}_*.lib]]]
set cell_libs [lsearch -all -inline -not $libs */RM_*]
set macro_libs [lsearch -all -inline $libs */RM_*]
if {[llength $cell_libs] != 1 || [llength $macro_libs] != [llength $sram_names]} {
  flow_fail "kit folder $::env(KIT_DIR) lacks the $view_corner Liberty files"
}
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
  flow_log "read [file tail $lib]"
}
set ::SIGNOFF_MODE $view_mode
set ::SIGNOFF_CORNER $view_corner
set ::SIGNOFF_ROLE view

# Constraints step
# The chip's copy of a mode is read before the tree, so that every port budget names its clock
# and no pin inside the block
if {[info exists ::env(VIEW_STEP)] && $::env(VIEW_STEP) eq "sdc"} {
  read_verilog [build_path 6_final.v]
  link_design $design
  set ::clock_tree_built 0
  read_sdc $::env(SDC_FILE)
  write_sdc [file join $views_dir ${design}_$view_mode.sdc]
  flow_log "wrote the $view_mode constraints"
  exit 0
}

# Read the final layout and its parasitics at this corner
read_db [build_path 6_final.odb]
set spef [file join $views_dir ${design}_$view_corner.spef]
read_spef $spef

# Constraints of the mode at this corner, without the input driver
set ::SDC_LEAVE_DRIVER_OUT 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Read the parasitics again, because loads set after them are timed wrongly until then
read_spef $spef

# Write the timing model
set model [file join $views_dir ${design}_${view_mode}_$view_corner.lib]
write_timing_model -library_name ${design}_${view_mode}_$view_corner $model
flow_log "wrote the $view_mode timing model at $view_corner"

# Put the derates into the clock-to-output arcs
# The layout tool leaves the derates out of these arcs, though it keeps them in the port checks.
# Each arc must take the cell derate on its cells and the net derate on its wires, as the block's
# own timing does, so the arc is scaled by the cell derate and the wires' excess is taken back.
# That excess is measured on the block's worst path to the output on the same edge. The model
# check finds any change of the constraints' derates that this table misses.
set derates {
  slow {cell {0.95 1.113} net {0.95 1.05}}
  typ  {cell {0.95 1.05}  net {0.95 1.05}}
  fast {cell {0.95 1.05}  net {0.95 1.05}}
}
set cell_derates [dict get $derates $view_corner cell]
set net_derates [dict get $derates $view_corner net]

# Sum the data wires of each output's worst path, early and late, on each edge
set shares {}
foreach side {min max} {
  foreach edge {rise fall} {
    foreach path [find_timing_paths -${edge}_to [all_outputs] -path_delay $side -unconstrained -sort_by_slack \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $path endpoint]]
      if {[dict exists $shares $name $side $edge]} {
        continue
      }
      set points [get_property $path points]
      set last [expr {[llength $points] - 1}]
      set wire 0.0
      for {set index 1} {$index <= $last} {incr index} {
        set point [lindex $points $index]
        if {$index == $last || [get_property [get_property $point pin] direction] eq "input"} {
          set wire [expr {$wire + [get_property $point arrival] - [get_property [lindex $points $index-1] arrival]}]
        }
      }
      set launch [get_property $path startpoint]
      dict set shares $name $side $edge [list $launch [get_property $launch arrival_${side}_rise] $wire]
    }
  }
}

# Add the clock wires' share, the shift of each launch pin with the clock nets at the cell derate
# The rising arrival is read for either edge, because the flops' resets only pull Q low.
set_timing_derate -early -net_delay -clock [lindex $cell_derates 0]
set_timing_derate -late -net_delay -clock [lindex $cell_derates 1]
set corrections {}
dict for {name sides} $shares {
  dict for {side edges} $sides {
    set index [expr {$side eq "min" ? 0 : 1}]
    set cell [lindex $cell_derates $index]
    set net [lindex $net_derates $index]
    dict for {edge share} $edges {
      lassign $share launch arrival wire
      set clock_wire [expr {[get_property $launch arrival_${side}_rise] - $arrival}]
      dict set corrections $name $side $edge [expr {$clock_wire + $wire * ($cell - $net) / $net}]
    }
  }
}
set_timing_derate -early -net_delay -clock [lindex $net_derates 0]
set_timing_derate -late -net_delay -clock [lindex $net_derates 1]

# Scale each table row by the cell derate and take back the wires' excess
set channel [open $model]
set lines [split [read $channel] \n]
close $channel
set pin ""
set output_pin 0
set arc 0
set edge_arc 0
set table ""
set scaled 0
set largest 0.0
set patched {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set output_pin 0
    set arc 0
  } elseif {[regexp {^\s*direction : output;} $line]} {
    set output_pin 1
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set edge_arc 0
  } elseif {$output_pin && [regexp {^\s*timing_type : rising_edge;} $line]} {
    set edge_arc [incr arc]
    if {$arc > 2} {
      flow_fail "output $pin of the model has more than an early and a late arc"
    }
  }
  regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
  if {$edge_arc && $table in {cell_rise cell_fall} && [regexp {^(\s*(?:values\()?)"([^"]+)"(.*)$} $line -> head numbers tail]} {
    set side [expr {$edge_arc == 1 ? "min" : "max"}]
    set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
    if {![dict exists $corrections $pin $side $edge]} {
      flow_fail "the model has a $side $edge arc on $pin, where the block has no path"
    }
    set scale [lindex $cell_derates [expr {$side eq "min" ? 0 : 1}]]
    set correction [dict get $corrections $pin $side $edge]
    set largest [expr {max($largest, abs($correction))}]
    set numbers [lmap value [split $numbers ,] {format %.5f [expr {$value * $scale - $correction}]}]
    set line "$head\"[join $numbers ,]\"$tail"
    incr scaled
  }
  lappend patched $line
}
set channel [open $model w]
puts -nonewline $channel [join $patched \n]
close $channel
flow_log "derated $scaled table rows of the clock-to-output arcs by [join $cell_derates { and }] on cells and\
  [join $net_derates { and }] on wires, largest wire correction [format %.1f [expr {1000 * $largest}]] ps"

# Report the clock insertion delay
set report [report_path views_${view_mode}_$view_corner.clock.rpt]
set channel [open $report w]
foreach clock {clk hclk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set line [format "%s %d sinks insertion %.3f to %.3f ns mean %.3f ns" $clock [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end] $mean]
  puts $channel $line
  flow_log "$view_corner $line"
}
close $channel

# Write the block's own port figures for the model check
# Each port gets a zero delay from its clock's edge at the pin and the clocks lose their
# uncertainty, as at a top that reads the model
if {$view_mode eq "func"} {
  set compare_ports [get_ports {trk_* cand_* ahb_* hresetn}]
  set figures [report_path views_${view_mode}_$view_corner.ports.txt]
  set channel [open $figures w]
  foreach clock [all_clocks] {
    puts $channel "clock [get_name $clock] [get_property $clock period]"
  }
  set_clock_uncertainty -setup 0.0 [all_clocks]
  set_clock_uncertainty -hold 0.0 [all_clocks]
  set port_clocks {}
  foreach port $compare_ports {
    set name [get_name $port]
    set clock [expr {[string match ahb_* $name] || $name eq "hresetn" ? "hclk" : "clk"}]
    dict set port_clocks $name $clock
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0.0 -clock $clock $port
    } else {
      set_output_delay 0.0 -clock $clock $port
    }
  }
  foreach port $compare_ports {
    set name [get_name $port]
    set clock [dict get $port_clocks $name]
    if {[get_property $port direction] eq "input"} {
      set setup [find_timing_paths -from $port -path_delay max -group_path_count 1]
      set hold [find_timing_paths -from $port -path_delay min -group_path_count 1]
      if {[llength $setup] == 0 && [llength $hold] == 0} {
        puts $channel "unread $name"
        continue
      }
      if {[llength $setup] == 0 || [llength $hold] == 0} {
        flow_fail "input $name has only a setup or only a hold path"
      }
      if {[get_name [get_property $setup endpoint_clock]] ne $clock} {
        flow_fail "input $name is captured on [get_name [get_property $setup endpoint_clock]], not on $clock"
      }
      set period [get_property [get_clocks $clock] period]
      puts $channel [format "input %s %s %.4f %.4f" $name $clock \
        [expr {$period - [get_property $setup slack]}] [expr {-[get_property $hold slack]}]]
    } else {
      set late [find_timing_paths -to $port -path_delay max -group_path_count 1]
      set early [find_timing_paths -to $port -path_delay min -group_path_count 1]
      if {[llength $late] == 0 || [llength $early] == 0} {
        flow_fail "output $name has no timed path"
      }
      set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
      puts $channel [format "output %s %s %.4f %.4f %.4f" $name $clock \
        [get_property $late arrival] [get_property $early arrival] $load]
    }
  }
  close $channel
  flow_log "wrote the block's figures of [llength $compare_ports] ports"
}

# Write the abstract once
if {$view_corner eq "slow" && $view_mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers [report_path views_abstract_tool.lef]
  flow_log "wrote the layout tool's abstract"
}
