# Balvi-VTX sign-off, common to every run of the block
include = ["signoff/balvi_vtx.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

# Layout folder under build/, for trial layouts (-D layout=NAME)
[vars]
layout = "balvi_vtx"

[files]
synth = "build/$layout/1_synth.v"
def = "build/$layout/6_final.def"
gds = "build/$layout/7_fill.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/balvi_vtx.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/balvi_vtx.sdc"]

# Kit macros
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

[decks]
extra_rules = false

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through vtx_reset_sync on two clk edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_regs.ctrl_run", "u_ahb.u_cdc.resync", "u_ahb.u_cdc.cut_request", "u_ahb.u_cdc.table_request", "u_ahb.u_cdc.count_ack"]
reason = "run level and the fabric's handshake requests into two-flop synchronisers on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_cdc.core_up", "u_ahb.u_cdc.resync_ack", "u_ahb.u_cdc.cut_ack", "u_ahb.u_cdc.table_ack", "u_ahb.u_cdc.count_request", "u_ahb.u_cdc.idle_level"]
reason = "core status and the core's handshake answers into two-flop synchronisers on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_cdc.cut_sig_held", "u_ahb.u_cdc.cut_curv_held", "u_ahb.u_cdc.table_write_held", "u_ahb.u_cdc.table_sel_held", "u_ahb.u_cdc.table_addr_held", "u_ahb.u_cdc.table_half_held", "u_ahb.u_cdc.table_wdata_held", "u_ahb.u_cdc.table_lane_held"]
reason = "cut values and table requests are held by the fabric until the core acknowledges, and loaded on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_cdc.answer_error", "u_ahb.u_cdc.answer_data", "u_ahb.u_cdc.geom_snapshot", "u_ahb.u_cdc.event_snapshot"]
reason = "table answers and counter copies are held by the core until the fabric acknowledges, and loaded on the synchronised acknowledge or request"

# Ports that carry nothing the block uses
[[allow]]
what = "unread_input"
names = ["trk_data[127]", "trk_data[126]", "trk_data[125]", "trk_data[124]", "trk_data[123]", "trk_data[122]", "trk_data[121]", "trk_data[120]", "trk_data[119]", "trk_data[118]", "trk_data[117]", "trk_data[116]", "trk_data[115]", "trk_data[114]", "trk_data[113]", "trk_data[112]"]
reason = "the track record's reserved field is ignored; the preselection stores pT in its place"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave treats every transfer as single and unprotected, and NONSEQ and SEQ alike"

# Registers that synthesis rebuilt; the equivalence check proves the synthesized netlist equal to the RTL
[[retimed]]
registers = ["u_presel.u_reciprocal.*"]
reason = "synthesis rebuilt the reciprocal's saturation flags and last quotient stage, which feed the event buffer's pT field; the equivalence check proves the synthesized netlist equal to the RTL"
