// ============================================================
// ifft_twiddle.sv  Twiddle multiplier after a radix-2^2 stage pair
// ============================================================

module ifft_twiddle #(
  parameter int LENGTH = 16
) (
  input  logic                      clk,

  // Block position of the sample that reaches in_sample three cycles
  // later, because the twiddle lookup takes three cycles
  input  logic [$clog2(LENGTH)-1:0] lookahead_position,

  // Quarter m, index n: times exp(+j*2*pi*e*n/LENGTH), e = 0, 2, 1, 3.
  // Quarter 0 passes unchanged. Latency 5.
  input  logic [31:0]               in_sample,
  output logic [31:0]               out_sample
);

  localparam int POSITION_BITS = $clog2(LENGTH);
  localparam int ANGLE_SHIFT   = 10 - POSITION_BITS;

  // ------------------------------------------------------------
  // Twiddle angle
  // ------------------------------------------------------------

  logic [1:0]               quarter;
  logic [POSITION_BITS-3:0] index;
  logic [POSITION_BITS-1:0] index_extended;
  logic [POSITION_BITS-1:0] exponent_product;
  logic [9:0]               angle;
  logic                     angle_bypass;

  assign quarter        = lookahead_position[POSITION_BITS-1:POSITION_BITS-2];
  assign index          = lookahead_position[POSITION_BITS-3:0];
  assign index_extended = POSITION_BITS'(index);

  always_comb begin
    case (quarter)
      2'd0:    exponent_product = '0;
      2'd1:    exponent_product = index_extended << 1;
      2'd2:    exponent_product = index_extended;
      default: exponent_product = index_extended + (index_extended << 1);
    endcase
  end

  always_ff @(posedge clk) begin
    angle        <= 10'(exponent_product) << ANGLE_SHIFT;
    angle_bypass <= quarter == 2'd0;
  end

  // ------------------------------------------------------------
  // Table lookup
  // ------------------------------------------------------------

  logic [15:0] twiddle_i;
  logic [15:0] twiddle_q;
  logic [1:0]  bypass_delay;

  twiddle_rom rom (
    .clk    (clk),
    .angle  (angle),
    .cosine (twiddle_i),
    .sine   (twiddle_q)
  );

  always_ff @(posedge clk) begin
    bypass_delay <= {bypass_delay[0], angle_bypass};
  end

  // ------------------------------------------------------------
  // Multiply
  // ------------------------------------------------------------

  complex_multiplier multiplier (
    .clk    (clk),
    .x      (in_sample),
    .w_i    (twiddle_i),
    .w_q    (twiddle_q),
    .bypass (bypass_delay[1]),
    .y      (out_sample)
  );

endmodule
