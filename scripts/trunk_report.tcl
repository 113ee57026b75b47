# Clock trunk rule, layers, spacing and clock slew

set script_dir [file dirname [file normalize [info script]]]
set build_dir [file normalize $::env(BUILD_DIR)]
source [file join $script_dir trunk_lib.tcl]
set slew_max [expr {[info exists ::env(CLOCK_SLEW_MAX)] ? $::env(CLOCK_SLEW_MAX) : 0.5}]

# Spacing is searched this far from the trunk wire, and a net with nothing nearer reads as clear
set spacing_search 1.0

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
  puts "\[trunk\] ERROR: no database '$database'"
  exit 1
}
set stage [file rootname [file tail $database]]
set stage_number [scan $stage %d]
if {![string is integer -strict $stage_number]} {
  puts "\[trunk\] ERROR: no stage number in the name of $database"
  exit 1
}
set routed [expr {$stage_number >= 5}]
set reports [file join $build_dir reports]
if {[info exists ::env(CHECK_REPORTS)] && $::env(CHECK_REPORTS) ne ""} {
  set reports [file normalize $::env(CHECK_REPORTS)]
}
file mkdir $reports
set report_file [file join $reports $stage.trunk.rpt]

# Load the slow corner only, with the tree's propagated clocks. The setup reads
# BUILD_DIR/STAGE_INPUT.odb, and an absolute STAGE_INPUT points it at the database itself.
set ::env(VIEW_CORNER) slow
set ::env(STAGE_INPUT) [file rootname $database]
set ::clock_tree_built [expr {$stage_number >= 4}]
source [file join $script_dir .. flow balvi_vtx setup.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
puts "\[trunk\] read $database at the $signoff_corner corner"

# Read sign-off's slow parasitics of a routed stage, or estimate a placed one
if {$routed} {
  set parasitics [file rootname $database]_slow.spef
  if {![file exists $parasitics]} {
    puts "\[trunk\] ERROR: $stage is routed, and there is no sign-off SPEF $parasitics"
    exit 1
  }
  read_spef -corner slow $parasitics
} else {
  set parasitics "placement estimates"
  estimate_parasitics -placement
}
puts "\[trunk\] parasitics $parasitics"

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "\[trunk\] FAIL: $message"
}

# Check that the SPEF covers every net with a load, because a net it lacks is timed without wire
if {$routed} {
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
      fail "unparsed line of the parasitic annotation: $line"
    }
  }
  if {[dict size $bare] != 2} {
    fail "no count of unannotated drivers after read_spef"
  }
  dict for {section drivers} $bare {
    if {[llength $drivers] > 0} {
      fail "$section drivers with loads in $parasitics: [llength $drivers], first [lindex $drivers 0]"
    }
  }
}

# Check the rule itself against the trunk's width and spacing
set rule NULL
foreach candidate [$block getNonDefaultRules] {
  if {[$candidate getName] eq $rule_name} {
    set rule $candidate
  }
}
set rule_lines {}
if {$rule eq "NULL"} {
  fail "the database has no rule $rule_name"
} else {
  foreach layer_rule [$rule getLayerRules] {
    set layer [[$layer_rule getLayer] getName]
    set width [microns [$layer_rule getWidth]]
    set spacing [microns [$layer_rule getSpacing]]
    lappend rule_lines [format "  %-10s width %.3f um, spacing %.3f um" $layer $width $spacing]
    if {$layer in $trunk_layer_names && (abs($width - $trunk_width) > 1e-4 || abs($spacing - $trunk_spacing) > 1e-4)} {
      fail [format "rule %s gives %s width %.3f and spacing %.3f um, not %.3f and %.3f" $rule_name $layer $width $spacing $trunk_width $trunk_spacing]
    }
  }
}

# Collect the trunk nets of both clocks
set trunk_items {}
set clock_net_lists [dict create]
foreach clock {clk hclk} {
  set nets [clock_nets $clock]
  dict set clock_net_lists $clock $nets
  set count 0
  foreach item $nets {
    if {[lindex $item 2]} {
      lappend trunk_items [concat $clock $item]
      incr count
    }

    # A gate must drive its bank's root buffer, never the registers themselves
    lassign $item net depth trunk buffers gates sinks gated gate_output
    if {$gate_output && $sinks > 0} {
      fail "$clock: gate output [$net getName] drives $sinks registers or macro pins directly"
    }
  }
  puts "\[trunk\] $clock: [llength $nets] clock nets, $count above the leaves"
  if {$count == 0} {
    fail "$clock has no net above the leaves, so no clock tree to check"
  }
}

# Sort every trunk net's wire and file its rule wire on Metal4 and Metal5 in bins, so that
# each shape of the layout is compared only with the trunk wire near it
set bin_size [dbu 20.0]
set halo [dbu $spacing_search]
set rule_width_dbu [dbu [expr {$trunk_width - 1e-4}]]
array set bins {}
array set net_wire {}
array set net_index {}
array set least_spacing {}
if {$routed} {
  set index 0
  foreach item $trunk_items {
    set net [lindex $item 1]
    set segments [trunk_wire $net]
    set net_wire($index) $segments
    set net_index([$net getId]) $index
    set least_spacing($index) [list Inf ""]
    foreach segment $segments {
      lassign $segment layer x0 y0 x1 y1
      if {$layer ni $trunk_layer_names || min($x1 - $x0, $y1 - $y0) < $rule_width_dbu} {
        continue
      }
      for {set bx [expr {($x0 - $halo) / $bin_size}]} {$bx <= ($x1 + $halo) / $bin_size} {incr bx} {
        for {set by [expr {($y0 - $halo) / $bin_size}]} {$by <= ($y1 + $halo) / $bin_size} {incr by} {
          lappend bins($layer,$bx,$by) [list $index $x0 $y0 $x1 $y1]
        }
      }
    }
    incr index
  }
  puts "\[trunk\] [array size bins] bins of trunk wire on [join $trunk_layer_names /]"
}

# Compare one shape of the layout with the trunk wire near it; owner is the net id of the
# shape, or -1 for shapes of no routed net
proc compare_shape {layer x0 y0 x1 y1 owner what} {
  set size $::bin_size
  set halo $::halo
  for {set bx [expr {($x0 - $halo) / $size}]} {$bx <= ($x1 + $halo) / $size} {incr bx} {
    for {set by [expr {($y0 - $halo) / $size}]} {$by <= ($y1 + $halo) / $size} {incr by} {
      if {![info exists ::bins($layer,$bx,$by)]} {
        continue
      }
      foreach entry $::bins($layer,$bx,$by) {
        lassign $entry index wx0 wy0 wx1 wy1
        if {$owner >= 0 && [info exists ::net_index($owner)] && $::net_index($owner) == $index} {
          continue
        }
        set dx [expr {max(0, $wx0 - $x1, $x0 - $wx1)}]
        set dy [expr {max(0, $wy0 - $y1, $y0 - $wy1)}]
        if {$dx > $halo || $dy > $halo} {
          continue
        }
        set distance [expr {hypot($dx, $dy)}]
        if {$distance < [lindex $::least_spacing($index) 0]} {
          set ::least_spacing($index) [list $distance [format "%s %s at (%.2f, %.2f)" $layer $what \
            [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]]]]
        }
      }
    }
  }
}

# Measure the spacing to every other shape on Metal4 and Metal5: wires, patches and vias of
# every net, the supply wires and vias, pins and obstructions of cells and macros, ports and
# the block's own obstructions
if {$routed} {
  set start [clock milliseconds]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set compared 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    set id [$net getId]
    set name [$net getName]
    if {$wire ne "NULL"} {
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] vx vy
          foreach {layer x0 y0 x1 y1} [via_boxes $via] {
            if {$layer in $trunk_layer_names} {
              compare_shape $layer [expr {$vx + $x0}] [expr {$vy + $y0}] [expr {$vx + $x1}] [expr {$vy + $y1}] $id "via of $name"
              incr compared
            }
          }
        } else {
          set layer [[$shape getTechLayer] getName]
          if {$layer in $trunk_layer_names} {
            compare_shape $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $id "wire of $name"
            incr compared
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] vx vy
          foreach {layer x0 y0 x1 y1} [via_boxes $via] {
            if {$layer in $trunk_layer_names} {
              compare_shape $layer [expr {$vx + $x0}] [expr {$vy + $y0}] [expr {$vx + $x1}] [expr {$vy + $y1}] $id "supply via of $name"
              incr compared
            }
          }
        } else {
          set layer [[$box getTechLayer] getName]
          if {$layer in $trunk_layer_names} {
            compare_shape $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $id "supply wire of $name"
            incr compared
          }
        }
      }
    }
  }

  # Cell and macro shapes, only for masters that have any on the trunk layers
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![info exists master_shapes($master_name)]} {
      set found {}
      foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $trunk_layer_names} {
          lappend found [list "" [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in $trunk_layer_names} {
              lappend found [list [$mterm getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        }
      }
      set master_shapes($master_name) $found
    }
    if {[llength $master_shapes($master_name)] == 0} {
      continue
    }
    set transform [$inst getTransform]
    foreach item $master_shapes($master_name) {
      lassign $item pin layer x0 y0 x1 y1
      set rect [odb::Rect]
      $rect init $x0 $y0 $x1 $y1
      $transform apply $rect
      set owner -1
      if {$pin ne ""} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          set owner [[$iterm getNet] getId]
        }
      }
      set what [expr {$pin eq "" ? "obstruction of [$inst getName]" : "pin [$inst getName]/$pin"}]
      compare_shape $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $owner $what
      incr compared
    }
  }

  # Ports and the block's obstructions
  foreach bterm [$block getBTerms] {
    set owner [expr {[$bterm getNet] eq "NULL" ? -1 : [[$bterm getNet] getId]}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $trunk_layer_names} {
          compare_shape [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner "port [$bterm getName]"
          incr compared
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in $trunk_layer_names} {
      compare_shape [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] -1 "obstruction"
      incr compared
    }
  }
  puts "\[trunk\] spacing: $compared shapes on [join $trunk_layer_names /] compared in [expr {([clock milliseconds] - $start) / 1000.0}] s"
}

# Compare the GDS fill too, which the database does not hold
set fill_file [expr {[info exists ::env(TRUNK_FILL)] ? $::env(TRUNK_FILL) : ""}]
set fill_compared 0
if {$routed && $fill_file ne ""} {
  if {![file exists $fill_file]} {
    fail "fill shapes $fill_file are missing"
  } else {
    set start [clock milliseconds]
    set stream [open $fill_file]
    set fill_read 0
    while {[gets $stream line] >= 0} {
      if {[llength $line] != 5 || ![string is integer -strict [lindex $line 1]]} {
        fail "unreadable fill line '$line' in $fill_file"
        break
      }
      incr fill_read
      lassign $line layer x0 y0 x1 y1
      if {$layer in $trunk_layer_names} {
        compare_shape $layer $x0 $y0 $x1 $y1 -1 "fill"
        incr fill_compared
      }
    }
    close $stream
    if {$fill_compared == 0} {
      fail "no fill on [join $trunk_layer_names /] among the $fill_read shapes of $fill_file"
    }
    puts "\[trunk\] fill: $fill_compared of $fill_read shapes on [join $trunk_layer_names /] compared in [expr {([clock milliseconds] - $start) / 1000.0}] s"
  }
} elseif {$routed} {
  puts "\[trunk\] fill: none given, so spacing to fill is not checked"
}

# Worst slew at the pins of a net, rise and fall
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      return "none"
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      return "none"
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

set out [open $report_file w]
puts $out "Clock trunk report"
puts $out "stage $stage ($database)"
puts $out "corner $signoff_corner with the SDC's derates and propagated clocks"
puts $out "parasitics $parasitics"
puts $out [format "limits: rule %s on %s at %.2f um width and %.2f um spacing, clock slew at most %.2f ns" \
  $rule_name [join $trunk_layer_names /] $trunk_width $trunk_spacing $slew_max]
if {$routed} {
  puts $out [format "pin access: wire on %s, or narrower than the rule, may reach %.2f um past its pin" \
    [join $access_layer_names /] $access_max]
  puts $out [format "spacing: searched up to %.2f um from the rule's wire, shown as '>%.2f' where nothing is nearer" \
    $spacing_search $spacing_search]
  if {$fill_file eq ""} {
    puts $out "fill: none given"
  } else {
    puts $out "fill: $fill_compared shapes on [join $trunk_layer_names /] from $fill_file"
  }
} else {
  puts $out "the stage is not routed, so only the rule assignment and the slew are checked"
}
puts $out ""
puts $out "rule $rule_name in the database"
foreach line $rule_lines {
  puts $out $line
}

# Check every trunk net
puts $out ""
puts $out [format "%-5s %-5s %-40s %-15s %5s %-12s %-44s %7s %7s %6s  %s" clock level net driver loads rule \
  "layers (layer length_um width_um)" access_um space_um slew_ns result]
set index 0
set faults [dict create rule 0 layers 0 access 0 spacing 0 slew 0]
set failed_nets 0
set longest_access [list 0.0 ""]
set least_overall [list Inf ""]
set worst_net_slew [list 0.0 ""]
set layer_set {}
set width_set {}
foreach item $trunk_items {
  lassign $item clock net depth trunk buffers gates sinks gated
  set notes {}
  set net_rule [$net getNonDefaultRule]
  set net_rule_name [expr {$net_rule eq "NULL" ? "none" : [$net_rule getName]}]
  set driver [net_driver $net]
  set driver_name [expr {[string match "*BTerm*" $driver] ? "port" : [master_name [$driver getInst]]}]
  if {$net_rule_name ne $rule_name} {
    set where [expr {$gated ? "below a clock gate" : "above the gates"}]
    lappend notes [expr {$gates > 0 ? "rule $net_rule_name, drives $gates clock gates" : "rule $net_rule_name, $where"}]
    dict incr faults rule
  }

  # Layers, widths and pin access
  set layer_text "-"
  set access_text "-"
  set spacing_text "-"
  if {$routed} {
    set pins [pin_boxes $net]
    set lengths [dict create]
    set access 0.0
    set access_where ""
    set stray {}
    foreach segment $net_wire($index) {
      lassign $segment layer x0 y0 x1 y1
      set width [expr {min($x1 - $x0, $y1 - $y0)}]
      set length [expr {max($x1 - $x0, $y1 - $y0) - $width}]
      if {![dict exists $lengths $layer]} {
        dict set lengths $layer [list 0 $width $width]
      }
      lassign [dict get $lengths $layer] total narrowest widest
      dict set lengths $layer [list [expr {$total + $length}] [expr {min($narrowest, $width)}] [expr {max($widest, $width)}]]
      if {$layer ni [concat $access_layer_names $trunk_layer_names]} {
        if {$layer ni $stray} {
          lappend stray $layer
        }
        continue
      }
      if {![is_access_piece $layer $width]} {
        continue
      }
      set reach [microns [pin_reach $segment $pins]]
      if {$reach > $access} {
        set access $reach
        set access_where [format "%s at (%.2f, %.2f)" $layer [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]]]
      }
    }
    set layer_text {}
    foreach layer [lsort [dict keys $lengths]] {
      lassign [dict get $lengths $layer] total narrowest widest
      set width_text [format %.2f [microns $narrowest]]
      if {$widest != $narrowest} {
        append width_text [format -%.2f [microns $widest]]
      }
      lappend layer_text [format "%s %.1f %s" $layer [microns $total] $width_text]
      if {$layer ni $layer_set} {
        lappend layer_set $layer
      }
      foreach width [list $narrowest $widest] {
        if {[format "%s %.2f" $layer [microns $width]] ni $width_set} {
          lappend width_set [format "%s %.2f" $layer [microns $width]]
        }
      }
    }
    set layer_text [join $layer_text ", "]
    if {[dict size $lengths] == 0} {
      lappend notes "no routed wire"
      dict incr faults layers
      set layer_text "none"
    }
    if {[llength $stray] > 0} {
      lappend notes "wire on [join $stray {, }]"
      dict incr faults layers
    }
    set access_text [format %.2f $access]
    if {$access > $access_max + 1e-6} {
      lappend notes [format "pin access reaches %.2f um past its pin on %s" $access $access_where]
      dict incr faults access
    }
    if {$access > [lindex $longest_access 0]} {
      set longest_access [list $access "[$net getName] $access_where"]
    }

    # Least spacing
    lassign $least_spacing($index) spacing spacing_where
    if {$spacing eq "Inf"} {
      set spacing_text [format ">%.2f" $spacing_search]
    } else {
      set spacing [microns $spacing]
      set spacing_text [format %.3f $spacing]
      if {$spacing < $trunk_spacing - 1e-4} {
        lappend notes [format "%.3f um from %s" $spacing $spacing_where]
        dict incr faults spacing
      }
      if {$spacing < [lindex $least_overall 0]} {
        set least_overall [list $spacing "[$net getName] to $spacing_where"]
      }
    }
  }

  # Slew at the net's own pins
  set slew [net_slew $net]
  if {$slew eq "none"} {
    lappend notes "no slew at a pin"
    set slew_text none
    dict incr faults slew
  } else {
    set slew_text [format %.3f $slew]
    if {$slew > $slew_max} {
      lappend notes [format "slew %.3f ns" $slew]
      dict incr faults slew
    }
    if {$slew > [lindex $worst_net_slew 0]} {
      set worst_net_slew [list $slew [$net getName]]
    }
  }

  set result [expr {[llength $notes] == 0 ? "pass" : "FAIL"}]
  puts $out [format "%-5s %-5d %-40s %-15s %5d %-12s %-44s %7s %7s %6s  %s" $clock $depth [$net getName] \
    [string map {sg13g2_ ""} $driver_name] [expr {$buffers + $gates + $sinks}] $net_rule_name $layer_text \
    $access_text $spacing_text $slew_text $result]
  if {[llength $notes] > 0} {
    puts $out "      [join $notes {; }]"
    incr failed_nets
    if {$failed_nets <= 10} {
      fail "$clock net [$net getName] (level $depth): [join $notes {; }]"
    }
  }
  incr index
}
if {$failed_nets > 10} {
  fail "$failed_nets trunk nets in all break a rule"
}

# Check the slew at every pin of every clock net, leaves too
puts $out ""
puts $out "clock pins over $slew_max ns (slow corner, worst of rise and fall)"
foreach clock {clk hclk} {
  set pins 0
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach item [dict get $clock_net_lists $clock] {
    set net [lindex $item 0]
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        fail "$clock: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        continue
      }
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        fail "$clock: no slew at [get_full_name $pin]"
        continue
      }
      incr pins
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $slew_max} {
        incr over
        if {$over <= 20} {
          puts $out [format "  %-5s %8.3f  %s" $clock $slew [get_full_name $pin]]
        }
      }
    }
  }
  puts $out [format "  %-5s %d pins, worst %.3f ns at %s, %d over the limit" $clock $pins $worst $worst_pin $over]
  puts "\[trunk\] [format "%s: %d clock pins, worst slew %.3f ns, %d over %.2f ns" $clock $pins $worst $over $slew_max]"
  if {$over > 0} {
    fail [format "%s: %d clock pins over %.2f ns, worst %.3f ns at %s" $clock $over $slew_max $worst $worst_pin]
  }
}

# Summary
set summary [format "%d trunk nets, %d failing (rule %d, layers %d, pin access %d, spacing %d, slew %d)" \
  [llength $trunk_items] $failed_nets [dict get $faults rule] [dict get $faults layers] \
  [dict get $faults access] [dict get $faults spacing] [dict get $faults slew]]
puts $out ""
puts $out "summary: $summary"
if {$routed} {
  puts $out "  layers: [join [lsort $layer_set] {, }]"
  puts $out "  widths: [join [lsort $width_set] {, }] um"
  puts $out [format "  longest pin access: %.2f um (%s)" {*}$longest_access]
  if {[lindex $least_overall 0] eq "Inf"} {
    puts $out [format "  least spacing: over %.2f um" $spacing_search]
  } else {
    puts $out [format "  least spacing: %.3f um (%s)" {*}$least_overall]
  }
}
puts $out [format "  worst trunk slew: %.3f ns (%s)" {*}$worst_net_slew]
if {[llength $failures] == 0} {
  puts $out "result: PASS"
} else {
  puts $out "result: FAIL"
  foreach failure $failures {
    puts $out "  $failure"
  }
}
close $out
if {$routed} {
  if {[lindex $least_overall 0] eq "Inf"} {
    set spacing_summary [format ">%.2f" $spacing_search]
  } else {
    set spacing_summary [format %.3f [lindex $least_overall 0]]
  }
  puts "\[trunk\] [format "longest pin access %.2f um, least spacing %s um, worst trunk slew %.3f ns" \
    [lindex $longest_access 0] $spacing_summary [lindex $worst_net_slew 0]]"
}
puts "\[trunk\] $summary"
puts "\[trunk\] wrote $report_file"
if {[llength $failures] > 0} {
  puts "\[trunk\] FAIL"
  exit 1
}
puts "\[trunk\] PASS"
exit 0
