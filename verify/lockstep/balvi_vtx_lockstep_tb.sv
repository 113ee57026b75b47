// Balvi-VTX lockstep testbench

module balvi_vtx_lockstep_tb;
  import vtx_tb_pkg::*;

  localparam int LANES = 4;
  localparam int SCAN_CHAINS = 32;
  localparam real CLK_PERIOD_NS = 6.652;
  localparam real HCLK_PERIOD_NS = 24.95;
  localparam longint WATCHDOG_CYCLES = 150000;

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

  // Clocks

  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial forever #(CLK_PERIOD_NS * 0.5ns) clk = ~clk;

  // Start hclk at an odd offset so that its edges drift against clk
  initial begin
    #3.7ns;
    forever #(HCLK_PERIOD_NS * 0.5ns) hclk = ~hclk;
  end

  // Inputs, shared by both copies

  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic trk_valid = 1'b0;
  logic trk_sop = 1'b0;
  logic trk_eop = 1'b0;
  logic [127:0] trk_data = '0;
  logic cand_ready = 1'b1;
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_other_ready;

  // Outputs of each copy

  logic new_trk_ready;
  logic new_cand_valid;
  logic new_cand_last;
  logic [63:0] new_cand_data;
  logic new_hreadyout;
  logic new_hresp;
  logic [31:0] new_hrdata;
  logic [SCAN_CHAINS-1:0] new_scan_out;

  logic released_trk_ready;
  logic released_cand_valid;
  logic released_cand_last;
  logic [63:0] released_cand_data;
  logic released_hreadyout;
  logic released_hresp;
  logic [31:0] released_hrdata;
  logic [SCAN_CHAINS-1:0] released_scan_out;

  balvi_vtx u_new (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .trk_valid     (trk_valid),
    .trk_ready     (new_trk_ready),
    .trk_sop       (trk_sop),
    .trk_eop       (trk_eop),
    .trk_data      (trk_data),
    .cand_valid    (new_cand_valid),
    .cand_ready    (cand_ready),
    .cand_last     (new_cand_last),
    .cand_data     (new_cand_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (new_hreadyout),
    .ahb_hresp     (new_hresp),
    .ahb_hrdata    (new_hrdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (new_scan_out)
  );

  rel_balvi_vtx u_released (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .trk_valid     (trk_valid),
    .trk_ready     (released_trk_ready),
    .trk_sop       (trk_sop),
    .trk_eop       (trk_eop),
    .trk_data      (trk_data),
    .cand_valid    (released_cand_valid),
    .cand_ready    (cand_ready),
    .cand_last     (released_cand_last),
    .cand_data     (released_cand_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (released_hreadyout),
    .ahb_hresp     (released_hresp),
    .ahb_hrdata    (released_hrdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (released_scan_out)
  );

  // The bus master follows the new copy, and the comparison holds the released copy to it
  assign ahb_hready = new_hreadyout & ahb_other_ready;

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
    .hreadyout   (new_hreadyout),
    .hresp       (new_hresp),
    .hrdata      (new_hrdata),
    .other_ready (ahb_other_ready)
  );

  // Ending the run

  bit ended = 0;

  task automatic end_with_failure(string reason);
    if (ended)
      return;
    ended = 1;
    $error("%s", reason);
    $display("LOCKSTEP FAIL");
    $finish;
  endtask

  // Compare every output port just before each edge of either clock

  bit comparing = 0;
  bit strict = 0;
  longint clk_samples = 0;
  longint hclk_samples = 0;

  typedef struct packed {
    logic trk_ready;
    logic cand_valid;
    logic cand_last;
    logic [63:0] cand_data;
    logic ahb_hreadyout;
    logic ahb_hresp;
    logic [31:0] ahb_hrdata;
    logic [SCAN_CHAINS-1:0] scan_out;
  } outputs_t;

  outputs_t new_outputs;
  outputs_t released_outputs;

  assign new_outputs = {new_trk_ready, new_cand_valid, new_cand_last, new_cand_data, new_hreadyout, new_hresp,
                        new_hrdata, new_scan_out};
  assign released_outputs = {released_trk_ready, released_cand_valid, released_cand_last, released_cand_data,
                             released_hreadyout, released_hresp, released_hrdata, released_scan_out};

  // Track the read data phases
  logic read_phase = 1'b0;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      read_phase <= 1'b0;
    else if (ahb_hready)
      read_phase <= ahb_hsel && ahb_htrans[1] && !ahb_hwrite;
  end

  clocking clk_sample @(posedge clk);
    default input #1step;
    input new_outputs, released_outputs, read_phase;
  endclocking

  clocking hclk_sample @(posedge hclk);
    default input #1step;
    input new_outputs, released_outputs, read_phase;
  endclocking

  // The copies start from different random values, and registers without a reset show them on the data ports.
  // Unless the run is strict, cand_data and cand_last are compared while cand_valid is high, and ahb_hrdata in the
  // last cycle of a read that ends with OKAY, where the interface defines them.
  function automatic outputs_t defined_part(outputs_t value, bit candidate, bit read_data);
    if (!strict && !candidate) begin
      value.cand_last = 1'b0;
      value.cand_data = '0;
    end
    if (!strict && !read_data)
      value.ahb_hrdata = '0;
    return value;
  endfunction

  function automatic void report_port(string clock_name, string port, logic [63:0] new_value,
                                      logic [63:0] released_value);
    if (new_value !== released_value)
      $display("LOCKSTEP MISMATCH at %0t on %s: %s new %0h, released %0h", $realtime, clock_name, port, new_value,
               released_value);
  endfunction

  task automatic compare(string clock_name, outputs_t new_sample, outputs_t released_sample, logic in_read);
    bit candidate = new_sample.cand_valid || released_sample.cand_valid;
    bit read_data = in_read && ((new_sample.ahb_hreadyout && !new_sample.ahb_hresp) ||
                                (released_sample.ahb_hreadyout && !released_sample.ahb_hresp));
    outputs_t new_value = defined_part(new_sample, candidate, read_data);
    outputs_t released_value = defined_part(released_sample, candidate, read_data);
    if (!comparing || ended)
      return;
    if (new_value === released_value)
      return;
    report_port(clock_name, "trk_ready", new_value.trk_ready, released_value.trk_ready);
    report_port(clock_name, "cand_valid", new_value.cand_valid, released_value.cand_valid);
    report_port(clock_name, "cand_last", new_value.cand_last, released_value.cand_last);
    report_port(clock_name, "cand_data", new_value.cand_data, released_value.cand_data);
    report_port(clock_name, "ahb_hreadyout", new_value.ahb_hreadyout, released_value.ahb_hreadyout);
    report_port(clock_name, "ahb_hresp", new_value.ahb_hresp, released_value.ahb_hresp);
    report_port(clock_name, "ahb_hrdata", new_value.ahb_hrdata, released_value.ahb_hrdata);
    report_port(clock_name, "scan_out", new_value.scan_out, released_value.scan_out);
    end_with_failure($sformatf("the new RTL departs from release 1.2 at %0t, after %0d clk and %0d hclk samples",
                               $realtime, clk_samples, hclk_samples));
  endtask

  always @(clk_sample) begin
    compare("clk", clk_sample.new_outputs, clk_sample.released_outputs, clk_sample.read_phase);
    if (comparing)
      clk_samples++;
  end

  always @(hclk_sample) begin
    compare("hclk", hclk_sample.new_outputs, hclk_sample.released_outputs, hclk_sample.read_phase);
    if (comparing)
      hclk_samples++;
  end

  // Cycle count and watchdog

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == WATCHDOG_CYCLES)
      end_with_failure($sformatf("watchdog expired after %0d clk cycles", WATCHDOG_CYCLES));
  end

  // Sample trk_ready at each clk edge before the edge's own updates

  event clk_edge;
  logic trk_ready_at_edge;

  always @(posedge clk) begin
    trk_ready_at_edge = new_trk_ready;
    -> clk_edge;
  end

  task automatic idle(int cycles);
    repeat (cycles) @(clk_edge);
  endtask

  // Count the records that reach the candidate port

  int records = 0;
  int events_out = 0;
  int empty_records = 0;
  int overflow_records = 0;

  always @(posedge clk) begin
    if (rst_n && new_cand_valid && cand_ready) begin
      records++;
      events_out += new_cand_last;
      empty_records += new_cand_data[63];
      overflow_records += new_cand_data[62];
    end
  end

  // Track generator

  logic [7:0] cut_sig = 8'h30;
  logic [15:0] cut_curv = 16'h2000;

  // A track passes when abs(d0) * 16 > CUT_SIG * sigma_d0 and abs(curvature) < CUT_CURV
  function automatic logic [127:0] make_track(bit passing);
    logic [127:0] record = {random64(), random64()};
    longint sigma = random_range(1, 200);
    longint d0_limit = (longint'(cut_sig) * sigma) / 16;
    longint d0;
    longint curvature;
    if (d0_limit >= 32767) begin
      sigma = 1;
      d0_limit = longint'(cut_sig) / 16;
    end
    if (passing) begin
      d0 = random_range(d0_limit + 1, (d0_limit + 400 > 32767) ? 32767 : d0_limit + 400);
      curvature = (cut_curv == 0) ? 0 : random_range(0, (cut_curv > 32768) ? 32767 : cut_curv - 1);
    end else if (chance(50) || cut_curv > 16'd32768) begin
      d0 = random_range(0, d0_limit);
      curvature = random_range(0, 32767);
    end else begin
      d0 = random_range(0, 32767);
      curvature = random_range(cut_curv, 32768);
    end
    if (chance(50))
      d0 = -d0;
    if (chance(50))
      curvature = -curvature;
    record[15:0] = 16'(curvature);
    record[47:32] = 16'(d0);
    record[95:80] = 16'(sigma);
    return record;
  endfunction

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

  task automatic send_event(int passing, int failing = 0, int gap_percent = 0);
    logic [127:0] event_records[$];
    repeat (passing)
      event_records.push_back(make_track(1));
    repeat (failing)
      event_records.insert(int'(random_range(0, event_records.size())), make_track(0));
    if (event_records.size() == 0)
      event_records.push_back(make_track(0));
    foreach (event_records[k]) begin
      if (traffic_stop)
        return;
      if (gap_percent > 0 && chance(gap_percent))
        idle(int'(random_range(1, 4)));
      send_record(event_records[k], k == 0, k == event_records.size() - 1);
    end
  endtask

  task automatic send_random_events(int count, int gap_percent);
    for (int e = 0; e < count && !traffic_stop; e++) begin
      int size = chance(25) ? int'(random_range(0, 2)) : chance(20) ? int'(random_range(31, 40))
                                                                     : int'(random_range(3, 30));
      send_event(size, chance(40) ? int'(random_range(1, 3)) : 0, gap_percent);
    end
  endtask

  // Send records outside an event and trk_sop inside one
  task automatic send_odd_framing();
    send_record(make_track(1), 1'b0, 1'b0);
    send_record(make_track(1), 1'b0, 1'b1);
    send_record(make_track(1), 1'b1, 1'b0);
    send_record(make_track(1), 1'b1, 1'b0);
    send_record(make_track(1), 1'b0, 1'b1);
    send_record(make_track(1), 1'b1, 1'b1);
  endtask

  task automatic random_stalls(int ready_percent, ref bit stop);
    while (!stop) begin
      idle(1);
      cand_ready <= chance(ready_percent);
    end
    cand_ready <= 1'b1;
  endtask

  task automatic wait_trk_ready();
    int waited = 0;
    while (!trk_ready_at_edge) begin
      @(clk_edge);
      if (++waited > 2000)
        end_with_failure("trk_ready stays low after reset");
    end
  endtask

  // Wait for a quiet candidate port
  task automatic drain(int quiet_cycles = 200, int limit = 60000);
    int quiet = 0;
    int waited = 0;
    cand_ready <= 1'b1;
    while (quiet < quiet_cycles) begin
      @(clk_edge);
      quiet = new_cand_valid ? 0 : quiet + 1;
      if (++waited > limit)
        end_with_failure($sformatf("the candidate port is still busy after %0d cycles", limit));
    end
  endtask

  // Register access

  task automatic ahb_run();
    u_ahb.wait_edge();
    u_ahb.run();
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    u_ahb.add_write(address, data);
    ahb_run();
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    u_ahb.add_read(address);
    ahb_run();
    data = u_ahb.read_data[0];
  endtask

  task automatic set_cuts(logic [7:0] sig, logic [15:0] curv);
    cut_sig = sig;
    cut_curv = curv;
    u_ahb.add_write(REG_CUT_SIG, {24'd0, sig});
    u_ahb.add_write(REG_CUT_CURV, {16'd0, curv});
    ahb_run();
  endtask

  task automatic read_registers();
    for (logic [15:0] address = REG_CTRL; address <= REG_EVENTS; address += 4)
      u_ahb.add_read(address);
    ahb_run();
  endtask

  function automatic logic [15:0] trig_address(int entry, bit high);
    return TRIG_BASE + 16'(entry * 8) + (high ? 16'd4 : 16'd0);
  endfunction

  function automatic logic [15:0] cosh_address(int entry);
    return COSH_BASE + 16'(entry * 4);
  endfunction

  // Every entry is written, because an entry left at its start value differs between the copies
  task automatic load_tables();
    int errors = 0;
    $display("[%0t] loading every table entry with random content", $realtime);
    for (int entry = 0; entry < 256; entry++) begin
      logic [63:0] trig_word = random64();
      trig_word[63] = chance(85);
      u_ahb.add_write(trig_address(entry, 0), trig_word[31:0]);
      u_ahb.add_write(trig_address(entry, 1), trig_word[63:32]);
      u_ahb.add_write(cosh_address(entry), 32'(random64()));
      if (u_ahb.transfers.size() >= 48 || entry == 255) begin
        ahb_run();
        foreach (u_ahb.error[k])
          errors += u_ahb.error[k];
      end
    end
    if (errors > 0)
      end_with_failure($sformatf("%0d table writes answered ERROR at an idle core", errors));
  endtask

  task automatic read_tables(int entries_per_lane);
    $display("[%0t] reading back %0d entries on each lane", $realtime, entries_per_lane);
    for (int lane = 0; lane <= LANES; lane++) begin
      u_ahb.add_write(REG_LANE_SEL, lane);
      for (int k = 0; k < entries_per_lane; k++) begin
        int entry = (k == 0) ? 0 : (k == 1) ? 255 : int'(random_range(0, 255));
        u_ahb.add_read(trig_address(entry, 0));
        u_ahb.add_read(trig_address(entry, 1));
        u_ahb.add_read(cosh_address(entry));
      end
      ahb_run();
    end
    reg_write(REG_LANE_SEL, 0);
  endtask

  // Poll status and counters during traffic, with a cut write now and then
  bit polling = 0;

  task automatic poll_registers(ref bit stop, input bit cut_writes);
    polling = 1;
    while (!stop) begin
      u_ahb.add_read(REG_STATUS);
      u_ahb.add_read(REG_EVENTS);
      u_ahb.add_read(REG_GEOM_REJECTS);
      if (chance(20))
        u_ahb.add_read(trig_address(int'(random_range(0, 255)), 1));
      if (chance(10))
        u_ahb.add_other(int'(random_range(0, 3)));
      if (cut_writes && chance(8)) begin
        cut_sig = 8'(random_range(0, 96));
        cut_curv = 16'(random_range(1024, 40000));
        u_ahb.add_write(REG_CUT_SIG, {24'd0, cut_sig});
        u_ahb.add_write(REG_CUT_CURV, {16'd0, cut_curv});
      end
      ahb_run();
      u_ahb.wait_edge(int'(random_range(0, 12)));
    end
    polling = 0;
  endtask

  // Start-up

  // A reset net that starts low has no falling edge, and a register on a gated clock then keeps its start value
  // through the reset. test_mode is held at 1 until rst_n falls, so that the core reset net follows rst_n from the
  // start and falls with it. The comparison starts after two edges of each clock with both resets asserted.
  task automatic start_up();
    #1ns;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #1ns;
    test_mode = 1'b0;
    u_ahb.wait_edge(2);
    comparing = 1;
    u_ahb.wait_edge(2);
    hresetn <= 1'b1;
    idle(3);
    #1.3ns;
    rst_n = 1'b1;
    wait_trk_ready();
    read_registers();
  endtask

  // Traffic

  task automatic overflow_sequence(bit stalls);
    bit stop = 0;
    $display("[%0t] events of 33, 0, 40 and 1 passing tracks%s", $realtime, stalls ? " with stalls" : "");
    fork
      begin
        send_event(33, 2);
        send_event(0, 1);
        send_event(40);
        send_event(1, 1);
        send_event(33);
        send_event(0, 3);
        send_event(40, 1);
        send_event(1);
        drain();
        stop = 1;
      end
      if (stalls)
        random_stalls(50, stop);
    join
  endtask

  task automatic core_reset_in_traffic();
    bit stop = 0;
    int events_before = events_out;
    $display("[%0t] rst_n alone in mid-traffic", $realtime);
    traffic_stop = 0;
    fork
      send_random_events(40, 10);
      random_stalls(60, traffic_stop);
      poll_registers(traffic_stop, 1);
      begin
        wait (events_out >= events_before + 3);
        idle(int'(random_range(20, 300)));
        #(real'(random_range(100, 6000)) * 1ps);
        $display("[%0t] asserting rst_n", $realtime);
        rst_n = 1'b0;
        traffic_stop = 1;
      end
    join
    idle(int'(random_range(3, 12)));
    wait (!polling);
    read_registers();
    #(real'(random_range(100, 6000)) * 1ps);
    rst_n = 1'b1;
    traffic_stop = 0;
    wait_trk_ready();
    $display("[%0t] traffic resumed after rst_n", $realtime);
    fork
      begin
        send_random_events(8, 10);
        drain();
        stop = 1;
      end
      poll_registers(stop, 0);
    join
  endtask

  task automatic fabric_reset_in_traffic();
    bit stop = 0;
    bit poll_stop = 0;
    int events_before = events_out;
    $display("[%0t] hresetn alone in mid-traffic", $realtime);
    fork
      begin
        send_random_events(30, 10);
        stop = 1;
      end
      random_stalls(70, stop);
      poll_registers(poll_stop, 0);
      begin
        wait (events_out >= events_before + 3);
        idle(int'(random_range(0, 40)));
        #(real'(random_range(100, 24000)) * 1ps);
        $display("[%0t] asserting hresetn", $realtime);
        hresetn = 1'b0;
        poll_stop = 1;
        u_ahb.wait_edge(int'(random_range(2, 5)));
        hresetn <= 1'b1;
        wait (!polling);

        // The cuts and run return to their reset values, so set them again at once
        $display("[%0t] traffic resumed after hresetn", $realtime);
        u_ahb.add_write(REG_CUT_SIG, {24'd0, cut_sig});
        u_ahb.add_write(REG_CUT_CURV, {16'd0, cut_curv});
        u_ahb.add_write(REG_CTRL, 32'h1);
        u_ahb.run();
        read_registers();
      end
    join
    drain();
  endtask

  task automatic random_traffic(int count);
    bit stop = 0;
    $display("[%0t] %0d random events with cand_ready stalls", $realtime, count);
    fork
      begin
        send_random_events(count / 2, 15);
        send_odd_framing();
        send_random_events(count - count / 2, 15);
        drain();
        stop = 1;
      end
      random_stalls(int'(random_range(30, 80)), stop);
      poll_registers(stop, 1);
    join
  endtask

  // Main sequence

  initial begin
    int seed;
    int event_count;
    seed = 1;
    event_count = 60;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("events=%d", event_count));
    strict = $test$plusargs("strict");
    random_seed(seed);
    $timeformat(-9, 1, " ns", 12);
    $display("[%0t] lockstep run, seed %0d, %0d random events, %s comparison", $realtime, seed, event_count,
             strict ? "strict" : "defined-value");

    start_up();
    load_tables();
    read_tables(4);
    set_cuts(8'h30, 16'h2000);
    reg_write(REG_CTRL, 32'h1);

    overflow_sequence(0);
    overflow_sequence(1);
    core_reset_in_traffic();
    fabric_reset_in_traffic();
    random_traffic(event_count);

    // Read counters and tables at an idle core
    reg_write(REG_CTRL, 32'h0);
    u_ahb.wait_edge(20);
    read_registers();
    read_tables(2);

    $display("[%0t] %0d clk and %0d hclk samples compared, %0d records of %0d events, %0d empty, %0d with overflow",
             $realtime, clk_samples, hclk_samples, records, events_out, empty_records, overflow_records);
    if (records == 0 || empty_records == 0 || overflow_records == 0)
      end_with_failure("the traffic gave no record, no empty record or no overflow record");
    if (failures > 0)
      end_with_failure($sformatf("%0d bus checks failed", failures));
    if (!ended) begin
      $display("LOCKSTEP PASS");
      $finish;
    end
  end

endmodule
