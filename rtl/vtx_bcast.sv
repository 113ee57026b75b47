// Beat broadcast to the lanes

module vtx_bcast #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   beat_valid,
  input  logic                   beat_end,
  input  logic                   beat_round_start,
  input  logic [2:0]             beat_pos,
  input  logic                   beat_overflow,
  input  logic [4:0]             beat_index,
  input  logic [127:0]           beat_word,
  output logic [LANES-1:0]       bc_valid,
  output logic [LANES-1:0]       bc_end,
  output logic [LANES-1:0]       bc_round_start,
  output logic [LANES-1:0][2:0]  bc_pos,
  output logic [LANES-1:0]       bc_overflow,
  output logic [LANES-1:0][4:0]  bc_index,
  output logic [LANES-1:0][79:0] bc_track,
  output logic                   bcast_empty
);

  // Lanes 0 and 1 sit in the north arm, the others in the east arm
  localparam int ARMS = 2;

  function automatic int arm_of(int lane);
    return (lane < 2) ? 0 : 1;
  endfunction

  // Beat payload
  typedef struct packed {
    logic [2:0]  pos;
    logic        overflow;
    logic [4:0]  index;
    logic [79:0] track;
  } payload_t;

  logic                  origin_valid;
  logic                  origin_end;
  logic                  origin_round_start;
  payload_t              origin_payload;
  logic [ARMS-1:0]       arm_valid;
  logic [ARMS-1:0]       arm_end;
  logic [ARMS-1:0]       arm_round_start;

  // Origin stage at the scheduler, keeping only the fields the lanes use
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      origin_valid       <= 1'b0;
      origin_end         <= 1'b0;
      origin_round_start <= 1'b0;
    end else begin
      origin_valid       <= beat_valid;
      origin_end         <= beat_end;
      origin_round_start <= beat_round_start;
    end
  end

  // Clock each payload stage for valid and end beats alike, because the end beat carries the
  // overflow flag
  logic origin_clk;

  vtx_clock_gate u_origin_gate (
    .clk         (clk),
    .enable      (beat_valid | beat_end),
    .test_enable (scan_en),
    .gated_clk   (origin_clk)
  );

  always_ff @(posedge origin_clk) begin
    origin_payload.pos      <= beat_pos;
    origin_payload.overflow <= beat_overflow;
    origin_payload.index    <= beat_index;
    origin_payload.track    <= {beat_word[127:112], beat_word[95:80], beat_word[79:64], beat_word[47:32], beat_word[31:16]};
  end

  // One stage at the root of each arm
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_valid       <= '0;
      arm_end         <= '0;
      arm_round_start <= '0;
    end else begin
      arm_valid       <= {ARMS{origin_valid}};
      arm_end         <= {ARMS{origin_end}};
      arm_round_start <= {ARMS{origin_round_start}};
    end
  end

  for (genvar arm = 0; arm < ARMS; arm++) begin : g_arm
    logic     arm_clk;
    payload_t payload;

    vtx_clock_gate u_gate (
      .clk         (clk),
      .enable      (origin_valid | origin_end),
      .test_enable (scan_en),
      .gated_clk   (arm_clk)
    );

    always_ff @(posedge arm_clk) begin
      payload <= origin_payload;
    end
  end

  // Own copy at each lane's input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid       <= '0;
      bc_end         <= '0;
      bc_round_start <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        bc_valid[lane]       <= arm_valid[arm_of(lane)];
        bc_end[lane]         <= arm_end[arm_of(lane)];
        bc_round_start[lane] <= arm_round_start[arm_of(lane)];
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int ARM = arm_of(lane);

    logic     lane_clk;
    payload_t payload;

    vtx_clock_gate u_gate (
      .clk         (clk),
      .enable      (arm_valid[ARM] | arm_end[ARM]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      payload <= g_arm[ARM].payload;
    end

    assign bc_pos[lane]      = payload.pos;
    assign bc_overflow[lane] = payload.overflow;
    assign bc_index[lane]    = payload.index;
    assign bc_track[lane]    = payload.track;
  end

  // Nothing in flight towards the lanes
  assign bcast_empty = ~(origin_valid | origin_end | (|arm_valid) | (|arm_end) | (|bc_valid) | (|bc_end));

endmodule
