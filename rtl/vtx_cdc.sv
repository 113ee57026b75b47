// Fabric and core clock-domain crossings

module vtx_cdc (
  // fabric side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ctrl_run,
  input  logic [7:0]  cut_sig,
  input  logic [15:0] cut_curv,
  input  logic        cut_update,
  output logic        cut_done,
  input  logic        table_start,
  input  logic        table_write,
  input  logic        table_sel,
  input  logic [7:0]  table_addr,
  input  logic        table_half,
  input  logic [31:0] table_wdata,
  input  logic [2:0]  table_lane,
  output logic        table_done,
  output logic        table_error,
  output logic [31:0] table_rdata,
  output logic        status_idle,
  output logic        status_core_ready,
  output logic [31:0] geom_rejects,
  output logic [31:0] event_total,

  // core side
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        cfg_run,
  output logic [7:0]  cfg_cut_sig,
  output logic [15:0] cfg_cut_curv,
  output logic        cfg_loaded,
  input  logic        core_idle,
  output logic        tbl_hold,
  output logic        tbl_req,
  output logic        tbl_write,
  output logic        tbl_sel,
  output logic [7:0]  tbl_addr,
  output logic        tbl_half,
  output logic [31:0] tbl_wdata,
  output logic [2:0]  tbl_lane,
  input  logic [63:0] tbl_rdata,
  input  logic        tbl_rvalid,
  input  logic [31:0] geom_count,
  input  logic [31:0] event_count
);

  // fabric registers and what they see of the core
  logic        resync;
  logic        cut_request;
  logic        table_request;
  logic        count_ack;
  logic [7:0]  cut_sig_held;
  logic [15:0] cut_curv_held;
  logic        table_write_held;
  logic        table_sel_held;
  logic [7:0]  table_addr_held;
  logic        table_half_held;
  logic [31:0] table_wdata_held;
  logic [2:0]  table_lane_held;
  logic        core_up_seen;
  logic        resync_ack_seen;
  logic        cut_ack_seen;
  logic        table_ack_seen;
  logic        count_request_seen;
  logic        idle_seen;

  // core registers and what they see of the fabric
  logic        core_up;
  logic        resync_ack;
  logic        drained;
  logic        drained_before;
  logic        cut_ack;
  logic        table_ack;
  logic        answer_error;
  logic [31:0] answer_data;
  logic        count_request;
  logic [31:0] geom_snapshot;
  logic [31:0] event_snapshot;
  logic        idle_level;
  logic        resync_seen;
  logic        cut_request_seen;
  logic        table_request_seen;
  logic        count_ack_seen;

  // levels into the core domain
  vtx_sync u_run_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (ctrl_run),
    .q     (cfg_run)
  );

  vtx_sync u_resync_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (resync),
    .q     (resync_seen)
  );

  vtx_sync u_cut_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (cut_request),
    .q     (cut_request_seen)
  );

  vtx_sync u_table_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (table_request),
    .q     (table_request_seen)
  );

  vtx_sync u_count_ack_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (count_ack),
    .q     (count_ack_seen)
  );

  // levels into the fabric domain
  vtx_sync u_core_up_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_up),
    .q     (core_up_seen)
  );

  vtx_sync u_resync_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (resync_ack),
    .q     (resync_ack_seen)
  );

  vtx_sync u_cut_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (cut_ack),
    .q     (cut_ack_seen)
  );

  vtx_sync u_table_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (table_ack),
    .q     (table_ack_seen)
  );

  vtx_sync u_count_request_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (count_request),
    .q     (count_request_seen)
  );

  vtx_sync u_idle_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (idle_level),
    .q     (idle_seen)
  );

  // core state as the fabric sees it
  logic [1:0] settle;
  logic       settled;
  logic       core_down;

  // wait two edges after reset for the synchronisers to fill
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign settled   = settle[1];
  assign core_down = settled & ~core_up_seen;

  // After either reset the fabric raises resync and waits until the core side has drained every earlier
  // request. Only then do new requests start.
  typedef enum logic [1:0] {
    LINK_DRAIN,
    LINK_SYNC,
    LINK_UP
  } link_state_t;

  link_state_t link_state;
  logic        link_up;
  logic        link_rise;

  assign link_rise = (link_state == LINK_SYNC) & resync_ack_seen & core_up_seen;
  assign link_up   = (link_state == LINK_UP) & core_up_seen;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      link_state <= LINK_DRAIN;
      resync     <= 1'b0;
    end else begin
      case (link_state)
        LINK_DRAIN: begin
          if (settled && !resync_ack_seen) begin
            resync     <= 1'b1;
            link_state <= LINK_SYNC;
          end
        end
        LINK_SYNC: begin
          if (link_rise) begin
            resync     <= 1'b0;
            link_state <= LINK_UP;
          end
        end
        default: begin
          if (!core_up_seen) begin
            link_state <= LINK_DRAIN;
          end
        end
      endcase
    end
  end

  // cut loads
  logic cut_dirty;
  logic cut_start;

  assign cut_start = link_up & cut_dirty & ~cut_request & ~cut_ack_seen;

  // A load in flight when the link drops is abandoned, and the next rise of the link loads again.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      cut_dirty   <= 1'b1;
      cut_request <= 1'b0;
    end else begin
      if (!link_up) begin
        cut_request <= 1'b0;
      end else if (cut_start) begin
        cut_request <= 1'b1;
      end else if (cut_ack_seen) begin
        cut_request <= 1'b0;
      end

      if (cut_update || link_rise) begin
        cut_dirty <= 1'b1;
      end else if (cut_start) begin
        cut_dirty <= 1'b0;
      end
    end
  end

  // Held data has no reset, so that a fabric reset never changes it while the core side samples it.
  always_ff @(posedge hclk) begin
    if (cut_start) begin
      cut_sig_held  <= cut_sig;
      cut_curv_held <= cut_curv;
    end
  end

  // A cut write ends at once while the core is in reset, because the core loads the registers when it comes up.
  assign cut_done = core_down | (link_up & ~cut_dirty & ~cut_request);

  // table requests
  typedef enum logic [1:0] {
    TABLE_IDLE,
    TABLE_WAIT,
    TABLE_ANSWER
  } table_state_t;

  table_state_t table_state;
  logic         table_launch;

  assign table_launch = (table_state == TABLE_IDLE) & table_start & link_up & ~table_request & ~table_ack_seen;
  assign table_done   = (table_state == TABLE_ANSWER);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      table_state   <= TABLE_IDLE;
      table_request <= 1'b0;
      table_error   <= 1'b0;
      table_rdata   <= 32'd0;
    end else begin
      case (table_state)
        TABLE_IDLE: begin
          if (table_start && core_down) begin
            table_error <= 1'b1;
            table_state <= TABLE_ANSWER;
          end else if (table_launch) begin
            table_request <= 1'b1;
            table_state   <= TABLE_WAIT;
          end
        end
        TABLE_WAIT: begin
          if (!link_up) begin
            table_request <= 1'b0;
            table_error   <= 1'b1;
            table_state   <= TABLE_ANSWER;
          end else if (table_ack_seen) begin
            table_request <= 1'b0;
            table_error   <= answer_error;
            table_rdata   <= answer_data;
            table_state   <= TABLE_ANSWER;
          end
        end
        default: begin
          table_state <= TABLE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (table_launch) begin
      table_write_held <= table_write;
      table_sel_held   <= table_sel;
      table_addr_held  <= table_addr;
      table_half_held  <= table_half;
      table_wdata_held <= table_wdata;
      table_lane_held  <= table_lane;
    end
  end

  // counter copies
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      count_ack    <= 1'b0;
      geom_rejects <= 32'd0;
      event_total  <= 32'd0;
    end else begin
      if (settled) begin
        count_ack <= count_request_seen;
      end

      if (core_down) begin
        geom_rejects <= 32'd0;
        event_total  <= 32'd0;
      end else if (settled && count_request_seen && !count_ack) begin
        geom_rejects <= geom_snapshot;
        event_total  <= event_snapshot;
      end
    end
  end

  assign status_idle       = idle_seen;
  assign status_core_ready = core_up_seen;

  // core-side drain and resync answer
  typedef enum logic [2:0] {
    GRANT_IDLE,
    GRANT_CHECK,
    GRANT_WRITE,
    GRANT_READ,
    GRANT_ANSWERED
  } grant_state_t;

  grant_state_t grant_state;

  // Nothing from the fabric is pending or in progress. A request that fell just before resync rose can
  // still show for one cycle, so the core side answers resync only after two drained cycles.
  assign drained = ~cut_request_seen & ~cut_ack & ~table_request_seen & (grant_state == GRANT_IDLE);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drained_before <= 1'b0;
      resync_ack     <= 1'b0;
      core_up        <= 1'b0;
    end else begin
      drained_before <= drained;
      if (!resync_seen) begin
        resync_ack <= 1'b0;
      end else if (drained && drained_before) begin
        resync_ack <= 1'b1;
        core_up    <= 1'b1;
      end
    end
  end

  // cut capture, first one after reset marks the configuration loaded
  logic cut_capture;

  assign cut_capture = core_up & cut_request_seen & ~cut_ack;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cut_ack      <= 1'b0;
      cfg_loaded   <= 1'b0;
      cfg_cut_sig  <= 8'd0;
      cfg_cut_curv <= 16'd0;
    end else begin
      cut_ack <= core_up & cut_request_seen;
      if (cut_capture) begin
        cfg_loaded   <= 1'b1;
        cfg_cut_sig  <= cut_sig_held;
        cfg_cut_curv <= cut_curv_held;
      end
    end
  end

  // table grant
  logic answer_now;
  logic answer_refused;

  always_comb begin
    answer_now     = 1'b0;
    answer_refused = 1'b0;
    case (grant_state)
      GRANT_CHECK: begin
        answer_now     = ~core_idle;
        answer_refused = 1'b1;
      end
      GRANT_WRITE: answer_now = 1'b1;
      GRANT_READ:  answer_now = tbl_rvalid;
      default: ;
    endcase
  end

  // A request that a fabric reset withdrew is still completed and answered, and the answer is dropped.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      grant_state <= GRANT_IDLE;
      tbl_hold    <= 1'b0;
      tbl_req     <= 1'b0;
      tbl_lane    <= 3'd0;
      table_ack   <= 1'b0;
    end else begin
      tbl_req <= 1'b0;

      case (grant_state)
        GRANT_IDLE: begin
          if (core_up && table_request_seen) begin
            tbl_hold    <= 1'b1;
            tbl_lane    <= table_lane_held;
            grant_state <= GRANT_CHECK;
          end
        end
        GRANT_CHECK: begin
          if (core_idle) begin
            tbl_req     <= 1'b1;
            grant_state <= tbl_write ? GRANT_WRITE : GRANT_READ;
          end
        end
        GRANT_ANSWERED: begin
          if (!table_request_seen) begin
            table_ack   <= 1'b0;
            grant_state <= GRANT_IDLE;
          end
        end
        default: ;
      endcase

      if (answer_now) begin
        tbl_hold    <= 1'b0;
        table_ack   <= 1'b1;
        grant_state <= GRANT_ANSWERED;
      end
    end
  end

  // The request's kind, address and data reach the table macros through the lanes' request
  // registers, so they have no reset: a core reset never changes them while a lane captures them.
  always_ff @(posedge clk) begin
    if (grant_state == GRANT_IDLE && core_up && table_request_seen) begin
      tbl_write <= table_write_held;
      tbl_sel   <= table_sel_held;
      tbl_addr  <= table_addr_held;
      tbl_half  <= table_half_held;
      tbl_wdata <= table_wdata_held;
    end
  end

  // Answer data has no reset, so that a core reset never changes it while the fabric samples it.
  always_ff @(posedge clk) begin
    if (answer_now) begin
      answer_error <= answer_refused;
      if (tbl_sel) begin
        answer_data <= {16'd0, tbl_rdata[15:0]};
      end else if (tbl_half) begin
        answer_data <= tbl_rdata[63:32];
      end else begin
        answer_data <= tbl_rdata[31:0];
      end
    end
  end

  // counter snapshots, held until the fabric has copied them
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count_request <= 1'b0;
    end else if (!count_request && !count_ack_seen) begin
      count_request <= 1'b1;
    end else if (count_request && count_ack_seen) begin
      count_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!count_request && !count_ack_seen) begin
      geom_snapshot  <= geom_count;
      event_snapshot <= event_count;
    end
  end

  // idle status, 0 in reset
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      idle_level <= 1'b0;
    end else begin
      idle_level <= core_idle;
    end
  end

endmodule
