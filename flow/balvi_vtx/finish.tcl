# Fill and final reports

set ::env(STAGE_INPUT) 5_eco
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]

# Fill cells only, because decap cells break rule M1.b of the kit
filler_placement $fill_cells
global_connect
check_placement -verbose

# Save the layout before extraction, which drops the router's patches
write_stage 6_final
write_verilog [build_path 6_final.v]

# Final timing on sign-off's parasitics. Fill cells add no wire, so the ECO stage's extraction
# stands for the final layout.
foreach corner {slow typ fast} {
  file copy -force [build_path 5_eco_$corner.spef] [build_path 6_final_$corner.spef]
}
foreach corner $corners {
  read_spef -corner $corner [build_path 6_final_$corner.spef]
}

# Take the port budgets' reference register on the routed wires, as sign-off does
read_sdc [build_path 1_synth.sdc]
set_propagated_clock [all_clocks]
write_sdc [build_path 6_final.sdc]
report_timing_summary 6_final
report_clock_skew > [report_path 6_final.skew.rpt]
report_power -corner $signoff_corner > [report_path 6_final.power.rpt]
check_antennas -report_file [report_path 6_final.antenna.rpt]
run_hook finish
