// Restoring divider, two quotient bits a stage

module vtx_divider #(
  parameter int DIVISOR_WIDTH   = 32,
  parameter int QUOTIENT_WIDTH  = 26,
  parameter int NUMERATOR_WIDTH = 2
) (
  input  logic [(QUOTIENT_WIDTH+1)/2-1:0] stage_clk,
  input  logic [DIVISOR_WIDTH-1:0]        remainder_in,
  input  logic [NUMERATOR_WIDTH-1:0]      numerator_in,
  input  logic [DIVISOR_WIDTH-1:0]        divisor_in,
  output logic [QUOTIENT_WIDTH-1:0]       quotient
);

  localparam int STAGES = (QUOTIENT_WIDTH + 1) / 2;

  // Shift in one numerator bit and subtract the divisor where it fits.
  function automatic logic [DIVISOR_WIDTH:0] divide_step(
    input logic [DIVISOR_WIDTH-1:0] remainder,
    input logic                     numerator_bit,
    input logic [DIVISOR_WIDTH-1:0] divisor
  );
    logic [DIVISOR_WIDTH+1:0] partial;
    logic [DIVISOR_WIDTH+1:0] difference;
    partial = {1'b0, remainder, numerator_bit};
    difference = partial - {2'b00, divisor};
    if (difference[DIVISOR_WIDTH+1]) begin
      return {1'b0, partial[DIVISOR_WIDTH-1:0]};
    end
    return {1'b1, difference[DIVISOR_WIDTH-1:0]};
  endfunction

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int DONE_BEFORE = 2 * s;
    localparam int STEPS = (QUOTIENT_WIDTH - DONE_BEFORE >= 2) ? 2 : 1;
    localparam int DONE = DONE_BEFORE + STEPS;
    localparam int LEFT_BEFORE = (NUMERATOR_WIDTH > DONE_BEFORE) ? NUMERATOR_WIDTH - DONE_BEFORE : 0;
    localparam int LEFT = (NUMERATOR_WIDTH > DONE) ? NUMERATOR_WIDTH - DONE : 0;

    logic [DIVISOR_WIDTH-1:0] remainder_prev;
    logic [DIVISOR_WIDTH-1:0] divisor_prev;
    logic [1:0]               incoming;
    logic [DIVISOR_WIDTH:0]   first;
    logic [DIVISOR_WIDTH-1:0] remainder_next;
    logic [STEPS-1:0]         bits;
    logic [DONE-1:0]          quotient_part;

    if (s == 0) begin : g_first
      assign remainder_prev = remainder_in;
      assign divisor_prev = divisor_in;
    end else begin : g_later
      assign remainder_prev = g_stage[s-1].g_pass.remainder;
      assign divisor_prev = g_stage[s-1].g_pass.divisor;
    end

    // Take the next numerator bits, zeros once they run out
    if (LEFT_BEFORE == 0) begin : g_zeros
      assign incoming = 2'b00;
    end else begin : g_input
      logic [LEFT_BEFORE-1:0] numerator_prev;
      if (s == 0) begin : g_first
        assign numerator_prev = numerator_in;
      end else begin : g_later
        assign numerator_prev = g_stage[s-1].g_input.g_keep.numerator;
      end
      if (LEFT_BEFORE >= 2) begin : g_two
        assign incoming = numerator_prev[LEFT_BEFORE-1 -: 2];
      end else begin : g_one
        assign incoming = {numerator_prev[0], 1'b0};
      end
      if (LEFT > 0) begin : g_keep
        logic [LEFT-1:0] numerator;
        always_ff @(posedge stage_clk[s]) begin
          numerator <= numerator_prev[LEFT-1:0];
        end
      end
    end

    // Run two division steps
    assign first = divide_step(remainder_prev, incoming[1], divisor_prev);
    if (STEPS == 2) begin : g_two_steps
      logic [DIVISOR_WIDTH:0] second;
      assign second = divide_step(first[DIVISOR_WIDTH-1:0], incoming[0], divisor_prev);
      assign bits = {first[DIVISOR_WIDTH], second[DIVISOR_WIDTH]};
      assign remainder_next = second[DIVISOR_WIDTH-1:0];
    end else begin : g_one_step
      assign bits = first[DIVISOR_WIDTH];
      assign remainder_next = first[DIVISOR_WIDTH-1:0];
    end

    // Register quotient, remainder and divisor
    if (s == 0) begin : g_quotient_first
      always_ff @(posedge stage_clk[s]) begin
        quotient_part <= bits;
      end
    end else begin : g_quotient_later
      always_ff @(posedge stage_clk[s]) begin
        quotient_part <= {g_stage[s-1].quotient_part, bits};
      end
    end

    if (s < STAGES - 1) begin : g_pass
      logic [DIVISOR_WIDTH-1:0] remainder;
      logic [DIVISOR_WIDTH-1:0] divisor;
      always_ff @(posedge stage_clk[s]) begin
        remainder <= remainder_next;
        divisor <= divisor_prev;
      end
    end
  end

  assign quotient = g_stage[STAGES-1].quotient_part;

endmodule
