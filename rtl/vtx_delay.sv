// Pipeline delay line

module vtx_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic [DEPTH-1:0] stage_clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Clock each stage on its own
  for (genvar k = 0; k < DEPTH; k++) begin : g_stage
    logic [WIDTH-1:0] previous;
    logic [WIDTH-1:0] value;

    if (k == 0) begin : g_first
      assign previous = d;
    end else begin : g_later
      assign previous = g_stage[k-1].value;
    end

    always_ff @(posedge stage_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= previous;
      end
    end
  end

  assign q = g_stage[DEPTH-1].value;

endmodule
