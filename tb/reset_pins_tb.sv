// Balvi-VTX table pins across core resets

module reset_pins_tb;
  import vtx_tb_pkg::*;

  localparam int LANES = 4;
  localparam real HCLK_PERIOD_NS = 24.95;
  localparam int REPORT_LIMIT = 20;
  localparam int LATE_WINDOW_PS = 400;
  localparam int SLICE_ENTRIES = 8;
  localparam longint WATCHDOG_CYCLES = 3000000;

  // Register map
  localparam logic [15:0] REG_CTRL = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_CUT_SIG = 16'h0008;
  localparam logic [15:0] REG_CUT_CURV = 16'h000C;
  localparam logic [15:0] REG_LANE_SEL = 16'h0010;
  localparam logic [15:0] TRIG_BASE = 16'h1000;
  localparam logic [15:0] COSH_BASE = 16'h2000;

  // Cuts of the traffic phase, as in the bench's reset_core run
  localparam logic [7:0] TRAFFIC_CUT_SIG = 8'h20;
  localparam logic [15:0] TRAFFIC_CUT_CURV = 16'h3000;

  // Clocks and resets

  real period_ns = 6.652;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns * 0.5ns) clk = ~clk;
  end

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
    .cand_ready    (1'b1),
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
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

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

  // Failures

  int checks_failed = 0;
  string first_failure = "";
  string phase_failure = "";

  function automatic void report(string message);
    checks_failed++;
    if (first_failure == "")
      first_failure = message;
    if (phase_failure == "")
      phase_failure = message;
    if (checks_failed <= REPORT_LIMIT)
      $display("RESET PINS FAIL at %0t: %s", $realtime, message);
  endfunction

  // Rising clk edges and watchdog

  realtime clk_rise = -1.0;
  bit pins_on = 0;
  longint cycle = 0;
  logic trk_ready_at_edge;
  event clk_edge;

  always @(posedge clk) begin
    clk_rise = $realtime;
    pins_on = 1;
    trk_ready_at_edge = trk_ready;
    -> clk_edge;
    cycle++;
    if (cycle == WATCHDOG_CYCLES)
      $fatal(1, "RESET PINS FAIL watchdog expired after %0d clk cycles", WATCHDOG_CYCLES);
  end

  // Macro pins of both tables in every lane, and stage 1's pair flag

  int pin_changes = 0;
  logic [LANES-1:0] stage1_pair;

  function automatic void pin_moved(int lane, string table_name, string pin, int width, logic [7:0] was,
                                    logic [7:0] now);
    string was_text = (width == 1) ? $sformatf("%b", was[0]) : $sformatf("%h", was);
    string now_text = (width == 1) ? $sformatf("%b", now[0]) : $sformatf("%h", now);
    report($sformatf("lane %0d %s %s changed from %s to %s, %0.3f ns after the clk edge at %0t", lane, table_name,
                     pin, was_text, now_text, ($realtime - clk_rise), clk_rise));
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pins
    assign stage1_pair[lane] = dut.g_lane[lane].u_lane.s1_pair;

    for (genvar table_index = 0; table_index < 2; table_index++) begin : g_table
      localparam string TABLE_NAME = (table_index == 0) ? "u_trig_table" : "u_cosh_table";
      logic men;
      logic wen;
      logic ren;
      logic [7:0] addr;
      logic men_before;
      logic wen_before;
      logic ren_before;
      logic [7:0] addr_before;

      if (table_index == 0) begin : g_trig
        assign men = dut.g_lane[lane].u_lane.u_trig_table.u_macro.A_MEN;
        assign wen = dut.g_lane[lane].u_lane.u_trig_table.u_macro.A_WEN;
        assign ren = dut.g_lane[lane].u_lane.u_trig_table.u_macro.A_REN;
        assign addr = dut.g_lane[lane].u_lane.u_trig_table.u_macro.A_ADDR;
      end else begin : g_cosh
        assign men = dut.g_lane[lane].u_lane.u_cosh_table.u_macro.A_MEN;
        assign wen = dut.g_lane[lane].u_lane.u_cosh_table.u_macro.A_WEN;
        assign ren = dut.g_lane[lane].u_lane.u_cosh_table.u_macro.A_REN;
        assign addr = dut.g_lane[lane].u_lane.u_cosh_table.u_macro.A_ADDR;
      end

      always @(men or wen or ren or addr) begin
        if (pins_on) begin
          pin_changes++;
          if ($realtime != clk_rise) begin
            if (men !== men_before)
              pin_moved(lane, TABLE_NAME, "A_MEN", 1, {7'd0, men_before}, {7'd0, men});
            if (wen !== wen_before)
              pin_moved(lane, TABLE_NAME, "A_WEN", 1, {7'd0, wen_before}, {7'd0, wen});
            if (ren !== ren_before)
              pin_moved(lane, TABLE_NAME, "A_REN", 1, {7'd0, ren_before}, {7'd0, ren});
            if (addr !== addr_before)
              pin_moved(lane, TABLE_NAME, "A_ADDR", 8, addr_before, addr);
          end
        end
        men_before = men;
        wen_before = wen;
        ren_before = ren;
        addr_before = addr;
      end
    end
  end

  // Table contents as software wrote them

  logic [63:0] trig_table[256];
  logic [15:0] cosh_table[256];

  function automatic logic [15:0] word_address(int entry, int word);
    return (word == 2) ? COSH_BASE + 16'(entry * 4) : TRIG_BASE + 16'(entry * 8) + 16'(word * 4);
  endfunction

  function automatic logic [31:0] word_value(int entry, int word);
    case (word)
      0:       return trig_table[entry][31:0];
      1:       return trig_table[entry][63:32];
      default: return {16'd0, cosh_table[entry]};
    endcase
  endfunction

  function automatic void set_word(int entry, int word, logic [31:0] value);
    case (word)
      0:       trig_table[entry][31:0] = value;
      1:       trig_table[entry][63:32] = value;
      default: cosh_table[entry] = value[15:0];
    endcase
  endfunction

  function automatic string word_name(int entry, int word);
    string names[3] = '{"TRIG_LO", "TRIG_HI", "COSH"};
    return $sformatf("%s[%0d]", names[word], entry);
  endfunction

  function automatic string response_name(bit error);
    return error ? "ERROR" : "OKAY";
  endfunction

  // Register access

  task automatic ahb_run();
    u_ahb.wait_edge();
    u_ahb.run();
  endtask

  task automatic wait_core_ready();
    int reads = 0;
    logic [31:0] status = '0;
    while (status[1] !== 1'b1 && reads < 40) begin
      u_ahb.add_read(REG_STATUS);
      ahb_run();
      if (u_ahb.error[0])
        report("STATUS read answered ERROR");
      status = u_ahb.read_data[0];
      reads++;
    end
    if (status[1] !== 1'b1)
      report($sformatf("STATUS.core_ready still reads %b after %0d reads", status[1], reads));

    // Let table accesses start past the eight hclk cycles after rst_n rises, where ERROR is allowed
    u_ahb.wait_edge(8);
  endtask

  // Load every entry of both tables with random words
  task automatic load_tables();
    int errors = 0;
    int written = 0;
    $display("[%0t] loading all 256 entries of both tables", $realtime);
    for (int entry = 0; entry < 256; entry++) begin
      trig_table[entry] = random64();
      cosh_table[entry] = 16'(random64());
      for (int word = 0; word < 3; word++)
        u_ahb.add_write(word_address(entry, word), (word == 2) ? {16'(random64()), cosh_table[entry]} :
                                                                  word_value(entry, word));
      if (u_ahb.transfers.size() >= 48 || entry == 255) begin
        written += u_ahb.transfers.size();
        ahb_run();
        foreach (u_ahb.error[k])
          errors += u_ahb.error[k];
      end
    end
    if (errors > 0)
      report($sformatf("%0d of %0d table writes answered ERROR at an idle core", errors, written));
    $display("[%0t] %0d table words written", $realtime, written);
  endtask

  // Read the given entries back in every lane. The word at written_entry may hold its old or its new value.
  int words_read = 0;
  bit entry_read[LANES][256];

  task automatic check_entries(int entries[$], int written_entry = -1, int written_word = -1,
                               logic [31:0] old_value = '0, logic [31:0] new_value = '0, bit must_be_new = 0);
    logic [31:0] lane_values[LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      int index = 0;
      u_ahb.add_write(REG_LANE_SEL, lane);
      foreach (entries[k])
        for (int word = 0; word < 3; word++)
          u_ahb.add_read(word_address(entries[k], word));
      ahb_run();
      if (u_ahb.error[0])
        report($sformatf("LANE_SEL write of %0d answered ERROR", lane));
      foreach (entries[k]) begin
        entry_read[lane][entries[k]] = 1;
        for (int word = 0; word < 3; word++) begin
          logic [31:0] value;
          index++;
          value = u_ahb.read_data[index];
          words_read++;
          if (u_ahb.error[index]) begin
            report($sformatf("lane %0d %s read answered ERROR at an idle core", lane, word_name(entries[k], word)));
          end else if (entries[k] == written_entry && word == written_word) begin
            lane_values[lane] = value;
            if (value !== new_value && (must_be_new || value !== old_value))
              report($sformatf("lane %0d %s reads %h after a write cut by rst_n, expected %s%h", lane,
                               word_name(entries[k], word), value, must_be_new ? "" : $sformatf("%h or ", old_value),
                               new_value));
            else if (lane > 0 && value !== lane_values[0])
              report($sformatf("lane %0d %s reads %h, lane 0 %h", lane, word_name(entries[k], word), value,
                               lane_values[0]));
          end else if (value !== word_value(entries[k], word)) begin
            report($sformatf("lane %0d %s reads %h, expected %h", lane, word_name(entries[k], word), value,
                             word_value(entries[k], word)));
          end
        end
      end
    end
    if (written_entry >= 0)
      set_word(written_entry, written_word, lane_values[0]);
  endtask

  // Entries that a wrong address bit or a step of one would reach, and a slice that moves each trial
  function automatic void neighbours(int entry, int slice_start, output int entries[$]);
    bit taken[256];
    entries.delete();
    for (int bit_index = 0; bit_index < 8; bit_index++)
      taken[entry ^ (1 << bit_index)] = 1;
    taken[entry] = 1;
    taken[(entry + 1) % 256] = 1;
    taken[(entry + 255) % 256] = 1;
    for (int k = 0; k < SLICE_ENTRIES; k++)
      taken[(slice_start + k) % 256] = 1;
    for (int k = 0; k < 256; k++)
      if (taken[k])
        entries.push_back(k);
  endfunction

  // One trial: rst_n falls the given time after the edge at which a lane takes the granted write
  int answered_error = 0;
  int answered_okay = 0;
  int held_new = 0;
  int held_old = 0;

  task automatic trial(int number, int entry, int word, int offset_ps, int hold_cycles, int release_ps);
    logic [31:0] old_value = word_value(entry, word);
    logic [31:0] new_value = old_value ^ ((word == 2) ? {16'd0, 16'(random_range(1, 65535))} :
                                                        32'(random_range(1, 32'hFFFF_FFFF)));
    int entries[$];
    bit granted = 0;
    bit in_lanes = 0;
    bit refused;
    realtime fall_offset;

    u_ahb.wait_edge();
    u_ahb.add_write(word_address(entry, word), new_value);
    fork
      u_ahb.run();
      begin
        fork
          begin
            wait (dut.g_lane[0].u_lane.tbl_req_q === 1'b1);
            granted = 1;
          end
          repeat (400) @(posedge clk);
        join_any
        disable fork;
        if (granted) begin
          #(offset_ps * 1ps);
          in_lanes = dut.g_lane[0].u_lane.tbl_req_q === 1'b1;
          fall_offset = $realtime - clk_rise;
          rst_n = 1'b0;
          repeat (hold_cycles) @(posedge clk);
          #(release_ps * 1ps);
          rst_n = 1'b1;
        end
      end
    join

    if (!granted) begin
      report($sformatf("trial %0d: the write of %s never reached the lanes", number, word_name(entry, word)));
      return;
    end
    if (!in_lanes)
      report($sformatf("trial %0d: the write had left the lanes when rst_n fell", number));
    refused = u_ahb.error[0];
    if (u_ahb.aborted)
      report($sformatf("trial %0d: the write got no answer", number));
    else if (refused)
      answered_error++;
    else
      answered_okay++;

    // Poll STATUS only once its core_ready can no longer show the state from before the fall
    u_ahb.wait_edge(4);
    wait_core_ready();
    neighbours(entry, number * SLICE_ENTRIES, entries);
    check_entries(entries, entry, word, old_value, new_value, !refused);
    if (word_value(entry, word) === new_value)
      held_new++;
    else
      held_old++;
    $display("[%0t] trial %0d: %s written, rst_n fell %0.3f ns after the edge (%0d ps before the next), %0d %s",
             $realtime, number, word_name(entry, word), fall_offset, int'(period_ns * 1000.0) - offset_ps,
             hold_cycles, $sformatf("cycles low: %s, %s value, %0d entries read back", response_name(refused),
                                    (word_value(entry, word) === new_value) ? "new" : "old", entries.size()));
  endtask

  function automatic int clk_period_ps();
    return int'(period_ns * 1000.0);
  endfunction

  // Every fourth fall lies in the last few hundred ps of the cycle, and the others are spread over it
  function automatic int fall_offset_ps(int number, int trials);
    int period_ps = clk_period_ps();
    int spread = trials - trials / 4;
    int offset_ps;
    if (number % 4 == 3)
      offset_ps = period_ps - int'(random_range(1, LATE_WINDOW_PS));
    else
      offset_ps = int'((longint'(number - number / 4) * period_ps + random_range(0, period_ps - 1)) / spread);
    return (offset_ps < 1) ? 1 : (offset_ps > period_ps - 1) ? period_ps - 1 : offset_ps;
  endfunction

  // Draw each trial's numbers in a fixed order, so that a seed gives the same trials in every simulator
  task automatic run_trials(int trials);
    for (int number = 0; number < trials; number++) begin
      int entry = int'(random_range(0, 255));
      int offset_ps = fall_offset_ps(number, trials);
      int hold_cycles = int'(random_range(1, 6));
      int release_ps = int'(random_range(300, clk_period_ps() - 300));
      trial(number, entry, number % 3, offset_ps, hold_cycles, release_ps);
    end
  endtask

  task automatic read_all();
    for (int start = 0; start < 256; start += 16) begin
      int entries[$];
      for (int entry = start; entry < start + 16; entry++)
        entries.push_back(entry);
      check_entries(entries);
    end
  endtask

  // Failed checks of each phase
  int phase_start_count = 0;

  function automatic void start_phase();
    phase_start_count = checks_failed + failures;
    phase_failure = "";
  endfunction

  function automatic string phase_result();
    int count = checks_failed + failures - phase_start_count;
    return $sformatf("%0d failed check%s%s", count, (count == 1) ? "" : "s",
                     (phase_failure == "") ? "" : {", the first: ", phase_failure});
  endfunction

  // Register writes that must answer OKAY
  task automatic reg_write(logic [15:0] address, logic [31:0] data, string name);
    u_ahb.add_write(address, data);
    ahb_run();
    if (u_ahb.aborted || u_ahb.error[0])
      report($sformatf("write of %h to %s answered %s", data, name, u_ahb.aborted ? "nothing" : "ERROR"));
  endtask

  // Force lane 1's trigonometric address to another entry between the edges of a granted write of TRIG_LO.
  // The pin check must report that change and nothing else.
  logic [7:0] forced;

  task automatic force_pin();
    int entry = int'(random_range(0, 255));
    int other = entry ^ 8'h5A;
    logic [31:0] old_value = word_value(entry, 0);
    logic [31:0] new_value = ~old_value;
    logic [31:0] entry_read;
    logic [31:0] other_read;

    forced = 8'(other);
    u_ahb.wait_edge();
    u_ahb.add_write(word_address(entry, 0), new_value);
    fork
      u_ahb.run();
      begin
        fork
          wait (dut.g_lane[1].u_lane.tbl_req_q === 1'b1);
          repeat (400) @(posedge clk);
        join_any
        disable fork;
        if (dut.g_lane[1].u_lane.tbl_req_q !== 1'b1) begin
          report($sformatf("the write of %s never reached lane 1", word_name(entry, 0)));
        end else begin
          #(period_ns * 0.4ns);
          if (g_pins[1].g_table[0].men !== 1'b1 || g_pins[1].g_table[0].wen !== 1'b1 ||
              g_pins[1].g_table[0].addr !== 8'(entry))
            report($sformatf("lane 1 u_trig_table is not writing %s before the force", word_name(entry, 0)));
          $display("[%0t] forcing lane 1 u_trig_table addr from %h to %h while the lanes write %s", $realtime,
                   g_pins[1].g_table[0].addr, forced, word_name(entry, 0));
          force dut.g_lane[1].u_lane.u_trig_table.addr = forced;

          // Release after the edge's register updates, so that the change back lies in the edge's time step. The
          // macro then takes the write at the forced entry.
          @(posedge clk);
          wait (dut.g_lane[1].u_lane.tbl_req_q === 1'b0);
          release dut.g_lane[1].u_lane.u_trig_table.addr;
        end
      end
    join
    if (u_ahb.aborted || u_ahb.error[0])
      report($sformatf("the write of %s under the forced address answered %s", word_name(entry, 0),
                       u_ahb.aborted ? "nothing" : "ERROR"));

    // Show where lane 1 took the write
    u_ahb.add_write(REG_LANE_SEL, 1);
    u_ahb.add_read(word_address(entry, 0));
    u_ahb.add_read(word_address(other, 0));
    ahb_run();
    entry_read = u_ahb.read_data[1];
    other_read = u_ahb.read_data[2];
    $display("[%0t] lane 1 reads %h (%s) at %s and %h (%s) at %s", $realtime, entry_read,
             (entry_read === new_value) ? "written" : (entry_read === old_value) ? "old" : "other",
             word_name(entry, 0), other_read,
             (other_read === new_value) ? "written" : (other_read === word_value(other, 0)) ? "old" : "other",
             word_name(other, 0));

    // Write both entries again in every lane, since lane 1 holds the word at the forced entry
    reg_write(word_address(entry, 0), new_value, word_name(entry, 0));
    reg_write(word_address(other, 0), word_value(other, 0), word_name(other, 0));
    set_word(entry, 0, new_value);
  endtask

  // Track port

  function automatic logic [127:0] passing_track();
    logic [127:0] record = {random64(), random64()};
    longint sigma = random_range(10, 100);
    longint d0 = (longint'(TRAFFIC_CUT_SIG) * sigma) / 16 + 1 + random_range(0, 300);
    longint curvature = random_range(64, longint'(TRAFFIC_CUT_CURV) - 1);
    if (chance(50))
      d0 = -d0;
    if (chance(50))
      curvature = -curvature;
    record[15:0] = 16'(curvature);
    record[47:32] = 16'(d0);
    record[79:64] = 16'(random_range(-8192, 8191));
    record[95:80] = 16'(sigma);
    return record;
  endfunction

  // Hold a record until it is taken, also across a core reset
  task automatic send_record(logic [127:0] record, bit sop, bit eop);
    trk_valid <= 1'b1;
    trk_data <= record;
    trk_sop <= sop;
    trk_eop <= eop;
    do
      @(clk_edge);
    while (!trk_ready_at_edge);
    trk_valid <= 1'b0;
    trk_sop <= 1'b0;
    trk_eop <= 1'b0;
  endtask

  // Send events of 4 to 32 passing tracks back to back, and finish the event under way once traffic_on falls
  bit traffic_on = 0;
  int events_sent = 0;

  task automatic send_traffic();
    while (traffic_on) begin
      int tracks = int'(random_range(4, 32));
      for (int k = 0; k < tracks; k++)
        send_record(passing_track(), k == 0, k == tracks - 1);
      events_sent++;
    end
  endtask

  // One traffic trial: rst_n falls the given time after an edge at which some lane's stage 1 takes a pair
  int falls = 0;
  int falls_on_pair = 0;
  int lane_falls[LANES];

  function automatic bit pair_in_stage1();
    return (|stage1_pair) === 1'b1;
  endfunction

  function automatic string lane_list(logic [LANES-1:0] lanes);
    string text = "";
    for (int lane = 0; lane < LANES; lane++)
      if (lanes[lane] === 1'b1)
        text = {text, (text == "") ? "" : " ", $sformatf("%0d", lane)};
    return (text == "") ? "none" : text;
  endfunction

  task automatic traffic_trial(int number, int lead_cycles, int offset_ps, int hold_cycles, int release_ps);
    logic [LANES-1:0] lanes;
    realtime fall_offset;
    int waited = 0;
    int cycles_up = 0;

    repeat (lead_cycles) @(posedge clk);

    // Probe just after each edge, once the edge's register updates are done
    do begin
      @(posedge clk);
      #1ps;
      waited++;
    end while (!pair_in_stage1() && waited < 2000);
    if (!pair_in_stage1()) begin
      report($sformatf("traffic trial %0d: no lane took a pair into stage 1 in %0d cycles", number, waited));
      return;
    end

    #((offset_ps - 1) * 1ps);
    lanes = stage1_pair;
    falls_on_pair += pair_in_stage1();
    fall_offset = $realtime - clk_rise;
    rst_n = 1'b0;
    falls++;
    for (int lane = 0; lane < LANES; lane++)
      lane_falls[lane] += (lanes[lane] === 1'b1);
    repeat (hold_cycles) @(posedge clk);
    #(release_ps * 1ps);
    rst_n = 1'b1;

    // Wait for the core to come up
    do begin
      @(clk_edge);
      cycles_up++;
    end while (!trk_ready_at_edge && cycles_up < 2000);
    if (!trk_ready_at_edge)
      report($sformatf("traffic trial %0d: trk_ready still low %0d cycles after rst_n rose", number, cycles_up));
    $display("[%0t] traffic trial %0d: rst_n fell %0.3f ns after the edge with a stage 1 pair in lanes %s, %0d %s",
             $realtime, number, fall_offset, lane_list(lanes), hold_cycles,
             $sformatf("cycles low, trk_ready %0d cycles after the release", cycles_up));
  endtask

  // Let rst_n fall on stage 1 pairs in running traffic. The phase writes no table.
  task automatic run_traffic(int trials);
    int lead_cycles[$];
    int offsets_ps[$];
    int holds[$];
    int releases_ps[$];
    int reads = 0;
    logic [31:0] status = '0;

    // Draw the trials first, so that only the track generator draws while the phase runs
    for (int number = 0; number < trials; number++) begin
      lead_cycles.push_back(int'(random_range(0, 200)));
      offsets_ps.push_back(fall_offset_ps(number, trials));
      holds.push_back(int'(random_range(1, 6)));
      releases_ps.push_back(int'(random_range(300, clk_period_ps() - 300)));
    end

    $display("[%0t] traffic with CUT_SIG %h and CUT_CURV %h, %0d falls of rst_n on stage 1 pairs", $realtime,
             TRAFFIC_CUT_SIG, TRAFFIC_CUT_CURV, trials);
    reg_write(REG_CUT_SIG, {24'd0, TRAFFIC_CUT_SIG}, "CUT_SIG");
    reg_write(REG_CUT_CURV, {16'd0, TRAFFIC_CUT_CURV}, "CUT_CURV");
    reg_write(REG_CTRL, 32'd1, "CTRL");
    traffic_on = 1;
    fork
      send_traffic();
      begin
        foreach (offsets_ps[number])
          traffic_trial(number, lead_cycles[number], offsets_ps[number], holds[number], releases_ps[number]);
        traffic_on = 0;
      end
    join

    // Stop the scheduler, so that the core stays idle for the read-back
    reg_write(REG_CTRL, 32'd0, "CTRL");
    while (status[0] !== 1'b1 && reads < 400) begin
      u_ahb.add_read(REG_STATUS);
      ahb_run();
      status = u_ahb.read_data[0];
      reads++;
    end
    if (status[0] !== 1'b1)
      report($sformatf("STATUS.idle still reads %b after %0d reads", status[0], reads));
    u_ahb.wait_edge(8);

    $display("[%0t] %0d events sent; %0d of %0d falls with a pair in stage 1 (lanes 0 to 3: %0d, %0d, %0d, %0d)",
             $realtime, events_sent, falls_on_pair, falls, lane_falls[0], lane_falls[1], lane_falls[2],
             lane_falls[3]);
    if (falls_on_pair == 0 || falls_on_pair * 2 < trials)
      report($sformatf("only %0d of %0d falls in traffic found a pair in stage 1", falls_on_pair, trials));
  endtask

  // Main sequence

  initial begin
    string fault;
    int seed;
    int trials;
    int traffic_trials;
    fault = "";
    seed = 1;
    trials = 40;
    traffic_trials = 40;
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("traffic_trials=%d", traffic_trials));
    random_seed(seed);
    $timeformat(-9, 3, " ns", 12);
    $display("[%0t] table pins across core resets, clk period %0.3f ns, seed %0d, %0d write and %0d traffic trials%s",
             $realtime, period_ns, seed, trials, traffic_trials, (fault == "") ? "" : {", fault ", fault});

    // Power-up resets
    #1ns;
    rst_n = 1'b0;
    hresetn = 1'b0;
    u_ahb.wait_edge(4);
    hresetn <= 1'b1;
    repeat (3) @(posedge clk);
    #1.3ns;
    rst_n = 1'b1;
    wait_core_ready();
    load_tables();

    if (fault == "pins")
      force_pin();
    else if (fault != "")
      report($sformatf("unknown fault %s", fault));

    // Run the write trials at an idle core
    start_phase();
    run_trials(trials);

    $display("[%0t] reading back all 256 entries in every lane", $realtime);
    read_all();
    foreach (entry_read[lane, entry])
      if (!entry_read[lane][entry])
        report($sformatf("lane %0d entry %0d was never read back", lane, entry));

    $display("[%0t] %0d trials (%0d in the last %0d ps of the cycle): %0d ERROR, %0d OKAY, %0d %s", $realtime, trials,
             trials / 4, LATE_WINDOW_PS, answered_error, answered_okay, held_new,
             $sformatf("new and %0d old values; %0d words read back, %0d pin changes watched", held_old, words_read,
                       pin_changes));
    if (answered_error + answered_okay != trials)
      report($sformatf("%0d of %0d trials got an answer", answered_error + answered_okay, trials));
    $display("[%0t] write trials: %s", $realtime, phase_result());

    // Run the traffic trials and read every table back
    start_phase();
    run_traffic(traffic_trials);
    $display("[%0t] reading back all 256 entries in every lane after the traffic", $realtime);
    read_all();
    $display("[%0t] %0d words read back and %0d pin changes watched in all", $realtime, words_read, pin_changes);
    $display("[%0t] traffic trials: %s", $realtime, phase_result());

    if (checks_failed + failures > 0) begin
      string count;
      count = $sformatf("%0d failed check%s", checks_failed + failures, (checks_failed + failures > 1) ? "s" : "");
      $error("%s", count);
      $display("RESET PINS FAIL %s, the first: %s", count, (first_failure != "") ? first_failure : "in the bus monitor");
    end else begin
      $display("RESET PINS PASS");
    end
    $finish;
  end

endmodule
