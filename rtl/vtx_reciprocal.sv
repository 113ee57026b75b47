// Track momentum reciprocal

module vtx_reciprocal #(
  parameter int SIDE_WIDTH = 1,
  parameter int VALID_BIT  = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic [15:0]           curvature,
  input  logic [SIDE_WIDTH-1:0] in_side,
  output logic [15:0]           pt,
  output logic [SIDE_WIDTH-1:0] out_side
);

  localparam int STAGES = 8;

  // The 16 quotient bits of 2^22 / curvature follow a remainder that starts at 2^22 >> 16.
  localparam logic [15:0] FIRST_REMAINDER = 16'd64;

  logic [15:0]           remainder [STAGES+1];
  logic [15:0]           divisor   [STAGES+1];
  logic [15:0]           quotient  [STAGES+1];
  logic                  saturate  [STAGES+1];
  logic [SIDE_WIDTH-1:0] side      [STAGES+1];

  // Restoring step, one quotient bit
  function automatic logic [16:0] divide_step(input logic [15:0] partial, input logic [15:0] denominator);
    logic [16:0] doubled;
    doubled = {partial, 1'b0};
    if (doubled >= {1'b0, denominator}) begin
      divide_step = {1'b1, doubled[15:0] - denominator};
    end else begin
      divide_step = {1'b0, doubled[15:0]};
    end
  endfunction

  // Curvatures up to 64 give 65536 or more
  assign remainder[0] = FIRST_REMAINDER;
  assign divisor[0]   = curvature;
  assign quotient[0]  = '0;
  assign saturate[0]  = curvature <= 16'd64;
  assign side[0]      = in_side;

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    logic [16:0] upper;
    logic [16:0] lower;
    logic [15:0] next_quotient;
    logic        stage_clk;

    // Take two quotient bits
    assign upper         = divide_step(remainder[stage-1], divisor[stage-1]);
    assign lower         = divide_step(upper[15:0], divisor[stage-1]);
    assign next_quotient = {quotient[stage-1][13:0], upper[16], lower[16]};

    // Clock the stage's arithmetic only behind a valid side word
    vtx_clock_gate u_gate (
      .clk         (clk),
      .enable      (side[stage-1][VALID_BIT]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      remainder[stage] <= lower[15:0];
      divisor[stage]   <= divisor[stage-1];
      saturate[stage]  <= saturate[stage-1];
      if (stage == STAGES && saturate[stage-1]) begin
        quotient[stage] <= 16'hFFFF;
      end else begin
        quotient[stage] <= next_quotient;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        side[stage] <= '0;
      end else begin
        side[stage] <= side[stage-1];
      end
    end
  end

  assign pt       = quotient[STAGES];
  assign out_side = side[STAGES];

endmodule
