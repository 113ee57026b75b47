// Vertex lane

module vtx_lane #(
  parameter int LANE_ID = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bc_valid,
  input  logic        bc_end,
  input  logic        bc_round_start,
  input  logic [2:0]  bc_pos,
  input  logic        bc_overflow,
  input  logic [4:0]  bc_index,
  input  logic [79:0] bc_track,
  output logic        geom_reject,
  output logic        lane_empty,
  output logic        snap_full,
  output logic        snap_overflow,
  output logic [62:0] snap_head,
  input  logic        snap_pop,
  input  logic        snap_clear,
  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic        tbl_sel,
  input  logic [7:0]  tbl_addr,
  input  logic        tbl_half,
  input  logic [31:0] tbl_wdata,
  output logic [63:0] tbl_rdata,
  output logic        tbl_rvalid
);

  localparam logic [22:0] MAG_LIMIT = 23'h7FFFFF;

  // Register the broadcast beat (stage 0)

  logic        s0_valid;
  logic        s0_end;
  logic        s0_round_start;
  logic        s0_overflow;
  logic [2:0]  s0_pos;
  logic [4:0]  s0_index;
  logic [79:0] s0_track;
  logic [29:0] stage_clk;
  logic [29:1] live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_end <= 1'b0;
      s0_round_start <= 1'b0;
      s0_pos <= '0;
    end else begin
      s0_valid <= bc_valid;
      s0_end <= bc_end;
      s0_round_start <= bc_round_start;
      s0_pos <= bc_pos;
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    s0_overflow <= bc_overflow;
    s0_index <= bc_index;
    s0_track <= bc_track;
  end

  // Park the track at this lane's position

  logic        park;
  logic        pair;
  logic        parked_valid;
  logic [4:0]  parked_index;
  logic [79:0] parked_track;
  logic        park_clk;

  assign park = s0_valid && s0_pos == 3'(LANE_ID);
  assign pair = s0_valid && s0_pos > 3'(LANE_ID) && parked_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parked_valid <= 1'b0;
    end else begin
      parked_valid <= park || (parked_valid && !s0_round_start);
    end
  end

  vtx_clock_gate u_park_gate (
    .clk         (clk),
    .enable      (park),
    .test_enable (scan_en),
    .gated_clk   (park_clk)
  );

  always_ff @(posedge park_clk) begin
    parked_index <= s0_index;
    parked_track <= s0_track;
  end

  // Form table addresses and limits (stage 1)

  logic [15:0]        dphi;
  logic signed [16:0] deta;
  logic [16:0]        deta_magnitude;

  logic        s1_pair;
  logic        s1_end;
  logic        s1_overflow;
  logic [4:0]  s1_i;
  logic [4:0]  s1_j;
  logic [7:0]  s1_tidx;
  logic [7:0]  s1_cidx;
  logic [11:0] s1_qp;
  logic [11:0] s1_qb;
  logic [11:0] s1_sp;
  logic [11:0] s1_sb;
  logic [15:0] s1_d0p;
  logic [15:0] s1_d0b;

  assign dphi = s0_track[15:0] - parked_track[15:0];
  assign deta = $signed({s0_track[47], s0_track[47:32]}) - $signed({parked_track[47], parked_track[47:32]});
  assign deta_magnitude = deta[16] ? 17'(-deta) : 17'(deta);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_end <= 1'b0;
    end else begin
      s1_end <= s0_end;
    end
  end

  always_ff @(posedge clk) begin
    s1_overflow <= s0_overflow;
    s1_i <= parked_index;
    s1_j <= s0_index;
  end

  always_ff @(posedge stage_clk[1]) begin
    s1_tidx <= dphi[15:8];
    s1_cidx <= (deta_magnitude[16:14] != 0) ? 8'd255 : deta_magnitude[13:6];
    s1_qp <= (parked_track[79:78] != 0) ? 12'd4095 : parked_track[77:66];
    s1_qb <= (s0_track[79:78] != 0) ? 12'd4095 : s0_track[77:66];
    s1_sp <= (parked_track[63:60] != 0) ? 12'd4095 : parked_track[59:48];
    s1_sb <= (s0_track[63:60] != 0) ? 12'd4095 : s0_track[59:48];
    s1_d0p <= parked_track[31:16];
    s1_d0b <= s0_track[31:16];
  end

  // Capture table requests

  logic        tbl_req_q;
  logic        tbl_write_q;
  logic        tbl_sel_q;
  logic        tbl_half_q;
  logic [7:0]  tbl_addr_q;
  logic [31:0] tbl_wdata_q;
  logic [1:0]  tbl_read_pending;

  // The request drives the macros' enable, write enable and address, so it has no reset and changes
  // only at clk edges: a core reset clears it at the next edge (the request is low while the core
  // is in reset), and a write that the core granted ends on its own entry.
  always_ff @(posedge clk) begin
    tbl_req_q <= tbl_req;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_read_pending <= '0;
      tbl_rvalid <= 1'b0;
    end else begin
      tbl_read_pending <= {tbl_read_pending[0], tbl_req_q && !tbl_write_q};
      tbl_rvalid <= tbl_read_pending[1];
    end
  end

  logic request_clk;

  vtx_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (tbl_req),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    tbl_write_q <= tbl_write;
    tbl_sel_q <= tbl_sel;
    tbl_half_q <= tbl_half;
    tbl_addr_q <= tbl_addr;
    tbl_wdata_q <= tbl_wdata;
  end

  // Read the tables (data at stage 3)

  logic [63:0] trig_rdata;
  logic [15:0] cosh_rdata;

  // Load the macros' read registers in the cycle after a pair's read or a read-back
  logic table_read_clk;

  vtx_clock_gate u_table_read_gate (
    .clk         (clk),
    .enable      (live[2] | tbl_read_pending[0]),
    .test_enable (scan_en),
    .gated_clk   (table_read_clk)
  );

  // The table port only runs while the pipeline is empty, so it takes the macros without arbitration.
  vtx_sram_1p_256x64 u_trig_table (
    .clk      (clk),
    .read_clk (table_read_clk),
    .en       (tbl_req_q ? !tbl_sel_q : s1_pair),
    .write    (tbl_req_q && tbl_write_q),
    .addr     (tbl_req_q ? tbl_addr_q : s1_tidx),
    .wdata    ({tbl_wdata_q, tbl_wdata_q}),
    .wmask    (tbl_half_q ? {{32{1'b1}}, 32'h0} : {32'h0, {32{1'b1}}}),
    .rdata    (trig_rdata)
  );

  vtx_sram_1p_256x16 u_cosh_table (
    .clk      (clk),
    .read_clk (table_read_clk),
    .en       (tbl_req_q ? tbl_sel_q : s1_pair),
    .write    (tbl_req_q && tbl_write_q),
    .addr     (tbl_req_q ? tbl_addr_q : s1_cidx),
    .wdata    (tbl_wdata_q[15:0]),
    .wmask    ({16{1'b1}}),
    .rdata    (cosh_rdata)
  );

  // Load the read-back word while the macros still hold it
  logic read_clk;

  vtx_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (tbl_read_pending[1]),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    tbl_rdata <= tbl_sel_q ? {48'h0, cosh_rdata} : trig_rdata;
  end

  logic [15:0] sin;
  logic [15:0] cos;
  logic [23:0] rsin;
  logic        trig_valid;

  assign sin = trig_rdata[15:0];
  assign cos = trig_rdata[31:16];
  assign rsin = trig_rdata[55:32];
  assign trig_valid = trig_rdata[63];

  // Carry pair control to the list

  logic        s3_pair;
  logic        s3_end;
  logic        s3_overflow;
  logic [4:0]  s3_i;
  logic [4:0]  s3_j;
  logic        s4_ok;
  logic        s4_end;
  logic        s4_overflow;
  logic [4:0]  s4_i;
  logic [4:0]  s4_j;
  logic        s29_ok;
  logic        s29_end;
  logic        s29_overflow;
  logic [4:0]  s29_i;
  logic [4:0]  s29_j;

  vtx_delay #(.WIDTH(12), .DEPTH(2)) u_control_to_table (
    .stage_clk ({2{clk}}),
    .rst_n     (rst_n),
    .d         ({s1_end, s1_overflow, s1_i, s1_j}),
    .q         ({s3_end, s3_overflow, s3_i, s3_j})
  );

  // Report and drop pairs with an invalid table entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      geom_reject <= 1'b0;
      s4_end <= 1'b0;
    end else begin
      geom_reject <= s3_pair && !trig_valid;
      s4_end <= s3_end;
    end
  end

  always_ff @(posedge clk) begin
    s4_overflow <= s3_end && s3_overflow;
    s4_i <= s3_i;
    s4_j <= s3_j;
  end

  vtx_delay #(.WIDTH(12), .DEPTH(25)) u_control_to_list (
    .stage_clk ({25{clk}}),
    .rst_n     (rst_n),
    .d         ({s4_end, s4_overflow, s4_i, s4_j}),
    .q         ({s29_end, s29_overflow, s29_i, s29_j})
  );

  // Mark the stages that hold a pair
  // Stage 1's flag enables the table macros, so like the table request it has no reset and changes
  // only at clk edges; it is low from the first edge in a core reset, since no pair forms there.
  logic        s1_live;
  logic [29:2] live_q;

  always_ff @(posedge clk) begin
    s1_live <= pair;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_q <= '0;
    end else begin
      live_q[3:2] <= {live_q[2], s1_live};
      live_q[4] <= live_q[3] && trig_valid;
      live_q[29:5] <= live_q[28:4];
    end
  end

  assign live = {live_q, s1_live};
  assign s1_pair = live[1];
  assign s3_pair = live[3];
  assign s4_ok = live[4];
  assign s29_ok = live[29];

  // Clock each stage's data only while a beat enters it
  // Stage 0 loads on end beats too, because they carry the event's overflow flag even when they
  // carry no track.
  logic [29:0] stage_enable;

  assign stage_enable[0] = bc_valid | bc_end;
  assign stage_enable[1] = pair;
  assign stage_enable[29:2] = live[28:1];

  for (genvar stage = 0; stage < 30; stage++) begin : g_stage_gate
    vtx_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // Square sigmas, multiply momenta (stages 1 to 3)

  logic [23:0] sp_square;
  logic [23:0] sb_square;
  logic [23:0] qp_qb_product;
  logic [24:0] s3_s2;
  logic [23:0] s3_w;
  logic [11:0] s3_qp;
  logic [11:0] s3_qb;
  logic [15:0] s3_d0p;
  logic [15:0] s3_d0b;

  vtx_multiplier #(.A_WIDTH(12), .B_WIDTH(12), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) u_sp_square (
    .clk     (stage_clk[2]),
    .a       (s1_sp),
    .b       (s1_sp),
    .product (sp_square)
  );

  vtx_multiplier #(.A_WIDTH(12), .B_WIDTH(12), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) u_sb_square (
    .clk     (stage_clk[2]),
    .a       (s1_sb),
    .b       (s1_sb),
    .product (sb_square)
  );

  vtx_multiplier #(.A_WIDTH(12), .B_WIDTH(12), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) u_qp_qb_product (
    .clk     (stage_clk[2]),
    .a       (s1_qp),
    .b       (s1_qb),
    .product (qp_qb_product)
  );

  always_ff @(posedge stage_clk[3]) begin
    s3_s2 <= 25'(sp_square) + 25'(sb_square);
    s3_w <= qp_qb_product;
  end

  vtx_delay #(.WIDTH(56), .DEPTH(2)) u_track_to_table (
    .stage_clk (stage_clk[3:2]),
    .rst_n     (rst_n),
    .d         ({s1_qp, s1_qb, s1_d0p, s1_d0b}),
    .q         ({s3_qp, s3_qb, s3_d0p, s3_d0b})
  );

  // Find vertex and pair momentum (stages 3 to 7)

  logic [31:0]        d0p_cos_product;
  logic [27:0]        qb_cos_product;
  logic [27:0]        qb_sin_product;
  logic [15:0]        s4_d0b;
  logic [11:0]        s4_qp;
  logic [15:0]        s4_y;
  logic signed [31:0] s5_n;
  logic signed [14:0] s5_px;
  logic signed [14:0] s5_py;
  logic [23:0]        s5_rsin;

  vtx_multiplier #(.A_WIDTH(16), .B_WIDTH(16), .A_SIGNED(1'b1), .B_SIGNED(1'b1)) u_d0p_cos_product (
    .clk     (stage_clk[4]),
    .a       (s3_d0p),
    .b       (cos),
    .product (d0p_cos_product)
  );

  vtx_multiplier #(.A_WIDTH(16), .B_WIDTH(12), .A_SIGNED(1'b1), .B_SIGNED(1'b0)) u_qb_cos_product (
    .clk     (stage_clk[4]),
    .a       (cos),
    .b       (s3_qb),
    .product (qb_cos_product)
  );

  vtx_multiplier #(.A_WIDTH(16), .B_WIDTH(12), .A_SIGNED(1'b1), .B_SIGNED(1'b0)) u_qb_sin_product (
    .clk     (stage_clk[4]),
    .a       (sin),
    .b       (s3_qb),
    .product (qb_sin_product)
  );

  // Negate d0_p, limiting only -32768
  always_ff @(posedge stage_clk[4]) begin
    s4_d0b <= s3_d0b;
    s4_qp <= s3_qp;
    s4_y <= (s3_d0p == 16'h8000) ? 16'h7FFF : 16'(-s3_d0p);
  end

  logic signed [28:0] px_sum;

  assign px_sum = $signed({3'b000, s4_qp, 14'b0}) + 29'(signed'(qb_cos_product));

  always_ff @(posedge stage_clk[5]) begin
    s5_n <= $signed({{2{s4_d0b[15]}}, s4_d0b, 14'b0}) - signed'(d0p_cos_product);
    s5_px <= px_sum[28:14];
    s5_py <= 15'(signed'(qb_sin_product) >>> 14);
  end

  vtx_delay #(.WIDTH(24), .DEPTH(2)) u_rsin_to_vertex (
    .stage_clk (stage_clk[5:4]),
    .rst_n     (rst_n),
    .d         (rsin),
    .q         (s5_rsin)
  );

  logic [41:0]        x_product;
  logic [29:0]        px_square;
  logic [29:0]        py_square;
  logic signed [25:0] x_wide;
  logic signed [15:0] s7_x;
  logic signed [15:0] s7_y;
  logic signed [14:0] s7_px;
  logic signed [14:0] s7_py;
  logic [27:0]        s7_pp;

  vtx_multiplier #(.A_WIDTH(24), .B_WIDTH(18), .A_SIGNED(1'b1), .B_SIGNED(1'b1)) u_x_product (
    .clk     (stage_clk[6]),
    .a       (s5_rsin),
    .b       (s5_n[31:14]),
    .product (x_product)
  );

  vtx_multiplier #(.A_WIDTH(15), .B_WIDTH(15), .A_SIGNED(1'b1), .B_SIGNED(1'b1)) u_px_square (
    .clk     (stage_clk[6]),
    .a       (s5_px),
    .b       (s5_px),
    .product (px_square)
  );

  vtx_multiplier #(.A_WIDTH(15), .B_WIDTH(15), .A_SIGNED(1'b1), .B_SIGNED(1'b1)) u_py_square (
    .clk     (stage_clk[6]),
    .a       (s5_py),
    .b       (s5_py),
    .product (py_square)
  );

  assign x_wide = x_product[41:16];

  always_ff @(posedge stage_clk[7]) begin
    if (x_wide > 26'sd32767) begin
      s7_x <= 16'sh7FFF;
    end else if (x_wide < -26'sd32768) begin
      s7_x <= 16'sh8000;
    end else begin
      s7_x <= x_wide[15:0];
    end
    s7_pp <= 28'(px_square) + 28'(py_square);
  end

  vtx_delay #(.WIDTH(30), .DEPTH(2)) u_momentum_to_dot (
    .stage_clk (stage_clk[7:6]),
    .rst_n     (rst_n),
    .d         ({s5_px, s5_py}),
    .q         ({s7_px, s7_py})
  );

  vtx_delay #(.WIDTH(16), .DEPTH(3)) u_y_to_dot (
    .stage_clk (stage_clk[7:5]),
    .rst_n     (rst_n),
    .d         (s4_y),
    .q         (s7_y)
  );

  // Form the scalar product (stages 7 to 10)

  logic [30:0]        x_px_product;
  logic [30:0]        y_py_product;
  logic signed [31:0] s9_dot;
  logic [31:0]        s10_a;
  logic               s10_negative;
  logic               s10_a_zero;

  vtx_multiplier #(.A_WIDTH(16), .B_WIDTH(15), .A_SIGNED(1'b1), .B_SIGNED(1'b1)) u_x_px_product (
    .clk     (stage_clk[8]),
    .a       (s7_x),
    .b       (s7_px),
    .product (x_px_product)
  );

  vtx_multiplier #(.A_WIDTH(16), .B_WIDTH(15), .A_SIGNED(1'b1), .B_SIGNED(1'b1)) u_y_py_product (
    .clk     (stage_clk[8]),
    .a       (s7_y),
    .b       (s7_py),
    .product (y_py_product)
  );

  always_ff @(posedge stage_clk[9]) begin
    s9_dot <= 32'(signed'(x_px_product)) + 32'(signed'(y_py_product));
  end

  always_ff @(posedge stage_clk[10]) begin
    s10_a <= s9_dot[31] ? 32'(-s9_dot) : 32'(s9_dot);
    s10_negative <= s9_dot[31];
    s10_a_zero <= s9_dot == 0;
  end

  // Normalize the key operands (stages 3 to 11)

  logic [15:0] s4_ms;
  logic [4:0]  s4_es;
  logic        s4_s2_zero;
  logic [15:0] s8_mp;
  logic [4:0]  s8_ep;
  logic        s8_pp_zero;
  logic [15:0] s11_ma;
  logic [4:0]  s11_ea;
  logic [15:0] s11_mp;
  logic [4:0]  s11_ep;
  logic        s11_pp_zero;
  logic [15:0] s11_ms;
  logic [4:0]  s11_es;
  logic        s11_s2_zero;
  logic        s11_a_zero;

  vtx_normalize #(.WIDTH(25)) u_s2_normalize (
    .clk      (stage_clk[4]),
    .value    (s3_s2),
    .mantissa (s4_ms),
    .exponent (s4_es)
  );

  vtx_normalize #(.WIDTH(28)) u_pp_normalize (
    .clk      (stage_clk[8]),
    .value    (s7_pp),
    .mantissa (s8_mp),
    .exponent (s8_ep)
  );

  vtx_normalize #(.WIDTH(32)) u_a_normalize (
    .clk      (stage_clk[11]),
    .value    (s10_a),
    .mantissa (s11_ma),
    .exponent (s11_ea)
  );

  always_ff @(posedge stage_clk[4]) begin
    s4_s2_zero <= s3_s2 == 0;
  end

  always_ff @(posedge stage_clk[8]) begin
    s8_pp_zero <= s7_pp == 0;
  end

  always_ff @(posedge stage_clk[11]) begin
    s11_a_zero <= s10_a_zero;
  end

  vtx_delay #(.WIDTH(22), .DEPTH(7)) u_sigma_to_key (
    .stage_clk (stage_clk[11:5]),
    .rst_n     (rst_n),
    .d         ({s4_ms, s4_es, s4_s2_zero}),
    .q         ({s11_ms, s11_es, s11_s2_zero})
  );

  vtx_delay #(.WIDTH(22), .DEPTH(3)) u_momentum_to_key (
    .stage_clk (stage_clk[11:9]),
    .rst_n     (rst_n),
    .d         ({s8_mp, s8_ep, s8_pp_zero}),
    .q         ({s11_mp, s11_ep, s11_pp_zero})
  );

  // Divide for the key (stages 11 to 26)

  logic [31:0]       ma_square;
  logic [31:0]       mp_ms_product;
  logic [31:0]       s13_ma_square;
  logic [31:0]       s13_divisor;
  logic signed [7:0] s12_shift;
  logic signed [7:0] s26_shift;
  logic              s12_zero;
  logic              s12_limit;
  logic              s26_zero;
  logic              s26_limit;
  logic              s26_negative;
  logic [25:0]       quotient;

  vtx_multiplier #(.A_WIDTH(16), .B_WIDTH(16), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) u_ma_square (
    .clk     (stage_clk[12]),
    .a       (s11_ma),
    .b       (s11_ma),
    .product (ma_square)
  );

  vtx_multiplier #(.A_WIDTH(16), .B_WIDTH(16), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) u_mp_ms_product (
    .clk     (stage_clk[12]),
    .a       (s11_mp),
    .b       (s11_ms),
    .product (mp_ms_product)
  );

  // Compute sh = 2 * ea - ep - es - 20
  always_ff @(posedge stage_clk[12]) begin
    s12_shift <= $signed({2'b00, s11_ea, 1'b0}) - $signed({3'b000, s11_ep}) - $signed({3'b000, s11_es}) - 8'sd20;
    s12_zero <= s11_a_zero;
    s12_limit <= s11_pp_zero || s11_s2_zero;
  end

  always_ff @(posedge stage_clk[13]) begin
    s13_ma_square <= ma_square;
    s13_divisor <= mp_ms_product;
  end

  // Divide ma * ma * 2^24 by mp * ms (ma * ma / 4 is always below the divisor)
  vtx_divider #(.DIVISOR_WIDTH(32), .QUOTIENT_WIDTH(26), .NUMERATOR_WIDTH(2)) u_key_divider (
    .stage_clk    (stage_clk[26:14]),
    .remainder_in ({2'b00, s13_ma_square[31:2]}),
    .numerator_in (s13_ma_square[1:0]),
    .divisor_in   (s13_divisor),
    .quotient     (quotient)
  );

  vtx_delay #(.WIDTH(10), .DEPTH(14)) u_shift_to_scale (
    .stage_clk (stage_clk[26:13]),
    .rst_n     (rst_n),
    .d         ({s12_shift, s12_zero, s12_limit}),
    .q         ({s26_shift, s26_zero, s26_limit})
  );

  vtx_delay #(.WIDTH(1), .DEPTH(16)) u_sign_to_scale (
    .stage_clk (stage_clk[26:11]),
    .rst_n     (rst_n),
    .d         (s10_negative),
    .q         (s26_negative)
  );

  // Scale and sign the key (stages 27 to 29)

  logic [63:0]        left_shifted;
  logic [25:0]        right_shifted;
  logic [22:0]        s27_mag;
  logic               s27_negative;
  logic signed [23:0] s28_key;
  logic signed [23:0] s29_key;

  assign left_shifted = 64'(quotient) << s26_shift[5:0];
  assign right_shifted = quotient >> 7'(-s26_shift);

  // The key saturates to 8388607 for both signs of sh.
  always_ff @(posedge stage_clk[27]) begin
    if (s26_zero) begin
      s27_mag <= '0;
    end else if (s26_limit) begin
      s27_mag <= MAG_LIMIT;
    end else if (!s26_shift[7]) begin
      s27_mag <= (left_shifted[63:23] != 0) ? MAG_LIMIT : left_shifted[22:0];
    end else begin
      s27_mag <= (right_shifted[25:23] != 0) ? MAG_LIMIT : right_shifted[22:0];
    end
    s27_negative <= s26_negative;
  end

  always_ff @(posedge stage_clk[28]) begin
    s28_key <= s27_negative ? -$signed({1'b0, s27_mag}) : $signed({1'b0, s27_mag});
  end

  always_ff @(posedge stage_clk[29]) begin
    s29_key <= s28_key;
  end

  // Compute the decay length (stages 7 to 29)

  logic [13:0] pp_root;
  logic [13:0] p_divisor;
  logic [31:0] s14_a;
  logic        s14_negative;
  logic [28:0] s15_a;
  logic [13:0] s15_p;
  logic        s15_limit;
  logic        s15_negative;
  logic        s23_limit;
  logic        s23_negative;
  logic [14:0] length_quotient;
  logic [15:0] s24_length;
  logic [15:0] s29_length;

  vtx_square_root #(.WIDTH(28)) u_pp_root (
    .stage_clk (stage_clk[14:8]),
    .radicand  (s7_pp),
    .root      (pp_root)
  );

  vtx_delay #(.WIDTH(33), .DEPTH(4)) u_a_to_length (
    .stage_clk (stage_clk[14:11]),
    .rst_n     (rst_n),
    .d         ({s10_a, s10_negative}),
    .q         ({s14_a, s14_negative})
  );

  // Limit P to 1 and detect quotients of 2^15 or more
  assign p_divisor = (pp_root == 0) ? 14'd1 : pp_root;

  always_ff @(posedge stage_clk[15]) begin
    s15_a <= s14_a[28:0];
    s15_p <= p_divisor;
    s15_limit <= s14_a[31:15] >= 17'(p_divisor);
    s15_negative <= s14_negative;
  end

  // Below the limit a >> 15 is smaller than P and starts the remainder.
  vtx_divider #(.DIVISOR_WIDTH(14), .QUOTIENT_WIDTH(15), .NUMERATOR_WIDTH(15)) u_length_divider (
    .stage_clk    (stage_clk[23:16]),
    .remainder_in (s15_a[28:15]),
    .numerator_in (s15_a[14:0]),
    .divisor_in   (s15_p),
    .quotient     (length_quotient)
  );

  vtx_delay #(.WIDTH(2), .DEPTH(8)) u_length_flags (
    .stage_clk (stage_clk[23:16]),
    .rst_n     (rst_n),
    .d         ({s15_limit, s15_negative}),
    .q         ({s23_limit, s23_negative})
  );

  always_ff @(posedge stage_clk[24]) begin
    if (s23_limit) begin
      s24_length <= s23_negative ? -16'sd32767 : 16'sd32767;
    end else begin
      s24_length <= s23_negative ? 16'(-{1'b0, length_quotient}) : {1'b0, length_quotient};
    end
  end

  vtx_delay #(.WIDTH(16), .DEPTH(5)) u_length_to_list (
    .stage_clk (stage_clk[29:25]),
    .rst_n     (rst_n),
    .d         (s24_length),
    .q         (s29_length)
  );

  // Compute the pair mass (stages 3 to 29)

  logic signed [21:0] cosh_difference;
  logic [20:0]        s4_c;
  logic [23:0]        s4_w;
  logic [44:0]        mass_product;
  logic [23:0]        s6_radicand;
  logic               s6_limit;
  logic               s12_mass_limit;
  logic [11:0]        mass_root;
  logic [11:0]        s13_mass;
  logic [11:0]        s29_mass;

  // Compute c = max(0, ch * 16 - cos)
  assign cosh_difference = $signed({2'b00, cosh_rdata, 4'b0000}) - 22'(signed'(cos));

  always_ff @(posedge stage_clk[4]) begin
    s4_c <= cosh_difference[21] ? 21'd0 : cosh_difference[20:0];
    s4_w <= s3_w;
  end

  vtx_multiplier #(.A_WIDTH(24), .B_WIDTH(21), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) u_mass_product (
    .clk     (stage_clk[5]),
    .a       (s4_w),
    .b       (s4_c),
    .product (mass_product)
  );

  // Take m2 >> 4 as radicand and flag it at 2^24 or more
  always_ff @(posedge stage_clk[6]) begin
    s6_radicand <= mass_product[40:17];
    s6_limit <= mass_product[44:41] != 0;
  end

  vtx_square_root #(.WIDTH(24)) u_mass_root (
    .stage_clk (stage_clk[12:7]),
    .radicand  (s6_radicand),
    .root      (mass_root)
  );

  vtx_delay #(.WIDTH(1), .DEPTH(6)) u_mass_flag (
    .stage_clk (stage_clk[12:7]),
    .rst_n     (rst_n),
    .d         (s6_limit),
    .q         (s12_mass_limit)
  );

  always_ff @(posedge stage_clk[13]) begin
    s13_mass <= s12_mass_limit ? 12'd4095 : mass_root;
  end

  vtx_delay #(.WIDTH(12), .DEPTH(16)) u_mass_to_list (
    .stage_clk (stage_clk[29:14]),
    .rst_n     (rst_n),
    .d         (s13_mass),
    .q         (s29_mass)
  );

  // Insert into the list (stage 30)

  vtx_top_list u_top_list (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .insert         (s29_ok),
    .event_end      (s29_end),
    .event_overflow (s29_overflow),
    .entry          ({s29_key, s29_i, s29_j, s29_length, s29_mass}),
    .snap_pop       (snap_pop),
    .snap_clear     (snap_clear),
    .snap_full      (snap_full),
    .snap_overflow  (snap_overflow),
    .snap_head      (snap_head)
  );

  // Track occupancy

  // Every beat leaves the pipeline exactly 30 cycles after it enters, so a counter tracks the last one.
  logic [4:0] busy_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_cycles <= '0;
    end else if (s0_valid || s0_end) begin
      busy_cycles <= 5'd29;
    end else if (busy_cycles != 0) begin
      busy_cycles <= busy_cycles - 5'd1;
    end
  end

  assign lane_empty = !(s0_valid || s0_end) && busy_cycles == 0;

  // Check the lane depth, looking back only over cycles after the last core reset, which flushes
  // every beat that entered before it; the count serves the assertion alone.
  logic [4:0] cycles_since_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles_since_reset <= '0;
    end else if (cycles_since_reset != 5'd30) begin
      cycles_since_reset <= cycles_since_reset + 5'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    cycles_since_reset == 5'd30 && $past(s0_end, 30) |-> $rose(snap_full));

endmodule
