module ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam real HOLD_NS = 1.0;                  // outputs change this long after the rising edge
  localparam int  WAIT_LIMIT = 16;

  localparam bit [1:0] IDLE = 2'b00;
  localparam bit [1:0] BUSY = 2'b01;
  localparam bit [1:0] NONSEQ = 2'b10;
  localparam bit [1:0] SEQ = 2'b11;

  typedef struct {
    bit        select;
    bit [1:0]  trans;
    bit        write;
    bit [11:0] addr;
    bit [2:0]  size;
    bit [31:0] data;                              // write data, or expected read data
    bit [31:0] mask;                              // read bits compared
    bit        error;                             // ERROR response expected
    int        waits;                             // wait states expected, -1 for any
    bit        may_abort;                         // hresetn may cut it
    bit        excusable;                         // a reset before it ends leaves its outcome open
    int        resets_at_push;
    int        id;
    string     label;
  } transfer_t;

  transfer_t queue[$];
  transfer_t address_phase;
  transfer_t data_phase;
  bit        address_busy = 0;
  bit        data_busy = 0;
  int        issued = 0;
  int        completed = 0;
  int        data_id = -1;

  bit [31:0] read_data[int];
  bit        got_error[int];
  bit        aborted[int];

  int        resets = 0;                          // counted by whoever asserts rst_n or hresetn
  int        excused = 0;

  int        errors = 0;
  string     first_error = "";

  int        wait_states = 0;
  bit        error_in_wait = 0;
  bit        error_last_wait = 0;
  bit        low_before = 0;
  bit [31:0] held_rdata = 0;
  bit        rdata_known = 0;

  function automatic void complain(string text);
    errors++;
    if (errors == 1)
      first_error = text;
    $display("ERROR %0.1f ns ahb: %s", $realtime, text);
  endfunction

  // QUEUE
  function automatic int push(transfer_t transfer);
    transfer.excusable = 0;
    transfer.resets_at_push = resets;
    transfer.id = issued;
    issued++;
    queue.push_back(transfer);
    return transfer.id;
  endfunction

  function automatic int write(bit [11:0] addr, bit [31:0] data, bit error = 0, int waits = -1, string label = "",
                               bit [2:0] size = 3'd2, bit may_abort = 0);
    transfer_t transfer;
    transfer.select = 1;
    transfer.trans = NONSEQ;
    transfer.write = 1;
    transfer.addr = addr;
    transfer.size = size;
    transfer.data = data;
    transfer.mask = 0;
    transfer.error = error;
    transfer.waits = waits;
    transfer.may_abort = may_abort;
    transfer.label = label;
    return push(transfer);
  endfunction

  function automatic int read(bit [11:0] addr, bit [31:0] expected = 0, bit [31:0] mask = 0, bit error = 0, int waits = -1,
                              string label = "", bit [2:0] size = 3'd2, bit may_abort = 0);
    transfer_t transfer;
    transfer.select = 1;
    transfer.trans = NONSEQ;
    transfer.write = 0;
    transfer.addr = addr;
    transfer.size = size;
    transfer.data = expected;
    transfer.mask = mask;
    transfer.error = error;
    transfer.waits = waits;
    transfer.may_abort = may_abort;
    transfer.label = label;
    return push(transfer);
  endfunction

  // A cycle that the slave must not take: hsel low, or IDLE and BUSY transfers.
  function automatic int no_transfer(bit select, bit [1:0] trans, bit [11:0] addr, bit [31:0] data, string label = "");
    transfer_t transfer;
    transfer.select = select;
    transfer.trans = trans;
    transfer.write = 1;
    transfer.addr = addr;
    transfer.size = 3'd2;
    transfer.data = data;
    transfer.mask = 0;
    transfer.error = 0;
    transfer.waits = 0;
    transfer.may_abort = 0;
    transfer.label = label;
    return push(transfer);
  endfunction

  function automatic int sequential_write(bit [11:0] addr, bit [31:0] data, string label = "");
    transfer_t transfer;
    transfer.select = 1;
    transfer.trans = SEQ;
    transfer.write = 1;
    transfer.addr = addr;
    transfer.size = 3'd2;
    transfer.data = data;
    transfer.mask = 0;
    transfer.error = 0;
    transfer.waits = -1;
    transfer.may_abort = 0;
    transfer.label = label;
    return push(transfer);
  endfunction

  // A vector's event is placed in clk cycles and knows nothing of the AHB-Lite latency, so a reset that overtakes its
  // transfer decides the outcome, which is then not judged.
  function automatic void mark_excusable(int id);
    foreach (queue[n])
      if (queue[n].id == id)
        queue[n].excusable = 1;
  endfunction

  function automatic bit overtaken(transfer_t transfer);
    return transfer.excusable && resets != transfer.resets_at_push;
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && !address_busy && !data_busy;
  endfunction

  task automatic wait_done(int id);
    wait (completed > id);
  endtask

  // BUS
  function automatic bit is_transfer(transfer_t transfer);
    return transfer.select && transfer.trans[1];
  endfunction

  function automatic void drive_idle();
    hsel = 0;
    haddr = 0;
    htrans = IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hburst = 3'd0;
  endfunction

  function automatic void drive_next();
    if (queue.size() == 0 || !hresetn) begin
      drive_idle();
      return;
    end
    address_phase = queue.pop_front();
    address_busy = 1;
    hsel = address_phase.select;
    haddr = address_phase.addr;
    htrans = address_phase.trans;
    hwrite = address_phase.write;
    hsize = address_phase.size;
    hburst = address_phase.trans == SEQ ? 3'd1 : 3'd0;
  endfunction

  function automatic string describe(transfer_t transfer);
    return $sformatf("%s %s 0x%03h size %0d htrans %0d hsel %0d%s", transfer.label, transfer.write ? "write" : "read",
                     transfer.addr, transfer.size, transfer.trans, transfer.select, transfer.write ?
                     $sformatf(" data 0x%08h", transfer.data) : "");
  endfunction

  function automatic void abort(transfer_t transfer);
    if (overtaken(transfer)) begin
      excused++;
      $display("note %0.1f ns ahb: %s cut by hresetn, not judged", $realtime, describe(transfer));
    end else if (!transfer.may_abort)
      complain($sformatf("transfer cut by hresetn: %s", describe(transfer)));
    aborted[transfer.id] = 1;
    got_error[transfer.id] = 0;
    read_data[transfer.id] = 0;
    completed++;
  endfunction

  function automatic void finish(transfer_t transfer, bit response, bit [31:0] rdata);
    string what = describe(transfer);
    if (overtaken(transfer)) begin
      excused++;
      $display("note %0.1f ns ahb: %s overtaken by a reset, %s response not judged", $realtime, what, response ? "ERROR" : "OKAY");
    end else if (response != transfer.error)
      complain($sformatf("%s: %s response, expected %s", what, response ? "ERROR" : "OKAY", transfer.error ? "ERROR" : "OKAY"));
    else if (response && !(error_last_wait && !error_in_wait))
      complain($sformatf("%s: ERROR response without its first cycle (hresp high, hreadyout low)", what));
    else if (!response && (error_in_wait || error_last_wait))
      complain($sformatf("%s: hresp high in a wait state of an OKAY transfer", what));
    if (transfer.waits >= 0 && wait_states != transfer.waits)
      complain($sformatf("%s: %0d wait states, expected %0d", what, wait_states, transfer.waits));
    if (is_transfer(transfer) && !transfer.write) begin
      if (!response && !overtaken(transfer) && ((rdata ^ transfer.data) & transfer.mask) != 0)
        complain($sformatf("%s: read 0x%08h, expected 0x%08h under mask 0x%08h", what, rdata, transfer.data, transfer.mask));
      if (response && rdata_known && rdata != held_rdata)
        complain($sformatf("%s: hrdata changed from 0x%08h to 0x%08h on an ERROR response", what, held_rdata, rdata));
      if (!response) begin
        held_rdata = rdata;
        rdata_known = 1;
      end
    end
    aborted[transfer.id] = 0;
    got_error[transfer.id] = response;
    read_data[transfer.id] = rdata;
    completed++;
  endfunction

  // One step per rising edge: take the slave's response of the cycle that ends, then drive the next cycle.
  task automatic step();
    bit        ready;
    bit        response;
    bit [31:0] rdata;
    bit        reading;
    ready = hready;
    response = hresp;
    rdata = hrdata;

    if (!hresetn) begin
      if (data_busy)
        abort(data_phase);
      if (address_busy)
        abort(address_phase);
      data_busy = 0;
      address_busy = 0;
      data_id = -1;
      rdata_known = 0;
      if (low_before && (!ready || response))
        complain($sformatf("hreadyout %0d and hresp %0d while hresetn is low", ready, response));
      low_before = 1;
      #(HOLD_NS);
      drive_idle();
      if (hresetn) begin
        low_before = 0;
        drive_next();
      end
      return;
    end
    low_before = 0;

    reading = data_busy && is_transfer(data_phase) && !data_phase.write;
    if (rdata_known && !reading && rdata != held_rdata)
      complain($sformatf("hrdata changed from 0x%08h to 0x%08h outside a read", held_rdata, rdata));

    if (data_busy) begin
      if (ready) begin
        finish(data_phase, response, rdata);
        data_busy = 0;
        data_id = -1;
      end else begin
        wait_states++;
        error_in_wait |= error_last_wait;
        error_last_wait = response;
        if (!is_transfer(data_phase))
          complain($sformatf("%s: wait state on a cycle that is no transfer", describe(data_phase)));
        if (wait_states > WAIT_LIMIT)
          complain($sformatf("%s: hreadyout low for %0d cycles", describe(data_phase), wait_states));
      end
    end else if (!ready || response) begin
      complain($sformatf("hreadyout %0d and hresp %0d with no transfer in its data phase", ready, response));
    end

    if (ready && address_busy) begin
      data_phase = address_phase;
      data_busy = 1;
      data_id = data_phase.id;
      address_busy = 0;
      wait_states = 0;
      error_in_wait = 0;
      error_last_wait = 0;
    end

    #(HOLD_NS);
    if (data_busy && data_phase.write && ready)
      hwdata = data_phase.data;
    if (!address_busy)
      drive_next();
  endtask

  initial begin
    hprot = 4'b0011;
    hmastlock = 0;
    hwdata = 0;
    drive_idle();
    forever begin
      @(posedge hclk);
      step();
    end
  end

endmodule
