// Top-eight candidate list and snapshot

module vtx_top_list (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        insert,
  input  logic        event_end,
  input  logic        event_overflow,
  input  logic [61:0] entry,
  input  logic        snap_pop,
  input  logic        snap_clear,
  output logic        snap_full,
  output logic        snap_overflow,
  output logic [62:0] snap_head
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0] work_valid;
  logic [DEPTH-1:0] next_valid;
  logic [DEPTH-1:0] stays;
  logic [DEPTH-1:0] snap_valid;
  logic             work_clk;
  logic             snap_clk;

  // Load the snapshot at the event end, then pop or clear
  vtx_clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (event_end | snap_pop | snap_clear),
    .test_enable (scan_en),
    .gated_clk   (snap_clk)
  );

  // Entries of the working list and the snapshot
  // An entry keeps its place when it is valid and its key is not below the new key. Each entry has
  // a gate of its own that opens only when an insert moves it or writes it, because most pairs of
  // an event rank below every entry and change none.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic [61:0] value;
    logic [61:0] shifted;
    logic [61:0] next;
    logic [61:0] snap_value;
    logic        entry_clk;

    assign stays[k] = !insert || (work_valid[k] && $signed(value[61:38]) >= $signed(entry[61:38]));

    // Insert here, or shift down from the place above
    if (k == 0) begin : g_first
      assign shifted = entry;
      assign next_valid[k] = stays[k] ? work_valid[k] : 1'b1;
    end else begin : g_later
      assign shifted = stays[k-1] ? entry : g_entry[k-1].value;
      assign next_valid[k] = stays[k] ? work_valid[k] : (stays[k-1] | work_valid[k-1]);
    end
    assign next = stays[k] ? value : shifted;

    vtx_clock_gate u_gate (
      .clk         (clk),
      .enable      (!stays[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= shifted;
    end

    // Take the list at the event end, else move up by one
    if (k < DEPTH - 1) begin : g_shift
      always_ff @(posedge snap_clk) begin
        snap_value <= event_end ? next : g_entry[k+1].snap_value;
      end
    end else begin : g_last
      always_ff @(posedge snap_clk) begin
        if (event_end) begin
          snap_value <= next;
        end
      end
    end
  end

  // Hold the valid flags of the working list
  vtx_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (insert | event_end),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      work_valid <= '0;
    end else if (event_end) begin
      work_valid <= '0;
    end else begin
      work_valid <= next_valid;
    end
  end

  always_ff @(posedge snap_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_valid <= '0;
      snap_full <= 1'b0;
      snap_overflow <= 1'b0;
    end else if (event_end) begin
      snap_valid <= next_valid;
      snap_full <= 1'b1;
      snap_overflow <= event_overflow;
    end else if (snap_clear) begin
      snap_valid <= '0;
      snap_full <= 1'b0;
    end else begin
      snap_valid <= {1'b0, snap_valid[DEPTH-1:1]};
    end
  end

  assign snap_head = {snap_valid[0], g_entry[0].snap_value};

endmodule
