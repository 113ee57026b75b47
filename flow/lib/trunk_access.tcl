# Clock trunk pin access

source [file join [file dirname [file normalize [info script]]] .. .. scripts trunk_lib.tcl]

# Trunk pins reached past the allowance, as {net pin reach layer x y}
proc trunk_access_failures {} {
  set ::trunk_access_nets {}
  foreach clock {clk hclk} {
    foreach item [clock_nets $clock] {
      if {[lindex $item 2]} {
        lappend ::trunk_access_nets [lindex $item 0]
      }
    }
  }
  set failures {}
  set ::trunk_access_longest 0.0
  foreach net $::trunk_access_nets {
    set pins {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend pins $term [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set worst [dict create]
    foreach segment [trunk_wire $net] {
      lassign $segment layer x0 y0 x1 y1
      if {![is_access_piece $layer [expr {min($x1 - $x0, $y1 - $y0)}]]} {
        continue
      }
      set reach Inf
      foreach {term box} $pins {
        set distance [pin_reach $segment [list $box]]
        if {$distance < $reach} {
          set reach $distance
          set owner $term
        }
      }
      set reach [microns $reach]
      set ::trunk_access_longest [expr {max($::trunk_access_longest, $reach)}]
      if {$reach <= $::access_max + 1e-6} {
        continue
      }
      if {![dict exists $worst $owner] || $reach > [lindex [dict get $worst $owner] 0]} {
        set far [trunk_access_far_end $segment [dict get $pins $owner]]
        dict set worst $owner [list $reach $layer [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]] \
          {*}$far]
      }
    }
    dict for {term piece} $worst {
      lappend failures [concat [list $net $term] $piece]
    }
  }
  return [concat $failures [trunk_supply_failures]]
}

# End of a piece's centre line farther from a pin box, in um
proc trunk_access_far_end {segment box} {
  lassign $segment layer x0 y0 x1 y1
  lassign $box bx0 by0 bx1 by1
  set half [expr {min($x1 - $x0, $y1 - $y0) / 2.0}]
  if {$x1 - $x0 >= $y1 - $y0} {
    set ends [list [expr {$x0 + $half}] [expr {($y0 + $y1) / 2.0}] [expr {$x1 - $half}] [expr {($y0 + $y1) / 2.0}]]
  } else {
    set ends [list [expr {($x0 + $x1) / 2.0}] [expr {$y0 + $half}] [expr {($x0 + $x1) / 2.0}] [expr {$y1 - $half}]]
  }
  set best {}
  set farthest -1
  foreach {px py} $ends {
    set distance [expr {max(0, $bx0 - $px, $px - $bx1) + max(0, $by0 - $py, $py - $by1)}]
    if {$distance > $farthest} {
      set farthest $distance
      set best [list [microns $px] [microns $py]]
    }
  }
  return $best
}

# Trunk wire nearer than the rule's spacing to a supply wire or via on Metal4 or Metal5, as
# {net "" reach layer x y}. The router keeps the rule's spacing to signal wire only, and it put one
# trunk wire of the gated trees 0.417 um from a supply via's Metal5 pad. The reach is given past
# the fence reach, so that the piece gets a fence while its net is routed again.
proc trunk_supply_failures {} {
  set size [dbu 10.0]
  set space [dbu $::trunk_spacing]
  array unset ::trunk_supply_bins
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set boxes {}
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] vx vy
          foreach {layer x0 y0 x1 y1} [via_boxes $via] {
            lappend boxes $layer [expr {$vx + $x0}] [expr {$vy + $y0}] [expr {$vx + $x1}] [expr {$vy + $y1}]
          }
        } else {
          lappend boxes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
        foreach {layer x0 y0 x1 y1} $boxes {
          if {$layer ni $::trunk_layer_names} {
            continue
          }
          for {set bx [expr {$x0 / $size}]} {$bx <= $x1 / $size} {incr bx} {
            for {set by [expr {$y0 / $size}]} {$by <= $y1 / $size} {incr by} {
              lappend ::trunk_supply_bins($layer,$bx,$by) [list $x0 $y0 $x1 $y1]
            }
          }
        }
      }
    }
  }
  set failures {}
  set rule_width [dbu [expr {$::trunk_width - 1e-4}]]
  foreach net $::trunk_access_nets {
    set nearest Inf
    foreach segment [trunk_wire $net] {
      lassign $segment layer x0 y0 x1 y1
      if {$layer ni $::trunk_layer_names || min($x1 - $x0, $y1 - $y0) < $rule_width} {
        continue
      }
      for {set bx [expr {($x0 - $space) / $size}]} {$bx <= ($x1 + $space) / $size} {incr bx} {
        for {set by [expr {($y0 - $space) / $size}]} {$by <= ($y1 + $space) / $size} {incr by} {
          if {![info exists ::trunk_supply_bins($layer,$bx,$by)]} {
            continue
          }
          foreach supply $::trunk_supply_bins($layer,$bx,$by) {
            lassign $supply sx0 sy0 sx1 sy1
            set distance [expr {hypot(max(0, $sx0 - $x1, $x0 - $sx1), max(0, $sy0 - $y1, $y0 - $sy1))}]
            if {$distance < $space - 0.1 && $distance < $nearest} {
              set nearest $distance
              set spot [list $layer [microns [expr {(max($x0, $sx0) + min($x1, $sx1)) / 2}]] \
                [microns [expr {(max($y0, $sy0) + min($y1, $sy1)) / 2}]]]
            }
          }
        }
      }
    }
    if {$nearest ne "Inf"} {
      lassign $spot layer x y
      flow_log [format "trunk access: %s lies %.3f um from supply metal on %s at (%.2f, %.2f)" [$net getName] \
        [microns $nearest] $layer $x $y]
      lappend failures [list $net "" [expr {$::trunk_fence_reach + 1.0}] $layer $x $y $x $y]
    }
  }
  return $failures
}

proc trunk_access_pin_name {term} {
  if {$term eq ""} {
    return "the rule's spacing to supply metal"
  }
  if {[string match "*BTerm*" $term]} {
    return "port [$term getName]"
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Metal4 shapes by bin, as {net_id kind x0 y0 x1 y1}. Supply wire is filed as trunk, because
# neither gives way to a landing.
proc trunk_access_index {} {
  array unset ::trunk_access_bins
  set trunk_ids [dict create]
  foreach net $::trunk_access_nets {
    dict set trunk_ids [$net getId] 1
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    set id [$net getId]
    set kind [expr {[dict exists $trunk_ids $id] ? "trunk" : "signal"}]
    set wire [$net getWire]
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
            if {$layer eq "Metal4"} {
              trunk_access_file $id $kind [expr {$vx + $x0}] [expr {$vy + $y0}] [expr {$vx + $x1}] [expr {$vy + $y1}]
            }
          }
        } elseif {[[$shape getTechLayer] getName] eq "Metal4"} {
          trunk_access_file $id $kind [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal4"} {
          trunk_access_file $id trunk [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }
}

proc trunk_access_file {id kind x0 y0 x1 y1} {
  set size $::trunk_access_bin
  for {set bx [expr {$x0 / $size}]} {$bx <= $x1 / $size} {incr bx} {
    for {set by [expr {$y0 / $size}]} {$by <= $y1 / $size} {incr by} {
      lappend ::trunk_access_bins($bx,$by) [list $id $kind $x0 $y0 $x1 $y1]
    }
  }
}

# Rate a Metal4 landing at (x, y): -1 when another trunk net or a supply wire lies within the
# rule's spacing, else the number of signal shapes that do. Nets in skip are routed again and
# don't count.
proc trunk_access_landing {x y skip} {
  set half $::trunk_access_half_width
  set space $::trunk_access_space
  set size $::trunk_access_bin
  set signals 0
  for {set bx [expr {($x - $half - $space) / $size}]} {$bx <= ($x + $half + $space) / $size} {incr bx} {
    for {set by [expr {($y - $half - $space) / $size}]} {$by <= ($y + $half + $space) / $size} {incr by} {
      if {![info exists ::trunk_access_bins($bx,$by)]} {
        continue
      }
      foreach entry $::trunk_access_bins($bx,$by) {
        lassign $entry id kind x0 y0 x1 y1
        if {[dict exists $skip $id]} {
          continue
        }
        set dx [expr {max(0, $x0 - $x - $half, $x - $half - $x1)}]
        set dy [expr {max(0, $y0 - $y - $half, $y - $half - $y1)}]
        if {hypot($dx, $dy) >= $space} {
          continue
        }
        if {$kind eq "trunk"} {
          return -1
        }
        incr signals
      }
    }
  }
  return $signals
}

# Place a master box as DEF does
proc trunk_access_place_box {box x y orient width height} {
  lassign $box x0 y0 x1 y1
  switch $orient {
    R0 {return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]}
    MX {return [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]]}
    MY {return [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]]}
    R180 {return [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]]}
  }
  flow_fail "trunk access: orientation $orient is not handled"
}

# Check the placed boxes against the database. The spot search relies on them, so a mismatch
# stops the flow.
proc trunk_access_check_place {inst} {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    set boxes [trunk_access_pin_boxes [$iterm getMTerm]]
    if {[llength $boxes] == 0} {
      continue
    }
    set placed {}
    foreach box $boxes {
      lappend placed [trunk_access_place_box $box $x $y [$inst getOrient] [$master getWidth] [$master getHeight]]
    }
    set union [list [tcl::mathfunc::min {*}[lmap box $placed {lindex $box 0}]] [tcl::mathfunc::min {*}[lmap box $placed {lindex $box 1}]] \
      [tcl::mathfunc::max {*}[lmap box $placed {lindex $box 2}]] [tcl::mathfunc::max {*}[lmap box $placed {lindex $box 3}]]]
    set box [$iterm getBBox]
    if {$union ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      flow_fail "trunk access: pin [$inst getName]/[[$iterm getMTerm] getName] placed at $union, not where the database has it"
    }
  }
}

# Metal1 boxes of a pin
proc trunk_access_pin_boxes {mterm} {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "Metal1"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Rate a cell at a spot by the best landing at a track crossing inside each trunk pin. The
# rating is -1 if a pin has no landing clear of other trunk wire, else the signal shapes beside
# the chosen landings.
proc trunk_access_rate {inst x y orient skip} {
  set master [$inst getMaster]
  set total 0
  set tracks {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $::trunk_access_ids [$net getId]]} {
      continue
    }
    set best -1
    set best_x ""
    foreach box [trunk_access_pin_boxes [$iterm getMTerm]] {
      lassign [trunk_access_place_box $box $x $y $orient [$master getWidth] [$master getHeight]] x0 y0 x1 y1
      set track_x [expr {$::trunk_access_x0 + int(ceil(double($x0 - $::trunk_access_x0) / $::trunk_access_x_pitch)) * $::trunk_access_x_pitch}]
      for {} {$track_x <= $x1} {incr track_x $::trunk_access_x_pitch} {
        set track_y [expr {$::trunk_access_y0 + int(ceil(double($y0 - $::trunk_access_y0) / $::trunk_access_y_pitch)) * $::trunk_access_y_pitch}]
        for {} {$track_y <= $y1} {incr track_y $::trunk_access_y_pitch} {
          set signals [trunk_access_landing $track_x $track_y $skip]
          if {$signals >= 0 && ($best < 0 || $signals < $best)} {
            set best $signals
            set best_x $track_x
          }
        }
      }
    }
    if {$best < 0} {
      return [list -1 {}]
    }
    incr total $best
    lappend tracks "[[$iterm getMTerm] getName] [format %.2f [microns $best_x]]"
  }
  return [list $total $tracks]
}

# Rows and their cells by lower edge
proc trunk_access_rows {} {
  array unset ::trunk_access_row
  array unset ::trunk_access_used
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::trunk_access_row([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
  }
  set row_ys [lsort -integer [array names ::trunk_access_row]]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    set movable [expr {[$inst getPlacementStatus] eq "PLACED" && ![is_macro $inst]}]
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $movable]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list "" [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
  }
  foreach item $boxes {
    lassign $item name x0 y0 x1 y1 movable
    if {[info exists ::trunk_access_row($y0)] && $y1 - $y0 <= $::trunk_access_row_height} {
      lappend ::trunk_access_used($y0) [list $x0 $x1 $name $movable]
      continue
    }
    foreach row_y $row_ys {
      if {$row_y >= $y1} {
        break
      }
      if {$row_y + $::trunk_access_row_height > $y0} {
        lappend ::trunk_access_used($row_y) [list $x0 $x1 $name 0]
      }
    }
  }
}

# Row orientation at a spot and the cells that stand in it, apart from the cell itself. The
# orientation is empty where the spot leaves the rows or holds a blockage, a macro or a cell
# that has moved already.
proc trunk_access_slot {name x0 x1 y} {
  if {![info exists ::trunk_access_row($y)]} {
    return {"" {}}
  }
  set orient ""
  foreach row $::trunk_access_row($y) {
    lassign $row row_x0 row_x1 row_orient
    if {$x0 >= $row_x0 && $x1 <= $row_x1 && ($x0 - $row_x0) % $::trunk_access_site == 0} {
      set orient $row_orient
    }
  }
  set occupants {}
  if {$orient eq "" || ![info exists ::trunk_access_used($y)]} {
    return [list $orient $occupants]
  }
  foreach used $::trunk_access_used($y) {
    lassign $used used_x0 used_x1 used_name movable
    if {$used_name eq $name || $used_x0 >= $x1 || $used_x1 <= $x0} {
      continue
    }
    if {!$movable || [dict exists $::trunk_access_moving $used_name]} {
      return {"" {}}
    }
    lappend occupants $used_name
  }
  return [list $orient $occupants]
}

# Find the nearest spot, by whole sites along the row or in the next rows, where every trunk
# pin of the cell has a clear landing. A free spot is taken first. Failing that, the cell goes
# to the nearest spot whose cells can make way.
proc trunk_access_spot {inst skip} {
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set width [expr {[$box xMax] - $x}]
  set flipped [expr {[$inst getOrient] in {MY R180}}]
  trunk_access_check_place $inst
  set candidates {}
  for {set rows -$::trunk_access_rows} {$rows <= $::trunk_access_rows} {incr rows} {
    for {set sites -$::trunk_access_sites} {$sites <= $::trunk_access_sites} {incr sites} {
      if {$rows == 0 && $sites == 0} {
        continue
      }
      set cost [expr {abs($sites) * $::trunk_access_site + abs($rows) * $::trunk_access_row_height}]
      lappend candidates [list $cost $sites $rows]
    }
  }
  set found ""
  set crowded ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate cost sites rows
    set new_x [expr {$x + $sites * $::trunk_access_site}]
    set new_y [expr {$y + $rows * $::trunk_access_row_height}]
    lassign [trunk_access_slot [$inst getName] $new_x [expr {$new_x + $width}] $new_y] row_orient occupants
    if {$row_orient eq "" || ([llength $occupants] > 0 && $crowded ne "" && [lindex $crowded 0] == 0)} {
      continue
    }
    set orient [expr {$flipped ? [dict get {R0 MY MX R180} $row_orient] : $row_orient}]
    lassign [trunk_access_rate $inst $new_x $new_y $orient $skip] signals tracks
    if {$signals < 0} {
      continue
    }
    set spot [list $signals $new_x $new_y $orient $sites $rows $tracks $occupants]
    if {[llength $occupants] > 0} {
      if {$crowded eq "" || $signals < [lindex $crowded 0]} {
        set crowded $spot
      }
      continue
    }
    if {$found eq "" || $signals < [lindex $found 0]} {
      set found $spot
    }
    if {$signals == 0} {
      break
    }
  }
  return [expr {$found ne "" ? $found : $crowded}]
}

proc trunk_access_mark {name y x0 x1 new_y} {
  set kept {}
  foreach used $::trunk_access_used($y) {
    if {[lindex $used 2] ne $name} {
      lappend kept $used
    }
  }
  set ::trunk_access_used($y) $kept
  lappend ::trunk_access_used($new_y) [list $x0 $x1 $name 0]
  dict set ::trunk_access_moving $name 1
}

# Move trunk cells behind long pin access and route their nets again
# Fence boxes of a net's jogs. A jog that the router only slid a few tracks along from an earlier
# fence gets one box over both, stretched by the fence step on each side for every time it slid,
# since otherwise it moves one track a round.
proc trunk_fence_boxes {spots} {
  lassign $::trunk_fence_size half_x half_y
  set groups {}
  foreach spot [lsort -unique $spots] {
    lassign $spot layer x y
    set joined 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] group_layer x0 y0 x1 y1 count
      if {$group_layer eq $layer && $x >= $x0 - $::trunk_fence_join && $x <= $x1 + $::trunk_fence_join \
          && $y >= $y0 - $::trunk_fence_join && $y <= $y1 + $::trunk_fence_join} {
        lset groups $i [list $layer [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}] [incr count]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $layer $x $y $x $y 1]
    }
  }
  set boxes {}
  foreach group $groups {
    lassign $group layer x0 y0 x1 y1 count
    set stretch_x [expr {$x1 - $x0 >= $y1 - $y0 ? ($count - 1) * $::trunk_fence_step : 0.0}]
    set stretch_y [expr {$x1 - $x0 < $y1 - $y0 ? ($count - 1) * $::trunk_fence_step : 0.0}]
    lappend boxes [list $layer [expr {$x0 - $half_x - $stretch_x}] [expr {$y0 - $half_y - $stretch_y}] \
      [expr {$x1 + $half_x + $stretch_x}] [expr {$y1 + $half_y + $stretch_y}]]
  }
  return $boxes
}

proc trunk_access_eco {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set file [report_path 5_eco.trunk_access.rpt]
  set out [open $file w]
  set ::trunk_fences_seen [dict create]
  puts $out "Clock trunk pin access"
  puts $out [format "allowance %.2f um past the pin, landings on Metal4 kept %.2f um from other trunk wire" $::access_max $::trunk_spacing]
  puts $out "cells move by whole sites, at most $::trunk_access_sites sites along the row and $::trunk_access_rows rows up or down"

  # Grid of the via stack
  set grid_x [[$block findTrackGrid [$tech findLayer Metal4]] getGridX]
  set grid_y [[$block findTrackGrid [$tech findLayer Metal3]] getGridY]
  set ::trunk_access_x0 [lindex $grid_x 0]
  set ::trunk_access_x_pitch [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set ::trunk_access_y0 [lindex $grid_y 0]
  set ::trunk_access_y_pitch [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
  set site [[lindex [$block getRows] 0] getSite]
  set ::trunk_access_site [$site getWidth]
  set ::trunk_access_row_height [$site getHeight]
  set ::trunk_access_half_width [expr {[[$tech findLayer Metal4] getWidth] / 2}]
  set ::trunk_access_space [dbu $::trunk_spacing]
  set ::trunk_access_bin [dbu 10.0]

  # Hold the trunk to its layers when it is routed again
  set ::trunk_net_names {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend ::trunk_net_names [$net getName]
    }
  }
  run_hook trunk

  set moved_cells [dict create]
  set made_way 0
  for {set round 1} {1} {incr round} {
    # Measure every trunk net
    set failures [trunk_access_failures]
    set failing_nets [lsort -unique [lmap item $failures {[lindex $item 0] getName}]]
    set summary [format "%d trunk nets, %d with access past %.2f um, longest %.2f um" \
      [llength $::trunk_access_nets] [llength $failing_nets] $::access_max $::trunk_access_longest]
    flow_log "trunk access round $round: $summary"
    puts $out "\nround $round: $summary"
    foreach item $failures {
      lassign $item net term reach layer x y
      set line [format "%s: %.2f um past %s on %s at (%.2f, %.2f)" [$net getName] $reach [trunk_access_pin_name $term] $layer $x $y]
      flow_log "trunk access $line"
      puts $out "  long access $line"
    }
    if {[llength $failures] == 0} {
      if {$round == 1} {
        flow_log "trunk access: every trunk pin is within the allowance, so nothing is moved"
        puts $out "nothing to move"
      }
      break
    }
    if {$round > $::trunk_access_rounds} {
      flow_log "trunk access: [llength $failing_nets] trunk nets still too long after $::trunk_access_rounds rounds"
      puts $out "still failing after $::trunk_access_rounds rounds"
      break
    }

    # Cells behind the long pieces. A narrow piece far from every pin is a jog in the middle of a
    # run, where the trunk steps round a supply via's Metal5 pad at the rule's width less than
    # its spacing. Such a piece gets a fence on its layer while its net is routed again, so that
    # the router steps through another layer or on another track.
    # A port can't move, so the far end of its long piece gets a small fence on its layer, where the
    # router landed the trunk off the pin's own column.
    set cells {}
    set fences {}
    set port_fences {}
    foreach item $failures {
      lassign $item net term reach layer x y far_x far_y
      if {$reach > $::trunk_fence_reach} {
        lappend fences [list $net $layer $x $y]
        continue
      }
      if {[string match "*BTerm*" $term]} {
        lappend port_fences [list $net $layer $far_x $far_y]
        continue
      }
      set inst [$term getInst]
      if {$inst ni $cells} {
        lappend cells $inst
      }
    }

    # Find each cell a spot. The cell's own nets are routed again, so their wire is no obstacle.
    set ::trunk_access_ids [dict create]
    foreach net $::trunk_access_nets {
      dict set ::trunk_access_ids [$net getId] 1
    }
    trunk_access_index
    trunk_access_rows
    set moves {}
    set ::trunk_access_moving [dict create]
    foreach inst $cells {
      set skip [dict create]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set skip [[$iterm getNet] getId] 1
        }
      }
      set spot [trunk_access_spot $inst $skip]
      if {$spot eq ""} {
        set line "[$inst getName] ([master_name $inst]) has no clear spot within reach"
        flow_log "trunk access: $line"
        puts $out "  $line"
        continue
      }
      lassign $spot signals new_x new_y orient sites rows tracks occupants
      set box [$inst getBBox]
      trunk_access_mark [$inst getName] [$box yMin] $new_x [expr {$new_x + [$box xMax] - [$box xMin]}] $new_y
      lappend moves [list $inst [$box xMin] [$box yMin] [$inst getOrient] $new_x $new_y $orient $sites $rows $tracks $signals $occupants]
    }
    if {[llength $moves] + [llength $fences] + [llength $port_fences] == 0} {
      flow_log "trunk access: no cell can move, so the rounds end"
      break
    }

    # Fence the jogs, and move the cells inside an incremental route. A net routed again keeps the
    # fences of its earlier rounds too, since without them its old jogs came back.
    set obstructions {}
    foreach fence $fences {
      lassign $fence net layer x y
      dict lappend ::trunk_fences_seen [$net getName] [list $layer $x $y]
    }
    set fenced_nets [lsort -unique [lmap fence $fences {[lindex $fence 0] getName}]]
    foreach name $fenced_nets {
      foreach box [trunk_fence_boxes [dict get $::trunk_fences_seen $name]] {
        lassign $box layer x0 y0 x1 y1
        lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
        set line [format "%s: fence on %s over (%.2f, %.2f) to (%.2f, %.2f)" $name $layer $x0 $y0 $x1 $y1]
        flow_log "trunk access $line"
        puts $out "    $line"
      }
    }
    foreach fence $port_fences {
      lassign $fence net layer x y
      set half $::trunk_port_fence_half
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] [dbu [expr {$x - $half}]] \
        [dbu [expr {$y - $half}]] [dbu [expr {$x + $half}]] [dbu [expr {$y + $half}]]]
      set line [format "%s: port fence on %s around (%.2f, %.2f)" [$net getName] $layer $x $y]
      flow_log "trunk access $line"
      puts $out "    $line"
    }
    set fences [concat $fences $port_fences]
    global_route -start_incremental
    puts $out "  moves (cell, master, from, to, sites, rows, landing tracks x um, signal shapes beside them)"
    foreach move $moves {
      lassign $move inst x y orient new_x new_y new_orient sites rows tracks signals occupants
      $inst setOrient $new_orient
      $inst setLocation $new_x $new_y
      dict incr moved_cells [$inst getName]
      set line [format "%s (%s) from (%.2f, %.2f) %s to (%.2f, %.2f) %s, %+d sites, %+d rows, tracks %s, %d signal shapes" \
        [$inst getName] [master_name $inst] [microns $x] [microns $y] $orient [microns $new_x] [microns $new_y] $new_orient \
        $sites $rows [join $tracks ", "] $signals]
      if {[llength $occupants] > 0} {
        append line ", in place of [join $occupants {, }]"
      }
      flow_log "trunk access moved $line"
      puts $out "    $line"
    }

    # Lock every cell but those that make way, around the legalization. A cell that makes way
    # can land rows off, where the placer finds room, and its nets are routed again too.
    set making_way [dict create]
    foreach move $moves {
      foreach name [lindex $move end] {
        set inst [$block findInst $name]
        dict set making_way $name [$inst getLocation]
      }
    }
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $making_way [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    set shifted {}
    dict for {name location} $making_way {
      set inst [$block findInst $name]
      set new_location [$inst getLocation]
      if {$new_location ne $location} {
        lappend shifted $inst
        set line [format "%s (%s) made way from (%.2f, %.2f) to (%.2f, %.2f)" $name [master_name $inst] \
          [microns [lindex $location 0]] [microns [lindex $location 1]] [microns [lindex $new_location 0]] [microns [lindex $new_location 1]]]
        flow_log "trunk access $line"
        puts $out "    $line"
      }
    }

    # Route the nets of the moved cells and of the fenced jogs again
    set rerouted {}
    foreach fence $fences {
      set net [lindex $fence 0]
      if {[$net getName] ni $rerouted} {
        lappend rerouted [$net getName]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    foreach inst [concat [lmap move $moves {lindex $move 0}] $shifted] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getName] in $rerouted} {
          continue
        }
        lappend rerouted [$net getName]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    global_route -end_incremental
    set drc_file [report_path 5_eco.trunk_access_$round.drc.rpt]
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::max_route_layer \
      -output_drc $drc_file -droute_end_iter 64
    set ::latest_drc_report $drc_file
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    set markers 0
    if {[file exists $drc_file]} {
      set drc [open $drc_file]
      set text [read $drc]
      close $drc
      set markers [regexp -all -line {^\s*violation type} $text]
      if {$markers == 0 && [string trim $text] ne ""} {
        set markers "unread"
      }
    }
    incr made_way [llength $shifted]
    flow_log "trunk access round $round: moved [llength $moves] cells, [llength $shifted] made way, fenced [llength $fences] jogs, routed [llength $rerouted] nets again, $markers router DRC markers"
    puts $out "  routed again: [join [lsort $rerouted] {, }]"
    puts $out "  router DRC markers: $markers"
  }

  set result [expr {[llength $failures] == 0 ? "pass" : "FAIL"}]
  puts $out "\nresult: $result, [dict size $moved_cells] cells moved and $made_way made way in all"
  close $out
  flow_log "trunk access: $result, [dict size $moved_cells] cells moved and $made_way made way, report $file"
}
