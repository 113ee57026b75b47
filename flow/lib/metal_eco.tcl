# Metal-only ECO

# Change list commands
proc metal_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    flow_fail "metal_net: net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  flow_log "new net $name"
}

proc metal_disconnect {inst_name pin_name} {
  set iterm [metal_iterm $inst_name $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    flow_fail "metal_disconnect: $inst_name/$pin_name is not connected"
  }
  $iterm disconnect
  flow_log "disconnected $inst_name/$pin_name from [$net getName]"
}

proc metal_connect {inst_name pin_name net_name} {
  set iterm [metal_iterm $inst_name $pin_name]
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    flow_fail "metal_connect: no net $net_name"
  }
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    flow_fail "metal_connect: $net_name is a supply or special net"
  }
  if {[$iterm getNet] ne "NULL"} {
    flow_fail "metal_connect: $inst_name/$pin_name is on [[$iterm getNet] getName], disconnect it first"
  }
  $iterm connect $net
  flow_log "connected $inst_name/$pin_name to $net_name"
}

proc metal_iterm {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    flow_fail "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    flow_fail "instance $inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    flow_fail "$inst_name/$pin_name is a supply pin"
  }
  return $iterm
}

proc metal_read_lines {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

# Read a DEF on the kit's LEF
proc metal_read_def {def_file} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::sram_lefs {
    read_lef $lef
  }
  read_def $def_file
  flow_log "read $def_file"
}

# Note each instance's place
proc metal_instances {} {
  set instances [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set instances [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $instances
}

proc metal_write_instances {instances file} {
  set out [open $file w]
  dict for {name place} $instances {
    puts $out [list $name {*}$place]
  }
  close $out
}

proc metal_read_instances {file} {
  set instances [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    dict set instances [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  return $instances
}

# Describe changed instances
proc metal_instance_changes {before after {limit 20}} {
  set changes {}
  dict for {name place} $after {
    if {![dict exists $before $name]} {
      lappend changes "added $name [lindex $place 0]"
      continue
    }
    lassign [dict get $before $name] master x y orient status
    lassign $place new_master new_x new_y new_orient new_status
    if {$master ne $new_master} {
      lappend changes "resized $name $master -> $new_master"
    }
    if {$x != $new_x || $y != $new_y || $orient ne $new_orient} {
      lappend changes "moved $name ($x $y $orient) -> ($new_x $new_y $new_orient)"
    }
    if {$status ne $new_status} {
      lappend changes "status of $name $status -> $new_status"
    }
  }
  dict for {name place} $before {
    if {![dict exists $after $name]} {
      lappend changes "removed $name [lindex $place 0]"
    }
  }
  if {[llength $changes] > $limit} {
    set changes [concat [lrange $changes 0 [expr {$limit - 1}]] [list "and [expr {[llength $changes] - $limit}] more"]]
  }
  return $changes
}

# Stop on base layer changes
proc metal_require_instances {before when} {
  set changes [metal_instance_changes $before [metal_instances]]
  if {[llength $changes] > 0} {
    foreach change $changes {
      flow_log "  $change"
    }
    flow_fail "the base layers changed $when: [lindex $changes 0]"
  }
  flow_log "base layers unchanged $when, [dict size $before] instances"
}

# Note each net's pins
proc metal_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names "PIN/[$bterm getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Find rewired nets and pins
proc metal_pin_changes {before after} {
  set nets {}
  set old_net [dict create]
  set new_net [dict create]
  dict for {name pins} $after {
    if {![dict exists $before $name]} {
      lappend nets $name
      foreach pin $pins {
        dict set new_net $pin $name
      }
    } elseif {[dict get $before $name] ne $pins} {
      lappend nets $name
      set old_pins [dict get $before $name]
      foreach pin $pins {
        if {$pin ni $old_pins} {
          dict set new_net $pin $name
        }
      }
      foreach pin $old_pins {
        if {$pin ni $pins} {
          dict set old_net $pin $name
        }
      }
    }
  }
  dict for {name pins} $before {
    if {![dict exists $after $name]} {
      flow_fail "net $name was removed, which a metal change may not do"
    }
  }
  set moved {}
  foreach pin [lsort -unique [concat [dict keys $old_net] [dict keys $new_net]]] {
    set from [expr {[dict exists $old_net $pin] ? [dict get $old_net $pin] : "-"}]
    set to [expr {[dict exists $new_net $pin] ? [dict get $new_net $pin] : "-"}]
    lappend moved [list $pin $from $to]
  }
  return [list [lsort $nets] $moved]
}

# Hold every other net as special wires, shape for shape. The router moves the wires of regular
# neighbours and clock trunks to make way, even fixed or dont_touch ones, but not special wires.
proc metal_hold_nets {free_names} {
  set block [ord::get_db_block]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set ::metal_held_nets {}
  set boxes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $free_names} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set swire [odb::dbSWire_create $net ROUTED]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    lappend ::metal_held_nets $net
  }
  flow_log "held [llength $::metal_held_nets] nets as $boxes special shapes"
}

# Drop the held wires before the DEF is written, because the writer refuses a router patch that
# is odd in both directions as a special wire. The splice reads only the regular nets.
proc metal_drop_held_wires {} {
  foreach net $::metal_held_nets {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}

proc metal_clear_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Route the free nets
# Global routing cures antenna faults on its own with new diodes and fill cells, which a metal-only
# change can't take. The free nets are dont_touch while they are routed, so that their faults are
# left to the spare diodes.
proc metal_route {drc_file} {
  set free {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend free $net [$net isDoNotTouch]
      $net setDoNotTouch 1
    }
  }
  global_route -allow_congestion
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::max_route_layer \
    -output_drc $drc_file -droute_end_iter 64 -skip_antennas
  foreach {net touch} $free {
    $net setDoNotTouch $touch
  }
  lassign [route_violations $drc_file] violations unrouted
  return [expr {$violations + [llength $unrouted]}]
}

# Find antenna faults
proc metal_antenna_nets {names report_file} {
  set faulty {}
  set out [open $report_file w]
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set count [check_antennas -net $name]
    if {![string is integer -strict $count]} {
      close $out
      flow_fail "check_antennas returned '$count' for $name"
    }
    puts $out "$name $count"
    if {$count > 0} {
      lappend faulty $name
    }
  }
  close $out
  return $faulty
}

# Connect the nearest free diode
proc metal_connect_diode {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getAvgXY]
    }
  }
  set best ""
  set best_distance Inf
  foreach inst [$block getInsts] {
    if {![string match spare_*_diode [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_antennanp"} {
      continue
    }
    set pin [$inst findITerm A]
    if {$pin eq "NULL" || [$pin getNet] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach load $loads {
      lassign $load found load_x load_y
      set distance [expr {abs($x - $load_x) + abs($y - $load_y)}]
      if {$found && $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    return ""
  }
  [$best findITerm A] connect $net
  flow_log "connected [$best getName]/A to $net_name, [format %.1f [microns $best_distance]] um from its nearest load"
  return [$best getName]
}
