// ============================================================
// complex_multiplier_tb.sv  Bench of the Q15 complex multiplier
// ============================================================

`timescale 1ns / 1ps

module complex_multiplier_tb;

  localparam int MAXIMUM_VECTORS = 8192;
  localparam int LATENCY         = 5;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic [31:0] x;
  logic [15:0] w_i;
  logic [15:0] w_q;
  logic        bypass;
  logic [31:0] y;

  complex_multiplier multiplier (
    .clk    (clk),
    .x      (x),
    .w_i    (w_i),
    .w_q    (w_q),
    .bypass (bypass),
    .y      (y)
  );

  logic [127:0] vectors [MAXIMUM_VECTORS];
  string        vector_file;
  int           count;
  int           mismatches;

  // ------------------------------------------------------------
  // One vector a cycle, result checked LATENCY cycles later
  // ------------------------------------------------------------

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file))
      $fatal(1, "complex_multiplier_tb: +vectors= is required");
    $readmemh(vector_file, vectors);
    count = vectors[0][31:0];
    if (count <= 0 || count >= MAXIMUM_VECTORS)
      $fatal(1, "complex_multiplier_tb: bad vector file %s", vector_file);

    mismatches = 0;
    for (int cycle = 0; cycle < count + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY && y !== vectors[cycle - LATENCY + 1][31:0]) begin
        mismatches++;
        if (mismatches <= 10)
          $display("complex_multiplier_tb: vector %0d gives %h, expected %h", cycle - LATENCY, y, vectors[cycle - LATENCY + 1][31:0]);
      end
      {bypass, x, w_q, w_i} = vectors[cycle + 1][96:32];
    end

    $display("complex_multiplier_tb: %0d products compared, %0d mismatches", count, mismatches);
    if (mismatches != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "complex_multiplier_tb: mismatches");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
