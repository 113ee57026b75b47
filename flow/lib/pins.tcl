# Block pin placement

proc port_names {patterns} {
  set names {}
  foreach port [get_ports -quiet $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

proc place_block_pins {} {
  global pin_layer_south pin_layers_south pin_layer_west
  lassign $::core x0 y0 x1 y1
  set die_width [lindex $::die 2]
  set die_height [lindex $::die 3]
  set west_top [expr {$::extension_y - 20.0}]

  # Find the event buffer's two macro pairs, which stand on the south core edge
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_macro $inst] && [lane_index [$inst getName]] < 0} {
      set box [$inst getBBox]
      lappend spans [list [microns [$box xMin]] [microns [$box xMax]]]
    }
  }
  set spans [lsort -real -index 0 $spans]
  set channel_start [expr {[lindex $spans 1 1] + 20.0}]
  set channel_end [expr {[lindex $spans 2 0] - 20.0}]
  set east_start [expr {[lindex $spans end 1] + 20.0}]
  set east_end [expr {$::mid_x - 20.0}]

  # Keep every south pin clear of the macros, so that no pin net runs under one. The fabric's
  # pins face its logic in the channel between the pairs, the rest lie east of the buffer.
  set_io_pin_constraint -pin_names [port_names {ahb_* hclk hresetn}] -region bottom:$channel_start-$channel_end
  # Centre the clock pin half its height above the die edge, so that all of it lies inside the box
  place_pin -pin_name clk -layer $pin_layer_south -location [list [snap_down [expr {$east_start + 20.0}] 0.48] 0.30] -pin_size {0.30 0.60}
  set_io_pin_constraint -pin_names [port_names {rst_n cand_*}] -region bottom:[expr {$east_start + 40.0}]-$east_end
  set_io_pin_constraint -pin_names [port_names {test_mode scan_en scan_in* scan_out*}] -region bottom:[expr {$east_start + 40.0}]-$east_end

  # Track input on the west edge of the southwest quarter
  set_io_pin_constraint -pin_names [port_names {trk_*}] -region left:[expr {$y0 + 20.0}]-$west_top

  # Spread the south pins over two vertical layers, because on Metal2 alone the candidate and scan
  # pins took every track over them
  place_pins -hor_layers $pin_layer_west -ver_layers $pin_layers_south -corner_avoidance 20 \
    -exclude top:* -exclude right:* -exclude left:$west_top-$die_height \
    -exclude bottom:0-$channel_start -exclude bottom:$channel_end-$east_start -exclude bottom:$east_end-$die_width
}
