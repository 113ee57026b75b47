# Clock roots of the regions

# Give each placement region a clock buffer of its own that drives every sink of the port's net in
# it, at the middle of those sinks. The tree builder keeps these buffers and builds each region's
# tree below its own, so that no net of the tree crosses the table row between two lanes. Left to
# itself it clustered sinks from both sides of a row, and their nets went round the row.
proc insert_region_roots {port buffer_cell} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set groups [dict create]
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set region [region_of_point $x $y]
    if {$region eq ""} {
      flow_fail "clock sink [[$iterm getInst] getName] at ($x, $y) lies in no region"
    }
    dict lappend groups $region [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
  }
  dict for {region sinks} $groups {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
      lassign $sink pin_name x y
      lappend pins {*}[get_pins $pin_name]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    if {[llength $pins] != [llength $sinks]} {
      flow_fail "$port: found [llength $pins] of the [llength $sinks] sink pins of region $region"
    }
    set root [insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
      -buffer_name ${port}_root_$region -net_name ${port}_$region]
    set inst [$block findInst [get_full_name $root]]
    $inst setLocation [dbu [expr {$sum_x / [llength $sinks]}]] [dbu [expr {$sum_y / [llength $sinks]}]]
    $inst setPlacementStatus PLACED
    flow_log [format "%s: root %s of region %s drives %d sinks from (%.0f, %.0f)" $port [get_full_name $root] \
      $region [llength $sinks] [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
  }
  detailed_placement
}
