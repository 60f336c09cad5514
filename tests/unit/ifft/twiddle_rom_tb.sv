// ============================================================
// twiddle_rom_tb.sv  Exhaustive bench of the sine table ROM
// ============================================================

`timescale 1ns / 1ps

module twiddle_rom_tb;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic [9:0]  angle;
  logic [15:0] cosine;
  logic [15:0] sine;

  twiddle_rom rom (
    .clk    (clk),
    .angle  (angle),
    .cosine (cosine),
    .sine   (sine)
  );

  logic [31:0] expected [1024];
  string       expect_file;
  int          mismatches;

  // ------------------------------------------------------------
  // Every angle, checked two cycles after it is presented
  // ------------------------------------------------------------

  initial begin
    if (!$value$plusargs("expect=%s", expect_file))
      $fatal(1, "twiddle_rom_tb: +expect= is required");
    $readmemh(expect_file, expected);

    mismatches = 0;
    for (int cycle = 0; cycle < 1024 + 2; cycle++) begin
      @(negedge clk);
      if (cycle >= 2 && {cosine, sine} !== expected[cycle - 2]) begin
        mismatches++;
        if (mismatches <= 10)
          $display("twiddle_rom_tb: angle %0d gives %h, expected %h", cycle - 2, {cosine, sine}, expected[cycle - 2]);
      end
      angle = 10'(cycle);
    end

    $display("twiddle_rom_tb: 1024 angles compared, %0d mismatches", mismatches);
    if (mismatches != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "twiddle_rom_tb: mismatches");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
