// ============================================================
// root_gen_tb.sv  Root generator bench, every root of both formats
// ============================================================

`timescale 1ns / 1ps

module root_gen_check #(
  parameter int FORMAT = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  int          cycle,
  output logic        finished,
  output int          errors
);

  localparam int LENGTH  = FORMAT == 1 ? 139 : 839;
  localparam int LATENCY = 5;
  localparam int ROOTS   = LENGTH - 1;
  localparam int WORDS   = 1 + ROOTS * (LENGTH + 1);

  string NAME = FORMAT == 1 ? "short" : "long";

  logic [31:0] vectors [WORDS];
  int          start_cycle [ROOTS];

  logic        start;
  logic [9:0]  root;
  logic [9:0]  inverse;
  logic        ref_valid;
  logic [15:0] ref_i;
  logic [15:0] ref_q;

  root_gen #(
    .FORMAT (FORMAT)
  ) dut (
    .clk       (clk),
    .rst       (rst),
    .start     (start),
    .root      (root),
    .inverse   (inverse),
    .ref_valid (ref_valid),
    .ref_i     (ref_i),
    .ref_q     (ref_q)
  );

  // ------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------

  // Most roots start exactly LENGTH cycles after the previous one, the
  // closest the generator allows; every fifth one after a short gap.
  initial begin
    string directory;
    int    gap;

    errors   = 0;
    finished = 1'b0;
    start    = 1'b0;
    root     = '0;
    inverse  = '0;
    if (!$value$plusargs("vectors=%s", directory))
      directory = "build/unit/front/vectors";
    $readmemh({directory, "/root_gen_", NAME, ".hex"}, vectors);
    if (vectors[0] !== ROOTS) begin
      $display("ERROR root_gen %s: vector file holds %0d roots, expected %0d", NAME, vectors[0], ROOTS);
      errors++;
    end

    wait (!rst);
    repeat (3) @(posedge clk);
    for (int r = 0; r < ROOTS; r++) begin
      @(posedge clk);
      start          <= 1'b1;
      root           <= vectors[1 + r * (LENGTH + 1)][25:16];
      inverse        <= vectors[1 + r * (LENGTH + 1)][9:0];
      @(posedge clk);
      start <= 1'b0;
      gap   = r % 5 == 4 ? r % 7 : 0;
      repeat (LENGTH - 2 + gap) @(posedge clk);
    end
    repeat (LATENCY + 4) @(posedge clk);
    finished = 1'b1;
  end

  // ------------------------------------------------------------
  // Checker
  // ------------------------------------------------------------

  // Every check samples on the clock edge, so cycle numbers here are
  // those of the cycle that just ended.
  int root_index;
  int sample_index;
  int previous_cycle;
  int starts;

  initial begin
    root_index   = 0;
    sample_index = 0;
    starts       = 0;
  end

  always @(posedge clk) begin
    if (!rst && start) begin
      start_cycle[starts] = cycle;
      starts++;
    end
  end

  always @(posedge clk) begin
    if (!rst && ref_valid) begin
      if (root_index >= ROOTS) begin
        $display("ERROR root_gen %s: sample after the last root", NAME);
        errors++;
      end else begin
        if (sample_index == 0 && cycle != start_cycle[root_index] + LATENCY) begin
          $display("ERROR root_gen %s root %0d: first sample in cycle %0d, start in %0d",
                   NAME, root_index + 1, cycle, start_cycle[root_index]);
          errors++;
        end
        if (sample_index != 0 && cycle != previous_cycle + 1) begin
          $display("ERROR root_gen %s root %0d: gap before sample %0d", NAME, root_index + 1, sample_index);
          errors++;
        end
        if ({ref_q, ref_i} !== vectors[2 + root_index * (LENGTH + 1) + sample_index]) begin
          if (errors < 20)
            $display("ERROR root_gen %s root %0d k=%0d: got %h expected %h", NAME, root_index + 1,
                     sample_index, {ref_q, ref_i}, vectors[2 + root_index * (LENGTH + 1) + sample_index]);
          errors++;
        end
        previous_cycle = cycle;
        sample_index++;
        if (sample_index == LENGTH) begin
          sample_index = 0;
          root_index++;
        end
      end
    end
    if (finished && root_index != ROOTS) begin
      $display("ERROR root_gen %s: %0d of %0d roots seen", NAME, root_index, ROOTS);
      errors++;
    end
  end

endmodule

module root_gen_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  logic finished_long;
  logic finished_short;
  int   errors_long;
  int   errors_short;

  root_gen_check #(.FORMAT(0)) long_check (
    .clk (clk), .rst (rst), .cycle (cycle), .finished (finished_long), .errors (errors_long)
  );

  root_gen_check #(.FORMAT(1)) short_check (
    .clk (clk), .rst (rst), .cycle (cycle), .finished (finished_short), .errors (errors_short)
  );

  initial begin
    repeat (16) @(posedge clk);
    rst <= 1'b0;
    fork
      wait (finished_long && finished_short);
      begin
        repeat (900000) @(posedge clk);
        $display("ERROR root_gen_tb: watchdog");
      end
    join_any
    @(posedge clk);
    $display("root_gen: long %0d errors, short %0d errors, %0d cycles", errors_long, errors_short, cycle);
    if (errors_long == 0 && errors_short == 0 && finished_long && finished_short)
      $display("TEST PASS");
    else
      $display("TEST FAIL");
    $finish;
  end

endmodule
