// AHB-Lite master for the testbench

module vtx_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata,
  output logic        other_ready
);
  import vtx_tb_pkg::*;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam int WAIT_LIMIT = 2000;

  typedef struct {
    bit busy;
    bit other;
    int waits;
    bit write;
    logic [15:0] address;
    logic [2:0] size;
    logic [31:0] data;
  } transfer_t;

  transfer_t transfers[$];
  logic [31:0] read_data[$];
  bit error[$];
  realtime end_time[$];  // the hclk edge that ended each transfer's data phase, where its answer was sampled
  bit aborted;
  int wait_cycles_total = 0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
    other_ready = 1'b1;
  end

  // Queue transfers

  function automatic void add_write(logic [15:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
    transfer_t transfer;
    transfer.busy = 0;
    transfer.other = 0;
    transfer.waits = 0;
    transfer.write = 1;
    transfer.address = address;
    transfer.size = size;
    transfer.data = data;
    transfers.push_back(transfer);
  endfunction

  function automatic void add_read(logic [15:0] address, logic [2:0] size = 3'd2);
    transfer_t transfer;
    transfer.busy = 0;
    transfer.other = 0;
    transfer.waits = 0;
    transfer.write = 0;
    transfer.address = address;
    transfer.size = size;
    transfer.data = '0;
    transfers.push_back(transfer);
  endfunction

  function automatic void add_busy(logic [15:0] address);
    transfer_t transfer;
    transfer.busy = 1;
    transfer.other = 0;
    transfer.waits = 0;
    transfer.write = 0;
    transfer.address = address;
    transfer.size = 3'd2;
    transfer.data = '0;
    transfers.push_back(transfer);
  endfunction

  // A transfer to another slave on the bus, which holds hready low for the given number of wait states
  function automatic void add_other(int waits, logic [15:0] address = 16'h0000);
    transfer_t transfer;
    transfer.busy = 0;
    transfer.other = 1;
    transfer.waits = waits;
    transfer.write = 1;
    transfer.address = address;
    transfer.size = 3'd2;
    transfer.data = 32'hDEAD_BEEF;
    transfers.push_back(transfer);
  endfunction

  // Sample the slave at each rising edge, before the edge's own updates. Tasks wait on edge_sampled rather than on
  // the clock, because a task woken by the clock may run after the design's registers have moved.
  event edge_sampled;
  logic ready_sample;
  logic resp_sample;
  logic [31:0] rdata_sample;
  logic reset_sample;
  logic other_sample;

  always @(posedge hclk) begin
    ready_sample = hreadyout;
    other_sample = other_ready;
    resp_sample = hresp;
    rdata_sample = hrdata;
    reset_sample = hresetn;
    -> edge_sampled;
  end

  task automatic wait_edge(int count = 1);
    repeat (count) @(edge_sampled);
  endtask

  // Drive one address phase
  task automatic present(int index);
    hsel <= !transfers[index].other;
    haddr <= transfers[index].address;
    htrans <= transfers[index].busy ? TRANS_BUSY : TRANS_NONSEQ;
    hwrite <= transfers[index].write;
    hsize <= transfers[index].size;
  endtask

  task automatic present_idle();
    hsel <= 1'b1;
    htrans <= TRANS_IDLE;
    hwrite <= 1'b0;
  endtask

  // Run the queued transfers with overlapped address and data phases.
  // The first address phase is driven at once, so call this just after wait_edge.
  task automatic run();
    int issued = 0;
    int in_data = -1;
    int waited = 0;
    int other_left = 0;
    read_data.delete();
    error.delete();
    end_time.delete();
    foreach (transfers[k]) begin
      read_data.push_back('0);
      error.push_back(0);
      end_time.push_back(0.0);
    end
    aborted = 0;
    if (transfers.size() > 0)
      present(0);
    else
      present_idle();

    forever begin
      @(edge_sampled);
      if (!reset_sample) begin
        aborted = 1;
        other_ready <= 1'b1;
        present_idle();
        break;
      end

      // Hold the next address phase through the other slave's wait states
      if (!other_sample) begin
        other_left--;
        if (other_left <= 0)
          other_ready <= 1'b1;
      end else if (ready_sample) begin
        waited = 0;
        if (in_data >= 0) begin
          read_data[in_data] = rdata_sample;
          error[in_data] = resp_sample;
          end_time[in_data] = $realtime;
        end
        in_data = (issued < transfers.size()) ? issued : -1;
        if (in_data >= 0)
          issued++;
        if (in_data >= 0 && transfers[in_data].write)
          hwdata <= transfers[in_data].data;
        if (in_data >= 0 && transfers[in_data].other && transfers[in_data].waits > 0) begin
          other_left = transfers[in_data].waits;
          other_ready <= 1'b0;
        end
        if (issued < transfers.size())
          present(issued);
        else
          present_idle();
        if (in_data < 0)
          break;
      end else begin
        waited++;
        wait_cycles_total++;
        if (waited > WAIT_LIMIT) begin
          fail($sformatf("AHB slave has held hreadyout low for %0d hclk cycles", waited));
          aborted = 1;
          present_idle();
          break;
        end
      end
    end
    transfers.delete();
  endtask

  // Protocol checks on the slave's response
  logic data_phase = 1'b0;
  logic data_read = 1'b0;
  logic error_first = 1'b0;
  logic reset_seen = 1'b0;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
      data_read <= 1'b0;
      error_first <= 1'b0;
    end else begin
      if ($isunknown({hreadyout, hresp}) || (data_read && hreadyout && !hresp && $isunknown(hrdata)))
        fail("unknown value on the AHB response");
      if (error_first && !(hresp && hreadyout))
        fail("AHB ERROR response has no second cycle");
      if (hresp && hreadyout && !error_first)
        fail("AHB ERROR response has no first cycle");
      if (!data_phase && (!hreadyout || hresp))
        fail("AHB slave waits or answers ERROR outside a data phase");
      error_first <= hresp && !hreadyout;
      if (hreadyout && other_ready) begin
        data_phase <= hsel && htrans == TRANS_NONSEQ;
        data_read <= hsel && htrans == TRANS_NONSEQ && !hwrite;
      end
    end
  end

  // Check the slave while hresetn is low
  always @(posedge hclk) begin
    if (!hresetn && reset_seen && (!hreadyout || hresp))
      fail("AHB slave not ready and OKAY during hresetn");
    reset_seen <= !hresetn;
  end

endmodule
