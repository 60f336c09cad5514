// ============================================================
// complex_multiplier.sv  Q15 complex multiply, rounding and saturation
// ============================================================

module complex_multiplier (
  input  logic        clk,

  // y = sat16((x * w + 2^14) >> 15), valid 3 cycles after x and w.
  // bypass gives y = x, as a multiply by 32768 would.
  input  logic [31:0] x,
  input  logic [15:0] w_i,
  input  logic [15:0] w_q,
  input  logic        bypass,
  output logic [31:0] y
);

  // ------------------------------------------------------------
  // Stage 1: partial products
  // ------------------------------------------------------------

  // Each twiddle is split into a signed high byte and an unsigned low
  // byte, so a stage holds a 16x9 multiply and never a 16x16 one.
  logic signed [15:0] x_i;
  logic signed [15:0] x_q;
  logic signed [8:0]  w_i_high;
  logic signed [8:0]  w_i_low;
  logic signed [8:0]  w_q_high;
  logic signed [8:0]  w_q_low;

  assign x_i      = x[15:0];
  assign x_q      = x[31:16];
  assign w_i_high = {w_i[15], w_i[15:8]};
  assign w_i_low  = {1'b0, w_i[7:0]};
  assign w_q_high = {w_q[15], w_q[15:8]};
  assign w_q_low  = {1'b0, w_q[7:0]};

  logic signed [23:0] product_ii_high;
  logic signed [23:0] product_ii_low;
  logic signed [23:0] product_qq_high;
  logic signed [23:0] product_qq_low;
  logic signed [23:0] product_iq_high;
  logic signed [23:0] product_iq_low;
  logic signed [23:0] product_qi_high;
  logic signed [23:0] product_qi_low;

  // The bypass selects after the multiplies, so its wide fanout is
  // buffered alongside them rather than ahead of them. x * 128 in the
  // high products stands for x * 32768.
  always_ff @(posedge clk) begin
    product_ii_high <= bypass ? 24'(x_i) <<< 7 : x_i * w_i_high;
    product_ii_low  <= bypass ? 24'sd0 : x_i * w_i_low;
    product_qq_high <= bypass ? 24'sd0 : x_q * w_q_high;
    product_qq_low  <= bypass ? 24'sd0 : x_q * w_q_low;
    product_iq_high <= bypass ? 24'sd0 : x_i * w_q_high;
    product_iq_low  <= bypass ? 24'sd0 : x_i * w_q_low;
    product_qi_high <= bypass ? 24'(x_q) <<< 7 : x_q * w_i_high;
    product_qi_low  <= bypass ? 24'sd0 : x_q * w_i_low;
  end

  // ------------------------------------------------------------
  // Stage 2: pair sums, rounding constant
  // ------------------------------------------------------------

  logic signed [24:0] real_high;
  logic signed [24:0] real_low;
  logic signed [24:0] imaginary_high;
  logic signed [24:0] imaginary_low;

  always_ff @(posedge clk) begin
    real_high      <= 25'(product_ii_high) - 25'(product_qq_high);
    real_low       <= 25'(product_ii_low) - 25'(product_qq_low) + 25'sd16384;
    imaginary_high <= 25'(product_iq_high) + 25'(product_qi_high);
    imaginary_low  <= 25'(product_iq_low) + 25'(product_qi_low) + 25'sd16384;
  end

  // ------------------------------------------------------------
  // Stage 3: final sum and saturation
  // ------------------------------------------------------------

  // Bits 7:0 of the low sum never carry into bit 15 and onwards once
  // added to the high sum shifted by 8, so only bits 32:8 are added.
  logic signed [24:0] real_top;
  logic signed [24:0] imaginary_top;
  logic [15:0]        real_saturated;
  logic [15:0]        imaginary_saturated;

  assign real_top      = real_high + (real_low >>> 8);
  assign imaginary_top = imaginary_high + (imaginary_low >>> 8);

  assign real_saturated      = (real_top[24:22] == 3'b000 || real_top[24:22] == 3'b111) ? real_top[22:7] : {real_top[24], {15{!real_top[24]}}};
  assign imaginary_saturated = (imaginary_top[24:22] == 3'b000 || imaginary_top[24:22] == 3'b111) ? imaginary_top[22:7] : {imaginary_top[24], {15{!imaginary_top[24]}}};

  always_ff @(posedge clk) begin
    y <= {imaginary_saturated, real_saturated};
  end

endmodule
