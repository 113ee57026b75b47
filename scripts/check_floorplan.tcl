# Floorplan and scan check

set flow_dir [file normalize flow/balvi_vtx]
source $flow_dir/config.tcl
source $flow_dir/../lib/common.tcl
source $flow_dir/../lib/geometry.tcl
source $flow_dir/../lib/design.tcl
source $flow_dir/../lib/spares.tcl
geometry_init

set def_file $::env(CHECK_DEF)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
puts "check: $def_file"

# Remove the spares of one region, to see the spare items fail
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
  if {![regexp {^remove_spares:(\w+)$} $::env(CHECK_FAULT) -> fault_region] || ![dict exists $::regions $fault_region]} {
    puts "check: ERROR: unknown fault '$::env(CHECK_FAULT)'"
    exit 1
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {[is_spare $inst] && [region_of_point {*}[inst_center $inst]] eq $fault_region} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "check: fault: $removed spare cells of region $fault_region removed"
}

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts [format "PASS  %-28s %s" $name $detail]
  } else {
    puts [format "FAIL  %-28s %s" $name $detail]
    incr ::failures
  }
}

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Overlap with the inside of a box, touching edges excluded
proc overlaps_inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $ax1 > $bx0 + 1e-6 && $ay0 < $by1 - 1e-6 && $ay1 > $by0 + 1e-6}]
}

proc covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr {$ox0 <= $ix0 + 1e-6 && $oy0 <= $iy0 + 1e-6 && $ox1 >= $ix1 - 1e-6 && $oy1 >= $iy1 - 1e-6}]
}

# Outline
set die_box [box_um [$block getDieArea]]
lassign $die_box dx0 dy0 dx1 dy1
set ratio [expr {($dx1 - $dx0) / ($dy1 - $dy0)}]
verdict outline [expr {abs($ratio - 1.5) < 0.005 && $dx1 == [lindex $::die 2] && $dy1 == [lindex $::die 3]}] \
  [format "die %.2f x %.2f um, ratio %.3f" $dx1 $dy1 $ratio]

# Utilization over the L-shaped rows and by region
set row_area [core_area]
set used 0.0
set region_used [dict create]
foreach name [dict keys $::regions] {
  dict set region_used $name 0.0
}
foreach inst [$block getInsts] {
  if {[string match {sg13g2_fill*} [master_name $inst]] || [string match {sg13g2_decap*} [master_name $inst]]} {
    continue
  }
  set area [box_area [box_um [$inst getBBox]]]
  set used [expr {$used + $area}]
  lassign [inst_center $inst] x y
  set region [region_of_point $x $y]
  if {$region ne ""} {
    dict set region_used $region [expr {[dict get $region_used $region] + $area}]
  }
}
set core_util [expr {$used / $row_area}]
verdict core_utilization [expr {$core_util <= $core_util_placed_max}] \
  [format "%.1f%% of the %.3f mm2 L-shaped core (limit %.0f%%)" [expr {100 * $core_util}] [expr {$row_area / 1e6}] [expr {100 * $core_util_placed_max}]]
foreach name [lsort [dict keys $::regions]] {
  set util [expr {[dict get $region_used $name] / [region_area $name]}]
  verdict "region $name" [expr {$util <= $region_util_placed_max}] \
    [format "%.1f%% of %.3f mm2 (limit %.0f%%)" [expr {100 * $util}] [expr {[region_area $name] / 1e6}] [expr {100 * $region_util_placed_max}]]
}

# Notch blocked for cells and on every layer
set blocked 0
foreach blockage [$block getBlockages] {
  if {[covers [box_um [$blockage getBBox]] $::notch]} {
    set blocked 1
  }
}
verdict notch_placement_blockage $blocked "placement blockage over $::notch"
set layers_blocked {}
foreach obstruction [$block getObstructions] {
  if {[covers [box_um [$obstruction getBBox]] $::notch]} {
    lappend layers_blocked [[[$obstruction getBBox] getTechLayer] getName]
  }
}
set missing {}
foreach layer $all_layers {
  if {$layer ni $layers_blocked} {
    lappend missing $layer
  }
}
verdict notch_routing_blockage [expr {[llength $missing] == 0}] "missing on: [join $missing { }]"
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps_inside [box_um [$inst getBBox]] $::notch]} {
    lappend intruders [$inst getName]
  }
}
verdict notch_free_of_cells [expr {[llength $intruders] == 0}] "[llength $intruders] cells [lrange $intruders 0 4]"

# Supply wires: none in the notch, none on TopMetal2
set grid_in_notch 0
set grid_top 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      if {[$layer getName] eq "TopMetal2"} {
        incr grid_top
      }
      if {[overlaps_inside [box_um $sbox] $::notch]} {
        incr grid_in_notch
      }
    }
  }
}
verdict notch_free_of_grid [expr {$grid_in_notch == 0}] "$grid_in_notch supply shapes inside"
verdict grid_below_topmetal2 [expr {$grid_top == 0}] "$grid_top supply shapes on TopMetal2"

# Pins: track input on the west edge, the rest on the south edge, none by the notch
set misplaced {}
set west 0
set south 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  set kind [$net getSigType]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lassign [box_um $box] px0 py0 px1 py1
      set layer [[$box getTechLayer] getName]
      if {$kind in {POWER GROUND}} {
        if {$layer ne $grid_top_layer || [overlaps_inside [list $px0 $py0 $px1 $py1] $::notch]} {
          lappend misplaced "$name ($layer)"
        }
        continue
      }
      set on_west [expr {$px0 <= $dx0 + 1e-6 && $py1 <= $::mid_y}]
      set on_south [expr {$py0 <= $dy0 + 1e-6 && $px1 <= $::mid_x}]
      if {[string match trk_* $name]} {
        set ok $on_west
        incr west $on_west
      } else {
        set ok $on_south
        incr south $on_south
      }
      if {!$ok || $layer ni $signal_layers} {
        lappend misplaced "$name ($px0 $py0 $layer)"
      }
    }
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] "$west west, $south south; misplaced: [lrange $misplaced 0 5]"

# Macros: on the grid, inside the die, apart, pins towards their logic, clear of the notch
set grid [expr {round([$tech getManufacturingGrid])}]
set macro_faults {}
set macros {}
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set um [box_um $box]
  lassign $um mx0 my0 mx1 my1
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend macro_faults "$name off the grid"
  }
  if {![covers $die_box $um]} {
    lappend macro_faults "$name outside the die"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps_inside $um [box_um [$other getBBox]]]} {
      lappend macro_faults "$name overlaps [$other getName]"
    }
  }

  # Probe just beyond the edge that holds the pins
  set side [macro_pin_side $inst]
  set reach [expr {$macro_halo + 5.0}]
  set cx [expr {($mx0 + $mx1) / 2.0}]
  set cy [expr {($my0 + $my1) / 2.0}]
  switch $side {
    bottom {set probe [list $cx [expr {$my0 - $reach}]]}
    top {set probe [list $cx [expr {$my1 + $reach}]]}
    left {set probe [list [expr {$mx0 - $reach}] $cy]}
    right {set probe [list [expr {$mx1 + $reach}] $cy]}
  }
  set lane [lane_index $name]
  set logic [expr {$lane >= 0 ? "lane_$lane" : "southwest"}]
  set faces [region_of_point {*}$probe]
  if {$faces ne $logic} {
    lappend macro_faults "$name (pins $side) faces '$faces', not $logic"
  }

  # Distance to both notch edges
  set gap_x [expr {max(0.0, $::mid_x - $mx1)}]
  set gap_y [expr {max(0.0, $::mid_y - $my1)}]
  set to_vertical [expr {$my1 <= $::mid_y ? hypot($gap_x, $gap_y) : $gap_x}]
  set to_horizontal [expr {$mx1 <= $::mid_x ? hypot($gap_x, $gap_y) : $gap_y}]
  if {min($to_vertical, $to_horizontal) < $notch_channel_min} {
    lappend macro_faults [format "%s %.0f um from the notch" $name [expr {min($to_vertical, $to_horizontal)}]]
  }
}
verdict macros [expr {[llength $macro_faults] == 0 && [llength $macros] == 12}] \
  "[llength $macros] macros; [join [lrange $macro_faults 0 5] {; }]"

# Routing layers of the signal wires, read from the DEF text
verdict routing_layer_setting [expr {$max_route_layer eq "Metal5"}] "signals up to $max_route_layer"
set wire_faults 0
set wire_segments 0
set in_nets 0
set fp [open $def_file]
set scale [[ord::get_db_block] getDbUnitsPerMicron]
while {[gets $fp line] >= 0} {
  if {!$in_nets} {
    set in_nets [regexp {^NETS } $line]
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  if {![regexp {(?:ROUTED|NEW) (\S+) (.*)} $line -> layer rest]} {
    continue
  }
  set x ""
  set y ""
  foreach {all px py} [regexp -all -inline {\(\s*(\S+)\s+(\S+)[^)]*\)} $rest] {
    set nx [expr {$px eq "*" ? $x : $px / double($scale)}]
    set ny [expr {$py eq "*" ? $y : $py / double($scale)}]
    if {$x ne ""} {
      incr wire_segments
      if {$layer ni $signal_layers || [overlaps_inside [list [expr {min($x, $nx) - 0.01}] [expr {min($y, $ny) - 0.01}] [expr {max($x, $nx) + 0.01}] [expr {max($y, $ny) + 0.01}]] $::notch]} {
        incr wire_faults
      }
    }
    set x $nx
    set y $ny
  }
  if {[regexp {TopVia} $rest]} {
    incr wire_faults
  }
}
close $fp
verdict signal_wires [expr {$wire_faults == 0 && $wire_segments > 0}] \
  "$wire_segments segments, $wire_faults above Metal5 or in the notch[expr {$wire_segments ? {} : {; the layout has no routed wire}}]"

# Scan chains from each scan input to its scan output
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {![is_flop $inst] && [pass_through_input $inst] ne "NULL"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chain_faults {}
set chained 0
set chains 0
set lengths {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  incr chains
  set net [$bterm getNet]
  set members {}
  set end ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $index branches or stops after [llength $members] flops"
      break
    }
    set next [lindex $loads 0]
    if {[string match "*BTerm*" $next]} {
      set end [$next getName]
      break
    }
    lappend members $next
    set net [[$next findITerm Q] getNet]
    if {[llength $members] > 100000} {
      break
    }
  }
  if {$end ne "scan_out\[$index\]"} {
    lappend chain_faults "chain $index ends at '$end'"
  }
  set domains {}
  foreach inst $members {
    set domain [flop_domain $inst]
    if {$domain ni $domains} {
      lappend domains $domain
    }
  }
  if {[llength $domains] != 1} {
    lappend chain_faults "chain $index spans clocks $domains"
  }
  if {[llength $members] > $scan_chain_max} {
    lappend chain_faults "chain $index holds [llength $members] flops"
  }
  if {[llength $members] > 0 && [is_sync_first_stage [lindex $members end]]} {
    lappend chain_faults "chain $index ends on synchroniser stage [[lindex $members end] getName]"
  }
  lappend lengths [llength $members]
  incr chained [llength $members]
}

# Spare clusters: complete, held on their own ties, free unless a change uses them
set allowed_in_use [expr {[info exists ::env(SPARES_IN_USE)] ? $::env(SPARES_IN_USE) : {}}]
set clusters [dict create]
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [master_name $inst]
  if {[is_macro $inst] || [string match {sg13g2_fill*} $master] || [string match {sg13g2_decap*} $master]} {
    continue
  }
  set area [box_area [box_um [$inst getBBox]]]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> digits role]} {
    set index [scan $digits %d]
    dict set clusters $index $role $inst
    set spare_area [expr {$spare_area + $area}]
  }
}
set cluster_faults {}
set in_use {}
set roles [dict create]
foreach {role master row} $spare_cells {
  dict set roles $role $master
}
proc tie_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || [string match "*BTerm*" $driver]} {
    return ""
  }
  return [[$driver getInst] getName]
}
dict for {index cells} $clusters {
  dict for {role master} $roles {
    if {![dict exists $cells $role]} {
      lappend cluster_faults "cluster $index lacks its $role"
      continue
    }
    set inst [dict get $cells $role]
    if {[master_name $inst] ne $master} {
      lappend cluster_faults "[$inst getName] is [master_name $inst], not $master"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend cluster_faults "[$inst getName] is not fixed"
    }
  }
  foreach {tie pins} $spare_ties {
    foreach pin $pins {
      lassign [split $pin /] role pin_name
      if {![dict exists $cells $role]} {
        continue
      }
      set inst [dict get $cells $role]
      if {[tie_of [$inst findITerm $pin_name]] ne [spare_name $index $tie]} {
        lappend in_use [$inst getName]
      }
    }
  }
  dict for {role inst} $cells {
    if {[is_flop $inst] || [string match tie_* $role]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set signal [expr {[[$iterm getMTerm] getSigType] ni {POWER GROUND}}]
      if {$signal && ([$iterm isOutputSignal] || $role eq "diode") && [$iterm getNet] ne "NULL"} {
        lappend in_use [$inst getName]
      }
    }
  }
  if {[dict exists $cells flop]} {
    set flop [dict get $cells flop]
    if {[flop_domain $flop] eq ""} {
      lappend cluster_faults "[$flop getName] is on no clock"
    }
    set q_net [[$flop findITerm Q] getNet]
    if {$q_net eq "NULL" || [llength [scan_loads $q_net]] != 1} {
      lappend cluster_faults "[$flop getName] drives no single scan input"
    }
  }
}
set in_use [lsort -unique $in_use]
set unexpected {}
foreach name $in_use {
  if {$name ni $allowed_in_use} {
    lappend unexpected $name
  }
}
verdict spare_clusters [expr {[dict size $clusters] > 0 && [llength $cluster_faults] == 0}] \
  "[dict size $clusters] clusters of [dict size $roles] cells; [join [lrange $cluster_faults 0 5] {; }]"
verdict spare_ties [expr {[llength $unexpected] == 0}] \
  "[llength $in_use] spare cells in use, [llength $allowed_in_use] allowed; unexpected: [lrange $unexpected 0 5]"

# Spare area against the standard-cell area
set share [expr {$cell_area > 0 ? $spare_area / $cell_area : 0}]
verdict spare_area [expr {$share >= $spare_area_min && $share <= $spare_area_max}] \
  [format "%.0f um2 of %.0f um2 of standard cells, %.2f%% (limits %.0f%% to %.0f%%)" $spare_area $cell_area \
  [expr {100 * $share}] [expr {100 * $spare_area_min}] [expr {100 * $spare_area_max}]]

# Distance from each register to the nearest cluster whose flop shares its clock
set centres {}
dict for {index cells} $clusters {
  if {![dict exists $cells flop]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  dict for {role inst} $cells {
    lassign [inst_center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [dict size $cells]
  lappend centres [list $index [expr {$sum_x / $count}] [expr {$sum_y / $count}] [flop_domain [dict get $cells flop]]]
}
set worst 0.0
set worst_register ""
set unit_worst [dict create]
set unit_clusters [dict create]
set cluster_units [dict create]
set registers 0
foreach inst [$block getInsts] {
  if {![is_flop $inst] || [is_spare $inst]} {
    continue
  }
  incr registers
  lassign [inst_center $inst] x y
  lassign [nearest_cluster $x $y $centres [flop_domain $inst]] index distance
  set unit [unit_of [$inst getName]]
  if {![dict exists $unit_worst $unit] || $distance > [dict get $unit_worst $unit]} {
    dict set unit_worst $unit $distance
  }
  if {$index >= 0} {
    dict set unit_clusters $unit $index 1
    dict incr cluster_units $index,$unit
  }
  if {$distance > $worst} {
    set worst $distance
    set worst_register [$inst getName]
  }
}
# Write the spare map: each cluster with its place, clock, the units whose registers it is nearest
# to, and the spare cells still free
if {[info exists ::env(CHECK_SPARE_MAP)] && $::env(CHECK_SPARE_MAP) ne ""} {
  set map [open $::env(CHECK_SPARE_MAP) w]
  puts $map "Spare clusters"
  puts $map "=============="
  puts $map ""
  puts $map "Generated by scripts/check_floorplan.tcl (make spare-map) from [file tail $def_file]; do not edit."
  puts $map "The place is the centre of the cluster's cells in um. Units count the registers that have the"
  puts $map "cluster as their nearest cluster of their clock. Free counts the cells that no change uses yet."
  puts $map ""
  set rule "=======  ================  ======  ================================================================  ====="
  puts $map $rule
  puts $map [format "%-7s  %-16s  %-6s  %-64s  %s" Cluster Place Clock Units Free]
  puts $map $rule
  foreach centre [lsort -integer -index 0 $centres] {
    lassign $centre index x y clock
    set units {}
    foreach key [lsort [dict keys $cluster_units $index,*]] {
      lappend units "[lindex [split $key ,] 1] [dict get $cluster_units $key]"
    }
    set free 0
    dict for {role inst} [dict get $clusters $index] {
      if {[$inst getName] ni $in_use && ![string match tie_* $role]} {
        incr free
      }
    }
    puts $map [format "%-7s  %-16s  %-6s  %-64s  %d" [format %03d $index] [format "(%.1f, %.1f)" $x $y] $clock \
      [expr {[llength $units] ? [join $units {, }] : "none"}] $free]
  }
  puts $map $rule
  close $map
  puts "check: spare map written to $::env(CHECK_SPARE_MAP)"
}

foreach unit [lsort [dict keys $unit_worst]] {
  set served [expr {[dict exists $unit_clusters $unit] ? [dict size [dict get $unit_clusters $unit]] : 0}]
  puts [format "      spares for %-10s %3d clusters nearest its registers, farthest register %.1f um" $unit $served [dict get $unit_worst $unit]]
}
verdict spare_distance [expr {$registers > 0 && $worst <= $spare_distance_max}] \
  [format "farthest of %d registers %.1f um from a cluster of its clock (limit %.0f um): %s" $registers $worst $spare_distance_max $worst_register]

set flops 0
set plain 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr flops
  } elseif {[is_flop $inst]} {
    incr plain
  }
}
verdict scan_chain_count [expr {$chains > 0}] "$chains chains, one for each scan input"
verdict scan_flops_stitched [expr {$chained == $flops && $plain == 0}] "$chained of $flops scan flops in chains, $plain plain flops"
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
verdict scan_chains [expr {[llength $chain_faults] == 0}] "longest $longest flops; [join [lrange $chain_faults 0 5] {; }]"

puts "check: $failures failed"
exit [expr {$failures > 0}]
