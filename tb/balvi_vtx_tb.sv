// Balvi-VTX top-level testbench

module balvi_vtx_tb;
  import vtx_model_pkg::*;
  import vtx_tb_pkg::*;

  // The product's lane count. The bench never reads or overrides a parameter of the top.
  localparam int LANES = 4;

  // C(N) - B(N): trk_eop accepted to the last beat at the lanes, less the beats
  localparam int EVENT_OVERHEAD = 18;

  // Cycles from cand_last accepted to an end beat, held for the credit, at the lanes.
  // No figure is specified, so this is a lower bound and the latency estimate can only come out high.
  localparam int CREDIT_CYCLES = 4;

  localparam int LATENCY_LIMIT = 40;
  localparam int SHORT_PULSE_LONGEST = 24;
  localparam longint WATCHDOG_CYCLES = 200000;
  localparam real HCLK_PERIOD_NS = 24.95;

  // Register map
  localparam logic [15:0] REG_CTRL = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_CUT_SIG = 16'h0008;
  localparam logic [15:0] REG_CUT_CURV = 16'h000C;
  localparam logic [15:0] REG_LANE_SEL = 16'h0010;
  localparam logic [15:0] REG_GEOM_REJECTS = 16'h0014;
  localparam logic [15:0] REG_EVENTS = 16'h0018;
  localparam logic [15:0] TRIG_BASE = 16'h1000;
  localparam logic [15:0] COSH_BASE = 16'h2000;

  localparam logic [7:0] CUT_SIG_RESET = 8'h30;
  localparam logic [15:0] CUT_CURV_RESET = 16'h2000;

  // Clocks and resets

  real period_ns = 6.652;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic test_mode = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns * 0.5ns) clk = ~clk;
  end

  // Start hclk at an odd offset so that its edges drift against clk
  initial begin
    #3.7ns;
    forever #(HCLK_PERIOD_NS * 0.5ns) hclk = ~hclk;
  end

  // Design under test

  logic trk_valid = 1'b0;
  logic trk_ready;
  logic trk_sop = 1'b0;
  logic trk_eop = 1'b0;
  logic [127:0] trk_data = '0;
  logic cand_valid;
  logic cand_ready = 1'b1;
  logic cand_last;
  logic [63:0] cand_data;
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hreadyout;
  logic ahb_other_ready;
  logic ahb_hready;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  balvi_vtx dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .trk_valid     (trk_valid),
    .trk_ready     (trk_ready),
    .trk_sop       (trk_sop),
    .trk_eop       (trk_eop),
    .trk_data      (trk_data),
    .cand_valid    (cand_valid),
    .cand_ready    (cand_ready),
    .cand_last     (cand_last),
    .cand_data     (cand_data),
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
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // The bus holds one more slave, which the master model stands for
  assign ahb_hready = ahb_hreadyout & ahb_other_ready;

  vtx_ahb_master u_ahb (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (ahb_hsel),
    .haddr       (ahb_haddr),
    .htrans      (ahb_htrans),
    .hwrite      (ahb_hwrite),
    .hsize       (ahb_hsize),
    .hburst      (ahb_hburst),
    .hprot       (ahb_hprot),
    .hwdata      (ahb_hwdata),
    .hreadyout   (ahb_hreadyout),
    .hresp       (ahb_hresp),
    .hrdata      (ahb_hrdata),
    .other_ready (ahb_other_ready)
  );

  // Cycle count and watchdog

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == WATCHDOG_CYCLES) begin
      $fatal(1, "BENCH FAIL watchdog expired after %0d clk cycles", WATCHDOG_CYCLES);
    end
  end

  // Configuration that the core holds

  trig_table_t trig_table;
  cosh_table_t cosh_table;
  trig_table_t trig_next;
  cosh_table_t cosh_next;
  bit table_pending = 0;
  bit trig_written[256];
  bit cosh_written[256];

  logic [7:0] cut_sig_now = CUT_SIG_RESET;
  logic [15:0] cut_curv_now = CUT_CURV_RESET;
  logic [7:0] cut_sig_next;
  logic [15:0] cut_curv_next;
  bit cut_pending = 0;

  // Track generator

  int phi_base = 0;
  int phi_span = 65536;
  int eta_base = -8192;
  int eta_span = 16384;
  int sigma_low = 10;
  int sigma_high = 100;
  int d0_extra = 300;
  int curvature_low = 64;
  int curvature_high = 8191;
  int straddle_percent = 0;
  logic [7:0] straddle_sig = CUT_SIG_RESET;
  logic [15:0] straddle_curv = CUT_CURV_RESET;

  function automatic logic [127:0] make_track(bit passing);
    logic [127:0] record = {random64(), random64()};
    longint sigma = random_range(sigma_low, sigma_high);
    longint d0_pass = (longint'(cut_sig_now) * sigma) / 16 + 1;
    longint curvature_top = longint'(cut_curv_now) - 1;
    longint d0;
    longint curvature;
    longint phi = (phi_base + random_range(0, phi_span - 1)) & 65535;
    longint eta = max_value(-32768, min_value(32767, eta_base + random_range(0, eta_span - 1)));

    if (d0_pass > 30000) begin
      sigma = random_range(0, 4);
      d0_pass = (longint'(cut_sig_now) * sigma) / 16 + 1;
    end
    if (passing) begin
      d0 = random_range(d0_pass, min_value(32767, d0_pass + d0_extra));
      if (curvature_top < 0)
        curvature = 0;
      else if (curvature_top < curvature_low)
        curvature = random_range(0, curvature_top);
      else
        curvature = random_range(curvature_low, min_value(curvature_top, curvature_high));
    end else if (chance(50) || cut_curv_now > 16'd32768) begin
      d0 = random_range(0, min_value(32767, d0_pass - 1));
      curvature = random_range(curvature_low, curvature_high);
    end else begin
      d0 = random_range(0, 3000);
      curvature = random_range(cut_curv_now, 32768);
    end

    // Place some tracks between the present cuts and the straddle cuts, so that the two give different events.
    // A track straddles one cut or both, because a track that fails the other cut hides the first.
    if (chance(straddle_percent)) begin
      longint low = (longint'(straddle_sig) * sigma) / 16 + 1;
      longint part = random_range(0, 2);
      if (part != 2 && low < d0_pass)
        d0 = random_range(low, d0_pass - 1);
      if (part != 1 && straddle_curv > cut_curv_now)
        curvature = random_range(cut_curv_now, straddle_curv - 1);
    end

    if (chance(50))
      d0 = -d0;
    if (chance(50))
      curvature = -curvature;
    record[15:0] = 16'(curvature);
    record[31:16] = 16'(phi);
    record[47:32] = 16'(d0);
    record[79:64] = 16'(eta);
    record[95:80] = 16'(sigma);
    return record;
  endfunction

  // Sample trk_ready at each rising edge, before the edge's own updates; tasks wait on clk_edge, never on the clock
  event clk_edge;
  logic trk_ready_at_edge;

  always @(posedge clk) begin
    trk_ready_at_edge = trk_ready;
    -> clk_edge;
  end

  task automatic idle(int cycles);
    repeat (cycles) @(clk_edge);
  endtask

  // Track port driver

  bit traffic_stop = 0;

  task automatic send_record(logic [127:0] record, bit sop, bit eop);
    trk_valid <= 1'b1;
    trk_data <= record;
    trk_sop <= sop;
    trk_eop <= eop;
    do
      @(clk_edge);
    while (!trk_ready_at_edge && !traffic_stop);
    trk_valid <= 1'b0;
    trk_sop <= 1'b0;
    trk_eop <= 1'b0;
  endtask

  task automatic send_records(logic [127:0] records[$], int gap_percent);
    foreach (records[k]) begin
      if (traffic_stop)
        return;
      if (gap_percent > 0 && chance(gap_percent))
        idle(int'(random_range(1, 4)));
      send_record(records[k], k == 0, k == records.size() - 1);
    end
  endtask

  function automatic void shuffle(ref logic [127:0] records[$]);
    for (int k = records.size() - 1; k > 0; k--) begin
      int other = int'(random_range(0, k));
      logic [127:0] held = records[k];
      records[k] = records[other];
      records[other] = held;
    end
  endfunction

  function automatic void make_event(output logic [127:0] records[$], input int passing, input int failing);
    records.delete();
    repeat (passing)
      records.push_back(make_track(1));
    repeat (failing)
      records.push_back(make_track(0));
    shuffle(records);
    if (records.size() == 0)
      records.push_back(make_track(0));
  endfunction

  task automatic send_event(int passing, int failing = 0, int gap_percent = 0);
    logic [127:0] records[$];
    make_event(records, passing, failing);
    send_records(records, gap_percent);
  endtask

  // The core's counts over time, for counter reads during traffic (see check_counter_read). From its time on, each
  // entry holds the events whose cand_last was accepted since rst_n, and bounds on the geometry rejects: those of
  // the finished events, with the fewest of their alternatives, and those of every event whose trk_eop was accepted,
  // with the most.
  typedef struct {
    realtime at;
    int events;
    longint geometry_low;
    longint geometry_high;
  } core_counts_t;

  core_counts_t counts_history[$];
  longint geometry_accepted = 0;

  // Track port monitor: framing and expected records

  ExpectedEvent expected[$];
  int events_pushed = 0;
  bit frame_open = 0;
  int frame_choices = 0;
  logic [7:0] frame_cut_sig[2];
  logic [15:0] frame_cut_curv[2];
  logic [127:0] frame_words[2][$];
  bit frame_overflow[2];

  function automatic void open_frame();
    frame_open = 1;
    frame_choices = cut_pending ? 2 : 1;
    frame_cut_sig[0] = cut_sig_now;
    frame_cut_curv[0] = cut_curv_now;
    frame_cut_sig[1] = cut_sig_next;
    frame_cut_curv[1] = cut_curv_next;
    for (int c = 0; c < 2; c++) begin
      frame_words[c].delete();
      frame_overflow[c] = 0;
    end
  endfunction

  // Check that every pair of the event reads table entries that the bench has written
  function automatic void check_entries(logic [127:0] words[$]);
    for (int i = 0; i < words.size(); i++) begin
      for (int j = i + 1; j < words.size(); j++) begin
        int t = trig_index(words[i], words[j]);
        int h = cosh_index(words[i], words[j]);
        if (!trig_written[t] || !cosh_written[h]) begin
          fail($sformatf("event %0d pair (%0d, %0d) reads table entries %0d and %0d, which were never written",
                         events_pushed, i, j, t, h));
          return;
        end
      end
    end
  endfunction

  function automatic void close_frame(longint eop_period);
    ExpectedEvent event_item = new(events_pushed, frame_words[0].size(), eop_period);
    for (int c = 0; c < frame_choices; c++)
      check_entries(frame_words[c]);
    for (int c = 0; c < frame_choices; c++) begin
      for (int t = 0; t < (table_pending ? 2 : 1); t++) begin
        logic [63:0] records[$];
        int rejects;
        if (t == 0)
          event_records(frame_words[c], frame_overflow[c], trig_table, cosh_table, records, rejects);
        else
          event_records(frame_words[c], frame_overflow[c], trig_next, cosh_next, records, rejects);
        event_item.add(records, rejects);
      end
    end
    expected.push_back(event_item);
    events_pushed++;
    frame_open = 0;
    begin
      int most = 0;
      for (int a = 0; a < event_item.alternatives; a++)
        most = (event_item.geometry[a] > most) ? event_item.geometry[a] : most;
      geometry_accepted += most;
    end
    note_counts();
  endfunction

  function automatic void accept_record(logic [127:0] record, bit sop, bit eop, longint eop_period);
    if (!frame_open && sop)
      open_frame();
    if (!frame_open)
      return;
    for (int c = 0; c < frame_choices; c++) begin
      if (track_passes(record, frame_cut_sig[c], frame_cut_curv[c])) begin
        if (frame_words[c].size() < MAX_TRACKS)
          frame_words[c].push_back(stored_word(record));
        else
          frame_overflow[c] = 1;
      end
    end
    if (eop)
      close_frame(eop_period);
  endfunction

  bit trk_ready_low_seen = 0;
  bit open_ready_checks = 1;

  always @(posedge clk) begin
    if (!rst_n) begin
      frame_open = 0;
    end else begin
      if (frame_open && !trk_ready && open_ready_checks)
        fail("trk_ready low while an event is open");
      if (trk_valid && trk_ready)
        accept_record(trk_data, trk_sop, trk_eop, cycle + 1);
      if (!trk_ready)
        trk_ready_low_seen = 1;
    end
  end

  // Candidate port monitor: scoreboard and latency

  int events_done = 0;
  int records_done = 0;
  longint geometry_low = 0;
  longint geometry_high = 0;
  int last_alive_mask = 0;
  bit latency_checks = 0;
  bit latency_logging = 0;
  longint last_beat_period = 0;
  longint last_accept_period = -1000;
  longint last_record_period = 0;
  int latency_log[$];
  int latency_tracks[$];
  longint accept_periods[$];
  int saturated_keys = 0;
  int saturated_masses = 0;
  int tied_keys = 0;
  logic [63:0] previous_record;
  bit held_valid = 0;
  logic [63:0] held_data;
  logic held_last;
  bit reset_seen = 0;

  function automatic void note_counts();
    core_counts_t point;
    point.at = $realtime;
    point.events = events_done;
    point.geometry_low = geometry_low;
    point.geometry_high = geometry_accepted;
    counts_history.push_back(point);
  endfunction

  function automatic void first_record(ExpectedEvent event_item, longint period);
    int beats = beat_count(event_item.tracks, LANES);
    longint estimate = max_value(event_item.eop_period + EVENT_OVERHEAD + beats,
                                 max_value(last_beat_period + beats, last_accept_period + CREDIT_CYCLES));
    int latency = int'(period - estimate);
    last_beat_period = estimate;
    event_item.first_seen = 1;
    if (latency_logging) begin
      latency_log.push_back(latency);
      latency_tracks.push_back(event_item.tracks);
    end
    if (latency_checks && latency > LATENCY_LIMIT)
      fail($sformatf("event %0d of %0d tracks: %0d cycles from its last pair at the lanes to the first record, limit %0d",
                     event_item.number, event_item.tracks, latency, LATENCY_LIMIT));
  endfunction

  function automatic void take_record(ExpectedEvent event_item, logic [63:0] record, bit last, longint period);
    int k = event_item.received;
    int alive = 0;
    for (int a = 0; a < event_item.alternatives; a++) begin
      if (event_item.alive[a]) begin
        int size = event_item.records[a].size();
        if (k >= size || event_item.records[a][k] !== record || last !== (k == size - 1))
          event_item.alive[a] = 0;
        else
          alive++;
      end
    end
    if (alive == 0 && !event_item.failed) begin
      event_item.failed = 1;
      if (k < event_item.records[0].size())
        fail($sformatf("event %0d record %0d: expected %s last=%0d, got %s last=%0d",
                       event_item.number, k, record_text(event_item.records[0][k]),
                       k == event_item.records[0].size() - 1, record_text(record), last));
      else
        fail($sformatf("event %0d: record %0d beyond the %0d expected, got %s last=%0d",
                       event_item.number, k, event_item.records[0].size(), record_text(record), last));
    end

    if (!record[63]) begin
      int i = record[28:24];
      int j = record[33:29];
      if (event_item.reported[i][j])
        fail($sformatf("event %0d: pair (%0d, %0d) reported twice", event_item.number, i, j));
      event_item.reported[i][j] = 1;
      if (record[23:0] == 24'h7FFFFF || record[23:0] == 24'h800001)
        saturated_keys++;
      if (record[61:50] == 12'hFFF)
        saturated_masses++;
      if (k > 0 && !previous_record[63] && previous_record[23:0] == record[23:0])
        tied_keys++;
    end
    previous_record = record;
    event_item.received++;
    records_done++;

    if (last) begin
      int low = 0;
      int high = 0;
      bit any = 0;
      last_alive_mask = 0;
      for (int a = 0; a < event_item.alternatives; a++) begin
        if (event_item.alive[a]) begin
          last_alive_mask |= 1 << a;
          if (!any || event_item.geometry[a] < low)
            low = event_item.geometry[a];
          if (!any || event_item.geometry[a] > high)
            high = event_item.geometry[a];
          any = 1;
        end
      end
      if (!any) begin
        low = event_item.geometry[0];
        high = event_item.geometry[0];
      end
      geometry_low += low;
      geometry_high += high;
      events_done++;
      note_counts();
      last_accept_period = period + 1;
      accept_periods.push_back(period + 1);
      void'(expected.pop_front());
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      held_valid = 0;
      if (reset_seen && cand_valid)
        fail("cand_valid high while rst_n is asserted");
      if (reset_seen && trk_ready)
        fail("trk_ready high while rst_n is asserted");
      reset_seen = 1;
    end else begin
      reset_seen = 0;
      if ($isunknown({trk_ready, cand_valid}) || (cand_valid && $isunknown({cand_last, cand_data})))
        fail("unknown value on the track or candidate port");
      if (held_valid && !(cand_valid && cand_data === held_data && cand_last === held_last))
        fail($sformatf("candidate record changed while stalled: %s last=%0d, then valid=%0d %s last=%0d",
                       record_text(held_data), held_last, cand_valid, record_text(cand_data), cand_last));
      held_valid = cand_valid && !cand_ready;
      held_data = cand_data;
      held_last = cand_last;
      if (cand_valid) begin
        last_record_period = cycle;
        if (expected.size() == 0) begin
          fail($sformatf("record without an event: %s last=%0d", record_text(cand_data), cand_last));
        end else begin
          if (!expected[0].first_seen)
            first_record(expected[0], cycle);
          if (cand_ready)
            take_record(expected[0], cand_data, cand_last, cycle);
        end
      end
    end
  end

  // Check that rst_n clears trk_ready and cand_valid at once, before any clk edge
  always @(negedge rst_n) begin
    #0.1ns;
    if (!rst_n && cycle > 0 && (trk_ready !== 1'b0 || cand_valid !== 1'b0))
      fail($sformatf("rst_n asserted, but trk_ready %b and cand_valid %b", trk_ready, cand_valid));
  end

  // Waits

  task automatic wait_drained(int limit = 20000);
    int quiet = 0;
    int waited = 0;
    while (quiet < 8) begin
      @(clk_edge);
      quiet = (expected.size() == 0 && !frame_open && !cand_valid) ? quiet + 1 : 0;
      if (++waited > limit) begin
        fail($sformatf("%0d events still expected after %0d cycles", expected.size(), limit));
        expected.delete();
        return;
      end
    end
  endtask

  task automatic wait_trk_ready();
    int waited = 0;
    while (!trk_ready_at_edge) begin
      @(clk_edge);
      if (++waited > 2000) begin
        fail("trk_ready stays low after reset");
        return;
      end
    end
  endtask

  // Register access

  function automatic string table_name(bit old);
    return old ? "old" : "new";
  endfunction

  function automatic string response_name(bit error);
    return error ? "ERROR" : "OKAY";
  endfunction

  task automatic ahb_run();
    u_ahb.wait_edge();
    u_ahb.run();
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data, bit expect_error = 0);
    u_ahb.add_write(address, data);
    ahb_run();
    if (!u_ahb.aborted && u_ahb.error[0] != expect_error)
      fail($sformatf("write %h to %h: %s, expected %s", data, address, response_name(u_ahb.error[0]),
                     response_name(expect_error)));
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data, input bit expect_error = 0);
    u_ahb.add_read(address);
    ahb_run();
    data = u_ahb.read_data[0];
    if (!u_ahb.aborted && u_ahb.error[0] != expect_error)
      fail($sformatf("read of %h: %s, expected %s", address, response_name(u_ahb.error[0]),
                     response_name(expect_error)));
  endtask

  task automatic reg_check(logic [15:0] address, logic [31:0] value, string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value)
      fail($sformatf("%s reads %h, expected %h", name, data, value));
  endtask

  task automatic set_run(bit run);
    reg_write(REG_CTRL, {31'd0, run});
  endtask

  // Cut writes; an event opened while a write is under way may use either value
  task automatic write_cut_sig(logic [7:0] value);
    cut_sig_next = value;
    cut_curv_next = cut_curv_now;
    cut_pending = 1;
    reg_write(REG_CUT_SIG, {24'd0, value});
    cut_sig_now = value;
    cut_pending = 0;
  endtask

  task automatic write_cut_curv(logic [15:0] value);
    cut_sig_next = cut_sig_now;
    cut_curv_next = value;
    cut_pending = 1;
    reg_write(REG_CUT_CURV, {16'd0, value});
    cut_curv_now = value;
    cut_pending = 0;
  endtask

  task automatic set_cuts(logic [7:0] sig, logic [15:0] curv);
    write_cut_sig(sig);
    write_cut_curv(curv);
  endtask

  // Tables

  function automatic logic [15:0] trig_address(int entry, bit high);
    return TRIG_BASE + 16'(entry * 8) + (high ? 16'd4 : 16'd0);
  endfunction

  function automatic logic [15:0] cosh_address(int entry);
    return COSH_BASE + 16'(entry * 4);
  endfunction

  function automatic bit in_window(int entry);
    return entry < 32 || entry >= 224 || (entry >= 112 && entry < 144);
  endfunction

  // Write both tables; the windowed load covers only the entries that tracks from a narrow phi and eta window reach
  task automatic load_tables(bit random_content, bit windowed);
    int written = 0;
    int errors = 0;
    string content = random_content ? "random" : "real";
    string extent = windowed ? "windowed" : "full";
    $display("[%0t] loading %s %s tables", $realtime, extent, content);
    for (int entry = 0; entry < 256; entry++) begin
      logic [63:0] trig_word;
      logic [15:0] cosh_word;
      if (windowed && !in_window(entry))
        continue;
      if (random_content) begin
        trig_word = random64();
        trig_word[63] = chance(80);
        cosh_word = 16'(random64());
      end else begin
        trig_word = trig_expected(entry);
        cosh_word = cosh_expected(entry);
      end
      trig_table[entry] = trig_word;
      trig_written[entry] = 1;
      u_ahb.add_write(trig_address(entry, 0), trig_word[31:0]);
      u_ahb.add_write(trig_address(entry, 1), trig_word[63:32]);
      if (!windowed || entry < 32) begin
        cosh_table[entry] = cosh_word;
        cosh_written[entry] = 1;
        u_ahb.add_write(cosh_address(entry), {16'(random64()), cosh_word});
      end
      if (u_ahb.transfers.size() >= 48 || entry == 255) begin
        written += u_ahb.transfers.size();
        ahb_run();
        foreach (u_ahb.error[k])
          errors += u_ahb.error[k];
      end
    end
    if (errors > 0)
      fail($sformatf("%0d of %0d table writes answered ERROR at an idle core", errors, written));
    $display("[%0t] %0d table words written", $realtime, written);
  endtask

  task automatic check_table_entry(int lane, int entry);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] hyperbolic;
    u_ahb.add_write(REG_LANE_SEL, lane);
    u_ahb.add_read(trig_address(entry, 0));
    u_ahb.add_read(trig_address(entry, 1));
    u_ahb.add_read(cosh_address(entry));
    ahb_run();
    low = u_ahb.read_data[1];
    high = u_ahb.read_data[2];
    hyperbolic = u_ahb.read_data[3];
    if (u_ahb.error[0] || u_ahb.error[1] || u_ahb.error[2] || u_ahb.error[3])
      fail($sformatf("table read of entry %0d on lane %0d answered ERROR at an idle core", entry, lane));
    else if ({high, low} !== trig_table[entry] || hyperbolic !== {16'd0, cosh_table[entry]})
      fail($sformatf("lane %0d entry %0d reads %h %h, expected %h %h", lane, entry, {high, low}, hyperbolic,
                     trig_table[entry], cosh_table[entry]));
  endtask

  // Counters and status after the traffic has drained
  task automatic check_counters();
    logic [31:0] value;
    wait_drained();
    u_ahb.wait_edge(40);
    reg_read(REG_EVENTS, value);
    if (value != 32'(events_done))
      fail($sformatf("EVENTS reads %0d, %0d events were sent", value, events_done));
    reg_read(REG_GEOM_REJECTS, value);
    if (value < geometry_low || value > geometry_high)
      fail($sformatf("GEOM_REJECTS reads %0d, expected %0d", value, geometry_low));
    reg_read(REG_STATUS, value);
    if (value !== 32'h3)
      fail($sformatf("STATUS reads %h at an idle core, expected 3", value));
    $display("[%0t] counters: %0d events, %0d geometry rejects, %0d records", $realtime, events_done, geometry_low,
             records_done);
  endtask

  // Counter reads while events run. The interface guide (sections GEOM_REJECTS and EVENTS, and Outcomes where
  // requests meet) defines no snapshot point: a read returns the core's count of at most 16 hclk cycles earlier.
  // A read of EVENTS must therefore return a count that the core held at some time in the 16 hclk cycles before
  // the edge that ended the read's data phase, and a read of GEOM_REJECTS must lie within the bounds of that window.
  localparam int COUNTER_AGE_HCLK = 16;

  int counter_reads = 0;
  int counter_reads_behind = 0;
  int counter_values_seen = 0;
  logic [31:0] counter_last_events = '1;
  real counter_oldest_hclk = 0.0;

  function automatic string count_list(int values[$]);
    string text = "";
    foreach (values[k])
      text = {text, (k == 0) ? "" : ", ", $sformatf("%0d", values[k])};
    return text;
  endfunction

  function automatic void check_counter_read(logic [15:0] address, logic [31:0] value, bit error, realtime at);
    realtime start = at - real'(COUNTER_AGE_HCLK) * HCLK_PERIOD_NS * 1ns;
    int first = 0;
    int last = 0;
    int values[$];
    longint low;
    longint high;
    bit found = 0;
    string name = (address == REG_EVENTS) ? "EVENTS" : "GEOM_REJECTS";
    if (error) begin
      fail($sformatf("read of %s at %0t answered ERROR", name, at));
      return;
    end
    foreach (counts_history[k]) begin
      if (counts_history[k].at <= start)
        first = k;
      if (counts_history[k].at <= at)
        last = k;
    end
    low = counts_history[first].geometry_low;
    high = counts_history[first].geometry_high;
    for (int k = first; k <= last; k++) begin
      values.push_back(counts_history[k].events);
      low = (counts_history[k].geometry_low < low) ? counts_history[k].geometry_low : low;
      high = (counts_history[k].geometry_high > high) ? counts_history[k].geometry_high : high;
    end
    counter_reads++;

    if (address == REG_GEOM_REJECTS) begin
      if ($isunknown(value) || value < low || value > high)
        fail($sformatf("GEOM_REJECTS reads %0d at %0t, outside %0d to %0d, the core's bounds in the %0d hclk %s",
                       value, at, low, high, COUNTER_AGE_HCLK, "cycles before"));
      return;
    end

    foreach (values[k])
      found |= value === 32'(values[k]);
    if (!found) begin
      fail($sformatf("EVENTS reads %0d at %0t, but the core counted %s in the %0d hclk cycles before", value, at,
                     count_list(values), COUNTER_AGE_HCLK));
      return;
    end

    // The age of the value: from the time the core's count moved on from it to the read
    if (value !== 32'(counts_history[last].events)) begin
      counter_reads_behind++;
      for (int k = last; k > first; k--) begin
        if (counts_history[k - 1].events == value && counts_history[k].events != value) begin
          real age = (at - counts_history[k].at) / (HCLK_PERIOD_NS * 1ns);
          counter_oldest_hclk = (age > counter_oldest_hclk) ? age : counter_oldest_hclk;
          break;
        end
      end
    end
    if (value !== counter_last_events)
      counter_values_seen++;
    counter_last_events = value;
  endfunction

  // Reads of EVENTS and GEOM_REJECTS in turn, back to back, each checked against the core's counts
  task automatic read_counters(int count);
    logic [15:0] addresses[$];
    for (int k = 0; k < count; k++) begin
      addresses.push_back((k % 2 == 0) ? REG_EVENTS : REG_GEOM_REJECTS);
      u_ahb.add_read(addresses[k]);
    end
    ahb_run();
    if (u_ahb.aborted) begin
      fail("counter reads cut off by hresetn");
      return;
    end
    foreach (addresses[k])
      check_counter_read(addresses[k], u_ahb.read_data[k], u_ahb.error[k], u_ahb.end_time[k]);
  endtask

  function automatic void clear_counter_figures();
    counter_reads = 0;
    counter_reads_behind = 0;
    counter_values_seen = 0;
    counter_last_events = '1;
    counter_oldest_hclk = 0.0;
  endfunction

  // Resets

  // Clear the monitors' state here too, because a pulse that ends before the next clk edge is never seen at an edge
  task automatic assert_core_reset();
    rst_n = 1'b0;
    traffic_stop = 1;
    frame_open = 0;
    held_valid = 0;
    expected.delete();
    events_done = 0;
    geometry_low = 0;
    geometry_high = 0;
    geometry_accepted = 0;
    note_counts();
    last_beat_period = 0;
    last_accept_period = -1000;
  endtask

  task automatic start_up();
    #1ns;
    rst_n = 1'b0;
    hresetn = 1'b0;
    u_ahb.wait_edge(4);
    hresetn <= 1'b1;
    idle(3);
    #1.3ns;
    rst_n = 1'b1;
    wait_trk_ready();
    reg_check(REG_CTRL, 32'h0, "CTRL");
    reg_check(REG_CUT_SIG, {24'd0, CUT_SIG_RESET}, "CUT_SIG");
    reg_check(REG_CUT_CURV, {16'd0, CUT_CURV_RESET}, "CUT_CURV");
    reg_check(REG_LANE_SEL, 32'h0, "LANE_SEL");
    reg_check(REG_GEOM_REJECTS, 32'h0, "GEOM_REJECTS");
    reg_check(REG_EVENTS, 32'h0, "EVENTS");
    reg_check(REG_STATUS, 32'h3, "STATUS");
  endtask

  // Generator windows for the windowed tables
  task automatic narrow_window();
    phi_base = int'(random_range(0, 65535));
    phi_span = 4096;
    eta_base = int'(random_range(-8192, 6144));
    eta_span = 2048;
  endtask

  // Runs

  task automatic test_workload();
    int first = 8;
    int count = 24;
    longint sum;
    longint widest = 0;
    load_tables(0, 0);
    set_run(1);
    $display("[%0t] sending %0d back-to-back events of 32 passing tracks", $realtime, count);
    for (int e = 0; e < count; e++)
      send_event(32);
    wait_drained();
    for (int e = first + 1; e < count; e++)
      widest = max_value(widest, accept_periods[e] - accept_periods[e - 1]);
    sum = accept_periods[count - 1] - accept_periods[first];
    $display("[%0t] steady state over events %0d to %0d: %0d cycles, widest gap %0d", $realtime, first, count - 1, sum,
             widest);
    $display("FIGURE event_cycles %0d", (sum + count - first - 2) / (count - first - 1));
    check_counters();
  endtask

  task automatic test_latency();
    int worst = -1000;
    int best = 1000;
    int sizes[] = '{32, 5, 9, 13, 32, 13, 9, 5, 2};
    load_tables(0, 1);
    narrow_window();
    set_run(1);
    latency_checks = 1;
    latency_logging = 1;
    for (int n = 2; n <= 32; n++) begin
      wait_drained();
      idle(20);
      send_event(n);
    end
    wait_drained();
    foreach (latency_log[k]) begin
      worst = (latency_log[k] > worst) ? latency_log[k] : worst;
      best = (latency_log[k] < best) ? latency_log[k] : best;
      if (latency_tracks[k] != k + 2)
        fail($sformatf("latency sweep event %0d holds %0d tracks", k, latency_tracks[k]));
    end
    $display("[%0t] isolated events of 2 to 32 tracks: first record %0d to %0d cycles after C(N)", $realtime, best,
             worst);
    if (latency_log.size() != 31)
      fail($sformatf("latency sweep measured %0d events, expected 31", latency_log.size()));

    // The lane and merge depths are fixed, so a spread points at a wrong beat count
    if (worst != best)
      fail($sformatf("latency after C(N) varies with the event size, from %0d to %0d", best, worst));
    $display("FIGURE latency_cycles %0d", worst);

    latency_log.delete();
    latency_tracks.delete();
    $display("[%0t] small events right behind 32-track events", $realtime);
    foreach (sizes[k])
      send_event(sizes[k]);
    wait_drained();
    foreach (latency_log[k])
      $display("[%0t]   %0d tracks: %0d cycles from the estimated last pair", $realtime, latency_tracks[k],
               latency_log[k]);
    check_counters();
  endtask

  task automatic test_random_tables();
    load_tables(1, 0);
    set_run(1);
    for (int phase = 0; phase < 3; phase++) begin
      logic [7:0] sig = chance(30) ? 8'(random_range(0, 255)) : 8'(random_range(0, 64));
      logic [15:0] curv = chance(30) ? 16'(random_range(1, 65535)) : 16'(random_range(256, 16384));
      set_cuts(sig, curv);
      curvature_high = 32768;
      curvature_low = chance(50) ? 0 : 64;
      sigma_low = 0;
      sigma_high = chance(50) ? 40 : 4095;

      // Drive sigma_d0 above 4095 and eta differences past cosh entry 255, where the lanes limit them
      if (phase == 1)
        sigma_high = 9000;
      if (phase == 2) begin
        eta_base = -24000;
        eta_span = 48000;
      end
      $display("[%0t] phase %0d: CUT_SIG %h, CUT_CURV %h, 14 random events", $realtime, phase, sig, curv);
      for (int e = 0; e < 14; e++)
        send_event(int'(random_range(0, 36)), int'(random_range(0, 6)), 10);
    end
    check_counters();
  endtask

  task automatic test_stalls();
    load_tables(0, 1);
    narrow_window();
    set_run(1);
    $display("[%0t] random back-pressure on cand_ready", $realtime);
    fork
      begin
        for (int e = 0; e < 30; e++)
          send_event(int'(random_range(0, 34)), int'(random_range(0, 3)), 20);
        wait_drained();
      end
      begin
        while (expected.size() > 0 || events_done < 30) begin
          idle(1);
          cand_ready <= chance(40);
        end
        cand_ready <= 1'b1;
      end
    join

    $display("[%0t] long stall: cand_ready low while 14 events arrive", $realtime);
    idle(1);
    cand_ready <= 1'b0;
    trk_ready_low_seen = 0;
    fork
      for (int e = 0; e < 14; e++)
        send_event(int'(random_range(8, 32)));
      begin
        idle(3000);
        if (!trk_ready_low_seen)
          fail("trk_ready never fell while the event buffer was full");
        $display("[%0t] %0d events wait in the core, releasing cand_ready", $realtime, expected.size());
        cand_ready <= 1'b1;
      end
    join
    wait_drained();

    // All pairs of these events are in lane 0, so the merge must decide on the last record from what that lane
    // holds behind the record it chose, even when the record waits for the output
    $display("[%0t] records of one lane behind a stalled record", $realtime);
    for (int e = 0; e < 4; e++) begin
      logic [127:0] records[$];
      make_event(records, 4 + e % 2, 0);
      foreach (records[k])
        records[k][31:16] = 16'(phi_base + ((k == 0) ? 0 : 1024));
      cand_ready <= 1'b0;
      send_records(records, 0);
      wait (cand_valid);
      idle(6);
      cand_ready <= 1'b1;
      wait_drained();
    end

    $display("[%0t] run cleared in mid-traffic", $realtime);
    fork
      for (int e = 0; e < 12; e++)
        send_event(int'(random_range(8, 32)));
      begin
        int done_at_stop;
        wait (events_done >= 50);
        set_run(0);
        done_at_stop = events_done;
        idle(1200);
        $display("[%0t] %0d events finished after run fell, %0d wait", $realtime, events_done - done_at_stop,
                 expected.size());
        if (events_done - done_at_stop > 2)
          fail($sformatf("%0d events finished after run fell", events_done - done_at_stop));
        if (cycle - last_record_period < 400)
          fail("records still leave the core 1200 cycles after run fell");
        set_run(1);
      end
    join
    check_counters();
  endtask

  task automatic test_sizes();
    logic [127:0] records[$];
    load_tables(0, 1);
    narrow_window();
    set_run(1);
    $display("[%0t] events of 0, 1, 2, 32 and more than 32 passing tracks", $realtime);
    send_event(0, 1);
    send_event(0, 12, 20);
    send_event(1);
    send_event(1, 5, 20);
    send_event(2);
    send_event(2, 3);
    send_event(32, 6, 10);
    send_event(33);
    send_event(40, 5, 10);
    send_event(64);

    $display("[%0t] tracks with d0 of -32768", $realtime);
    make_event(records, 7, 0);
    records[0][47:32] = 16'h8000;
    records[4][47:32] = 16'h8000;
    send_records(records, 0);

    $display("[%0t] overflow with every pair a geometry reject", $realtime);
    make_event(records, 34, 0);
    foreach (records[k])
      records[k][31:16] = 16'(phi_base);
    send_records(records, 0);

    $display("[%0t] records outside an event", $realtime);
    for (int k = 0; k < 6; k++)
      send_record(make_track(1), 1'b0, k % 2);
    send_event(6);
    send_record(make_track(1), 1'b0, 1'b1);

    $display("[%0t] trk_sop inside an open event", $realtime);
    make_event(records, 9, 2);
    send_record(records[0], 1'b1, 1'b0);
    for (int k = 1; k < records.size(); k++)
      send_record(records[k], k % 3 == 0, k == records.size() - 1);
    send_record(make_track(1), 1'b1, 1'b1);
    send_event(3, 1);
    check_counters();
  endtask

  task automatic test_mixed();
    load_tables(0, 1);
    narrow_window();
    set_run(1);
    latency_checks = 1;
    latency_logging = 1;
    $display("[%0t] 60 events of mixed sizes back to back", $realtime);
    $display("[%0t] EVENTS and GEOM_REJECTS read back to back while the events run", $realtime);
    clear_counter_figures();
    begin
      bit drained = 0;
      fork
        begin
          for (int e = 0; e < 60; e++) begin
            int size = chance(20) ? int'(random_range(0, 3)) : (chance(20) ? int'(random_range(30, 36)) : int'(random_range(4, 29)));
            send_event(size, chance(30) ? int'(random_range(1, 3)) : 0);
          end
          wait_drained();
          drained = 1;
        end

        // The reads take no random numbers, so the events are those of the run without them
        while (events_done < 60 && !drained)
          read_counters(8);
      join
    end
    $display("[%0t] %0d counter reads while the events ran: EVENTS took %0d values, %0d reads were behind the %s",
             $realtime, counter_reads, counter_values_seen, counter_reads_behind,
             $sformatf("core's count, the oldest value %0.1f hclk cycles old (limit %0d)", counter_oldest_hclk,
                       COUNTER_AGE_HCLK));
    if (counter_values_seen < 30)
      fail($sformatf("EVENTS took %0d values while 60 events ran, so the reads missed most of the traffic",
                     counter_values_seen));
    begin
      int worst = -1000;
      foreach (latency_log[k])
        worst = (latency_log[k] > worst) ? latency_log[k] : worst;
      $display("[%0t] worst latency from the estimated last pair: %0d cycles over %0d events", $realtime, worst,
               latency_log.size());
    end
    check_counters();
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    logic [63:0] old_word;
    int entry = 5;
    load_tables(0, 1);
    narrow_window();
    set_cuts(8'h20, 16'h3000);
    set_run(1);

    $display("[%0t] rst_n asserted in mid-traffic, with back-pressure", $realtime);
    open_ready_checks = 0;
    traffic_stop = 0;
    fork
      for (int e = 0; e < 20 && !traffic_stop; e++)
        send_event(int'(random_range(8, 32)), 2, 10);
      while (!traffic_stop) begin
        idle(1);
        cand_ready <= chance(60);
      end
      begin
        wait (events_done >= 3);
        idle(int'(random_range(0, 40)));
        #(real'(random_range(100, 6000)) * 1ps);
        $display("[%0t] asserting rst_n with %0d events in flight", $realtime, expected.size());
        assert_core_reset();
      end
    join
    cand_ready <= 1'b1;
    idle(20);
    reg_read(REG_STATUS, value);
    if (value[1] !== 1'b0)
      fail("STATUS.core_ready reads 1 while rst_n is asserted");

    $display("[%0t] table access and cut write while the core is in reset", $realtime);
    reg_write(trig_address(entry, 0), ~trig_table[entry][31:0], 1);
    write_cut_sig(8'h28);
    idle(10);
    #0.7ns;
    rst_n = 1'b1;
    traffic_stop = 0;

    $display("[%0t] table write in the first hclk cycle after rst_n rises", $realtime);
    old_word = trig_table[entry];
    u_ahb.wait_edge();
    u_ahb.add_write(trig_address(entry, 0), ~old_word[31:0]);
    u_ahb.run();
    if (!u_ahb.error[0])
      trig_table[entry][31:0] = ~old_word[31:0];
    $display("[%0t] answered %s", $realtime, response_name(u_ahb.error[0]));
    wait_trk_ready();
    u_ahb.wait_edge(20);
    reg_check(REG_EVENTS, 32'h0, "EVENTS after rst_n");
    reg_check(REG_GEOM_REJECTS, 32'h0, "GEOM_REJECTS after rst_n");
    for (int lane = 0; lane < LANES; lane++)
      check_table_entry(lane, entry);
    reg_write(REG_LANE_SEL, 0);

    $display("[%0t] traffic after the reset", $realtime);
    for (int e = 0; e < 10; e++)
      send_event(int'(random_range(0, 32)), int'(random_range(0, 4)));
    check_counters();

    $display("[%0t] table write waiting for the core when rst_n asserts", $realtime);
    old_word = trig_table[entry + 1];
    u_ahb.wait_edge();
    u_ahb.add_write(trig_address(entry + 1, 0), ~old_word[31:0]);
    fork
      u_ahb.run();
      begin
        u_ahb.wait_edge();
        #2ns;
        assert_core_reset();
      end
    join
    if (u_ahb.aborted || !u_ahb.error[0])
      fail("a table write waiting for the core at rst_n did not end with ERROR");
    idle(12);
    rst_n = 1'b1;
    traffic_stop = 0;
    wait_trk_ready();
    u_ahb.wait_edge(10);
    for (int lane = 0; lane < LANES; lane++)
      check_table_entry(lane, entry + 1);
    reg_write(REG_LANE_SEL, 0);

    $display("[%0t] traffic after the second reset", $realtime);
    for (int e = 0; e < 8; e++)
      send_event(int'(random_range(2, 32)), int'(random_range(0, 4)));
    check_counters();

    // test_mode takes the pin past the release chain, so release it between clk edges
    $display("[%0t] rst_n with test_mode at 1 while cand_ready holds a record", $realtime);
    test_mode = 1'b1;
    cand_ready <= 1'b0;
    send_event(12);
    wait (cand_valid);
    idle(3);
    #1.7ns;
    assert_core_reset();
    cand_ready <= 1'b1;
    idle(6);
    #2.9ns;
    rst_n = 1'b1;
    traffic_stop = 0;
    wait_trk_ready();
    for (int e = 0; e < 4; e++)
      send_event(int'(random_range(2, 32)), int'(random_range(0, 4)));
    check_counters();

    // With clk at 200 ns the fabric's part of the bring-up ends within one clk cycle, so the count of clk edges from
    // the release to trk_ready is exact, and test_mode must save the two edges of the release chain
    $display("[%0t] rst_n released with test_mode at 0 and at 1, with clk at 200 ns", $realtime);
    begin
      real nominal_ns = period_ns;
      int edges[2];
      period_ns = 200.0;
      for (int mode = 0; mode < 2; mode++) begin
        test_mode = 1'(mode);
        idle(2);
        #20ns;
        assert_core_reset();
        idle(4);
        #50ns;
        rst_n = 1'b1;
        traffic_stop = 0;
        edges[mode] = 0;
        do begin
          @(clk_edge);
          edges[mode]++;
        end while (!trk_ready_at_edge && edges[mode] < 100);
      end
      $display("[%0t] trk_ready after %0d clk edges with test_mode at 0 and %0d at 1", $realtime, edges[0], edges[1]);
      if (edges[0] - edges[1] != 2)
        fail($sformatf("test_mode saves %0d clk edges of the core's release, expected 2", edges[0] - edges[1]));
      test_mode = 1'b0;
      period_ns = nominal_ns;
    end
    for (int e = 0; e < 4; e++)
      send_event(int'(random_range(2, 32)), int'(random_range(0, 4)));
    check_counters();

    // rst_n clears the core's counters, so once it has been low for more than 16 hclk cycles every read must return 0
    // until an event ends, also while the core comes up after the release and the fabric takes its first copy.
    // Events before each reset leave counts that the core no longer holds, and the release moves by an eighth of an
    // hclk cycle each time.
    $display("[%0t] counter reads across eight releases of rst_n, after events", $realtime);
    clear_counter_figures();
    for (int k = 0; k < 8; k++) begin
      for (int e = 0; e < 3; e++)
        send_event(int'(random_range(8, 32)), 2);
      wait_drained();
      u_ahb.wait_edge(COUNTER_AGE_HCLK);
      reg_check(REG_EVENTS, 32'(events_done), "EVENTS before rst_n");
      assert_core_reset();
      u_ahb.wait_edge(COUNTER_AGE_HCLK + 4);
      fork
        begin
          u_ahb.wait_edge(4);
          #(real'(k) * HCLK_PERIOD_NS / 8.0 * 1ns);
          rst_n = 1'b1;
          traffic_stop = 0;
        end
        read_counters(64);
      join
      wait_trk_ready();
    end
    $display("[%0t] %0d counter reads around the releases, each against the counts of the %0d hclk cycles before it",
             $realtime, counter_reads, COUNTER_AGE_HCLK);
    for (int e = 0; e < 4; e++)
      send_event(int'(random_range(2, 32)), int'(random_range(0, 4)));
    check_counters();

    // Short pulses in streaming traffic, each length once in a random order. The lane depth check looks back 30
    // cycles, so a pulse shorter than that ends while beats from before the fall are still in its window.
    $display("[%0t] %0d short rst_n pulses in traffic, with cand_ready low one cycle in five", $realtime,
             SHORT_PULSE_LONGEST + 1);
    begin
      int lengths[$];
      int period_ps = int'(period_ns * 1000.0);
      for (int length = 0; length <= SHORT_PULSE_LONGEST; length++)
        lengths.insert(int'(random_range(0, lengths.size())), length);
      foreach (lengths[pulse]) begin
        int fall_ps = int'(random_range(50, period_ps - 250));
        int in_flight;
        traffic_stop = 0;
        fork
          while (!traffic_stop)
            send_event(int'(random_range(0, 33)), int'(random_range(0, 2)));
          while (!traffic_stop) begin
            idle(1);
            cand_ready <= !chance(20);
          end

          // Let the fall follow a cand_last handshake by 8 to 14 cycles. An event held for the snapshot credit sends
          // its end beat about 8 cycles after the handshake, so the fall often lands just behind an end beat. A pulse
          // of no cycles must rise before the next clk edge, so the release stays in this branch.
          begin
            int finished;
            idle(int'(random_range(20, 150)));
            finished = events_done;
            wait (events_done != finished);
            idle(int'(random_range(8, 14)));
            #(fall_ps * 1ps);
            in_flight = expected.size();
            assert_core_reset();
            idle(lengths[pulse]);
            if (lengths[pulse] == 0)
              #(real'(random_range(200, period_ps - fall_ps - 50)) * 1ps);
            else
              #(real'(random_range(50, period_ps - 50)) * 1ps);
            rst_n = 1'b1;
          end
        join
        cand_ready <= 1'b1;
        traffic_stop = 0;
        $display("[%0t] pulse %0d: rst_n fell %0d ps into a cycle with %0d events in flight, low for %0d clk edges",
                 $realtime, pulse, fall_ps, in_flight, lengths[pulse]);
        wait_trk_ready();
        for (int e = 0; e < 2; e++)
          send_event(int'(random_range(0, 33)), int'(random_range(0, 2)));
        check_counters();
      end
    end
  endtask

  task automatic test_reset_fabric();
    logic [31:0] value;
    int done_at_reset;
    int entry;
    load_tables(0, 1);
    narrow_window();
    set_cuts(8'h10, 16'h5000);
    straddle_sig = 8'h10;
    straddle_curv = 16'h5000;
    set_run(1);
    traffic_stop = 0;
    open_ready_checks = 0;

    $display("[%0t] hresetn asserted in mid-traffic", $realtime);
    fork
      for (int e = 0; e < 16; e++) begin
        straddle_percent = 40;
        send_event(int'(random_range(16, 32)), 2);
      end
      begin
        wait (events_done >= 1 && expected.size() >= 3);
        #(real'(random_range(100, 24000)) * 1ps);
        done_at_reset = events_done;
        hresetn = 1'b0;
        cut_sig_next = CUT_SIG_RESET;
        cut_curv_next = CUT_CURV_RESET;
        cut_pending = 1;
        $display("[%0t] hresetn asserted, %0d events in flight", $realtime, expected.size());
        u_ahb.wait_edge(4);

        // Release on an hclk edge and start a transfer in the same cycle
        u_ahb.wait_edge();
        hresetn <= 1'b1;
        u_ahb.add_write(REG_LANE_SEL, 32'h2);
        u_ahb.add_read(REG_LANE_SEL);
        u_ahb.add_read(REG_CTRL);
        u_ahb.add_read(REG_CUT_SIG);
        u_ahb.add_read(REG_CUT_CURV);
        u_ahb.run();
        if (u_ahb.aborted || u_ahb.error[0] || u_ahb.error[1] || u_ahb.error[2] || u_ahb.error[3] || u_ahb.error[4])
          fail("register access right after hresetn answered ERROR");
        else if (u_ahb.read_data[1] !== 32'h2 || u_ahb.read_data[2] !== 32'h0 ||
                 u_ahb.read_data[3] !== {24'd0, CUT_SIG_RESET} || u_ahb.read_data[4] !== {16'd0, CUT_CURV_RESET})
          fail($sformatf("after hresetn LANE_SEL %h CTRL %h CUT_SIG %h CUT_CURV %h", u_ahb.read_data[1],
                         u_ahb.read_data[2], u_ahb.read_data[3], u_ahb.read_data[4]));
        u_ahb.wait_edge(16);
        cut_sig_now = CUT_SIG_RESET;
        cut_curv_now = CUT_CURV_RESET;
        cut_pending = 0;

        // run is 0 now, so only the events already started may finish
        idle(1500);
        $display("[%0t] %0d events finished after hresetn, %0d wait", $realtime, events_done - done_at_reset,
                 expected.size());
        if (events_done - done_at_reset > 2)
          fail($sformatf("%0d events finished after hresetn cleared run", events_done - done_at_reset));
        if (expected.size() == 0)
          fail("no event was left waiting after hresetn");
        if (cycle - last_record_period < 500)
          fail("records still leave the core 1500 cycles after hresetn cleared run");
        reg_write(REG_LANE_SEL, 0);
        set_run(1);
      end
    join
    $display("[%0t] traffic with the reset cuts", $realtime);
    straddle_percent = 40;
    for (int e = 0; e < 6; e++)
      send_event(int'(random_range(8, 32)), 2);
    straddle_percent = 0;
    check_counters();

    // The write may be done or not, but every lane must agree and the traffic must follow it
    $display("[%0t] hresetn while a table write waits for its answer", $realtime);
    entry = int'(random_range(0, 31));
    u_ahb.wait_edge();
    u_ahb.add_write(cosh_address(entry), {16'd0, ~cosh_table[entry]});
    fork
      u_ahb.run();
      begin
        u_ahb.wait_edge(2);
        #5ns;
        hresetn = 1'b0;
      end
    join
    u_ahb.wait_edge(3);
    hresetn <= 1'b1;
    u_ahb.wait_edge(20);
    reg_read(cosh_address(entry), value);
    if (value[15:0] !== cosh_table[entry] && value[15:0] !== ~cosh_table[entry])
      fail($sformatf("COSH[%0d] reads %h after a write cut off by hresetn", entry, value));
    $display("[%0t] COSH[%0d] holds the %s value", $realtime, entry, table_name(value[15:0] === cosh_table[entry]));
    cosh_table[entry] = value[15:0];
    for (int lane = 1; lane < LANES; lane++)
      check_table_entry(lane, entry);
    reg_write(REG_LANE_SEL, 0);
    set_run(1);
    for (int e = 0; e < 6; e++)
      send_event(int'(random_range(8, 32)), 2);
    check_counters();

    // With clk slower than hclk the fabric raises resync while the core still serves the read, and the link must
    // wait until the core has drained it
    $display("[%0t] hresetn while a table read is served, with clk at 40 ns", $realtime);
    begin
      real nominal_ns = period_ns;
      period_ns = 40.0;
      for (int delay = 8; delay <= 16; delay += 2) begin
        entry = int'(random_range(0, 31));
        u_ahb.wait_edge();
        u_ahb.add_read(trig_address(entry, delay % 4 == 0));
        fork
          u_ahb.run();
          begin
            u_ahb.wait_edge(delay);
            #5ns;
            hresetn = 1'b0;
            u_ahb.wait_edge();
            hresetn <= 1'b1;
          end
        join
        check_table_entry(delay % LANES, entry);
      end
      period_ns = nominal_ns;
    end
    reg_write(REG_LANE_SEL, 0);
    set_run(1);
    for (int e = 0; e < 4; e++)
      send_event(int'(random_range(8, 32)), 2);
    check_counters();
  endtask

  task automatic test_tables();
    logic [31:0] value;
    logic [127:0] records[$];
    int entry;
    load_tables(0, 0);

    $display("[%0t] read-back on every lane", $realtime);
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < 12; k++)
        check_table_entry(lane, (k == 0) ? 0 : (k == 1) ? 255 : int'(random_range(0, 255)));

    $display("[%0t] transfers that must answer ERROR", $realtime);
    for (int lane = LANES; lane < 8; lane++) begin
      reg_write(REG_LANE_SEL, lane);
      reg_check(REG_LANE_SEL, lane, "LANE_SEL");
      reg_read(trig_address(7, 0), value, 1);
      reg_read(cosh_address(7), value, 1);
    end
    reg_write(REG_LANE_SEL, 32'hFFFF_FFF9);
    reg_check(REG_LANE_SEL, 32'h1, "LANE_SEL reserved bits");
    u_ahb.add_write(REG_CTRL, 32'h0, 3'd0);
    u_ahb.add_write(REG_CUT_SIG, 32'h0, 3'd1);
    u_ahb.add_read(REG_STATUS, 3'd0);
    u_ahb.add_read(REG_CTRL);
    u_ahb.add_read(16'h0002);
    u_ahb.add_write(16'h1002, 32'h0);
    u_ahb.add_read(16'h0020);
    u_ahb.add_busy(REG_CTRL);
    u_ahb.add_read(16'h0FFC);
    u_ahb.add_write(16'h1800, 32'h0);
    u_ahb.add_read(16'h2400);
    u_ahb.add_read(REG_LANE_SEL);
    u_ahb.add_read(16'h3000);
    u_ahb.add_write(16'hFFFC, 32'h0);
    u_ahb.add_write(trig_address(3, 0), 32'h0, 3'd3);
    ahb_run();
    begin
      bit answers[] = '{1, 1, 1, 0, 1, 1, 1, 0, 1, 1, 1, 0, 1, 1, 1};
      foreach (answers[k])
        if (u_ahb.error[k] != answers[k])
          fail($sformatf("transfer %0d of the error list answered %s", k, response_name(u_ahb.error[k])));
    end

    // Interleave transfers to another slave, which write to the same addresses while hsel is low
    $display("[%0t] transfers between wait states of another slave", $realtime);
    u_ahb.add_write(REG_LANE_SEL, 32'h3);
    u_ahb.add_other(3, REG_LANE_SEL);
    u_ahb.add_read(REG_LANE_SEL);
    u_ahb.add_other(1, REG_CTRL);
    u_ahb.add_write(REG_LANE_SEL, 32'h1);
    u_ahb.add_other(2, REG_LANE_SEL);
    u_ahb.add_read(trig_address(9, 1));
    u_ahb.add_other(2);
    u_ahb.add_read(16'h0002);
    u_ahb.add_other(4, REG_LANE_SEL);
    u_ahb.add_read(REG_LANE_SEL);
    u_ahb.add_read(REG_CTRL);
    ahb_run();
    begin
      bit answers[] = '{0, 0, 0, 0, 0, 0, 0, 0, 1, 0, 0, 0};
      foreach (answers[k])
        if (u_ahb.error[k] != answers[k])
          fail($sformatf("transfer %0d among the other slave's waits answered %s", k, response_name(u_ahb.error[k])));
      if (u_ahb.read_data[2] !== 32'h3 || u_ahb.read_data[10] !== 32'h1 || u_ahb.read_data[11] !== 32'h0)
        fail($sformatf("LANE_SEL %h, %h and CTRL %h around the other slave's writes, expected 3, 1 and 0",
                       u_ahb.read_data[2], u_ahb.read_data[10], u_ahb.read_data[11]));
      if (u_ahb.read_data[6] !== trig_table[9][63:32])
        fail($sformatf("TRIG_HI[9] reads %h between waits, expected %h", u_ahb.read_data[6], trig_table[9][63:32]));
    end

    $display("[%0t] read-only registers and reserved bits", $realtime);
    reg_write(REG_STATUS, 32'h0);
    reg_write(REG_GEOM_REJECTS, 32'h1234);
    reg_write(REG_EVENTS, 32'h1234);
    reg_check(REG_GEOM_REJECTS, 32'h0, "GEOM_REJECTS after a write");
    reg_check(REG_EVENTS, 32'h0, "EVENTS after a write");
    reg_check(REG_STATUS, 32'h3, "STATUS after a write");
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    reg_check(REG_CTRL, 32'h0, "CTRL reserved bits");
    write_cut_sig(8'hFF);
    reg_write(REG_CUT_SIG, 32'hFFFF_FFFF);
    reg_check(REG_CUT_SIG, 32'hFF, "CUT_SIG reserved bits");
    write_cut_curv(16'hFFFF);
    reg_write(REG_CUT_CURV, 32'hFFFF_FFFF);
    reg_check(REG_CUT_CURV, 32'hFFFF, "CUT_CURV reserved bits");
    reg_write(cosh_address(40), 32'hFFFF_0000 | cosh_table[40]);
    reg_check(cosh_address(40), {16'd0, cosh_table[40]}, "COSH upper bits");
    set_cuts(CUT_SIG_RESET, CUT_CURV_RESET);

    $display("[%0t] table access while an event is processed", $realtime);
    set_run(1);
    entry = 77;
    fork
      send_event(32);
      begin
        wait (frame_open);
        wait (!frame_open);
        idle(40);
        reg_check(REG_STATUS, 32'h2, "STATUS while an event is processed");
        reg_write(trig_address(entry, 0), ~trig_table[entry][31:0], 1);
        reg_read(cosh_address(entry), value, 1);
      end
    join
    wait_drained();
    check_table_entry(1, entry);

    // A table write right behind run = 1 may beat the event or lose to it
    for (int delay = 1; delay <= 2; delay++) begin
      $display("[%0t] COSH[0] write %0d hclk cycles after run = 1 with an event waiting", $realtime, delay);
      set_run(0);
      narrow_window();
      trig_next = trig_table;
      cosh_next = cosh_table;
      cosh_next[0] = cosh_table[0] + 16'd2000;
      table_pending = 1;
      make_event(records, 10, 0);
      foreach (records[k])
        records[k][79:64] = 16'(eta_base);
      send_records(records, 0);
      table_pending = 0;
      idle(30);
      reg_write(REG_CTRL, 32'h1);
      u_ahb.wait_edge(delay - 1);
      u_ahb.add_write(cosh_address(0), {16'd0, cosh_next[0]});
      ahb_run();
      begin
        bit refused = u_ahb.error[0];
        wait_drained();
        $display("[%0t] answered %s, records matched the %s table", $realtime, response_name(refused),
                 table_name(last_alive_mask[0]));
        if (refused && !last_alive_mask[0])
          fail("a refused table write changed the records of the waiting event");
        if (!refused)
          cosh_table[0] = cosh_next[0];
      end
      check_table_entry(2, 0);
    end

    // With clk much slower than hclk the core's acknowledge can still be high when the next access starts, and the
    // fabric takes the answer within one clk cycle of the acknowledge
    $display("[%0t] back-to-back table reads with clk at 100 ns, slower than hclk", $realtime);
    begin
      real nominal_ns = period_ns;
      int entries[8];
      period_ns = 100.0;
      idle(2);
      foreach (entries[k]) begin
        entries[k] = int'(random_range(0, 255));
        u_ahb.add_read((k % 3 == 2) ? cosh_address(entries[k]) : trig_address(entries[k], k % 2));
      end
      ahb_run();
      foreach (entries[k]) begin
        logic [31:0] expected_word = (k % 3 == 2) ? {16'd0, cosh_table[entries[k]]} :
                                     (k % 2) ? trig_table[entries[k]][63:32] : trig_table[entries[k]][31:0];
        if (u_ahb.error[k] || u_ahb.read_data[k] !== expected_word)
          fail($sformatf("read %0d of entry %0d at the slow clk: %s %h, expected %h", k, entries[k],
                         response_name(u_ahb.error[k]), u_ahb.read_data[k], expected_word));
      end
      period_ns = nominal_ns;
      idle(2);
    end

    $display("[%0t] cut writes that complete inside an open event", $realtime);
    set_run(1);
    straddle_sig = 8'h10;
    straddle_curv = 16'h5000;
    straddle_percent = 50;
    make_event(records, 14, 4);
    for (int k = 0; k < 6; k++)
      send_record(records[k], k == 0, 1'b0);
    set_cuts(8'h10, 16'h5000);
    for (int k = 6; k < records.size(); k++)
      send_record(records[k], 1'b0, k == records.size() - 1);
    straddle_sig = CUT_SIG_RESET;
    straddle_curv = CUT_CURV_RESET;
    send_event(14, 4);
    straddle_percent = 0;
    check_counters();
  endtask

  task automatic test_saturate();
    load_tables(0, 1);
    narrow_window();
    sigma_low = 0;
    sigma_high = 2;
    set_run(1);
    $display("[%0t] events with sigma_d0 of 0 to 2", $realtime);
    for (int e = 0; e < 16; e++)
      send_event(int'(random_range(8, 32)), int'(random_range(0, 2)));
    sigma_high = 0;
    for (int e = 0; e < 4; e++)
      send_event(int'(random_range(10, 32)));
    wait_drained();
    $display("[%0t] %0d saturated keys, %0d ties with the record before", $realtime, saturated_keys, tied_keys);
    if (saturated_keys == 0 || tied_keys == 0)
      fail("no saturated or tied key was produced");

    // Every pair of these events reads a cosh of 64 and has both momenta at the 4095 limit
    $display("[%0t] pair masses that saturate: COSH entries of 64 and pT of 64 GeV or more", $realtime);
    for (int entry = 0; entry < 32; entry++) begin
      cosh_table[entry] = 16'hFFFF;
      u_ahb.add_write(cosh_address(entry), 32'h0000_FFFF);
    end
    ahb_run();
    foreach (u_ahb.error[k])
      if (u_ahb.error[k])
        fail($sformatf("COSH write %0d answered ERROR at an idle core", k));
    sigma_low = 10;
    sigma_high = 100;
    curvature_low = 0;
    curvature_high = 256;
    for (int e = 0; e < 4; e++)
      send_event(int'(random_range(10, 16)));
    wait_drained();
    $display("[%0t] %0d saturated masses", $realtime, saturated_masses);
    if (saturated_masses == 0)
      fail("no saturated mass was produced");
    check_counters();
  endtask

  task automatic test_geometry();
    logic [127:0] records[$];
    load_tables(0, 1);
    narrow_window();
    set_run(1);
    $display("[%0t] parallel and antiparallel tracks", $realtime);
    make_event(records, 8, 0);
    foreach (records[k])
      records[k][31:16] = 16'(phi_base);
    send_records(records, 0);
    make_event(records, 16, 0);
    foreach (records[k])
      records[k][31:16] = 16'(phi_base + ((k % 2) ? 32768 : 0) + random_range(0, 255));
    send_records(records, 0);
    for (int e = 0; e < 12; e++) begin
      make_event(records, int'(random_range(4, 32)), 0);
      foreach (records[k])
        if (chance(50))
          records[k][31:16] = 16'(phi_base + ((k % 3 == 0) ? 32768 : 0));
      send_records(records, 0);
    end
    check_counters();
    if (geometry_low == 0)
      fail("no geometry reject was produced");
  endtask

  task automatic test_round_boundary();
    int cases[] = '{8, 3, 4, 9, 7, 8, 12, 7, 9, 32, 3, 4, 32, 7, 9, 32, 27, 28, 13, 3, 12, 32, 0, 31, 17, 15, 16};
    load_tables(0, 1);
    narrow_window();
    set_cuts(8'h00, 16'hFFFF);
    set_run(1);
    for (int c = 0; c < cases.size() / 3; c++) begin
      logic [127:0] records[$];
      logic [63:0] first[$];
      int rejects;
      int n = cases[3 * c];
      int i = cases[3 * c + 1];
      int j = cases[3 * c + 2];
      logic [127:0] words[$];
      sigma_low = 3000;
      sigma_high = 4000;
      make_event(records, n, 0);
      foreach (records[k])
        records[k][47:32] = 16'(random_range(1, 40));

      // One strong pair: small errors, large impact parameters and an opening angle of 4 to 20 degrees
      records[i][95:80] = 16'd2;
      records[j][95:80] = 16'd3;
      records[i][47:32] = -16'(random_range(1500, 4000));
      records[j][47:32] = 16'(random_range(1500, 4000));
      records[j][31:16] = records[i][31:16] + 16'(random_range(768, 3584));
      foreach (records[k])
        words.push_back(stored_word(records[k]));
      event_records(words, 0, trig_table, cosh_table, first, rejects);
      if (first[0][28:24] != i || first[0][33:29] != j)
        fail($sformatf("directed event %0d does not lead with pair (%0d, %0d): %s", c, i, j, record_text(first[0])));
      $display("[%0t] %0d tracks, strong pair (%0d, %0d)", $realtime, n, i, j);
      send_records(records, 0);
    end
    check_counters();
  endtask

  // Main sequence

  initial begin
    string test_name;
    int seed;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    $timeformat(-9, 1, " ns", 12);
    $display("[%0t] run %s, seed %0d, clk period %0.3f ns", $realtime, test_name, seed, period_ns);
    for (int entry = 0; entry < 256; entry++) begin
      trig_table[entry] = '0;
      cosh_table[entry] = '0;
      trig_written[entry] = 0;
      cosh_written[entry] = 0;
    end
    note_counts();
    start_up();
    case (test_name)
      "workload":       test_workload();
      "latency":        test_latency();
      "random_tables":  test_random_tables();
      "stalls":         test_stalls();
      "sizes":          test_sizes();
      "mixed":          test_mixed();
      "reset_core":     test_reset_core();
      "reset_fabric":   test_reset_fabric();
      "tables":         test_tables();
      "saturate":       test_saturate();
      "geometry":       test_geometry();
      "round_boundary": test_round_boundary();
      default:          fail($sformatf("unknown run %s", test_name));
    endcase
    wait_drained();
    if (frame_open)
      fail("an event is still open at the end of the run");
    $display("[%0t] %0d events and %0d records checked in %0d clk cycles", $realtime, events_pushed, records_done,
             cycle);
    if (failures > 0)
      $fatal(1, "BENCH FAIL %0d checks failed", failures);
    $display("BENCH PASS");
    $finish;
  end

endmodule
