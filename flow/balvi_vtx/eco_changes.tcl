# ECO changes to the routed layout

# Put the commands of a metal-only or functional change here, for example a spare cell taken into
# a net (connect_pin, disconnect_pin) or a cell swapped for another of the same footprint
# (replace_cell). The ECO stage places and routes them, then repairs what they break.

# Pad the 12 pins that sign-off of the closure layout timed within 0.03 ns of hold at the fast
# corner, in both modes. They lie in lane 2's dividers, where sign-off's extraction, which reads
# the wide trunk wires at about three times the flow's resistance, puts the capture clock 0.35 ns
# after the launch clock. Each pin gets a delay cell of its own, kept from later repairs. Their
# setup paths are register-to-register copies or scan hops with nanoseconds to spare.
set hold_pads {
  g_lane[2].u_lane.u_key_divider.g_stage[11].g_pass.divisor[29]$_DFF_P_/SCD
  g_lane[2].u_lane.u_key_divider.g_stage[11].g_pass.divisor[28]$_DFF_P_/D
  g_lane[3].u_lane.u_y_py_product.high_product[7]$_DFF_P_/SCD
  g_lane[2].u_lane.u_key_divider.g_stage[11].g_pass.remainder[10]$_DFF_P_/SCD
  g_lane[2].u_lane.u_length_divider.g_stage[4].g_pass.remainder[13]$_DFF_P_/SCD
  g_lane[2].u_lane.u_key_divider.g_stage[10].g_pass.divisor[10]$_DFF_P_/D
  g_lane[2].u_lane.u_trig_table.rdata[38]$_DFF_P_/SCD
  g_lane[2].u_lane.u_key_divider.g_stage[11].g_pass.divisor[26]$_DFF_P_/D
  g_lane[2].u_lane.u_length_divider.g_stage[4].g_pass.remainder[11]$_DFF_P_/SCD
  g_lane[2].u_lane.u_key_divider.g_stage[11].g_pass.divisor[27]$_DFF_P_/D
  g_lane[2].u_lane.u_key_divider.g_stage[11].g_pass.remainder[31]$_DFF_P_/SCD
  g_lane[2].u_lane.u_key_divider.g_stage[11].g_pass.divisor[29]$_DFF_P_/D
}
set pad_index 0
foreach pin_name $hold_pads {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    flow_fail "ECO change: no pin $pin_name"
  }
  set pad [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
    -buffer_name eco_hold_pad_$pad_index -net_name eco_hold_pad_net_$pad_index]
  set_dont_touch $pad
  flow_log "ECO change: delay cell [get_full_name $pad] before $pin_name"
  incr pad_index
}
