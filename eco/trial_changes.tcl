# Trial fix change list
# spares: spare_039_nand_1 spare_039_oai spare_039_nor_0 spare_039_flop spare_039_mux spare_039_buffer
# pairs: spare_039_flop=u_presel.r0_restart

# Cluster 039 lies at (670, 432) um, beside the framing registers of the preselection. The list is
# written by hand for the release 1.5 netlist, whose nets carry other numbers than release 1.3's.

# Free the spare inputs from their ties
foreach {role pins} {
  nand_1 {A B}
  oai {A1 A2 B1}
  nor_0 {A B}
  flop {D RESET_B}
  mux {A0 A1 S}
  buffer {A}
} {
  foreach pin $pins {
    metal_disconnect spare_039_$role $pin
  }
}

# Restart condition: trk_valid & trk_sop & trk_ready & open_q
# The OAI with both A inputs on trk_ready serves as the second NAND. The cluster's two NAND2 abut,
# and with both in use the first one's output could not be routed clear of the second one's input.
metal_net trial_valid_sop_n
metal_net trial_ready_open_n
metal_net trial_restart_d
metal_connect spare_039_nand_1 A net37465
metal_connect spare_039_nand_1 B net37464
metal_connect spare_039_nand_1 Y trial_valid_sop_n
metal_connect spare_039_oai A1 net24659
metal_connect spare_039_oai A2 net24659
metal_connect spare_039_oai B1 u_presel.open_q
metal_connect spare_039_oai Y trial_ready_open_n
metal_connect spare_039_nor_0 A trial_valid_sop_n
metal_connect spare_039_nor_0 B trial_ready_open_n
metal_connect spare_039_nor_0 Y trial_restart_d

# New register r0_restart on the core reset; its Q keeps feeding the scan chain
metal_connect spare_039_flop D trial_restart_d
metal_connect spare_039_flop RESET_B net31523

# First-record flag: s1_first takes r0_first | r0_restart, through the buffer for the long net
metal_net trial_first_or
metal_net trial_s1_first_d
metal_connect spare_039_mux A0 u_presel.r0_first
metal_connect spare_039_mux A1 spare_039_flop_scan_q
metal_connect spare_039_mux S spare_039_flop_scan_q
metal_connect spare_039_mux X trial_first_or
metal_connect spare_039_buffer A trial_first_or
metal_connect spare_039_buffer X trial_s1_first_d
metal_disconnect {u_presel.s1_first$_DFF_PN0_} D
metal_connect {u_presel.s1_first$_DFF_PN0_} D trial_s1_first_d
