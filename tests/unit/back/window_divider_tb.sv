// ============================================================
// window_divider_tb.sv  Exhaustive window and advance check
// ============================================================

`timescale 1ns/1ps

module window_divider_tb;

  localparam int LATENCY = 6;

  logic clk = 1'b0;
  always #0.4705 clk = ~clk;

  int errors = 0;
  int checked = 0;

  // ------------------------------------------------------------
  // Both formats
  // ------------------------------------------------------------

  logic [8:0]  long_ncs = 9'd13;
  logic [9:0]  long_q = '0;
  logic [6:0]  long_window;
  logic [12:0] long_advance;
  logic [8:0]  short_ncs = 9'd2;
  logic [7:0]  short_q = '0;
  logic [6:0]  short_window;
  logic [12:0] short_advance;

  window_divider #(.FORMAT(0)) long_divider (
    .clk     (clk),
    .ncs     (long_ncs),
    .q       (long_q),
    .window  (long_window),
    .advance (long_advance)
  );

  window_divider #(.FORMAT(1)) short_divider (
    .clk     (clk),
    .ncs     (short_ncs),
    .q       (short_q),
    .window  (short_window),
    .advance (short_advance)
  );

  // ------------------------------------------------------------
  // Reference: window rule of the specification
  // ------------------------------------------------------------

  function automatic void reference(input int n, input int log2_nfft, input int ncs, input int q,
                                    output int window, output int advance);
    longint d;
    longint e;
    longint remainder;

    d = longint'(q) * n;
    e = longint'(ncs) << log2_nfft;
    if (d > (longint'(n - ncs) << log2_nfft)) begin
      window    = 0;
      remainder = (longint'(n) << log2_nfft) - d;
    end else begin
      window    = int'((d + e - 1) / e);
      remainder = longint'(window) * e - d;
    end
    advance = int'(remainder >> (log2_nfft - 4));
  endfunction

  // ------------------------------------------------------------
  // Sweep every Ncs and every lag
  // ------------------------------------------------------------

  task automatic sweep(input int format, input int ncs_low, input int ncs_high);
    int n;
    int log2_nfft;
    int nfft;
    int expected_window [$];
    int expected_advance [$];
    int window;
    int advance;

    n         = (format == 0) ? 839 : 139;
    log2_nfft = (format == 0) ? 10 : 8;
    nfft      = 1 << log2_nfft;

    for (int ncs = ncs_low; ncs <= ncs_high; ncs++) begin
      @(negedge clk);
      if (format == 0)
        long_ncs = 9'(ncs);
      else
        short_ncs = 9'(ncs);
      repeat (2) @(negedge clk);

      for (int cycle = 0; cycle < nfft + LATENCY; cycle++) begin
        if (cycle < nfft) begin
          if (format == 0)
            long_q = 10'(cycle);
          else
            short_q = 8'(cycle);
          reference(n, log2_nfft, ncs, cycle, window, advance);
          expected_window.push_back(window);
          expected_advance.push_back(advance);
        end
        if (cycle >= LATENCY) begin
          window  = expected_window.pop_front();
          advance = expected_advance.pop_front();
          if ((format == 0 ? int'(long_window) : int'(short_window)) != window
              || (format == 0 ? int'(long_advance) : int'(short_advance)) != advance) begin
            if (errors < 10)
              $display("ERROR format %0d ncs %0d q %0d: window %0d advance %0d, expected %0d %0d",
                       format, ncs, cycle - LATENCY,
                       format == 0 ? long_window : short_window,
                       format == 0 ? long_advance : short_advance, window, advance);
            errors++;
          end
          checked++;
        end
        @(negedge clk);
      end
    end
  endtask

  initial begin
    sweep(0, 13, 419);
    sweep(1, 2, 69);
    $display("window_divider: %0d points checked, %0d errors", checked, errors);
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL");
    $finish;
  end

endmodule
