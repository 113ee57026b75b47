// Track preselection

module vtx_presel (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         trk_valid,
  output logic         trk_ready,
  input  logic         trk_sop,
  input  logic         trk_eop,
  input  logic [127:0] trk_data,
  input  logic         cfg_loaded,
  input  logic [7:0]   cfg_cut_sig,
  input  logic [15:0]  cfg_cut_curv,
  input  logic         slot_free,
  input  logic [2:0]   take_slot,
  output logic         slot_take,
  output logic         event_open,
  output logic         low_write,
  output logic [7:0]   low_addr,
  output logic [95:0]  low_data,
  output logic         high_write,
  output logic [7:0]   high_addr,
  output logic [31:0]  high_data,
  output logic         event_done,
  output logic [2:0]   done_slot,
  output logic [5:0]   done_count,
  output logic         done_overflow
);

  localparam int MAX_TRACKS = 32;

  logic         accept;
  logic         in_event;
  logic         open_q;
  logic [2:0]   slot_q;
  logic [7:0]   cut_sig_q;
  logic [15:0]  cut_curv_q;

  // Framing at the port
  assign trk_ready  = cfg_loaded & (open_q | slot_free);
  assign accept     = trk_valid & trk_ready;
  assign in_event   = open_q | trk_sop;
  assign slot_take  = accept & trk_sop & ~open_q;
  assign event_open = open_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q     <= 1'b0;
      slot_q     <= '0;
      cut_sig_q  <= '0;
      cut_curv_q <= '0;
    end else begin
      if (accept && in_event) begin
        open_q <= ~trk_eop;
      end
      if (slot_take) begin
        slot_q     <= take_slot;
        cut_sig_q  <= cfg_cut_sig;
        cut_curv_q <= cfg_cut_curv;
      end
    end
  end

  // Input register
  logic         r0_valid;
  logic         r0_first;
  logic         r0_last;
  logic [2:0]   r0_slot;
  logic [111:0] r0_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r0_valid <= 1'b0;
      r0_first <= 1'b0;
      r0_last  <= 1'b0;
      r0_slot  <= '0;
    end else begin
      r0_valid <= accept & in_event;
      r0_first <= slot_take;
      r0_last  <= accept & in_event & trk_eop;
      r0_slot  <= slot_take ? take_slot : slot_q;
    end
  end

  logic word_clk;

  vtx_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (accept & in_event),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    r0_data <= trk_data[111:0];
  end

  // Magnitudes, momentum cut and the split significance product
  logic signed [15:0] r0_curvature;
  logic signed [15:0] r0_d0;
  logic [15:0]        r0_sigma;
  logic [15:0]        curvature_abs;
  logic [15:0]        d0_abs;

  assign r0_curvature  = r0_data[15:0];
  assign r0_d0         = r0_data[47:32];
  assign r0_sigma      = r0_data[95:80];
  assign curvature_abs = r0_curvature[15] ? 16'(-r0_curvature) : 16'(r0_curvature);
  assign d0_abs        = r0_d0[15] ? 16'(-r0_d0) : 16'(r0_d0);

  logic         s1_valid;
  logic         s1_first;
  logic         s1_last;
  logic [2:0]   s1_slot;
  logic [111:0] s1_data;
  logic [15:0]  s1_curvature_abs;
  logic [15:0]  s1_d0_abs;
  logic [19:0]  s1_product_low;
  logic [19:0]  s1_product_high;
  logic         s1_curvature_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_first <= 1'b0;
      s1_last  <= 1'b0;
      s1_slot  <= '0;
    end else begin
      s1_valid <= r0_valid;
      s1_first <= r0_first;
      s1_last  <= r0_last;
      s1_slot  <= r0_slot;
    end
  end

  logic cut_clk;

  vtx_clock_gate u_cut_gate (
    .clk         (clk),
    .enable      (r0_valid),
    .test_enable (scan_en),
    .gated_clk   (cut_clk)
  );

  always_ff @(posedge cut_clk) begin
    s1_data          <= r0_data;
    s1_curvature_abs <= curvature_abs;
    s1_d0_abs        <= d0_abs;
    s1_product_low   <= cut_sig_q[3:0] * r0_sigma;
    s1_product_high  <= cut_sig_q[7:4] * r0_sigma;
    s1_curvature_ok  <= curvature_abs < cut_curv_q;
  end

  // Significance cut
  logic [23:0] sig_product;
  logic        pass;

  assign sig_product = 24'(s1_product_low) + {s1_product_high, 4'b0000};
  assign pass        = s1_curvature_ok & ({4'b0000, s1_d0_abs, 4'b0000} > sig_product);

  // Index among the passing tracks
  logic [5:0] count_q;
  logic       overflow_q;
  logic [5:0] count_base;
  logic       overflow_base;
  logic       store;
  logic [5:0] count_next;
  logic       overflow_next;

  assign count_base    = s1_first ? 6'd0 : count_q;
  assign overflow_base = s1_first ? 1'b0 : overflow_q;
  assign store         = s1_valid & pass & (count_base < 6'(MAX_TRACKS));
  assign count_next    = count_base + 6'(store);
  assign overflow_next = overflow_base | (pass & (count_base == 6'(MAX_TRACKS)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q    <= '0;
      overflow_q <= 1'b0;
      low_write  <= 1'b0;
      low_addr   <= '0;
    end else begin
      if (s1_valid) begin
        count_q    <= count_next;
        overflow_q <= overflow_next;
      end
      low_write <= store;
      low_addr  <= {s1_slot, count_base[4:0]};
    end
  end

  // Write the low three words now, the word with pt once the reciprocal is done
  logic low_clk;

  vtx_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_data <= s1_data[95:0];
  end

  localparam int SIDE_WIDTH = 33;

  logic [SIDE_WIDTH-1:0] side_in;
  logic [SIDE_WIDTH-1:0] side_out;
  logic [15:0]           pt;

  assign side_in = {store, s1_slot, count_base[4:0], s1_data[111:96], s1_valid & s1_last, count_next, overflow_next};

  // Bit 32 of the side word is the store flag, under which pt is written
  vtx_reciprocal #(
    .SIDE_WIDTH (SIDE_WIDTH),
    .VALID_BIT  (32)
  ) u_reciprocal (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .curvature   (s1_curvature_abs),
    .in_side     (side_in),
    .pt          (pt),
    .out_side    (side_out)
  );

  assign high_write    = side_out[32];
  assign high_addr     = side_out[31:24];
  assign high_data     = {pt, side_out[23:8]};
  assign event_done    = side_out[7];
  assign done_slot     = side_out[31:29];
  assign done_count    = side_out[6:1];
  assign done_overflow = side_out[0];

endmodule
