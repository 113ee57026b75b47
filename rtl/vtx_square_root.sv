// Integer square root, two root bits a stage

module vtx_square_root #(
  parameter int WIDTH = 28
) (
  input  logic [(WIDTH/2+1)/2-1:0] stage_clk,
  input  logic [WIDTH-1:0]         radicand,
  output logic [WIDTH/2-1:0]       root
);

  localparam int ROOT_WIDTH = WIDTH / 2;
  localparam int STAGES = (ROOT_WIDTH + 1) / 2;
  localparam int WORK_WIDTH = ROOT_WIDTH + 3;

  // Bring down two radicand bits and subtract the trial value where it fits.
  function automatic logic [WORK_WIDTH:0] root_step(
    input logic [WORK_WIDTH-1:0] remainder,
    input logic [WORK_WIDTH-1:0] root_so_far,
    input logic [1:0]            radicand_bits
  );
    logic [WORK_WIDTH-1:0] partial;
    logic [WORK_WIDTH-1:0] trial;
    partial = {remainder[WORK_WIDTH-3:0], radicand_bits};
    trial = {root_so_far[WORK_WIDTH-3:0], 2'b01};
    if (partial >= trial) begin
      return {1'b1, partial - trial};
    end
    return {1'b0, partial};
  endfunction

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int DONE_BEFORE = 2 * s;
    localparam int STEPS = (ROOT_WIDTH - DONE_BEFORE >= 2) ? 2 : 1;
    localparam int DONE = DONE_BEFORE + STEPS;
    localparam int LEFT_BEFORE = WIDTH - 2 * DONE_BEFORE;
    localparam int LEFT = WIDTH - 2 * DONE;

    logic [WORK_WIDTH-1:0]  remainder_prev;
    logic [WORK_WIDTH-1:0]  root_prev;
    logic [LEFT_BEFORE-1:0] radicand_prev;
    logic [WORK_WIDTH:0]    first;
    logic [WORK_WIDTH-1:0]  remainder_next;
    logic [STEPS-1:0]       bits;
    logic [DONE-1:0]        root_part;

    if (s == 0) begin : g_first
      assign remainder_prev = '0;
      assign root_prev = '0;
      assign radicand_prev = radicand;
    end else begin : g_later
      assign remainder_prev = WORK_WIDTH'(g_stage[s-1].g_pass.remainder);
      assign root_prev = WORK_WIDTH'(g_stage[s-1].root_part);
      assign radicand_prev = g_stage[s-1].g_pass.radicand_left;
    end

    // Run two steps of the digit recurrence
    assign first = root_step(remainder_prev, root_prev, radicand_prev[LEFT_BEFORE-1 -: 2]);
    if (STEPS == 2) begin : g_two_steps
      logic [WORK_WIDTH:0] second;
      assign second = root_step(first[WORK_WIDTH-1:0], {root_prev[WORK_WIDTH-2:0], first[WORK_WIDTH]},
                                radicand_prev[LEFT_BEFORE-3 -: 2]);
      assign bits = {first[WORK_WIDTH], second[WORK_WIDTH]};
      assign remainder_next = second[WORK_WIDTH-1:0];
    end else begin : g_one_step
      assign bits = first[WORK_WIDTH];
      assign remainder_next = first[WORK_WIDTH-1:0];
    end

    // Register root, remainder and the radicand bits still to come
    if (s == 0) begin : g_root_first
      always_ff @(posedge stage_clk[s]) begin
        root_part <= bits;
      end
    end else begin : g_root_later
      always_ff @(posedge stage_clk[s]) begin
        root_part <= {g_stage[s-1].root_part, bits};
      end
    end

    if (s < STAGES - 1) begin : g_pass
      logic [DONE:0]     remainder;
      logic [LEFT-1:0]   radicand_left;
      always_ff @(posedge stage_clk[s]) begin
        remainder <= remainder_next[DONE:0];
        radicand_left <= radicand_prev[LEFT-1:0];
      end
    end
  end

  assign root = g_stage[STAGES-1].root_part;

endmodule
