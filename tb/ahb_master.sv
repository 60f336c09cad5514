// ============================================================
// ahb_master.sv  AHB-Lite master with a second bus slave
// ============================================================

`timescale 1ns / 100fs

module ahb_master (
  input  logic        drive_strobe,
  input  logic        sample_strobe,
  output logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  // ------------------------------------------------------------
  // Request queue and responses
  // ------------------------------------------------------------
  localparam int DEPTH       = 1024;
  localparam int OTHER_WAITS = 2;

  localparam int PENDING   = -1;
  localparam int OKAY      = 0;
  localparam int ERROR     = 1;
  localparam int ABANDONED = 2;

  logic        request_select [DEPTH];
  logic [11:0] request_address [DEPTH];
  logic        request_write [DEPTH];
  logic [2:0]  request_size [DEPTH];
  logic [1:0]  request_trans [DEPTH];
  logic [31:0] request_wdata [DEPTH];
  int          request_gap [DEPTH];

  logic [31:0] response_rdata [DEPTH];
  int          response_status [DEPTH];
  int          response_waits [DEPTH];
  longint      response_accept_cycle [DEPTH];

  int          pushed;
  int          issued;
  int          errors;
  longint      cycle;
  longint      release_cycle;

  // ------------------------------------------------------------
  // Bus state
  // ------------------------------------------------------------
  int          address_slot;
  int          data_slot;
  logic        data_to_dut;
  logic        address_select;
  int          idle_count;
  int          reset_request;
  logic        release_pending;
  logic        error_first;
  int          other_count;
  logic        other_ready;
  logic [31:0] random_state;

  logic        sampled_ready;
  logic        sampled_resp;
  logic [31:0] sampled_rdata;

  assign hready = data_to_dut ? hreadyout : other_ready;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic void report_error(input string message);
    errors++;
    $display("ERROR %0.3f ns ahb: %s", $realtime, message);
  endfunction

  initial begin
    pushed          = 0;
    issued          = 0;
    errors          = 0;
    cycle           = 0;
    release_cycle   = -1;
    address_slot    = -1;
    data_slot       = -1;
    data_to_dut     = 1'b1;
    address_select  = 1'b0;
    idle_count      = 0;
    reset_request   = 0;
    release_pending = 1'b0;
    error_first     = 1'b0;
    other_count     = 0;
    other_ready     = 1'b1;
    random_state    = 32'h2545f491;
    hresetn         = 1'b0;
    hsel            = 1'b0;
    haddr           = '0;
    htrans          = 2'b00;
    hwrite          = 1'b0;
    hsize           = 3'd2;
    hwdata          = '0;
  end

  // ------------------------------------------------------------
  // Sample before the edge
  // ------------------------------------------------------------
  always @(posedge sample_strobe) begin
    sampled_ready = hready;
    sampled_resp  = data_to_dut ? hresp : 1'b0;
    sampled_rdata = data_to_dut ? hrdata : 32'h0;
    if (hresetn && $isunknown(hreadyout))
      report_error("ahb_hreadyout is unknown");
  end

  // ------------------------------------------------------------
  // Drive after the edge
  // ------------------------------------------------------------
  task automatic drive_idle();
    hsel           = next_random() % 4 != 0;
    address_select = hsel;
    htrans         = 2'b00;
    haddr          = next_random() % 4096;
    hwrite         = next_random() % 2;
    hsize          = 3'd2;
  endtask

  task automatic abandon_slots();
    if (address_slot >= 0)
      response_status[address_slot % DEPTH] = ABANDONED;
    if (data_slot >= 0)
      response_status[data_slot % DEPTH] = ABANDONED;
    address_slot = -1;
    data_slot    = -1;
    data_to_dut  = 1'b1;
    error_first  = 1'b0;
    other_count  = 0;
    other_ready  = 1'b1;
    idle_count   = 0;
  endtask

  task automatic complete_data_phase();
    int slot;
    slot = data_slot % DEPTH;
    if (data_to_dut && sampled_resp && !error_first)
      report_error($sformatf("one-cycle ERROR response at 0x%03x", request_address[slot]));
    response_rdata[slot]  = sampled_rdata;
    response_status[slot] = sampled_resp ? ERROR : OKAY;
  endtask

  always @(posedge drive_strobe) begin
    logic address_taken;
    cycle++;
    address_taken = 1'b0;

    // Bus reset
    if (reset_request > 0) begin
      hresetn = 1'b0;
      reset_request--;
      release_pending = 1'b1;
      abandon_slots();
      hsel   = 1'b0;
      htrans = 2'b00;
    end else begin
      if (release_pending) begin
        hresetn         = 1'b1;
        release_pending = 1'b0;
        release_cycle   = cycle;
        address_taken   = 1'b1;
      end else if (hresetn) begin

        // Finish the cycle that ended at the last edge
        if (sampled_ready) begin
          if (error_first && !sampled_resp)
            report_error("ERROR response not held in its second cycle");
          if (data_slot >= 0)
            complete_data_phase();
          else if (data_to_dut && sampled_resp)
            report_error("ERROR response to an IDLE transfer");
          error_first   = 1'b0;
          data_slot     = address_slot;
          data_to_dut   = address_select;
          other_count   = 0;
          if (address_slot >= 0)
            response_accept_cycle[address_slot % DEPTH] = cycle;
          address_slot  = -1;
          address_taken = 1'b1;
        end else begin
          if (data_slot < 0)
            report_error("ahb_hreadyout low with no transfer in its data phase");
          else
            response_waits[data_slot % DEPTH]++;
          if (error_first)
            report_error("ERROR response without its completing second cycle");
          error_first = sampled_resp;
        end
      end

      // Next address phase
      if (address_taken) begin
        if (issued < pushed && idle_count >= request_gap[issued % DEPTH]) begin
          int slot;
          slot           = issued % DEPTH;
          address_slot   = issued;
          issued++;
          idle_count     = 0;
          hsel           = request_select[slot];
          address_select = request_select[slot];
          haddr          = request_address[slot];
          htrans         = request_trans[slot];
          hwrite         = request_write[slot];
          hsize          = request_size[slot];
        end else begin
          if (issued < pushed)
            idle_count++;
          drive_idle();

          // Inside a burst the gap before a SEQ beat is a BUSY transfer at that beat's address
          if (issued < pushed && request_trans[issued % DEPTH] == 2'b11) begin
            hsel           = 1'b1;
            address_select = 1'b1;
            htrans         = 2'b01;
            haddr          = request_address[issued % DEPTH];
            hwrite         = request_write[issued % DEPTH];
            hsize          = request_size[issued % DEPTH];
          end
        end
      end

      // Write data and the second slave
      if (data_slot >= 0 && request_write[data_slot % DEPTH])
        hwdata = request_wdata[data_slot % DEPTH];
      else if (address_taken)
        hwdata = next_random();
      if (!data_to_dut && data_slot >= 0) begin
        other_ready = other_count >= OTHER_WAITS;
        other_count++;
      end else begin
        other_ready = 1'b1;
      end
    end
  end

  // ------------------------------------------------------------
  // Test interface
  // ------------------------------------------------------------
  task automatic push(input logic select, input logic [11:0] address, input logic write,
                      input logic [2:0] size, input logic [31:0] wdata, input int gap,
                      input logic [1:0] trans, output int index);
    int slot;
    index = pushed;
    slot  = pushed % DEPTH;
    request_select[slot]        = select;
    request_address[slot]       = address;
    request_write[slot]         = write;
    request_size[slot]          = size;
    request_trans[slot]         = trans;
    request_wdata[slot]         = wdata;
    request_gap[slot]           = gap;
    response_status[slot]       = PENDING;
    response_waits[slot]        = 0;
    response_rdata[slot]        = '0;
    response_accept_cycle[slot] = -1;
    pushed++;
  endtask

  task automatic wait_done(input int index);
    while (response_status[index % DEPTH] == PENDING)
      @(posedge drive_strobe);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] wdata, output int status);
    int index;
    push(1'b1, address, 1'b1, 3'd2, wdata, 0, 2'b10, index);
    wait_done(index);
    status = response_status[index % DEPTH];
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] rdata, output int status);
    int index;
    push(1'b1, address, 1'b0, 3'd2, 32'h0, 0, 2'b10, index);
    wait_done(index);
    status = response_status[index % DEPTH];
    rdata  = response_rdata[index % DEPTH];
  endtask

  // The reset starts at the next drive point and lasts the given number of hclk cycles.
  // The first queued request goes out together with the rising hresetn.
  task automatic start_reset(input int cycles);
    reset_request = cycles;
  endtask

  task automatic wait_reset_done();
    while (reset_request > 0 || release_pending || !hresetn)
      @(posedge drive_strobe);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge drive_strobe);
  endtask

  function automatic int status_of(input int index);
    return response_status[index % DEPTH];
  endfunction

  function automatic logic [31:0] rdata_of(input int index);
    return response_rdata[index % DEPTH];
  endfunction

  function automatic int waits_of(input int index);
    return response_waits[index % DEPTH];
  endfunction

  function automatic logic select_of(input int index);
    return request_select[index % DEPTH];
  endfunction

  function automatic logic [11:0] address_of(input int index);
    return request_address[index % DEPTH];
  endfunction

  function automatic logic write_of(input int index);
    return request_write[index % DEPTH];
  endfunction

  function automatic logic [31:0] wdata_of(input int index);
    return request_wdata[index % DEPTH];
  endfunction

  function automatic logic [2:0] size_of(input int index);
    return request_size[index % DEPTH];
  endfunction

  function automatic longint accept_cycle_of(input int index);
    return response_accept_cycle[index % DEPTH];
  endfunction

endmodule
