# Spare cell clusters

# Cells of one cluster: role, master, row (0 lower, 1 upper), in placement order along the row
set spare_cells {
  flop      sg13g2_sdfrbp_1      0
  buffer    sg13g2_buf_8         0
  mux       sg13g2_mux2_1        0
  nand_0    sg13g2_nand2_1       1
  nand_1    sg13g2_nand2_1       1
  nor_0     sg13g2_nor2_1        1
  nor_1     sg13g2_nor2_1        1
  inverter_0 sg13g2_inv_1        1
  inverter_1 sg13g2_inv_1        1
  aoi       sg13g2_a21oi_1       1
  oai       sg13g2_o21ai_1       1
  delay_0   sg13g2_dlygate4sd3_1 1
  delay_1   sg13g2_dlygate4sd1_1 1
  diode     sg13g2_antennanp     1
  tie_high  sg13g2_tiehi         1
  tie_low_0 sg13g2_tielo         1
  tie_low_1 sg13g2_tielo         1
}

# Tie of each held input; a tie serves at most eight pins, the cells' fanout limit
set spare_ties {
  tie_high  {flop/RESET_B nand_0/A nand_0/B nand_1/A nand_1/B aoi/A1 aoi/A2 aoi/B1}
  tie_low_0 {nor_0/A nor_0/B nor_1/A nor_1/B inverter_0/A inverter_1/A mux/A0 mux/A1}
  tie_low_1 {mux/S oai/A1 oai/A2 oai/B1 buffer/A delay_0/A delay_1/A flop/D}
}

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc spare_name {index role} {
  return [format "spare_%03d_%s" $index $role]
}

# Width of a cluster's wider row in sites
proc spare_cluster_sites {} {
  set db [ord::get_db]
  set widths {0 0}
  foreach {role master row} $::spare_cells {
    lset widths $row [expr {[lindex $widths $row] + [[$db findMaster $master] getWidth]}]
  }
  set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  return [expr {int(ceil(double([tcl::mathfunc::max {*}$widths]) / $site_width))}]
}

# Boxes in microns where no cluster may stand: macros with their keep-out, placement blockages
proc spare_keepouts {} {
  set boxes {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[is_macro $inst]} {
      set box [$inst getBBox]
      set margin $::spare_macro_keepout
      lappend boxes [list [expr {[microns [$box xMin]] - $margin}] [expr {[microns [$box yMin]] - $margin}] \
        [expr {[microns [$box xMax]] + $margin}] [expr {[microns [$box yMax]] + $margin}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  return $boxes
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}]
}

# Offsets of candidate spots, nearest first
proc spare_offsets {} {
  set offsets {}
  set reach $::spare_search_reach
  for {set dy [expr {-$reach}]} {$dy <= $reach} {set dy [expr {$dy + 3.78}]} {
    for {set dx [expr {-$reach}]} {$dx <= $reach} {set dx [expr {$dx + 1.92}]} {
      lappend offsets [list [expr {abs($dx) + abs($dy)}] $dx $dy]
    }
  }
  return [lsort -real -index 0 $offsets]
}

# Lower-left corner of the legal cluster spot nearest to a point, or an empty list
proc spare_spot {x y taken} {
  set site 0.48
  set row 3.78
  set width [expr {$::spare_cluster_width * $site}]
  lassign $::core x0 y0 x1 y1
  if {![info exists ::spare_offset_list]} {
    set ::spare_offset_list [spare_offsets]
  }
  foreach offset $::spare_offset_list {
    lassign $offset distance dx dy
    set spot_y [expr {$y0 + round(($y + $dy - $row - $y0) / $row) * $row}]
    set spot_x [expr {$x0 + round(($x + $dx - $width / 2 - $x0) / $site) * $site}]
    set box [list $spot_x $spot_y [expr {$spot_x + $width}] [expr {$spot_y + 2 * $row}]]
    set inside 0
    foreach core_box $::core_boxes {
      lassign $core_box cx0 cy0 cx1 cy1
      if {$spot_x >= $cx0 - 1e-6 && $spot_y >= $cy0 - 1e-6 && $spot_x + $width <= $cx1 + 1e-6 && $spot_y + 2 * $row <= $cy1 + 1e-6} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      continue
    }
    set clear 1
    foreach keepout [concat $::spare_keepout_boxes $taken] {
      if {[boxes_overlap $box $keepout]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return [list $spot_x $spot_y]
    }
  }
  return {}
}

# Register centres by clock, from the current placement
proc spare_register_points {} {
  set points [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_flop $inst] || [is_spare $inst]} {
      continue
    }
    dict lappend points [flop_domain $inst] [list {*}[inst_center $inst] [$inst getName]]
  }
  return $points
}

proc nearest_cluster {x y clusters clock} {
  set best 1e9
  set best_index -1
  foreach cluster $clusters {
    lassign $cluster index cx cy cluster_clock
    if {$clock ne "" && $cluster_clock ne $clock} {
      continue
    }
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best} {
      set best $distance
      set best_index $index
    }
  }
  return [list $best_index $best]
}

# Plan the clusters: a staggered lattice over the core, then one more cluster at each register
# left farther than the cover radius from a cluster of its own clock
proc plan_spare_clusters {} {
  set ::spare_cluster_width [spare_cluster_sites]
  set ::spare_keepout_boxes [spare_keepouts]
  set registers [spare_register_points]
  set all_registers {}
  dict for {clock points} $registers {
    foreach point $points {
      lappend all_registers [list {*}$point $clock]
    }
  }

  set clusters {}
  set taken {}
  set gap 0.96
  lassign $::core x0 y0 x1 y1
  set pitch_x $::spare_pitch
  set pitch_y [expr {$::spare_pitch / 2.0}]
  set row 0
  for {set y [expr {$y0 + $pitch_y / 2}]} {$y < $y1} {set y [expr {$y + $pitch_y}]} {
    set offset [expr {($row % 2) * $pitch_x / 2.0 + $pitch_x / 4.0}]
    for {set x [expr {$x0 + $offset}]} {$x < $x1} {set x [expr {$x + $pitch_x}]} {
      if {[region_of_point $x $y] eq ""} {
        continue
      }
      set spot [spare_spot $x $y $taken]
      if {$spot eq ""} {
        continue
      }
      lassign $spot sx sy
      set cx [expr {$sx + $::spare_cluster_width * 0.24}]
      set cy [expr {$sy + 3.78}]

      # Take the clock of the nearest register
      set nearest_clock ""
      set nearest 1e9
      foreach register $all_registers {
        lassign $register rx ry name clock
        set distance [expr {abs($rx - $cx) + abs($ry - $cy)}]
        if {$distance < $nearest} {
          set nearest $distance
          set nearest_clock $clock
        }
      }
      if {$nearest > $::spare_cover_radius} {
        continue
      }
      lappend clusters [list [llength $clusters] $cx $cy $nearest_clock $sx $sy]
      lappend taken [list [expr {$sx - $gap}] $sy [expr {$sx + $::spare_cluster_width * 0.48 + $gap}] [expr {$sy + 7.56}]]
    }
    incr row
  }
  set lattice [llength $clusters]

  # Cover the registers that the lattice leaves out, clock by clock. A register that global
  # placement left over a macro is skipped, since legalisation moves it to the macro's edge.
  set macro_boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_macro $inst]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  dict for {clock points} $registers {
    foreach point $points {
      lassign $point rx ry name
      if {[point_in_boxes $rx $ry $macro_boxes]} {
        continue
      }
      lassign [nearest_cluster $rx $ry $clusters $clock] index distance
      if {$distance <= $::spare_cover_radius} {
        continue
      }
      set spot [spare_spot $rx $ry $taken]
      if {$spot eq ""} {
        flow_log "no spot for a spare cluster within $::spare_search_reach um of register $name at ($rx, $ry)"
        continue
      }
      lassign $spot sx sy
      set cx [expr {$sx + $::spare_cluster_width * 0.24}]
      set cy [expr {$sy + 3.78}]
      lappend clusters [list [llength $clusters] $cx $cy $clock $sx $sy]
      lappend taken [list [expr {$sx - $gap}] $sy [expr {$sx + $::spare_cluster_width * 0.48 + $gap}] [expr {$sy + 7.56}]]
    }
  }
  flow_log "spare plan: $lattice clusters on the lattice, [expr {[llength $clusters] - $lattice}] added for cover"
  return $clusters
}

# Row orientation by the row's lower edge in DBU
proc row_orients {} {
  set orients [dict create]
  foreach row [[ord::get_db_block] getRows] {
    lassign [$row getOrigin] x y
    dict set orients $y [$row getOrient]
  }
  return $orients
}

# Create, place, fix and tie every cluster
proc insert_spare_clusters {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set clusters [plan_spare_clusters]
  set orients [row_orients]
  set scan_enable [$block findNet scan_en]
  set count 0
  set area 0.0
  set clocks [dict create]
  foreach cluster $clusters {
    lassign $cluster index cx cy clock sx sy

    # Place the cells along both rows
    set cursor [list [dbu $sx] [dbu $sx]]
    foreach {role master_name row} $::spare_cells {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master [spare_name $index $role]]
      set y [dbu [expr {$sy + $row * 3.78}]]
      if {![dict exists $orients $y]} {
        flow_fail "no row at [microns $y] for spare cluster $index"
      }
      $inst setOrient [dict get $orients $y]
      $inst setLocation [lindex $cursor $row] $y
      $inst setPlacementStatus FIRM
      lset cursor $row [expr {[lindex $cursor $row] + [$master getWidth]}]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      incr count
    }

    # Tie the inputs
    foreach {tie pins} $::spare_ties {
      set net [odb::dbNet_create $block [spare_name $index "[string map {tie_ {}} $tie]_tie"]]
      set output [expr {[string match tie_high $tie] ? "L_HI" : "L_LO"}]
      [[$block findInst [spare_name $index $tie]] findITerm $output] connect $net
      foreach pin $pins {
        lassign [split $pin /] role pin_name
        [[$block findInst [spare_name $index $role]] findITerm $pin_name] connect $net
      }
    }

    # Clock and scan enable of the flop; the stitch fills its chain
    set flop [$block findInst [spare_name $index flop]]
    [$flop findITerm CLK] connect [[$block findBTerm $clock] getNet]
    [$flop findITerm SCE] connect $scan_enable
    dict incr clocks $clock
  }
  global_connect
  set summary [join [lmap {clock number} $clocks {format "%d on %s" $number $clock}] ", "]
  flow_log [format "spare cells: %d clusters (%s), %d cells, %.0f um2" [llength $clusters] $summary $count $area]
}

# Keep the spare gates out of sizing and buffering. The flops stay free, because the tree, the
# scan enable tree and hold repair on the chain must reconnect their pins, which a held cell refuses.
proc hold_spare_gates {} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_spare $inst] && ![is_flop $inst]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  flow_log "$held spare gates held from repair"
}

# Put each spare flop into the chain of its clock, behind the nearest flop that is not the last of
# its chain
proc chain_spare_flops {} {
  set block [ord::get_db_block]
  set flops [dict create]
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst] || [is_spare $inst]} {
      continue
    }
    set next [spare_chain_next $inst]
    if {$next ne "NULL"} {
      dict lappend flops [flop_domain $inst] [list {*}[inst_center $inst] $inst $next]
    }
  }
  set chained 0
  foreach spare [$block getInsts] {
    if {![is_spare $spare] || ![is_flop $spare]} {
      continue
    }
    lassign [inst_center $spare] x y
    set best 1e9
    set choice {}
    foreach entry [dict get $flops [flop_domain $spare]] {
      lassign $entry fx fy inst next
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best && [[$next getInst] getName] ne "" && ![info exists used([$inst getName])]} {
        set best $distance
        set choice [list $inst $next]
      }
    }
    if {$choice eq ""} {
      flow_fail "no chain of [flop_domain $spare] for [$spare getName]"
    }
    lassign $choice inst next
    set used([$inst getName]) 1
    set net [[$inst findITerm Q] getNet]
    $next disconnect
    [$spare findITerm SCD] connect $net
    set spare_net [odb::dbNet_create $block "[$spare getName]_scan_q"]
    [$spare findITerm Q] connect $spare_net
    $next connect $spare_net
    incr chained
  }
  flow_log "spare flops: $chained chained behind their nearest flops"
}

# Scan input that a flop's output feeds directly, or NULL at a chain's end
proc spare_chain_next {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop [$iterm getInst]]} {
      return $iterm
    }
  }
  return NULL
}
