# Clock trunk limits and measures

set rule_name clock_trunk
set trunk_layer_names {Metal4 Metal5}
set access_layer_names {Metal1 Metal2 Metal3}
set trunk_width [expr {[info exists ::env(TRUNK_WIDTH)] ? $::env(TRUNK_WIDTH) : 0.40}]
set trunk_spacing [expr {[info exists ::env(TRUNK_SPACING)] ? $::env(TRUNK_SPACING) : 0.42}]
set access_max [expr {[info exists ::env(TRUNK_ACCESS_MAX)] ? $::env(TRUNK_ACCESS_MAX) : 0.96}]

# Walk each clock from its port through buffers, inverters and clock gates, and call a
# net a trunk net when it drives a buffer or a gate. A net that drives a buffer and also a
# macro clock pin, as the macro clock advance leaves it, is above the leaf buffers too.
proc clock_nets {port} {
  set block [ord::get_db_block]
  set found {}
  set nets [list [list [[$block findBTerm $port] getNet] 0 0 0]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    lassign [lindex $nets $index] net depth gated gate_output
    set sinks 0
    set gates 0
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_macro $inst] || [is_flop $inst]} {
        incr sinks
      } elseif {[string match $::clock_gate_pattern [master_name $inst]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr gates
        lappend nets [list [[$inst findITerm GCLK] getNet] [expr {$depth + 1}] 1 1]
      } elseif {[pass_through_input $inst] ne "NULL"} {
        incr buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] [expr {$depth + 1}] $gated 0]
          }
        }
      } else {
        incr sinks
      }
    }
    lappend found [list $net $depth [expr {$buffers + $gates > 0}] $buffers $gates $sinks $gated $gate_output]
  }
  return $found
}

# Via shapes by layer, relative to the via's origin, cached by via name
proc via_boxes {via} {
  set name [$via getName]
  if {![info exists ::via_cache($name)]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        lappend boxes [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    set ::via_cache($name) $boxes
  }
  return $::via_cache($name)
}

# Sort a routed trunk net's wire into rule wire, pin-access pieces and via landings. A
# segment no longer than it is wide is a via's landing and is left out, as are patches.
proc trunk_wire {net} {
  set wire [$net getWire]
  set segments {}
  if {$wire eq "NULL"} {
    return $segments
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [$shapes isPatch]} {
      continue
    }
    set width [expr {min([$shape getDX], [$shape getDY])}]
    set length [expr {max([$shape getDX], [$shape getDY])}]
    if {$length - $width <= $width} {
      continue
    }
    lappend segments [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $segments
}

# Pin boxes of a net, instance pins and ports alike
proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Reach of a piece past the nearest pin: the Manhattan distance from the pin's box to the
# farther end of the piece's centre line
proc pin_reach {segment pins} {
  lassign $segment layer x0 y0 x1 y1
  set half [expr {min($x1 - $x0, $y1 - $y0) / 2.0}]
  if {$x1 - $x0 >= $y1 - $y0} {
    set ends [list [expr {$x0 + $half}] [expr {($y0 + $y1) / 2.0}] [expr {$x1 - $half}] [expr {($y0 + $y1) / 2.0}]]
  } else {
    set ends [list [expr {($x0 + $x1) / 2.0}] [expr {$y0 + $half}] [expr {($x0 + $x1) / 2.0}] [expr {$y1 - $half}]]
  }
  set best Inf
  foreach box $pins {
    lassign $box bx0 by0 bx1 by1
    set far 0.0
    foreach {px py} $ends {
      set distance [expr {max(0, $bx0 - $px, $px - $bx1) + max(0, $by0 - $py, $py - $by1)}]
      set far [expr {max($far, $distance)}]
    }
    set best [expr {min($best, $far)}]
  }
  return $best
}

# A piece of pin access is any wire on Metal1 to Metal3, or any wire on Metal4 or Metal5
# narrower than the rule
proc is_access_piece {layer width} {
  if {$layer in $::access_layer_names} {
    return 1
  }
  return [expr {$layer in $::trunk_layer_names && $width < [dbu [expr {$::trunk_width - 1e-4}]]}]
}
