// ============================================================
// complex_multiplier.sv  Q15 complex multiply, rounding and saturation
// ============================================================

module complex_multiplier (
  input  logic        clk,

  // y = sat16((x * w + 2^14) >> 15), valid 5 cycles after x and w.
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
  // Stage 1: pair multiples
  // ------------------------------------------------------------

  // Each twiddle is split into a signed high nibble (bits 15:12) and
  // three unsigned nibbles, and each nibble into two bit pairs. A pair
  // picks 0, 1, 2 or 3 times the sample, or 0, 1, -2 or -1 times it in
  // the signed nibble's top pair. The multiples take one add each and
  // are shared by all the pairs of their sample.
  logic signed [15:0] x_i_real;
  logic signed [15:0] x_q_real;
  logic signed [15:0] x_i_imaginary;
  logic signed [15:0] x_q_imaginary;

  assign x_i_real      = x_held_real[15:0];
  assign x_q_real      = x_held_real[31:16];
  assign x_i_imaginary = x_held_imaginary[15:0];
  assign x_q_imaginary = x_held_imaginary[31:16];

  typedef struct packed {
    logic signed [17:0] one;
    logic signed [17:0] two;
    logic signed [17:0] three;
    logic signed [17:0] minus_one;
    logic signed [17:0] minus_two;
  } multiples_t;

  function automatic multiples_t multiples_of(input logic signed [15:0] sample);
    multiples_t multiples;
    multiples.one       = 18'(sample);
    multiples.two       = 18'(sample) <<< 1;
    multiples.three     = 18'(sample) + (18'(sample) <<< 1);
    multiples.minus_one = -18'(sample);
    multiples.minus_two = -(18'(sample) <<< 1);
    return multiples;
  endfunction

  // Pair value times the sample, signed in the top pair of part 3
  function automatic logic signed [17:0] pair_multiple(input multiples_t multiples, input logic [1:0] pair, input logic signed_pair);
    case ({signed_pair, pair})
      3'b001, 3'b101: pair_multiple = multiples.one;
      3'b010:         pair_multiple = multiples.two;
      3'b011:         pair_multiple = multiples.three;
      3'b110:         pair_multiple = multiples.minus_two;
      3'b111:         pair_multiple = multiples.minus_one;
      default:        pair_multiple = 18'sd0;
    endcase
  endfunction

  multiples_t multiples_i_real;
  multiples_t multiples_q_real;
  multiples_t multiples_i_imaginary;
  multiples_t multiples_q_imaginary;

  assign multiples_i_real      = multiples_of(x_i_real);
  assign multiples_q_real      = multiples_of(x_q_real);
  assign multiples_i_imaginary = multiples_of(x_i_imaginary);
  assign multiples_q_imaginary = multiples_of(x_q_imaginary);

  // Part p of a product is low_pair[p] + 4 * high_pair[p]
  logic signed [17:0] low_pair_ii  [4];
  logic signed [17:0] high_pair_ii [4];
  logic signed [17:0] low_pair_qq  [4];
  logic signed [17:0] high_pair_qq [4];
  logic signed [17:0] low_pair_iq  [4];
  logic signed [17:0] high_pair_iq [4];
  logic signed [17:0] low_pair_qi  [4];
  logic signed [17:0] high_pair_qi [4];

  // The bypass selects after the multiples, so its wide fanout is
  // buffered alongside them rather than ahead of them. 4 * 2x in the
  // high parts stands for x * 32768.
  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      low_pair_ii[part]  <= bypass_held ? 18'sd0 : pair_multiple(multiples_i_real, w_i_held[4*part +: 2], 1'b0);
      high_pair_ii[part] <= bypass_held ? ((part == 3) ? multiples_i_real.two : 18'sd0)
                                        : pair_multiple(multiples_i_real, w_i_held[4*part+2 +: 2], part == 3);
      low_pair_qq[part]  <= bypass_held ? 18'sd0 : pair_multiple(multiples_q_real, w_q_held[4*part +: 2], 1'b0);
      high_pair_qq[part] <= bypass_held ? 18'sd0 : pair_multiple(multiples_q_real, w_q_held[4*part+2 +: 2], part == 3);
      low_pair_iq[part]  <= bypass_held ? 18'sd0 : pair_multiple(multiples_i_imaginary, w_q_held[4*part +: 2], 1'b0);
      high_pair_iq[part] <= bypass_held ? 18'sd0 : pair_multiple(multiples_i_imaginary, w_q_held[4*part+2 +: 2], part == 3);
      low_pair_qi[part]  <= bypass_held ? 18'sd0 : pair_multiple(multiples_q_imaginary, w_i_held[4*part +: 2], 1'b0);
      high_pair_qi[part] <= bypass_held ? ((part == 3) ? multiples_q_imaginary.two : 18'sd0)
                                        : pair_multiple(multiples_q_imaginary, w_i_held[4*part+2 +: 2], part == 3);
    end
  end

  // ------------------------------------------------------------
  // Stage 2: part sums
  // ------------------------------------------------------------

  // Each part's real and imaginary contributions, exact in 22 bits.
  // Taking the differences here leaves three operands, not six, for
  // the low sums of stage 3.
  logic signed [21:0] part_real      [4];
  logic signed [21:0] part_imaginary [4];

  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      part_real[part]      <= 22'(low_pair_ii[part]) + (22'(high_pair_ii[part]) <<< 2)
                            - 22'(low_pair_qq[part]) - (22'(high_pair_qq[part]) <<< 2);
      part_imaginary[part] <= 22'(low_pair_iq[part]) + (22'(high_pair_iq[part]) <<< 2)
                            + 22'(low_pair_qi[part]) + (22'(high_pair_qi[part]) <<< 2);
    end
  end

  // ------------------------------------------------------------
  // Stage 3: high parts, exact low sums with rounding
  // ------------------------------------------------------------

  logic signed [21:0] real_high;
  logic signed [29:0] real_low;
  logic signed [21:0] imaginary_high;
  logic signed [29:0] imaginary_low;

  always_ff @(posedge clk) begin
    real_high      <= part_real[3];
    real_low       <= (30'(part_real[2]) <<< 8) + (30'(part_real[1]) <<< 4) + 30'(part_real[0]) + 30'sd16384;
    imaginary_high <= part_imaginary[3];
    imaginary_low  <= (30'(part_imaginary[2]) <<< 8) + (30'(part_imaginary[1]) <<< 4) + 30'(part_imaginary[0]) + 30'sd16384;
  end

  // ------------------------------------------------------------
  // Stage 4: final sum and saturation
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
