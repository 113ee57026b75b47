# Floorplan

set ::env(STAGE_INPUT) netlist
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/../lib/pins.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Outline and rows
initialize_floorplan -die_area $::die -core_area $::core -site $site
flow_log "die [lindex $::die 2] x [lindex $::die 3] um, core $::core"

# Shorten the rows that reach the notch
set row_end [dbu $::north_row_end]
set row_floor [dbu $::south_row_top]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $row_floor} {
    continue
  }
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set row_site [$row getSite]
  set sites [expr {($row_end - [lindex $origin 0]) / [$row_site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [$row_site getWidth]
  incr cut
}
flow_log "shortened $cut rows at the notch"

# Tracks on the cells' grid
foreach layer $signal_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2
run_hook tracks

# Block the notch for cells and wires on every layer
lassign $::notch nx0 ny0 nx1 ny1
odb::dbBlockage_create $block [dbu $nx0] [dbu $ny0] [dbu $nx1] [dbu $ny1]
foreach layer_name $all_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] [dbu $nx0] [dbu $ny0] [dbu $nx1] [dbu $ny1]
}

# Find the macros
set lane_macros [dict create]
set evbuf_macros {}
foreach inst [$block getInsts] {
  if {![is_macro $inst]} {
    continue
  }
  set lane [lane_index [$inst getName]]
  if {$lane >= 0} {
    dict lappend lane_macros $lane $inst
  } elseif {[string match *_2P_* [master_name $inst]]} {
    lappend evbuf_macros $inst
  } else {
    flow_fail "macro [$inst getName] belongs to no lane and to no event buffer"
  }
}
if {[dict size $lane_macros] != 4 || [llength $evbuf_macros] != 4} {
  flow_fail "found [dict size $lane_macros] lanes with macros and [llength $evbuf_macros] event-buffer macros"
}

proc place_sram {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu [snap_down $x 0.48]] [dbu [snap_down $y 3.78]]

  # Put an east-facing macro's east edge on a Metal2 track, as the west-facing ones have their
  # west edge. Off the grid, the first track outside the pins was too close to them, and wires
  # there broke Metal2 spacing.
  if {$orient eq "MYR90"} {
    set box [$inst getBBox]
    set pitch [dbu 0.48]
    $inst setLocation [expr {[$box xMin] - [$box xMax] % $pitch}] [$box yMin]
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  flow_log "macro [$inst getName] at [microns [$box xMin]] [microns [$box yMin]] $orient"
}

proc macro_width {inst} {
  return [microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [microns [[$inst getMaster] getHeight]]
}

# Lay one lane's macros in a row, widest first from the start edge
proc place_lane_row {macros x y orient direction} {
  set ordered [lsort -command {apply {{a b} {expr {[macro_width $b] > [macro_width $a] ? 1 : -1}}}} $macros]
  foreach inst $ordered {
    if {$direction eq "east"} {
      place_sram $inst $x $y $orient
      set x [expr {$x + [macro_width $inst] + $::macro_row_gap}]
    } else {
      set x [expr {$x - [macro_width $inst]}]
      place_sram $inst $x $y $orient
      set x [expr {$x - $::macro_row_gap}]
    }
  }
}

# Place the lane tables with their pins towards the lane
lassign $::core cx0 cy0 cx1 cy1
set row_height [macro_height [lindex [dict get $lane_macros 0] 0]]
place_lane_row [dict get $lane_macros 0] $cx0 [expr {$cy1 - $row_height}] R0 east
place_lane_row [dict get $lane_macros 1] $cx0 [expr {$::split_north - $row_height}] R0 east
place_lane_row [dict get $lane_macros 2] $cx1 [snap_up $::split_south 3.78] MX west
place_lane_row [dict get $lane_macros 3] $cx1 $cy0 MX west

# Stand the event buffer upright in two back-to-back pairs, with pins facing west to the
# preselection, east to the scheduler, and into a wide channel between the pairs. Stacked flat,
# every bit's write and read data had to leave through narrow channels, which overflowed. The
# macros stand on the south core edge, because a channel under them filled with logic and with
# pin nets running sideways, and overflowed.
set evbuf_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $evbuf_macros]
set evbuf_width [macro_height [lindex $evbuf_macros 0]]
set back_gap [expr {2.0 * $macro_halo}]
set x [expr {$cx0 + $evbuf_west_room}]
set y $cy0
# East-facing macros are mirrored from the west-facing ones (MYR90, not R90), so that their pins
# sit at the same heights against the horizontal tracks
foreach inst $evbuf_macros orient {R270 MYR90 R270 MYR90} step [list $back_gap $evbuf_channel $back_gap 0.0] {
  place_sram $inst $x $y $orient
  set x [expr {$x + $evbuf_width + $step}]
}

# Clear the rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep vertical wires out of the slivers beside each lane's table row, that is the strip between
# a table and the die edge and the gap between the two tables. Global routing took them as the
# shortest way past the row and overflowed them, while the wide channel beside the row had room.
set die_width [lindex $::die 2]
dict for {lane macros} $lane_macros {
  set spans {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend spans [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]]]
  }
  set spans [lsort -real -index 0 $spans]
  set slivers {}
  lassign [lindex $spans 0] first_x0 - row_y0 row_y1
  lassign [lindex $spans end] - last_x1
  if {$first_x0 < 2.0 * $core_margin_x} {
    lappend slivers [list 0.0 $first_x0]
  }
  if {$die_width - $last_x1 < 2.0 * $core_margin_x} {
    lappend slivers [list $last_x1 $die_width]
  }
  for {set i 1} {$i < [llength $spans]} {incr i} {
    lappend slivers [list [lindex $spans [expr {$i - 1}] 1] [lindex $spans $i 0]]
  }
  # Leave a Metal4 corridor in the gap between the two tables of a row that lies between two
  # lanes, so that clock trunk nets cross the row there. Closed, they went round the row's inner
  # end, up to 1,600 um out of their way.
  set corridor {}
  if {$lane in {1 2} && [llength $spans] > 1} {
    set middle [expr {0.5 * ([lindex $spans 0 1] + [lindex $spans 1 0])}]
    set corridor_x0 [expr {$track_pitch_x * round(($middle - 0.5 * $table_gap_corridor) / $track_pitch_x)}]
    set corridor [list $corridor_x0 [expr {$corridor_x0 + $table_gap_corridor}]]
  }
  foreach sliver $slivers {
    lassign $sliver sx0 sx1
    foreach layer_name $vertical_signal_layers {
      set pieces [list $sx0 $sx1]
      if {$layer_name eq "Metal4" && [llength $corridor] == 2 && [lindex $corridor 0] > $sx0 && [lindex $corridor 1] < $sx1} {
        set pieces [list $sx0 [lindex $corridor 0] [lindex $corridor 1] $sx1]
      }
      foreach {px0 px1} $pieces {
        odb::dbObstruction_create $block [$tech findLayer $layer_name] [dbu $px0] [dbu $row_y0] [dbu $px1] [dbu $row_y1]
      }
    }
  }
  flow_log "lane $lane: [llength $slivers] slivers beside its table row closed to vertical wires"
  if {[llength $corridor] == 2} {
    flow_log [format "lane %s: Metal4 open from %.2f to %.2f um between its tables" $lane {*}$corridor]
  }

  # Keep cells off the inner end of a row between two lanes, where the outer lane's nets turn
  # round the row. Global routing overflowed there, at lane 1's row and then at lane 2's.
  if {$lane in {1 2}} {
    if {$lane == 1} {
      set corner_x0 $last_x1
      set corner_x1 [expr {$last_x1 + $row_corner_width}]
    } else {
      set corner_x0 [expr {$first_x0 - $row_corner_width}]
      set corner_x1 $first_x0
    }
    odb::dbBlockage_create $block [dbu $corner_x0] [dbu [expr {$row_y0 - $row_corner_depth}]] \
      [dbu $corner_x1] [dbu [expr {$row_y1 + $row_corner_depth}]]
    flow_log "lane $lane: no cells within $row_corner_width um of the row's inner end"
  }
}

# Keep each lane in a region of its own
set lane_cells [dict create]
foreach inst [$block getInsts] {
  set lane [lane_index [$inst getName]]
  if {$lane >= 0 && ![is_macro $inst]} {
    dict lappend lane_cells $lane $inst
  }
}
foreach lane [lsort [dict keys $lane_cells]] {
  set region [odb::dbRegion_create $block lane_$lane]
  $region setRegionType INCLUSIVE
  foreach box [dict get $::regions lane_$lane] {
    lassign $box bx0 by0 bx1 by1
    odb::dbBox_create $region [dbu $bx0] [dbu $by0] [dbu $bx1] [dbu $by1]
  }
  foreach inst [dict get $lane_cells $lane] {
    $region addInst $inst
  }
  flow_log "region lane_$lane holds [llength [dict get $lane_cells $lane]] cells"
}

# Report each region's starting density from the synthesized cells and the macros
proc inst_area {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set region_cells [dict create]
foreach name [dict keys $::regions] {
  dict set region_cells $name 0.0
}
set all_cells 0.0
foreach inst [$block getInsts] {
  set lane [lane_index [$inst getName]]
  set name [expr {$lane >= 0 ? "lane_$lane" : "southwest"}]
  dict set region_cells $name [expr {[dict get $region_cells $name] + [inst_area $inst]}]
  set all_cells [expr {$all_cells + [inst_area $inst]}]
}
foreach name [lsort [dict keys $::regions]] {
  set density [expr {[dict get $region_cells $name] / [region_area $name]}]
  flow_log [format "region %s starts at %.1f%% of %.3f mm2 (aim %.0f%%)" $name [expr {100 * $density}] \
    [expr {[region_area $name] / 1e6}] [expr {100 * $region_util_start_max}]]
}
flow_log [format "core starts at %.1f%% of %.3f mm2 (aim %.0f%%)" [expr {100 * $all_cells / [core_area]}] \
  [expr {[core_area] / 1e6}] [expr {100 * $core_util_start}]]

# Pins, scan flops and the power grid
# A release keeps the pins of the abstract that the chip holds, so the pins take the released
# layout's places where a file of them is named.
if {$frozen_pins ne ""} {
  source $frozen_pins
  flow_log "pins taken from [file tail $frozen_pins]"
} else {
  place_block_pins
}
source $flow_dir/../../scripts/scan_swap.tcl
source $flow_dir/pdn.tcl

# Give every tied pin a tie cell of its own. A shared tie-high had a buffer tree to the reset pins
# of the 16,000 flops without reset, whose constant nets the layout's timer left unsized, and
# sign-off read slews of 2 ns on them.
repair_tie_fanout -separation 5 [join $tie_low /]
repair_tie_fanout -separation 5 [join $tie_high /]

run_hook floorplan
write_stage 2_floorplan
