// ============================================================
// window_divider.sv  Cyclic-shift window and timing advance
// ============================================================

// Window v and timing advance of the point at lag q, by the window
// rule of the specification. v is 0 for the wrapped part of window 0
// as well, and the caller compares it against NWIN.
module window_divider #(
  parameter int FORMAT = 0
) (
  input  logic                                clk,
  input  logic [8:0]                          ncs,
  input  logic [(FORMAT == 0 ? 10 : 8) - 1:0] q,

  // Results six cycles after q, a new q every cycle
  output logic [6:0]                          window,
  output logic [12:0]                         advance
);

  localparam int LOG2_NFFT     = (FORMAT == 0) ? 10 : 8;
  localparam int NFFT          = 1 << LOG2_NFFT;
  localparam int LENGTH        = (FORMAT == 0) ? 839 : 139;
  localparam int PRODUCT_WIDTH = LOG2_NFFT + 10;
  localparam int HIGH_WIDTH    = PRODUCT_WIDTH - LOG2_NFFT;
  localparam int SPAN_WIDTH    = LOG2_NFFT + 9;

  // ------------------------------------------------------------
  // Settings derived from ncs
  // ------------------------------------------------------------

  // ncs is static, so these registers only take it off the timed
  // paths of the divider stages.
  logic [9:0]            wrap_limit;
  logic [SPAN_WIDTH-1:0] span;
  logic [10:0]           ncs_times_2;
  logic [10:0]           ncs_times_3;

  always_ff @(posedge clk) begin
    wrap_limit  <= 10'(LENGTH) - {1'b0, ncs};
    span        <= SPAN_WIDTH'(ncs) << LOG2_NFFT;
    ncs_times_2 <= {1'b0, ncs, 1'b0};
    ncs_times_3 <= {2'b00, ncs} + {1'b0, ncs, 1'b0};
  end

  // ------------------------------------------------------------
  // Stage 1: D = q * N
  // ------------------------------------------------------------

  logic [PRODUCT_WIDTH-1:0] product;

  always_ff @(posedge clk) begin
    product <= PRODUCT_WIDTH'(q) * PRODUCT_WIDTH'(LENGTH);
  end

  // ------------------------------------------------------------
  // Stage 2: wrap test and quotient bit 6
  // ------------------------------------------------------------

  // D = high * Nfft + low, so floor(D / (ncs * Nfft)) is the
  // quotient of high by ncs, and the remainder of D is
  // remainder * Nfft + low.
  logic [HIGH_WIDTH-1:0]    high;
  logic [LOG2_NFFT-1:0]     low;
  logic                     wrap_now;
  logic [15:0]              divisor_6;
  logic [HIGH_WIDTH-1:0]    remainder_2;
  logic                     quotient_2;
  logic [LOG2_NFFT-1:0]     low_2;
  logic                     wrap_2;
  logic [PRODUCT_WIDTH-1:0] wrap_remainder_2;

  assign high      = product[PRODUCT_WIDTH-1:LOG2_NFFT];
  assign low       = product[LOG2_NFFT-1:0];
  assign wrap_now  = ({1'b0, high} > 11'(wrap_limit)) || ({1'b0, high} == 11'(wrap_limit) && low != '0);
  assign divisor_6 = 16'(ncs) << 6;

  always_ff @(posedge clk) begin
    if (16'(high) >= divisor_6) begin
      remainder_2 <= HIGH_WIDTH'(16'(high) - divisor_6);
      quotient_2  <= 1'b1;
    end else begin
      remainder_2 <= high;
      quotient_2  <= 1'b0;
    end
    low_2            <= low;
    wrap_2           <= wrap_now;
    wrap_remainder_2 <= PRODUCT_WIDTH'(LENGTH * NFFT) - product;
  end

  // ------------------------------------------------------------
  // Stages 3 to 5: two quotient bits each
  // ------------------------------------------------------------

  // One radix-4 step at the given shift: the largest multiple m of
  // ncs << shift (m = 0..3) not above the remainder.
  function automatic logic [HIGH_WIDTH+1:0] radix_4_step(
    input logic [HIGH_WIDTH-1:0] remainder,
    input logic [8:0]            divisor_1,
    input logic [10:0]           divisor_2,
    input logic [10:0]           divisor_3,
    input int                    shift
  );
    logic [15:0] multiple_1;
    logic [15:0] multiple_2;
    logic [15:0] multiple_3;
    logic [15:0] wide;

    multiple_1 = 16'(divisor_1) << shift;
    multiple_2 = 16'(divisor_2) << shift;
    multiple_3 = 16'(divisor_3) << shift;
    wide       = 16'(remainder);

    if (wide >= multiple_3)
      radix_4_step = {2'd3, HIGH_WIDTH'(wide - multiple_3)};
    else if (wide >= multiple_2)
      radix_4_step = {2'd2, HIGH_WIDTH'(wide - multiple_2)};
    else if (wide >= multiple_1)
      radix_4_step = {2'd1, HIGH_WIDTH'(wide - multiple_1)};
    else
      radix_4_step = {2'd0, remainder};
  endfunction

  logic [HIGH_WIDTH+1:0]    step_3;
  logic [HIGH_WIDTH+1:0]    step_4;
  logic [HIGH_WIDTH+1:0]    step_5;
  logic [HIGH_WIDTH-1:0]    remainder_3;
  logic [HIGH_WIDTH-1:0]    remainder_4;
  logic [HIGH_WIDTH-1:0]    remainder_5;
  logic [2:0]               quotient_3;
  logic [4:0]               quotient_4;
  logic [6:0]               quotient_5;
  logic [LOG2_NFFT-1:0]     low_3;
  logic [LOG2_NFFT-1:0]     low_4;
  logic [LOG2_NFFT-1:0]     low_5;
  logic                     wrap_3;
  logic                     wrap_4;
  logic                     wrap_5;
  logic [PRODUCT_WIDTH-1:0] wrap_remainder_3;
  logic [PRODUCT_WIDTH-1:0] wrap_remainder_4;
  logic [PRODUCT_WIDTH-1:0] wrap_remainder_5;

  assign step_3 = radix_4_step(remainder_2, ncs, ncs_times_2, ncs_times_3, 4);
  assign step_4 = radix_4_step(remainder_3, ncs, ncs_times_2, ncs_times_3, 2);
  assign step_5 = radix_4_step(remainder_4, ncs, ncs_times_2, ncs_times_3, 0);

  always_ff @(posedge clk) begin
    remainder_3      <= step_3[HIGH_WIDTH-1:0];
    quotient_3       <= {quotient_2, step_3[HIGH_WIDTH+1:HIGH_WIDTH]};
    low_3            <= low_2;
    wrap_3           <= wrap_2;
    wrap_remainder_3 <= wrap_remainder_2;

    remainder_4      <= step_4[HIGH_WIDTH-1:0];
    quotient_4       <= {quotient_3, step_4[HIGH_WIDTH+1:HIGH_WIDTH]};
    low_4            <= low_3;
    wrap_4           <= wrap_3;
    wrap_remainder_4 <= wrap_remainder_3;

    remainder_5      <= step_5[HIGH_WIDTH-1:0];
    quotient_5       <= {quotient_4, step_5[HIGH_WIDTH+1:HIGH_WIDTH]};
    low_5            <= low_4;
    wrap_5           <= wrap_4;
    wrap_remainder_5 <= wrap_remainder_4;
  end

  // ------------------------------------------------------------
  // Stage 6: ceiling, remainder and timing advance
  // ------------------------------------------------------------

  // The last remainder is below ncs, so it fits the top nine bits
  logic [SPAN_WIDTH-1:0] remainder_full;
  logic                  inexact;
  logic [SPAN_WIDTH-1:0] shortfall;
  logic [SPAN_WIDTH-1:0] lag_remainder;

  assign remainder_full = (SPAN_WIDTH'(remainder_5) << LOG2_NFFT) | SPAN_WIDTH'(low_5);
  assign inexact        = remainder_full != '0;
  assign shortfall      = span - remainder_full;
  assign lag_remainder  = wrap_5 ? SPAN_WIDTH'(wrap_remainder_5) : (inexact ? shortfall : '0);

  always_ff @(posedge clk) begin
    window  <= wrap_5 ? 7'd0 : quotient_5 + 7'(inexact);
    advance <= 13'(lag_remainder >> (LOG2_NFFT - 4));
  end

endmodule
