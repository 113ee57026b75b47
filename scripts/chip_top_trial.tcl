# Chip-top trial of the abstract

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
set abstract [env_or TRIAL_LEF [file join $::env(BUILD_DIR) views $design.lef]]
set work [env_or TRIAL_DIR [file join $::env(BUILD_DIR) chip_top]]
# Set the block a whole number of tracks in from the die's corner both ways (0.48 um across,
# 0.42 um up). Its pins then lie on the top's tracks, which the detailed router needs.
set die_margin 100.80
set pitch_x 0.48
set pitch_y 0.42
set link_margin [env_or TRIAL_LINK_MARGIN 20.0]
set link_shift [env_or TRIAL_LINK_SHIFT 0.0]
file mkdir $work
if {![file readable $abstract]} {
  trial_fail "cannot read $abstract"
}

# Read the technology, the cells' site and the abstract
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $abstract
set db [ord::get_db]
set block_master [$db findMaster $design]
if {$block_master eq "NULL"} {
  trial_fail "$abstract holds no macro $design"
}
set units [[$db getTech] getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::units}]
}
proc snap {value pitch} {
  return [expr {$pitch * round($value / $pitch)}]
}
set block_width [um [$block_master getWidth]]
set block_height [um [$block_master getHeight]]

# Find the notch as the northeast corner that no Metal1 obstruction covers
set notch_x0 0.0
set notch_y0 0.0
foreach box [$block_master getObstructions] {
  if {[[$box getTechLayer] getName] ne "Metal1"} {
    continue
  }
  if {abs([um [$box yMax]] - $block_height) < 1e-3} {
    set notch_x0 [expr {max($notch_x0, [um [$box xMax]])}]
  }
  if {abs([um [$box xMax]] - $block_width) < 1e-3} {
    set notch_y0 [expr {max($notch_y0, [um [$box yMax]])}]
  }
}
set notch_width [expr {$block_width - $notch_x0}]
set notch_height [expr {$block_height - $notch_y0}]
trial_log [format "block %.2f x %.2f um, notch %.2f x %.2f um free of Metal1 obstruction" \
  $block_width $block_height $notch_width $notch_height]
if {$notch_width <= 2 * $link_margin || $notch_height <= 2 * $link_margin} {
  trial_fail "the abstract leaves no notch for the link receiver"
}

# Write the link receiver stand-in, the notch less a margin on each side
set link_width [expr {$notch_width - 2 * $link_margin}]
set link_height [expr {$notch_height - 2 * $link_margin}]
set link_lef [file join $work link_rx.lef]
set channel [open $link_lef w]
puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $channel "MACRO link_rx\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE [format %.3f $link_width] BY [format %.3f $link_height] ;"
foreach index {0 1} {
  set y [expr {[snap [expr {$link_height / 2}] $pitch_y] + 20.16 * $index}]
  puts $channel "  PIN west$index\n    DIRECTION OUTPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER Metal3 ;"
  puts $channel "        RECT 0 [format %.3f [expr {$y - 0.1}]] 0.72 [format %.3f [expr {$y + 0.1}]] ;\n    END\n  END west$index"
  set x [expr {[snap [expr {$link_width / 2}] $pitch_x] + 20.16 * $index}]
  puts $channel "  PIN south$index\n    DIRECTION OUTPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER Metal2 ;"
  puts $channel "        RECT [format %.3f [expr {$x - 0.1}]] 0 [format %.3f [expr {$x + 0.1}]] 0.72 ;\n    END\n  END south$index"
}
puts $channel "  OBS"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  puts $channel "    LAYER $layer ;\n      RECT 0 0 [format %.3f $link_width] [format %.3f $link_height] ;"
}
puts $channel "  END\nEND link_rx\n\nEND LIBRARY"
close $channel
read_lef $link_lef
trial_log [format "link receiver stand-in %.2f x %.2f um, %.1f um inside the notch" $link_width $link_height $link_margin]

# Collect the block's signal pins as buses
set buses [dict create]
foreach mterm [$block_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$mterm getName]
  set direction [expr {[$mterm getIoType] eq "OUTPUT" ? "output" : "input"}]
  set index ""
  regexp {^(.*)\[(\d+)\]$} $name -> name index
  dict lappend buses $name [list $direction $index]
}
set block_pins 0
foreach {name bits} $buses {
  incr block_pins [llength $bits]
}
trial_log "[dict size $buses] ports of the block with $block_pins signal pins"

# Write the top: each block pin to a top port of the same name, the stand-in's nets through the
# notch, and nets across the block
set die_width [expr {$block_width + 2 * $die_margin}]
set die_height [expr {$block_height + 2 * $die_margin}]
set netlist [file join $work chip_top.v]
set channel [open $netlist w]
set trial_ports {link_north0 link_north1 link_east0 link_east1 cross_west0 cross_east0 cross_west1 cross_east1 cross_north0 cross_south0}
puts $channel "module chip_top ([join [concat [dict keys $buses] $trial_ports] {, }]);"
foreach {name bits} $buses {
  set indices [lmap bit $bits {lindex $bit 1}]
  set range [expr {[lindex $indices 0] eq "" ? "" : "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "}]
  puts $channel "  [lindex $bits 0 0] $range$name;"
}
puts $channel "  input cross_west0, cross_west1, cross_north0;"
puts $channel "  output link_north0, link_north1, link_east0, link_east1, cross_east0, cross_east1, cross_south0;"
puts $channel "  assign cross_east0 = cross_west0;\n  assign cross_east1 = cross_west1;\n  assign cross_south0 = cross_north0;"
puts $channel "  $design u_block ([join [lmap name [dict keys $buses] {format .%s(%s) $name $name}] {, }]);"
puts $channel "  link_rx u_link (.west0(link_north0), .west1(link_north1), .south0(link_east0), .south1(link_east1));"
puts $channel "endmodule"
close $channel
read_verilog $netlist
link_design chip_top

# Lay out the die and fix both macros
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 10.08 11.34 [expr {$die_width - 10.08}] [expr {$die_height - 11.34}]] -site CoreSite
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $pitch_x -y_offset 0 -y_pitch $pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2
set top [ord::get_db_block]
set block_inst [$top findInst u_block]
set link_inst [$top findInst u_link]
$block_inst setLocation [expr {round($die_margin * $units)}] [expr {round($die_margin * $units)}]
$block_inst setPlacementStatus FIRM
set link_x [snap [expr {$die_margin + $notch_x0 + $link_margin + $link_shift}] $pitch_x]
set link_y [snap [expr {$die_margin + $notch_y0 + $link_margin}] $pitch_y]
$link_inst setLocation [expr {round($link_x * $units)}] [expr {round($link_y * $units)}]
$link_inst setPlacementStatus FIRM
cut_rows
trial_log [format "block at %.2f %.2f, stand-in at %.2f %.2f on a %.2f x %.2f um die" \
  $die_margin $die_margin $link_x $link_y $die_width $die_height]

# Place a top pin straight out from each pin of the block, on its layer, at the die's edge
set pins {}
foreach mterm [$block_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {$die_margin + [um [$box xCenter]]}]
  set y [expr {$die_margin + [um [$box yCenter]]}]
  if {[um [$box yMin]] < 1e-3} {
    set y 0
  } elseif {[um [$box yMax]] > $block_height - 1e-3} {
    set y $die_height
  } elseif {[um [$box xMin]] < 1e-3} {
    set x 0
  } elseif {[um [$box xMax]] > $block_width - 1e-3} {
    set x $die_width
  } else {
    trial_fail "pin [$mterm getName] of the block is not on its edge"
  }
  lappend pins [$mterm getName] $layer $x $y
}

# Place the stand-in's and the crossing nets' pins
set channel_x [expr {$die_margin + $notch_x0 + $link_margin / 2}]
set channel_y [expr {$die_margin + $notch_y0 + $link_margin / 2}]
set cross_y [expr {$die_margin + 0.25 * $block_height}]
set cross_x [expr {$die_margin + 0.25 * $block_width}]
lappend pins \
  link_north0 Metal2 [expr {$channel_x - 2.4}] $die_height \
  link_north1 Metal2 [expr {$channel_x + 2.4}] $die_height \
  link_east0 Metal3 $die_width [expr {$channel_y - 2.4}] \
  link_east1 Metal3 $die_width [expr {$channel_y + 2.4}] \
  cross_west0 Metal3 0 $cross_y \
  cross_east0 Metal3 $die_width $cross_y \
  cross_west1 Metal3 0 [expr {$cross_y + 40.32}] \
  cross_east1 Metal3 $die_width [expr {$cross_y + 40.32}] \
  cross_north0 Metal2 $cross_x $die_height \
  cross_south0 Metal2 $cross_x 0
foreach {name layer x y} $pins {
  set vertical [expr {$layer in {Metal2 Metal4}}]
  set size [expr {$vertical ? {0.20 0.72} : {0.72 0.20}}]
  # Keep each pin on a track, with its centre 0.36 um in from its edge so that it lies inside the die
  if {$vertical} {
    set x [snap $x $pitch_x]
  } else {
    set y [snap $y $pitch_y]
  }
  if {$x == 0} {
    set x 0.36
  } elseif {$x == $die_width} {
    set x [expr {$die_width - 0.36}]
  }
  if {$y == 0} {
    set y 0.36
  } elseif {$y == $die_height} {
    set y [expr {$die_height - 0.36}]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}
trial_log "[expr {[llength $pins] / 4}] top pins placed, [expr {[llength $pins] / 4 - [llength $trial_ports]}] of them facing the block's pins"

# Check the placement
# The placement check sees each macro as its whole box, so it must report the stand-in in the
# notch as an overlap with the block, and nothing else
set placement_report [file join $work check_placement.rpt]
if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
  trial_log "check_placement: $message"
}
set channel [open $placement_report]
set placement_text [read $channel]
close $channel
set faults [regexp -all {"sources"} $placement_text]
if {$faults != 1 || ![string match {*Macro_overlap_failures*"name": "u_link"*} $placement_text]} {
  trial_fail "check_placement found $faults faults, where only the stand-in's box overlap is expected"
}
trial_log "check_placement reports one fault, the stand-in's box overlapping the block's box"

# Check that the stand-in keeps clear of the block's obstructions on every layer
set failures 0
set link_box [$link_inst getBBox]
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc overlap_area {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}]
}
set link_um [box_um $link_box]
set blocked {}
foreach box [$block_master getObstructions] {
  set shifted [list [expr {[um [$box xMin]] + $die_margin}] [expr {[um [$box yMin]] + $die_margin}] \
    [expr {[um [$box xMax]] + $die_margin}] [expr {[um [$box yMax]] + $die_margin}]]
  set layer [[$box getTechLayer] getName]
  lappend blocked [list $layer $shifted]
  set area [overlap_area $shifted $link_um]
  if {$area > 0} {
    trial_log [format "stand-in overlaps the block's %s obstruction by %.1f um2" $layer $area]
    incr failures
  }
}
set inside [list [expr {$die_margin + $notch_x0}] [expr {$die_margin + $notch_y0}] \
  [expr {$die_margin + $block_width}] [expr {$die_margin + $block_height}]]
if {[overlap_area $link_um $inside] < ($link_width * $link_height) - 1e-3} {
  trial_log "stand-in reaches outside the notch"
  incr failures
}
if {$failures} {
  trial_fail "$failures overlaps between the stand-in and the block"
}
trial_log "placement checked, the stand-in lies in the notch and overlaps no obstruction of the block"

# Route the nets globally on Metal2 to TopMetal2
set_routing_layers -signal Metal2-TopMetal2
set guides [file join $work chip_top.guide]
if {[catch {global_route -guide_file $guides -verbose} error]} {
  trial_fail "global routing stopped: $error"
}

# Read the guides
set net_guides [dict create]
set channel [open $guides]
set net ""
while {[gets $channel line] >= 0} {
  set words [split [string trim $line]]
  if {[llength $words] == 1 && $words ni {( )}} {
    set net [lindex $words 0]
  } elseif {[llength $words] == 5} {
    lassign $words x0 y0 x1 y1 layer
    dict lappend net_guides $net [list $layer [um $x0] [um $y0] [um $x1] [um $y1]]
  }
}
close $channel

# Sort each net's guides into the block's L, the notch and the rest
# The table lists the trial's own nets and two of the block's, and the others are only counted
set inner 20.0
set l_inner [list]
foreach item $blocked {
  lassign $item layer box
  if {$layer ne "Metal1"} {
    continue
  }
  lassign $box x0 y0 x1 y1
  lappend l_inner [list [expr {$x0 + $inner}] [expr {$y0 + $inner}] [expr {$x1 - $inner}] [expr {$y1 - $inner}]]
}
trial_log [format "%-14s %-24s %-28s %s" Net "Layers over the block" "Layers in the notch" "Extent (um)"]
set block_nets 0
foreach net [lsort [dict keys $net_guides]] {
  set over {}
  set in_notch {}
  set extent {1e9 1e9 -1e9 -1e9}
  foreach guide [dict get $net_guides $net] {
    set layer [lindex $guide 0]
    set box [lrange $guide 1 4]
    lassign $box x0 y0 x1 y1
    lassign $extent ex0 ey0 ex1 ey1
    set extent [list [expr {min($ex0, $x0)}] [expr {min($ey0, $y0)}] [expr {max($ex1, $x1)}] [expr {max($ey1, $y1)}]]
    foreach part $l_inner {
      if {[overlap_area $box $part] > 0 && $layer ni $over} {
        lappend over $layer
      }
    }
    if {[overlap_area $box $inside] > 0 && $layer ni $in_notch} {
      lappend in_notch $layer
    }
  }
  lassign $extent ex0 ey0 ex1 ey1
  if {[regexp {^(link|cross)_} $net] || $net in {trk_valid cand_valid}} {
    trial_log [format "%-14s %-24s %-28s %.0f to %.0f, %.0f to %.0f" $net [expr {[llength $over] ? [join [lsort $over] ,] : "-"}] \
      [expr {[llength $in_notch] ? [join [lsort $in_notch] ,] : "-"}] $ex0 $ex1 $ey0 $ey1]
  }
  if {![regexp {^(link|cross)_} $net]} {
    incr block_nets
  }
  if {[llength [lsearch -all -inline -not $over TopMetal2]]} {
    trial_log "net $net runs over the block below TopMetal2"
    incr failures
  }
  # TopMetal2 runs east to west, so only those nets can cross the block on it
  if {[string match cross_west* $net] && "TopMetal2" ni $over} {
    trial_log "net $net does not cross the block on TopMetal2"
    incr failures
  }
  if {[string match link_* $net] && [llength $in_notch] == 0} {
    trial_log "net $net does not leave through the notch"
    incr failures
  }
}
trial_log "$block_nets nets to the block's pins routed globally"
if {$block_nets != $block_pins || [dict size $net_guides] != $block_pins + 7} {
  trial_fail "[dict size $net_guides] nets were routed globally, where $block_pins nets to the block and 7 of the trial's own were expected"
}
if {$failures} {
  trial_fail "$failures faults in the global routes"
}

# Route in detail
set drc_report [file join $work chip_top.drc.rpt]
file delete $drc_report
set start [clock seconds]
if {[catch {detailed_route -output_drc $drc_report -verbose 1} error]} {
  trial_fail "detailed routing stopped: $error"
}
trial_log "detailed routing took [expr {[clock seconds] - $start}] s"

# Count the router's violations and the nets that have a load but no wires
if {![file exists $drc_report]} {
  trial_fail "the router wrote no report $drc_report"
}
set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set unrouted {}
set lengths {block 0 trial 0}
foreach net [$top getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  dict incr lengths [expr {[regexp {^(link|cross)_} [$net getName]] ? "trial" : "block"}] [$wire getLength]
}
set antenna_nets [check_antennas -report_file [file join $work chip_top.antenna.rpt]]
trial_log [format "router violations %d, unrouted nets %d, nets with antenna violations %s" $violations [llength $unrouted] $antenna_nets]
trial_log [format "wire length %.0f um, %.0f um to the block's pins and %.0f um on the trial's own nets" \
  [um [expr {[dict get $lengths block] + [dict get $lengths trial]}]] [um [dict get $lengths block]] [um [dict get $lengths trial]]]
if {[llength $unrouted]} {
  trial_log "unrouted: [lrange $unrouted 0 9]"
}
write_db [file join $work chip_top.odb]
write_def [file join $work chip_top.def]
if {$violations || [llength $unrouted] || ![string is integer -strict $antenna_nets] || $antenna_nets} {
  trial_fail "$violations router violations, [llength $unrouted] unrouted nets and $antenna_nets nets with antenna violations"
}

# Extract the top's wires for timing
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef [file join $work chip_top.spef]
trial_log "wrote chip_top.odb, chip_top.def and chip_top.spef"
trial_log "PASS"
