// ============================================================
// ifft_tb.sv  Cycle-exact bench of ifft_head and ifft_tail
// ============================================================

`timescale 1ns / 1ps

module ifft_tb;

  localparam int MAXIMUM_CYCLES = 16384;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // ------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------

  logic        head_in_valid;
  logic [31:0] head_in_sample;
  logic        head_in_frame_start;
  logic [1:0]  head_in_antenna;
  logic        head_in_buffer;
  logic        head_out_valid;
  logic [31:0] head_out_sample;
  logic        head_out_frame_start;
  logic [1:0]  head_out_antenna;
  logic        head_out_buffer;
  logic [1:0]  head_out_quarter;
  logic        head_empty;

  logic [39:0] direct;
  logic        tail_in_valid;
  logic [31:0] tail_in_sample;
  logic        tail_in_frame_start;
  logic        tail_in_format;
  logic [1:0]  tail_in_antenna;
  logic        tail_in_buffer;
  logic [1:0]  tail_in_quarter;
  logic        tail_out_valid;
  logic [31:0] tail_out_sample;
  logic        tail_out_frame_start;
  logic        tail_out_format;
  logic [1:0]  tail_out_antenna;
  logic        tail_out_buffer;
  logic [1:0]  tail_out_quarter;
  logic        tail_empty;

  ifft_head head (
    .clk             (clk),
    .rst             (rst),
    .in_valid        (head_in_valid),
    .in_sample       (head_in_sample),
    .in_frame_start  (head_in_frame_start),
    .in_antenna      (head_in_antenna),
    .in_buffer       (head_in_buffer),
    .out_valid       (head_out_valid),
    .out_sample      (head_out_sample),
    .out_frame_start (head_out_frame_start),
    .out_antenna     (head_out_antenna),
    .out_buffer      (head_out_buffer),
    .out_quarter     (head_out_quarter),
    .empty           (head_empty)
  );

  // Long blocks come from the head, short blocks straight from the vectors
  assign tail_in_valid       = head_out_valid || direct[39];
  assign tail_in_frame_start = head_out_valid ? head_out_frame_start : direct[38];
  assign tail_in_format      = head_out_valid ? 1'b0 : direct[37];
  assign tail_in_antenna     = head_out_valid ? head_out_antenna : direct[36:35];
  assign tail_in_buffer      = head_out_valid ? head_out_buffer : direct[34];
  assign tail_in_quarter     = head_out_valid ? head_out_quarter : direct[33:32];
  assign tail_in_sample      = head_out_valid ? head_out_sample : direct[31:0];

  ifft_tail tail (
    .clk             (clk),
    .rst             (rst),
    .in_valid        (tail_in_valid),
    .in_sample       (tail_in_sample),
    .in_frame_start  (tail_in_frame_start),
    .in_format       (tail_in_format),
    .in_antenna      (tail_in_antenna),
    .in_buffer       (tail_in_buffer),
    .in_quarter      (tail_in_quarter),
    .out_valid       (tail_out_valid),
    .out_sample      (tail_out_sample),
    .out_frame_start (tail_out_frame_start),
    .out_format      (tail_out_format),
    .out_antenna     (tail_out_antenna),
    .out_buffer      (tail_out_buffer),
    .out_quarter     (tail_out_quarter),
    .empty           (tail_empty)
  );

  // ------------------------------------------------------------
  // Vectors
  // ------------------------------------------------------------

  logic [127:0] stimulus [MAXIMUM_CYCLES];
  logic [127:0] expected [MAXIMUM_CYCLES];
  string        stimulus_file;
  string        expect_file;
  int           cycles;
  int           compared;
  int           mismatches;

  task automatic report(input int cycle, input string unit, input logic [40:0] seen, input logic [40:0] wanted);
    mismatches++;
    if (mismatches <= 10)
      $display("ifft_tb: cycle %0d %s output %h, expected %h", cycle, unit, seen, wanted);
  endtask

  task automatic check(input int cycle);
    logic [40:0] head_seen;
    logic [40:0] head_wanted;
    logic [40:0] tail_seen;
    logic [40:0] tail_wanted;

    head_seen   = {1'b0, head_empty, head_out_valid, head_out_frame_start, head_out_antenna,
                   head_out_buffer, head_out_quarter, head_out_sample};
    head_wanted = {1'b0, expected[cycle + 1][39:0]};
    tail_seen   = {tail_empty, tail_out_valid, tail_out_frame_start, tail_out_format, tail_out_antenna,
                   tail_out_buffer, tail_out_quarter, tail_out_sample};
    tail_wanted = expected[cycle + 1][104:64];

    // sample and tags are free while the valid flag is low
    if (!head_wanted[38]) begin
      head_seen[37:0]   = '0;
      head_wanted[37:0] = '0;
    end
    if (!tail_wanted[39]) begin
      tail_seen[38:0]   = '0;
      tail_wanted[38:0] = '0;
    end

    if (head_seen !== head_wanted)
      report(cycle, "head", head_seen, head_wanted);
    if (tail_seen !== tail_wanted)
      report(cycle, "tail", tail_seen, tail_wanted);
    if (tail_wanted[39])
      compared++;
  endtask

  // ------------------------------------------------------------
  // Run
  // ------------------------------------------------------------

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expect=%s", expect_file))
      $fatal(1, "ifft_tb: +stimulus= and +expect= are required");
    $readmemh(stimulus_file, stimulus);
    $readmemh(expect_file, expected);
    cycles = stimulus[0][31:0];
    if (cycles <= 0 || cycles >= MAXIMUM_CYCLES || expected[0][31:0] != cycles)
      $fatal(1, "ifft_tb: bad vector files %s, %s", stimulus_file, expect_file);

    {head_in_valid, head_in_frame_start, head_in_antenna, head_in_buffer, head_in_sample} = '0;
    direct = '0;
    repeat (20) @(posedge clk);

    compared   = 0;
    mismatches = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      check(cycle);
      rst = stimulus[cycle + 1][127];
      {head_in_valid, head_in_frame_start, head_in_antenna, head_in_buffer, head_in_sample} = stimulus[cycle + 1][36:0];
      direct = stimulus[cycle + 1][103:64];
      if (head_out_valid && direct[39]) begin
        mismatches++;
        $display("ifft_tb: cycle %0d head and vectors both drive the tail", cycle);
      end
    end

    $display("ifft_tb: %s: %0d cycles, %0d tail samples compared, %0d mismatches",
             stimulus_file, cycles, compared, mismatches);
    if (mismatches != 0 || compared == 0) begin
      $display("BENCH FAIL");
      $fatal(1, "ifft_tb: mismatches");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
