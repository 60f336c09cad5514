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

  // The sample comes from the previous butterfly. Registering it here,
  // beside the multiplies, keeps the wire and its buffer tree out of
  // the product stage. One copy feeds the real products and one the
  // imaginary products, so each bit drives four multiplies.
  logic [31:0] x_held_real;
  logic [31:0] x_held_imaginary;
  logic [15:0] w_i_held;
  logic [15:0] w_q_held;
  logic        bypass_held;

  // Synthesis merges flip-flops that share their input, so each copy
  // carries keep. It goes on the process, because the slang front end
  // gives a declaration's keep to the wire and not to the flip-flop.
  (* keep *) always_ff @(posedge clk) begin
    x_held_real <= x;
  end

  (* keep *) always_ff @(posedge clk) begin
    x_held_imaginary <= x;
  end

  always_ff @(posedge clk) begin
    w_i_held    <= w_i;
    w_q_held    <= w_q;
    bypass_held <= bypass;
  end

  // ------------------------------------------------------------
  // Stage 1: partial products
  // ------------------------------------------------------------

  // Each twiddle is split into a signed high nibble (bits 15:12) and
  // three unsigned nibbles, so a stage holds a 16x4 multiply at most.
  logic signed [15:0] x_i_real;
  logic signed [15:0] x_q_real;
  logic signed [15:0] x_i_imaginary;
  logic signed [15:0] x_q_imaginary;
  logic signed [4:0]  w_i_part [4];
  logic signed [4:0]  w_q_part [4];

  assign x_i_real      = x_held_real[15:0];
  assign x_q_real      = x_held_real[31:16];
  assign x_i_imaginary = x_held_imaginary[15:0];
  assign x_q_imaginary = x_held_imaginary[31:16];

  assign w_i_part[3] = {w_i_held[15], w_i_held[15:12]};
  assign w_q_part[3] = {w_q_held[15], w_q_held[15:12]};

  for (genvar part = 0; part < 3; part++) begin : unsigned_parts
    assign w_i_part[part] = {1'b0, w_i_held[4*part+3:4*part]};
    assign w_q_part[part] = {1'b0, w_q_held[4*part+3:4*part]};
  end

  logic signed [20:0] product_ii [4];
  logic signed [20:0] product_qq [4];
  logic signed [20:0] product_iq [4];
  logic signed [20:0] product_qi [4];

  // The bypass selects after the multiplies, so its wide fanout is
  // buffered alongside them rather than ahead of them. x * 8 in the
  // high products stands for x * 32768.
  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      product_ii[part] <= bypass_held ? ((part == 3) ? 21'(x_i_real) <<< 3 : 21'sd0) : x_i_real * w_i_part[part];
      product_qq[part] <= bypass_held ? 21'sd0 : x_q_real * w_q_part[part];
      product_iq[part] <= bypass_held ? 21'sd0 : x_i_imaginary * w_q_part[part];
      product_qi[part] <= bypass_held ? ((part == 3) ? 21'(x_q_imaginary) <<< 3 : 21'sd0) : x_q_imaginary * w_i_part[part];
    end
  end

  // ------------------------------------------------------------
  // Stage 2: high differences, exact low sums with rounding
  // ------------------------------------------------------------

  logic signed [21:0] real_high;
  logic signed [29:0] real_low;
  logic signed [21:0] imaginary_high;
  logic signed [29:0] imaginary_low;

  always_ff @(posedge clk) begin
    real_high      <= 22'(product_ii[3]) - 22'(product_qq[3]);
    real_low       <= (30'(product_ii[2]) <<< 8) - (30'(product_qq[2]) <<< 8)
                    + (30'(product_ii[1]) <<< 4) - (30'(product_qq[1]) <<< 4)
                    + 30'(product_ii[0]) - 30'(product_qq[0]) + 30'sd16384;
    imaginary_high <= 22'(product_iq[3]) + 22'(product_qi[3]);
    imaginary_low  <= (30'(product_iq[2]) <<< 8) + (30'(product_qi[2]) <<< 8)
                    + (30'(product_iq[1]) <<< 4) + (30'(product_qi[1]) <<< 4)
                    + 30'(product_iq[0]) + 30'(product_qi[0]) + 30'sd16384;
  end

  // ------------------------------------------------------------
  // Stage 3: final sum and saturation
  // ------------------------------------------------------------

  // floor((high * 2^12 + low) / 2^15) equals floor((high +
  // floor(low / 2^12)) / 2^3), so the low sum's bits 11:0 are dropped
  // exactly. The top sum has 23 bits, and bits 18:3 are the result.
  logic signed [22:0] real_top;
  logic signed [22:0] imaginary_top;
  logic [15:0]        real_saturated;
  logic [15:0]        imaginary_saturated;

  assign real_top      = 23'(real_high) + 23'(real_low >>> 12);
  assign imaginary_top = 23'(imaginary_high) + 23'(imaginary_low >>> 12);

  assign real_saturated      = (real_top[22:18] == 5'b00000 || real_top[22:18] == 5'b11111) ? real_top[18:3] : {real_top[22], {15{!real_top[22]}}};
  assign imaginary_saturated = (imaginary_top[22:18] == 5'b00000 || imaginary_top[22:18] == 5'b11111) ? imaginary_top[18:3] : {imaginary_top[22], {15{!imaginary_top[22]}}};

  always_ff @(posedge clk) begin
    y <= {imaginary_saturated, real_saturated};
  end

endmodule
