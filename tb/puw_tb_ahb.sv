// AHB-Lite master with pipelined transfers, and the bus reset

module puw_tb_ahb (
  input  logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  import puw_tb_pkg::*;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD = 3'b010;

  typedef struct {
    bit transfer;
    bit select;
    bit writing;
    logic [11:0] address;
    logic [2:0] size;
    logic [31:0] data;
    bit error;
  } request_t;

  typedef struct {
    logic [31:0] data;
    bit error;
    bit error_first;
    int cycles;
  } response_t;

  request_t requests[$];
  response_t responses[$];

  initial begin
    hresetn = 1;
    hsel = 0;
    haddr = 0;
    htrans = IDLE;
    hwrite = 0;
    hsize = WORD;
    hwdata = 0;
    #1;
    hresetn = 0;
  end

  // request queue
  function automatic void queue(bit writing, logic [11:0] address, logic [31:0] data = 0,
                                logic [2:0] size = WORD, bit error = 0);
    request_t request;
    request.transfer = 1;
    request.select = 1;
    request.writing = writing;
    request.address = address;
    request.size = size;
    request.data = data;
    request.error = error;
    requests.push_back(request);
  endfunction

  // An idle slot, or a write addressed to another slave
  function automatic void queue_gap(bit other_slave);
    request_t request;
    request.transfer = other_slave;
    request.select = 0;
    request.writing = 1;
    request.address = REG_RATIO;
    request.size = WORD;
    request.data = 32'hFFFF_FFFF;
    request.error = 0;
    requests.push_back(request);
  endfunction

  // Bus outputs of the slave as they stood at the last hclk edge
  logic [31:0] sampled_data = 0;
  logic sampled_ready = 0;
  logic sampled_error = 0;

  always @(posedge hclk) begin
    sampled_data = hrdata;
    sampled_ready = hreadyout;
    sampled_error = hresp;
  end

  // Slave outputs at every edge: hrdata reads 0 outside the data phase of an
  // OKAY read, and every cycle outside the two of an ERROR response is OKAY
  // with no wait state, idle cycles and the bus reset included.
  bit read_data_phase = 0;
  int error_cycle = 0;

  always @(posedge hclk) begin
    bit access;
    bit legal;

    if (!hresetn) begin
      read_data_phase = 0;
      error_cycle = 0;
    end
    if (!read_data_phase && hrdata != 0)
      fail($sformatf("hrdata 0x%08h outside a read's data phase", hrdata));
    if (error_cycle == 0 && (hresp || !hreadyout))
      fail($sformatf("hresp %0b hreadyout %0b outside an ERROR response", hresp, hreadyout));
    if (error_cycle == 1 && (!hresp || hreadyout))
      fail($sformatf("hresp %0b hreadyout %0b in the first cycle of an ERROR response", hresp, hreadyout));
    if (error_cycle == 2 && (!hresp || !hreadyout))
      fail($sformatf("hresp %0b hreadyout %0b in the second cycle of an ERROR response", hresp, hreadyout));

    if (hreadyout) begin
      access = hresetn && hsel && htrans[1];
      legal = hsize == WORD && haddr[1:0] == 2'b00 && haddr <= REG_FRAME_COUNT;
      read_data_phase = access && legal && !hwrite;
      error_cycle = (access && !legal) ? 1 : 0;
    end
    else
      error_cycle = 2;
  end

  // The master drives 1 ns after the hclk edge. At the edge itself the
  // simulator may show a new address to the slave in the same edge.
  task automatic drive_address(request_t request);
    hsel = request.select;
    haddr = request.address;
    htrans = request.transfer ? NONSEQ : IDLE;
    hwrite = request.writing;
    hsize = request.size;
  endtask

  task automatic drive_idle();
    hsel = 0;
    htrans = IDLE;
    hwrite = 0;
  endtask

  // Run the queued requests back to back. With aligned set, the caller is
  // already just past an hclk edge and the first address phase starts at
  // once, in the cycle that follows.
  task automatic run(bit aligned = 0);
    int next;
    int on_bus;
    bit bus_busy;
    int completed;
    bit data_phase;
    request_t current;
    response_t response;

    responses.delete();
    if (requests.size() == 0)
      return;
    if (!aligned) begin
      @(posedge hclk);
      #1;
    end
    drive_address(requests[0]);
    on_bus = 0;
    next = 1;
    bus_busy = 1;
    data_phase = 0;
    completed = 0;

    while (completed < requests.size()) begin
      @(posedge hclk);
      #1;

      // data phase
      if (data_phase) begin
        response.cycles++;
        if (sampled_error && response.cycles == 1)
          response.error_first = 1;
        if (sampled_ready) begin
          response.data = sampled_data;
          response.error = sampled_error;
          check_response(current, response);
          responses.push_back(response);
          completed++;
          data_phase = 0;
        end
      end

      // address phase
      if (sampled_ready) begin
        if (bus_busy) begin
          current = requests[on_bus];
          response = '{default: 0};
          if (current.transfer && current.select) begin
            data_phase = 1;
            hwdata = current.writing ? current.data : 32'hDEAD_BEEF;
          end
          else begin
            responses.push_back(response);
            completed++;
          end
        end
        if (next < requests.size()) begin
          drive_address(requests[next]);
          on_bus = next;
          next++;
          bus_busy = 1;
        end
        else begin
          drive_idle();
          bus_busy = 0;
        end
      end
    end
    requests.delete();
  endtask

  function automatic void check_response(request_t request, response_t response);
    string what;
    what = $sformatf("%s 0x%03h size %0d", request.writing ? "write" : "read", request.address, request.size);
    if (request.error) begin
      if (!response.error || !response.error_first || response.cycles != 2)
        fail($sformatf("AHB %s: expected a two-cycle ERROR, got hresp %0b in %0d cycles", what,
                       response.error, response.cycles));
    end
    else if (response.error || response.cycles != 1)
      fail($sformatf("AHB %s: expected OKAY with no wait state, got hresp %0b in %0d cycles", what,
                     response.error, response.cycles));
  endfunction

  // single transfers
  task automatic write(logic [11:0] address, logic [31:0] data, bit aligned = 0);
    queue(1, address, data);
    run(aligned);
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data);
    queue(0, address);
    run();
    data = responses[0].data;
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("AHB read 0x%03h: 0x%08h, expected 0x%08h under mask 0x%08h", address, data, expected, mask));
  endtask

  task automatic expect_error(bit writing, logic [11:0] address, logic [2:0] size = WORD);
    queue(writing, address, 32'hFFFF_FFFF, size, 1);
    run();
  endtask

  // Poll a register until the masked bits match, for at most a number of reads.
  task automatic wait_for(logic [11:0] address, logic [31:0] mask, logic [31:0] value, int reads, string what);
    logic [31:0] data;
    for (int i = 0; i < reads; i++) begin
      read(address, data);
      if ((data & mask) == value)
        return;
    end
    fail($sformatf("%s: register 0x%03h still 0x%08h after %0d reads", what, address, data, reads));
  endtask

  // Poll CTRL with back-to-back reads and write APPLY in the transfer right
  // after the first read of 0. The master takes that decision from hrdata
  // within the read's data phase, which a real master would not do, so that
  // the write comes in the first cycle in which the request may be repeated.
  task automatic apply_when_clear(int reads, bit aligned = 0);
    request_t poll;
    request_t apply;
    int polls;

    poll = '{transfer: 1, select: 1, writing: 0, address: REG_CTRL, size: WORD, data: 0, error: 0};
    apply = '{transfer: 1, select: 1, writing: 1, address: REG_CTRL, size: WORD, data: 1, error: 0};
    if (!aligned) begin
      @(posedge hclk);
      #1;
    end
    drive_address(poll);
    polls = 0;
    do begin
      @(posedge hclk);
      #1;
      polls++;
      if (!hreadyout || hresp)
        fail("CTRL poll: expected OKAY with no wait state");
      if (polls == reads && hrdata[0]) begin
        fail($sformatf("CTRL.APPLY still reads 1 after %0d back-to-back reads", reads));
        drive_idle();
        return;
      end
    end while (hrdata[0]);

    drive_address(apply);
    @(posedge hclk);
    #1;
    hwdata = apply.data;
    drive_idle();
    @(posedge hclk);
    #1;
    if (!sampled_ready || sampled_error)
      fail("APPLY after the poll: expected OKAY with no wait state");
  endtask

  // bus reset
  task automatic assert_reset();
    @(posedge hclk);
    #1;
    hresetn = 0;
    drive_idle();
  endtask

  // Release the reset just after an hclk edge, with any queued requests
  // starting in the first cycle after it.
  task automatic release_reset();
    @(posedge hclk);
    #1;
    hresetn = 1;
    run(1);
  endtask

endmodule
