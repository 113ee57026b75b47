// Balvi-VTX top level

module balvi_vtx #(
  parameter int LANES = 4,
  parameter int SCAN_CHAINS = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   trk_valid,
  output logic                   trk_ready,
  input  logic                   trk_sop,
  input  logic                   trk_eop,
  input  logic [127:0]           trk_data,
  output logic                   cand_valid,
  input  logic                   cand_ready,
  output logic                   cand_last,
  output logic [63:0]            cand_data,
  input  logic                   ahb_hsel,
  input  logic [15:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [2:0]             ahb_hburst,
  input  logic [3:0]             ahb_hprot,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Core reset
  logic core_rst_n;

  vtx_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // Register interface
  logic        cfg_run;
  logic [7:0]  cfg_cut_sig;
  logic [15:0] cfg_cut_curv;
  logic        cfg_loaded;
  logic        core_idle;
  logic        tbl_hold;
  logic        tbl_req;
  logic        tbl_write;
  logic        tbl_sel;
  logic [7:0]  tbl_addr;
  logic        tbl_half;
  logic [31:0] tbl_wdata;
  logic [2:0]  tbl_lane;
  logic [63:0] tbl_rdata;
  logic        tbl_rvalid;
  logic [31:0] geom_count;
  logic [31:0] event_count;

  vtx_ahb #(
    .LANES (LANES)
  ) u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .cfg_run       (cfg_run),
    .cfg_cut_sig   (cfg_cut_sig),
    .cfg_cut_curv  (cfg_cut_curv),
    .cfg_loaded    (cfg_loaded),
    .core_idle     (core_idle),
    .tbl_hold      (tbl_hold),
    .tbl_req       (tbl_req),
    .tbl_write     (tbl_write),
    .tbl_sel       (tbl_sel),
    .tbl_addr      (tbl_addr),
    .tbl_half      (tbl_half),
    .tbl_wdata     (tbl_wdata),
    .tbl_lane      (tbl_lane),
    .tbl_rdata     (tbl_rdata),
    .tbl_rvalid    (tbl_rvalid),
    .geom_count    (geom_count),
    .event_count   (event_count)
  );

  // Preselection
  logic        slot_free;
  logic [2:0]  take_slot;
  logic        slot_take;
  logic        event_open;
  logic        low_write;
  logic [7:0]  low_addr;
  logic [95:0] low_data;
  logic        high_write;
  logic [7:0]  high_addr;
  logic [31:0] high_data;
  logic        event_done;
  logic [2:0]  done_slot;
  logic [5:0]  done_count;
  logic        done_overflow;

  vtx_presel u_presel (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .trk_valid     (trk_valid),
    .trk_ready     (trk_ready),
    .trk_sop       (trk_sop),
    .trk_eop       (trk_eop),
    .trk_data      (trk_data),
    .cfg_loaded    (cfg_loaded),
    .cfg_cut_sig   (cfg_cut_sig),
    .cfg_cut_curv  (cfg_cut_curv),
    .slot_free     (slot_free),
    .take_slot     (take_slot),
    .slot_take     (slot_take),
    .event_open    (event_open),
    .low_write     (low_write),
    .low_addr      (low_addr),
    .low_data      (low_data),
    .high_write    (high_write),
    .high_addr     (high_addr),
    .high_data     (high_data),
    .event_done    (event_done),
    .done_slot     (done_slot),
    .done_count    (done_count),
    .done_overflow (done_overflow)
  );

  // Event buffer
  logic [3:0]   slots_taken;
  logic         head_valid;
  logic [2:0]   head_slot;
  logic [5:0]   head_count;
  logic         head_overflow;
  logic         head_start;
  logic         slot_release;
  logic         rd_en;
  logic [7:0]   rd_addr;
  logic [127:0] rd_data;

  vtx_evbuf u_evbuf (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .slot_take     (slot_take),
    .take_slot     (take_slot),
    .slot_free     (slot_free),
    .slots_taken   (slots_taken),
    .low_write     (low_write),
    .low_addr      (low_addr),
    .low_data      (low_data),
    .high_write    (high_write),
    .high_addr     (high_addr),
    .high_data     (high_data),
    .event_done    (event_done),
    .done_slot     (done_slot),
    .done_count    (done_count),
    .done_overflow (done_overflow),
    .head_valid    (head_valid),
    .head_slot     (head_slot),
    .head_count    (head_count),
    .head_overflow (head_overflow),
    .head_start    (head_start),
    .slot_release  (slot_release),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data)
  );

  // Pair scheduler
  logic       beat_valid;
  logic       beat_end;
  logic       beat_round_start;
  logic [2:0] beat_pos;
  logic       beat_overflow;
  logic [4:0] beat_index;
  logic       end_issued;
  logic       credit_return;
  logic       credit_held;
  logic       sched_idle;

  vtx_sched #(
    .LANES (LANES)
  ) u_sched (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .cfg_run          (cfg_run),
    .tbl_hold         (tbl_hold),
    .head_valid       (head_valid),
    .head_slot        (head_slot),
    .head_count       (head_count),
    .head_overflow    (head_overflow),
    .head_start       (head_start),
    .slot_release     (slot_release),
    .rd_en            (rd_en),
    .rd_addr          (rd_addr),
    .beat_valid       (beat_valid),
    .beat_end         (beat_end),
    .beat_round_start (beat_round_start),
    .beat_pos         (beat_pos),
    .beat_overflow    (beat_overflow),
    .beat_index       (beat_index),
    .end_issued       (end_issued),
    .credit_return    (credit_return),
    .credit_held      (credit_held),
    .sched_idle       (sched_idle)
  );

  // Broadcast
  logic [LANES-1:0]       bc_valid;
  logic [LANES-1:0]       bc_end;
  logic [LANES-1:0]       bc_round_start;
  logic [LANES-1:0][2:0]  bc_pos;
  logic [LANES-1:0]       bc_overflow;
  logic [LANES-1:0][4:0]  bc_index;
  logic [LANES-1:0][79:0] bc_track;
  logic                   bcast_empty;

  vtx_bcast #(
    .LANES (LANES)
  ) u_bcast (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_end         (beat_end),
    .beat_round_start (beat_round_start),
    .beat_pos         (beat_pos),
    .beat_overflow    (beat_overflow),
    .beat_index       (beat_index),
    .beat_word        (rd_data),
    .bc_valid         (bc_valid),
    .bc_end           (bc_end),
    .bc_round_start   (bc_round_start),
    .bc_pos           (bc_pos),
    .bc_overflow      (bc_overflow),
    .bc_index         (bc_index),
    .bc_track         (bc_track),
    .bcast_empty      (bcast_empty)
  );

  // Vertex lanes
  logic [LANES-1:0]       geom_reject;
  logic [LANES-1:0]       lane_empty;
  logic [LANES-1:0]       snap_full;
  logic [LANES-1:0]       snap_overflow;
  logic [LANES-1:0][62:0] snap_head;
  logic [LANES-1:0]       snap_pop;
  logic                   snap_clear;
  logic [LANES-1:0][63:0] lane_rdata;
  logic [LANES-1:0]       lane_rvalid;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    vtx_lane #(
      .LANE_ID (lane)
    ) u_lane (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .bc_valid       (bc_valid[lane]),
      .bc_end         (bc_end[lane]),
      .bc_round_start (bc_round_start[lane]),
      .bc_pos         (bc_pos[lane]),
      .bc_overflow    (bc_overflow[lane]),
      .bc_index       (bc_index[lane]),
      .bc_track       (bc_track[lane]),
      .geom_reject    (geom_reject[lane]),
      .lane_empty     (lane_empty[lane]),
      .snap_full      (snap_full[lane]),
      .snap_overflow  (snap_overflow[lane]),
      .snap_head      (snap_head[lane]),
      .snap_pop       (snap_pop[lane]),
      .snap_clear     (snap_clear),
      .tbl_req        (tbl_req),
      .tbl_write      (tbl_write),
      .tbl_sel        (tbl_sel),
      .tbl_addr       (tbl_addr),
      .tbl_half       (tbl_half),
      .tbl_wdata      (tbl_wdata),
      .tbl_rdata      (lane_rdata[lane]),
      .tbl_rvalid     (lane_rvalid[lane])
    );
  end

  // Merge
  logic merge_empty;

  vtx_merge #(
    .LANES (LANES)
  ) u_merge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .end_issued    (end_issued),
    .snap_full     (snap_full),
    .snap_overflow (snap_overflow),
    .snap_head     (snap_head),
    .snap_pop      (snap_pop),
    .snap_clear    (snap_clear),
    .credit_return (credit_return),
    .geom_reject   (geom_reject),
    .cand_valid    (cand_valid),
    .cand_ready    (cand_ready),
    .cand_last     (cand_last),
    .cand_data     (cand_data),
    .merge_empty   (merge_empty),
    .geom_count    (geom_count),
    .event_count   (event_count)
  );

  // Table read data from the selected lane
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tbl_rdata  <= '0;
      tbl_rvalid <= 1'b0;
    end else begin
      tbl_rdata  <= '0;
      tbl_rvalid <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (tbl_lane == 3'(lane)) begin
          tbl_rdata  <= lane_rdata[lane];
          tbl_rvalid <= lane_rvalid[lane];
        end
      end
    end
  end

  // Idle core
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_idle <= 1'b0;
    end else begin
      core_idle <= sched_idle & bcast_empty & (&lane_empty) & merge_empty;
    end
  end

  // Latency check: trk_eop of an event at an otherwise empty core to its end beat in the lanes' input registers
  logic eop_quiet;

  assign eop_quiet = trk_valid & trk_ready & trk_eop & (event_open | trk_sop) & (slots_taken == 4'(event_open)) &
                     sched_idle & credit_held & cfg_run & ~tbl_hold;

  vtx_latency_check #(
    .LANES       (LANES),
    .C0          (18),
    .START_DELAY (12)
  ) u_latency_check (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .cfg_run    (cfg_run),
    .tbl_hold   (tbl_hold),
    .eop_quiet  (eop_quiet),
    .head_start (head_start),
    .head_count (head_count),
    .end_beat   (&bc_end)
  );

endmodule
