// ============================================================
// prach_probes.sv  Probes bound inside the design under test
// ============================================================

`timescale 1ns / 100fs

// Binding is by module name. The kit's clock gate cell and the macro models keep their
// instance names in a flat netlist, so the gate and latency probes also bind there, while
// the unit and handshake probes need the RTL hierarchy. Results go to the bench_probes
// package of the testbench, which checks and prints them.

// ------------------------------------------------------------
// Root clock gate probe
// ------------------------------------------------------------
module root_gate_probe (
  input logic gated_clk
);

  int gate;

  initial begin
    gate = bench_probes::gate_of($sformatf("%m"));
    if (gate < 0)
      bench_probes::fail($sformatf("%m: clock gate cell outside the six root gates"));
    else
      bench_probes::gate_probes[gate]++;
  end

  always @(posedge gated_clk) begin
    if (gate >= 0) begin
      bench_probes::last_gate_edge[gate] = $realtime;
      if (bench_probes::idle_window)
        bench_probes::idle_edges[gate]++;
      else if (bench_probes::idle_end_time >= 0.0 && bench_probes::first_edge_after_idle[gate] < 0.0)
        bench_probes::first_edge_after_idle[gate] = $realtime;
    end
  end

endmodule

bind ICGx2_ASAP7_75t_L root_gate_probe gate_probe (.gated_clk (GCLK));

// ------------------------------------------------------------
// Gated unit input probe
// ------------------------------------------------------------
// An input present at a clk edge must meet an edge of its unit's gated clock at that edge,
// so the gate was enabled at least one cycle before.
module gate_input_probe (
  input logic       clk,
  input logic       reset,
  input logic [2:0] gate,
  input logic       unit_input
);

  logic counted = 1'b0;
  logic present;
  real  edge_time;

  always @(posedge clk) begin
    if (!counted) begin
      bench_probes::input_probes[gate]++;
      counted = 1'b1;
    end
    present   = bench_probes::started && reset === 1'b0 && unit_input === 1'b1;
    edge_time = $realtime;
  end

  always @(negedge clk) begin
    if (present) begin
      bench_probes::inputs_checked[gate]++;
      if (bench_probes::last_gate_edge[gate] != edge_time)
        bench_probes::fail($sformatf("%m: input at %0.3f ns with the %s root gate closed",
                                     edge_time, bench_probes::gate_name(int'(gate))));
      if (bench_probes::idle_end_time >= 0.0 && bench_probes::first_input_after_idle[gate] < 0.0)
        bench_probes::first_input_after_idle[gate] = edge_time;
    end
  end

endmodule

bind bin_buffer_long gate_input_probe long_bins_input (
  .clk (prach_tb.clk), .reset (1'b0), .gate (3'd0), .unit_input (wr_en));
bind bin_buffer_short gate_input_probe short_bins_input (
  .clk (prach_tb.clk), .reset (1'b0), .gate (3'd1), .unit_input (wr_en));
bind correlator gate_input_probe correlator_input (
  .clk (prach_tb.clk), .reset (rst), .gate (3'(FORMAT)), .unit_input (start));
bind ifft_tail gate_input_probe tail_input (
  .clk (prach_tb.clk), .reset (rst), .gate (3'd2), .unit_input (in_valid));
bind accumulator gate_input_probe accumulator_input (
  .clk (prach_tb.clk), .reset (rst), .gate (3'd3), .unit_input (in_valid));
bind peak_detector gate_input_probe detector_input (
  .clk (prach_tb.clk), .reset (rst), .gate (3'd4),
  .unit_input (descriptor_valid | profile_done | point_valid));
bind report_fifo gate_input_probe report_input (
  .clk (prach_tb.clk), .reset (rst), .gate (3'd4), .unit_input (rpt_valid & rpt_ready));
bind config_regs gate_input_probe config_input (
  .clk (prach_tb.clk), .reset (rst), .gate (3'd5),
  .unit_input (request | long_count_error | short_count_error | tail_busy));

// ------------------------------------------------------------
// Macro read latency probe
// ------------------------------------------------------------
// Latency is counted in edges of the macro's own clock, from the edge that takes a read
// address to the first edge at which the output holds the word last written there. A read is
// timed only when its word differs from the output before it and from every read still in
// flight, so that an older word cannot pass for it.
module read_latency_probe (
  input logic        clk,
  input logic        read,
  input logic        write,
  input logic [7:0]  read_address,
  input logic [7:0]  write_address,
  input logic [63:0] write_data,
  input logic [63:0] read_data
);

  localparam int LIMIT = 4;

  string       instance_path;
  int          role;
  logic [63:0] shadow [256];
  logic        known [256] = '{default: 1'b0};
  logic [63:0] flight_word [LIMIT];
  logic [7:0]  flight_address [LIMIT];
  int          flight_age [LIMIT];
  int          flights = 0;
  logic        wrote_last = 1'b0;

  initial begin
    instance_path = $sformatf("%m");
    role          = bench_probes::role_of(instance_path);
    if (role < 0)
      bench_probes::fail($sformatf("%s: macro outside the bin-buffer, profile, window-set and delay-line roles",
                                   instance_path));
    else
      bench_probes::macro_probes[role]++;
  end

  always @(posedge clk) begin
    int   kept;
    logic ambiguous;

    // Reads in flight, oldest first
    kept = 0;
    for (int i = 0; i < flights; i++) begin
      if (read_data === flight_word[i]) begin
        bench_probes::note_latency(role, flight_age[i]);
        if (flight_age[i] != 1)
          bench_probes::fail($sformatf("%s: read of address %0d returned its word after %0d cycles, not 1",
                                       instance_path, flight_address[i], flight_age[i]));
      end else if (flight_age[i] == LIMIT) begin
        bench_probes::fail($sformatf("%s: read of address %0d did not return %h within %0d cycles",
                                     instance_path, flight_address[i], flight_word[i], LIMIT));
      end else begin
        flight_word[kept]    = flight_word[i];
        flight_address[kept] = flight_address[i];
        flight_age[kept]     = flight_age[i] + 1;
        kept++;
      end
    end
    flights = kept;

    // Unknown control may corrupt the whole array
    if ($isunknown({read, write}) || (read && $isunknown(read_address)) || (write && $isunknown(write_address))) begin
      known   = '{default: 1'b0};
      flights = 0;
    end else begin
      if (read && bench_probes::started && role >= 0 && known[read_address]
          && !(write && write_address == read_address)) begin
        ambiguous = read_data === shadow[read_address];
        for (int i = 0; i < flights; i++)
          if (flight_word[i] === shadow[read_address])
            ambiguous = 1'b1;
        if (!ambiguous && flights < LIMIT) begin
          flight_word[flights]    = shadow[read_address];
          flight_address[flights] = read_address;
          flight_age[flights]     = 1;
          flights++;
        end
      end
      if (write) begin
        shadow[write_address] = write_data;
        known[write_address]  = !$isunknown(write_data);
      end
    end

    // A delay-line word holds two samples, so its macro takes a write every other cycle at most
    if (role == 5 && bench_probes::started && write === 1'b1 && wrote_last)
      bench_probes::fail($sformatf("%s: delay-line macro written in two consecutive cycles", instance_path));
    wrote_last = write === 1'b1;
  end

endmodule

bind fakeram_256x64 read_latency_probe latency_probe (
  .clk (clk), .read (ce_in & ~we_in), .write (ce_in & we_in), .read_address (addr_in),
  .write_address (addr_in), .write_data (wd_in), .read_data (rd_out));
bind fakeregfile_128x64 read_latency_probe latency_probe (
  .clk (rclk), .read (ren_in), .write (wen_in), .read_address (8'(raddr_in)),
  .write_address (8'(waddr_in)), .write_data (wdata_in), .read_data (rdata_out));
bind fakeregfile_64x64 read_latency_probe latency_probe (
  .clk (rclk), .read (ren_in), .write (wen_in), .read_address (8'(raddr_in)),
  .write_address (8'(waddr_in)), .write_data (wdata_in), .read_data (rdata_out));

// ------------------------------------------------------------
// Core register handshake probe
// ------------------------------------------------------------
// The configuration registers see the request one cycle after the synchronizer, so the
// request side is held from the cycle before their request rises. An AHB reset drops the
// request and clears the address at once, while the core side still sees the request for a
// few cycles, so a request that an AHB reset cuts is not judged.
module handshake_probe (
  input logic        clk,
  input logic        ahb_reset_n,
  input logic        reset,
  input logic        request,
  input logic [9:0]  address,
  input logic        write,
  input logic [31:0] wdata,
  input logic        done,
  input logic [31:0] rdata,
  input logic        error
);

  logic [42:0] request_now;
  logic [42:0] request_before;
  logic [42:0] request_held;
  logic [32:0] response_held;
  logic        requesting = 1'b0;
  logic        responding = 1'b0;
  logic        cut        = 1'b0;

  assign request_now = {address, write, wdata};

  initial
    bench_probes::handshake_probes++;

  always @(posedge clk) begin
    if (!bench_probes::started || reset !== 1'b0) begin
      requesting = 1'b0;
      responding = 1'b0;
    end else begin

      // Address and write data while the request is high
      if (request === 1'b1) begin
        if (!requesting) begin
          requesting   = 1'b1;
          cut          = ahb_reset_n !== 1'b1;
          request_held = request_before;
        end
        cut = cut || ahb_reset_n !== 1'b1;
        if (!cut && request_now !== request_held)
          bench_probes::fail($sformatf("%m: request address, write or data moved from %h to %h while the request was high",
                                       request_held, request_now));
      end else if (requesting) begin
        requesting = 1'b0;
        if (cut)
          bench_probes::requests_cut++;
        else
          bench_probes::requests_checked++;
      end

      // Read data and error while done is high
      if (done === 1'b1) begin
        if (!responding) begin
          responding    = 1'b1;
          response_held = {error, rdata};
        end else if ({error, rdata} !== response_held) begin
          bench_probes::fail($sformatf("%m: response data or error moved from %h to %h while done was high",
                                       response_held, {error, rdata}));
        end
      end else if (responding) begin
        responding = 1'b0;
        bench_probes::responses_checked++;
      end
    end
    request_before = request_now;
  end

endmodule

bind config_regs handshake_probe handshake (
  .clk (prach_tb.clk), .ahb_reset_n (prach_tb.ahb_hresetn), .reset (rst), .request (request),
  .address (request_address), .write (request_write), .wdata (request_wdata), .done (done),
  .rdata (response_rdata), .error (response_error));

// ------------------------------------------------------------
// Detection floor probe
// ------------------------------------------------------------
// The limit takes FLOOR - 1 two cycles after a root starts, and the
// constraints give that path two cycles. FLOOR must therefore hold the
// value of the start cycle through both fold cycles.
module floor_probe (
  input logic        clk,
  input logic        reset,
  input logic        start,
  input logic        fold_1,
  input logic        fold_2,
  input logic [31:0] floor
);

  logic [31:0] floor_at_start;

  initial
    bench_probes::floor_probes++;

  always @(posedge clk) begin
    if (bench_probes::started && reset === 1'b0) begin
      if (start === 1'b1)
        floor_at_start = floor;
      if ((fold_1 === 1'b1 || fold_2 === 1'b1) && floor !== floor_at_start)
        bench_probes::fail($sformatf("%m: FLOOR moved from %h to %h while the limit takes it", floor_at_start, floor));
      if (fold_2 === 1'b1)
        bench_probes::folds_checked++;
    end
  end

endmodule

bind peak_detector floor_probe floor (
  .clk (prach_tb.clk), .reset (rst), .start (start), .fold_1 (fold_1), .fold_2 (fold_2),
  .floor (detection_floor));
