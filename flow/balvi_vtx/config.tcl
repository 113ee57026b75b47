# Balvi-VTX layout settings

# Kit
# The technology LEF is the flow platform's, which sign-off reads too. The kit's own copy names
# its TopVia1 generate rule differently, and a DEF with such vias can't be read against the other.
set tech_lef   $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
set cell_lef   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_names {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set sram_lefs {}
foreach name $sram_names {
  lappend sram_lefs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$name.lef
}
set site CoreSite
set corners {slow fast}
set signoff_corner slow

# Cells kept out of repair and fill
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*}
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set tie_low {sg13g2_tielo L_LO}
set tie_high {sg13g2_tiehi L_HI}

# Die
# The first synthesis gave 159,685 cells of 2.519 mm2 and macros of 0.870 mm2, so A = 3.389 mm2.
# The L-shaped core at 62% is A / 0.62 = 5.466 mm2. The box of 1.5:1 that gives it, once the
# margins and the channel around the notch are taken off, is 3.346 mm wide on a whole number of
# site pairs.
set core_util_start 0.62
set die_width  3345.60
set die_height [format %.2f [expr {$die_width / 1.5}]]
set core_margin_x 10.08
set core_margin_y 11.34
set notch_margin 10.08

# Layers
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set min_route_layer Metal2
set max_route_layer Metal5
set all_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set pin_layer_south Metal2
set pin_layers_south {Metal2 Metal4}
set pin_layer_west Metal3
set grid_top_layer TopMetal1
set track_pitch_x 0.48
set track_pitch_y 0.42
set vertical_signal_layers {Metal2 Metal4}
# Share of each layer's tracks withheld from global routing. Metal2 withholds half, since at 0.65
# it carried most of the overflow. Placement and the clock tree plan with 35% of Metal3 withheld,
# since at 0.5 it then carried the most, and the router withholds 30%, at which both global
# routes end without overflow where 35% left a track.
set place_route_adjustment {Metal2 0.5 Metal3 0.35 Metal4 0.15 Metal5 0.15}
set route_adjustment {Metal2 0.5 Metal3 0.30 Metal4 0.15 Metal5 0.15}

# Regions
# Each arm gains a strip of the southwest quarter, and arm and strip are split so that both
# lanes of an arm get the same area. The square at the inner corner stays with the scheduler and
# the broadcast. A lane holds 0.70 mm2 of cells and macros, so at 66% it needs 1.06 mm2. The
# northwest arm offers 1.80 mm2 and reaches 2.15 mm2 with a strip 0.30 mm deep along its south
# side. The southeast arm offers 1.78 mm2, and its strip along its west side is 0.79 mm tall, so it
# must be 0.46 mm wide.
set lane_extension_north 300.0
set lane_extension_east 460.0
set region_util_start_max 0.66

# Pins
# The chip holds the release 1.2 abstract, so the signal pins keep its places (written by make
# pin-positions from that release's final DEF). An empty name places them afresh.
set frozen_pins [file join [file dirname [info script]] pins_release.tcl]

# Macros
set macro_halo 10.0
set macro_row_gap 20.0
set evbuf_channel 250.0
set evbuf_west_room 200.0
set notch_channel_min 300.0
set row_corner_width 300.0
set row_corner_depth 60.0
# Width of the clock corridor through the gap between two tables, ten Metal4 tracks
set table_gap_corridor 4.80

# Spare cells
# Clusters stand on a staggered lattice, 240 um apart along a lattice row and 120 um between rows,
# whose Manhattan cover radius is 120 um. A cluster is added at each register still farther than
# 135 um from a cluster of its clock. Registers move little after global placement, and the
# floorplan check allows 150 um on the final layout.
set spare_pitch 240.0
set spare_cover_radius 135.0
set spare_distance_max 150.0
set spare_area_min 0.01
set spare_area_max 0.02
set spare_macro_keepout 20.0
set spare_search_reach 100.0

# Placement
set place_density 0.80
set scan_chain_max 1000
set scan_band_height 40.0
set hold_margin 0.1
set setup_margin 0.0
set place_setup_margin 0.1

# ECO
# Rounds of repair on sign-off's parasitics, each routed and extracted again, while setup misses
# its margin or hold misses its target. On those parasitics hold needs less margin than on the
# estimates: at 0.1 ns the first round put 3,573 hold buffers on 536 endpoints, where the worst
# missed hold by 0.015 ns.
set eco_setup_margin 0.05
set eco_hold_margin 0.05
set eco_hold_target 0.02
set eco_rounds 2
# Trunk cells whose pins the router reaches by long jogs move at most this many sites along
# their row and rows up or down, in up to this many rounds of moves and routing. The gated
# banks nearly double the trunk nets, and five rounds then left three nets with long jogs.
set trunk_access_sites 40
set trunk_access_rows 2
set trunk_access_rounds 12
# Narrow trunk pieces this far from every pin are jogs in a run, fenced by this half width and half
# height on their layer while their net is routed again. The fence spans the tracks on both sides
# of the jog (2.52 um apart on Metal5): a lower one let the run step round its edge on the same
# two tracks, round after round.
set trunk_fence_reach 3.0
set trunk_fence_size {1.5 3.0}
# A net's jogs within this reach of each other share one fence, stretched this far for each round
# in which the jog came back
set trunk_fence_join 12.0
set trunk_fence_step 8.0
# A trunk port's long piece gets a fence of this half size at its far end, where the router had
# landed the trunk one track off the pin (hclk, 1.40 um of access)
set trunk_port_fence_half 0.25

# Clock tree
# A gated bank's registers spread over their lane, so leaf clusters of 60 um held about three
# of them: 8,771 clock buffers in all, and 59 mW of clock tree on the workload's stream. Clusters of
# 200 um fill to the fanout limit more often. A gated tree's root drives at most eight buffers,
# which an sg13g2_buf_8 does, while the region roots stay sg13g2_buf_16.
set cts_cluster_size 8
set cts_cluster_diameter 200
set cts_buffer {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set cts_root_buffer sg13g2_buf_16
set cts_tree_root_buffer sg13g2_buf_8
set cts_max_skew 0.3
set trunk_layers Metal4-Metal5
# Buffers taken off each macro clock, ahead of its read registers, and the buffer that then
# keeps a macro clock pin off a trunk net
set sram_clock_rounds 2
set sram_clock_buffer sg13g2_buf_4

# Placed-design limits
set core_util_placed_max 0.80
set region_util_placed_max 0.86
