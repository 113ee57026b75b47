# Antenna fault change list
# net: trk_data[127]

# The reserved track bit trk_data[127] has no cell inside the block, so nothing on its net has
# diffusion. Taken to a spare delay cell, whose input has 0.1092 um2 of gate, the net may carry
# 200 times that area on the metal layers, about 109 um of 0.2 um wire. A cell 1 mm away puts
# about ten times that on the net, which the stage must mend with a spare diode.
set block [ord::get_db_block]
set port [$block findBTerm {trk_data[127]}]
if {$port eq "NULL" || [llength [[$port getNet] getITerms]] > 0} {
  flow_fail "trk_data\[127\] is not an unread input of this layout"
}
set pin_box [$port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

# Find the nearest spare delay cell at least 1 mm from the pin
# A longer route is avoided, because the router checks the held wiring along all of it again. One
# to the farthest cluster (4.4 mm) stopped on two Metal1 shorts between VDD and a held tie net.
set reach [dbu 1000.0]
set gate ""
set gate_distance Inf
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_delay_0$} [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  if {$distance >= $reach && $distance < $gate_distance} {
    set gate [$inst getName]
    set gate_distance $distance
  }
}
if {$gate eq ""} {
  flow_fail "no spare delay cell lies 1 mm or more from the pin of trk_data\[127\]"
}
flow_log "antenna case: $gate, [format %.1f [microns $gate_distance]] um from the pin of trk_data\[127\]"

# Take its input from the tie onto the track bit
metal_disconnect $gate A
metal_connect $gate A {trk_data[127]}
