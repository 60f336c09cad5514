// ============================================================
// complex_multiplier.sv  Q15 complex multiply, rounding and saturation
// ============================================================

module complex_multiplier (
  input  logic        clk,

  // y = sat16((x * w + 2^14) >> 15), valid 4 cycles after x and w.
  // bypass gives y = x, as a multiply by 32768 would.
  input  logic [31:0] x,
  input  logic [15:0] w_i,
  input  logic [15:0] w_q,
  input  logic        bypass,
  output logic [31:0] y
);

  // ------------------------------------------------------------
  // Stage 0: operand registers
  // ------------------------------------------------------------

  // The sample comes from the previous butterfly and fans out to six
  // multiplies. Registering it here, beside the multiplies, keeps the
  // wire and its buffer tree out of the product stage.
  logic [31:0] x_held;
  logic [15:0] w_i_held;
  logic [15:0] w_q_held;
  logic        bypass_held;

  always_ff @(posedge clk) begin
    x_held      <= x;
    w_i_held    <= w_i;
    w_q_held    <= w_q;
    bypass_held <= bypass;
  end

  // ------------------------------------------------------------
  // Stage 1: partial products
  // ------------------------------------------------------------

  // Each twiddle is split into a signed high part (bits 15:10) and two
  // unsigned five-bit parts, so a stage holds a 16x6 multiply at most.
  logic signed [15:0] x_i;
  logic signed [15:0] x_q;
  logic signed [5:0]  w_i_high;
  logic signed [5:0]  w_i_middle;
  logic signed [5:0]  w_i_low;
  logic signed [5:0]  w_q_high;
  logic signed [5:0]  w_q_middle;
  logic signed [5:0]  w_q_low;

  assign x_i        = x_held[15:0];
  assign x_q        = x_held[31:16];
  assign w_i_high   = w_i_held[15:10];
  assign w_i_middle = {1'b0, w_i_held[9:5]};
  assign w_i_low    = {1'b0, w_i_held[4:0]};
  assign w_q_high   = w_q_held[15:10];
  assign w_q_middle = {1'b0, w_q_held[9:5]};
  assign w_q_low    = {1'b0, w_q_held[4:0]};

  logic signed [21:0] product_ii_high;
  logic signed [21:0] product_ii_middle;
  logic signed [21:0] product_ii_low;
  logic signed [21:0] product_qq_high;
  logic signed [21:0] product_qq_middle;
  logic signed [21:0] product_qq_low;
  logic signed [21:0] product_iq_high;
  logic signed [21:0] product_iq_middle;
  logic signed [21:0] product_iq_low;
  logic signed [21:0] product_qi_high;
  logic signed [21:0] product_qi_middle;
  logic signed [21:0] product_qi_low;

  // The bypass selects after the multiplies, so its wide fanout is
  // buffered alongside them rather than ahead of them. x * 32 in the
  // high products stands for x * 32768.
  always_ff @(posedge clk) begin
    product_ii_high   <= bypass_held ? 22'(x_i) <<< 5 : x_i * w_i_high;
    product_ii_middle <= bypass_held ? 22'sd0 : x_i * w_i_middle;
    product_ii_low    <= bypass_held ? 22'sd0 : x_i * w_i_low;
    product_qq_high   <= bypass_held ? 22'sd0 : x_q * w_q_high;
    product_qq_middle <= bypass_held ? 22'sd0 : x_q * w_q_middle;
    product_qq_low    <= bypass_held ? 22'sd0 : x_q * w_q_low;
    product_iq_high   <= bypass_held ? 22'sd0 : x_i * w_q_high;
    product_iq_middle <= bypass_held ? 22'sd0 : x_i * w_q_middle;
    product_iq_low    <= bypass_held ? 22'sd0 : x_i * w_q_low;
    product_qi_high   <= bypass_held ? 22'(x_q) <<< 5 : x_q * w_i_high;
    product_qi_middle <= bypass_held ? 22'sd0 : x_q * w_i_middle;
    product_qi_low    <= bypass_held ? 22'sd0 : x_q * w_i_low;
  end

  // ------------------------------------------------------------
  // Stage 2: high differences, exact low sums with rounding
  // ------------------------------------------------------------

  logic signed [22:0] real_high;
  logic signed [28:0] real_low;
  logic signed [22:0] imaginary_high;
  logic signed [28:0] imaginary_low;

  always_ff @(posedge clk) begin
    real_high      <= 23'(product_ii_high) - 23'(product_qq_high);
    real_low       <= (29'(product_ii_middle) <<< 5) - (29'(product_qq_middle) <<< 5)
                    + 29'(product_ii_low) - 29'(product_qq_low) + 29'sd16384;
    imaginary_high <= 23'(product_iq_high) + 23'(product_qi_high);
    imaginary_low  <= (29'(product_iq_middle) <<< 5) + (29'(product_qi_middle) <<< 5)
                    + 29'(product_iq_low) + 29'(product_qi_low) + 29'sd16384;
  end

  // ------------------------------------------------------------
  // Stage 3: final sum and saturation
  // ------------------------------------------------------------

  // floor((high * 2^10 + low) / 2^15) equals floor((high +
  // floor(low / 2^10)) / 2^5), so the low sum's bits 9:0 are dropped
  // exactly. The top sum has 24 bits, and bits 20:5 are the result.
  logic signed [23:0] real_top;
  logic signed [23:0] imaginary_top;
  logic [15:0]        real_saturated;
  logic [15:0]        imaginary_saturated;

  assign real_top      = 24'(real_high) + 24'(real_low >>> 10);
  assign imaginary_top = 24'(imaginary_high) + 24'(imaginary_low >>> 10);

  assign real_saturated      = (real_top[23:20] == 4'b0000 || real_top[23:20] == 4'b1111) ? real_top[20:5] : {real_top[23], {15{!real_top[23]}}};
  assign imaginary_saturated = (imaginary_top[23:20] == 4'b0000 || imaginary_top[23:20] == 4'b1111) ? imaginary_top[20:5] : {imaginary_top[23], {15{!imaginary_top[23]}}};

  always_ff @(posedge clk) begin
    y <= {imaginary_saturated, real_saturated};
  end

endmodule
