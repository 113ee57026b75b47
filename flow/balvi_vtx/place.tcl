# Placement

set ::env(STAGE_INPUT) 2_floorplan
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/../lib/pins.tcl
source $flow_dir/../lib/sram_registers.tcl
source $flow_dir/../lib/spares.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer
foreach {layer adjustment} $place_route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Spread the cells once to find the pins' order and the chains
global_placement -density $place_density -skip_io
place_block_pins
source $flow_dir/../../scripts/scan_stitch.tcl

# Read the constraints again, now that the scan outputs have drivers
read_sdc [build_path 1_synth.sdc]

# Read data has no time for wire, so its registers sit at the SRAM pins
set read_registers [place_sram_read_registers]

# Timing-driven placement
global_placement -density $place_density -timing_driven -routability_driven
foreach register $read_registers {
  $register setPlacementStatus PLACED
}

# Fix the spare clusters among the placed registers and chain their flops
insert_spare_clusters
chain_spare_flops
hold_spare_gates

# Release the lane regions once the lanes have settled, so that repair and clock buffers, which
# join no region, may stand inside the lanes next to their loads
foreach region [[ord::get_db_block] getRegions] {
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
}
estimate_parasitics -placement
report_timing_summary 3_place_global

# Put a buffer behind every input and ahead of every output
buffer_ports -inputs -outputs

# Design rules, scan_en tree included
repair_design
set scan_enable_loads [llength [[[ord::get_db_block] findNet scan_en] getITerms]]
flow_log "scan_en drives $scan_enable_loads pins after repair"

# Repair setup with the placed wires, keeping a margin for the tree
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin

# Legalise
detailed_placement
optimize_mirroring

# Repair again on the legal placement, because legalising stretched a few nets by hundreds of
# microns and left their drivers too weak
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_timing_summary 3_place
run_hook place
write_stage 3_place
