// ============================================================
// sram_tb.sv  Memory wrapper latency and write checks
// ============================================================

`timescale 1ns/1ps

module sram_tb;

  logic clk = 1'b0;
  always #0.4705 clk = ~clk;

  int errors = 0;

  // ------------------------------------------------------------
  // Wrappers
  // ------------------------------------------------------------

  logic        sp_ce = 1'b0;
  logic        sp_we = 1'b0;
  logic [7:0]  sp_addr = '0;
  logic [63:0] sp_wdata = '0;
  logic [63:0] sp_rdata;

  sram_sp_256x64 sp (
    .clk   (clk),
    .ce    (sp_ce),
    .we    (sp_we),
    .addr  (sp_addr),
    .wdata (sp_wdata),
    .rdata (sp_rdata)
  );

  logic        rf1_we = 1'b0;
  logic [6:0]  rf1_waddr = '0;
  logic [63:0] rf1_wdata = '0;
  logic        rf1_re = 1'b0;
  logic [6:0]  rf1_raddr = '0;
  logic [63:0] rf1_rdata;

  sram_rf_128x64 rf128 (
    .clk   (clk),
    .we    (rf1_we),
    .waddr (rf1_waddr),
    .wdata (rf1_wdata),
    .re    (rf1_re),
    .raddr (rf1_raddr),
    .rdata (rf1_rdata)
  );

  logic        rf2_we = 1'b0;
  logic [5:0]  rf2_waddr = '0;
  logic [63:0] rf2_wdata = '0;
  logic        rf2_re = 1'b0;
  logic [5:0]  rf2_raddr = '0;
  logic [63:0] rf2_rdata;

  sram_rf_64x64 rf64 (
    .clk   (clk),
    .we    (rf2_we),
    .waddr (rf2_waddr),
    .wdata (rf2_wdata),
    .re    (rf2_re),
    .raddr (rf2_raddr),
    .rdata (rf2_rdata)
  );

  // ------------------------------------------------------------
  // Reference contents
  // ------------------------------------------------------------

  logic [63:0] sp_ref  [0:255];
  logic [63:0] rf1_ref [0:127];
  logic [63:0] rf2_ref [0:63];

  function automatic logic [63:0] pattern(input int index, input int seed);
    pattern = {32'(index * 32'h9e3779b9 + seed), 32'(index * 32'h85ebca6b ^ seed)};
  endfunction

  // Inputs change on the falling edge, outputs are sampled there too
  task automatic step();
    @(negedge clk);
  endtask

  task automatic idle_all();
    sp_ce  = 1'b0;
    sp_we  = 1'b0;
    rf1_we = 1'b0;
    rf1_re = 1'b0;
    rf2_we = 1'b0;
    rf2_re = 1'b0;
  endtask

  // ------------------------------------------------------------
  // Reads before the first write
  // ------------------------------------------------------------

  // The macro arrays are cleared at time 0 to stand for the macros' own
  // power-up content, which differs from the all-ones start that the
  // wrappers' registers get in the all-ones run. A wrapper comparing a
  // read with its unwritten record of the last write then fails. The
  // addresses read are those that an all-ones record points at.
  initial begin
    for (int a = 0; a < 256; a++)
      sp.macro.mem[a] = '0;
    for (int a = 0; a < 128; a++)
      rf128.macro.mem[a] = '0;
    for (int a = 0; a < 64; a++)
      rf64.macro.mem[a] = '0;
  end

  task automatic power_up_reads();
    sp_ce     = 1'b1;
    sp_we     = 1'b0;
    sp_addr   = 8'd255;
    rf1_re    = 1'b1;
    rf1_raddr = 7'd127;
    rf2_re    = 1'b1;
    rf2_raddr = 6'd63;
    step();
    idle_all();
    if (sp_rdata !== '0 || rf1_rdata !== '0 || rf2_rdata !== '0) begin
      $display("ERROR power-up reads returned %h %h %h, expected 0", sp_rdata, rf1_rdata, rf2_rdata);
      errors++;
    end
    step();
    $display("reads before the first write: checked");
  endtask

  // ------------------------------------------------------------
  // Single-port checks
  // ------------------------------------------------------------

  task automatic sp_write(input int address, input logic [63:0] word);
    sp_ce    = 1'b1;
    sp_we    = 1'b1;
    sp_addr  = 8'(address);
    sp_wdata = word;
    sp_ref[address] = word;
    step();
  endtask

  // Presents one read, then counts cycles until the word appears (99: never)
  task automatic sp_read_latency(input int address, output int latency);
    sp_ce   = 1'b1;
    sp_we   = 1'b0;
    sp_addr = 8'(address);
    step();
    idle_all();
    latency = 99;
    for (int cycle = 1; cycle <= 4; cycle++) begin
      if (sp_rdata === sp_ref[address]) begin
        latency = cycle;
        break;
      end
      step();
    end
  endtask

  task automatic sp_checks();
    int latency;
    int worst = 0;
    int best = 99;

    for (int a = 0; a < 256; a++)
      sp_write(a, pattern(a, 1));
    idle_all();
    step();

    for (int a = 0; a < 256; a += 17) begin
      sp_read_latency(a, latency);
      if (latency > worst) worst = latency;
      if (latency < best) best = latency;
      if (latency != 1) begin
        $display("ERROR sram_sp_256x64 address %0d latency %0d", a, latency);
        errors++;
      end
    end
    $display("sram_sp_256x64 read latency %0d to %0d cycles", best, worst);

    // Overwrite with the complement, then read in the next cycle
    for (int a = 0; a < 256; a += 5) begin
      sp_write(a, ~sp_ref[a]);
      sp_ce   = 1'b1;
      sp_we   = 1'b0;
      sp_addr = 8'(a);
      step();
      idle_all();
      if (sp_rdata !== sp_ref[a]) begin
        $display("ERROR sram_sp_256x64 read after write at %0d: %h, expected %h", a, sp_rdata, sp_ref[a]);
        errors++;
      end
    end

    // Back-to-back reads of the whole array
    for (int a = 0; a < 256; a++) begin
      sp_ce   = 1'b1;
      sp_we   = 1'b0;
      sp_addr = 8'(a);
      step();
      if (sp_rdata !== sp_ref[a]) begin
        $display("ERROR sram_sp_256x64 streaming read at %0d: %h, expected %h", a, sp_rdata, sp_ref[a]);
        errors++;
      end
    end
    idle_all();
  endtask

  // ------------------------------------------------------------
  // One-read one-write checks
  // ------------------------------------------------------------

  task automatic rf_checks();
    int latency1;
    int latency2;
    int worst = 0;

    for (int a = 0; a < 128; a++) begin
      rf1_we    = 1'b1;
      rf1_waddr = 7'(a);
      rf1_wdata = pattern(a, 2);
      rf1_ref[a] = rf1_wdata;
      rf2_we    = a < 64;
      rf2_waddr = 6'(a);
      rf2_wdata = pattern(a, 3);
      if (a < 64) rf2_ref[a] = rf2_wdata;
      step();
    end
    idle_all();
    step();

    for (int a = 0; a < 64; a += 7) begin
      rf1_re    = 1'b1;
      rf1_raddr = 7'(a + 64);
      rf2_re    = 1'b1;
      rf2_raddr = 6'(a);
      step();
      idle_all();
      latency1 = 99;
      latency2 = 99;
      for (int cycle = 1; cycle <= 4; cycle++) begin
        if (latency1 == 99 && rf1_rdata === rf1_ref[a + 64]) latency1 = cycle;
        if (latency2 == 99 && rf2_rdata === rf2_ref[a]) latency2 = cycle;
        step();
      end
      if (latency1 > worst) worst = latency1;
      if (latency2 > worst) worst = latency2;
      if (latency1 != 1 || latency2 != 1) begin
        $display("ERROR sram_rf address %0d latency %0d and %0d", a, latency1, latency2);
        errors++;
      end
    end
    $display("sram_rf_128x64 and sram_rf_64x64 read latency %0d cycles at most", worst);

    // Write a complement in cycle c, read it in c+1 while writing the next word
    for (int a = 0; a < 63; a++) begin
      rf1_we    = 1'b1;
      rf1_waddr = 7'(a);
      rf1_wdata = ~rf1_ref[a];
      rf1_ref[a] = rf1_wdata;
      rf2_we    = 1'b1;
      rf2_waddr = 6'(a);
      rf2_wdata = ~rf2_ref[a];
      rf2_ref[a] = rf2_wdata;
      if (a > 0) begin
        rf1_re    = 1'b1;
        rf1_raddr = 7'(a - 1);
        rf2_re    = 1'b1;
        rf2_raddr = 6'(a - 1);
      end
      step();
      if (a > 0 && rf1_rdata !== rf1_ref[a - 1]) begin
        $display("ERROR sram_rf_128x64 read after write at %0d: %h, expected %h", a - 1, rf1_rdata, rf1_ref[a - 1]);
        errors++;
      end
      if (a > 0 && rf2_rdata !== rf2_ref[a - 1]) begin
        $display("ERROR sram_rf_64x64 read after write at %0d: %h, expected %h", a - 1, rf2_rdata, rf2_ref[a - 1]);
        errors++;
      end
    end
    idle_all();
    step();
  endtask

  // ------------------------------------------------------------
  // Unknown output after a cycle without a read
  // ------------------------------------------------------------

  // Only a four-state simulator can see this, so a two-state one skips it
  task automatic unknown_checks();
    logic probe;
    probe = 1'bx;
    if (probe !== 1'bx) begin
      $display("two-state simulator: unknown-output checks skipped");
    end else begin
      sp_write(3, 64'h0123_4567_89ab_cdef);
      idle_all();
      if (!$isunknown(sp_rdata)) begin
        $display("ERROR sram_sp_256x64 output known after a write cycle");
        errors++;
      end
      step();
      if (!$isunknown(sp_rdata) || !$isunknown(rf1_rdata) || !$isunknown(rf2_rdata)) begin
        $display("ERROR macro output known after an idle cycle");
        errors++;
      end
      $display("unknown output after cycles without a read: checked");
    end
  endtask

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------

  initial begin
    idle_all();
    repeat (3) step();
    power_up_reads();
    sp_checks();
    rf_checks();
    unknown_checks();
    repeat (2) step();
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
