// ============================================================
// root_gen.sv  Conjugate Zadoff-Chu reference generator
// ============================================================

module root_gen #(
  parameter int FORMAT = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [9:0]  root,
  input  logic [9:0]  inverse,
  output logic        ref_valid,
  output logic [15:0] ref_i,
  output logic [15:0] ref_q
);

  localparam int LENGTH           = FORMAT == 1 ? 139 : 839;
  localparam int BITS             = FORMAT == 1 ? 8 : 10;
  localparam int ROM_LATENCY      = 2;

  // Cycles from start to the first ref_valid
  localparam int ROOT_GEN_LATENCY = 3 + ROM_LATENCY;

  // Angle round(1024 p / LENGTH) = (p * RECIPROCAL + 2^(SHIFT-1)) >> SHIFT
  // for every p below LENGTH. The product is split at SPLIT bits over
  // two register stages.
  localparam int RECIPROCAL  = FORMAT == 1 ? 15087 : 159973;
  localparam int SHIFT       = FORMAT == 1 ? 11 : 17;
  localparam int SPLIT       = FORMAT == 1 ? 7 : 9;
  localparam int SUM_BITS    = SHIFT + 11;
  localparam int HIGH_FACTOR = RECIPROCAL >> SPLIT;
  localparam int LOW_FACTOR  = RECIPROCAL % (1 << SPLIT);
  localparam int ROUNDING    = 1 << (SHIFT - 1);

  // ============================================================
  // Phase recurrence
  // ============================================================

  // The phase runs negated, q_k = -p_k mod LENGTH, so the table read at
  // angle(q_k) = -a_k gives cos(a_k) and -sin(a_k) directly and no
  // negation stage is needed after the table.
  logic            running;
  logic [9:0]      index;
  logic [BITS-1:0] phase;
  logic [BITS-1:0] step;
  logic [BITS-1:0] stride;

  // First step d_0 = (v + 1) / 2 mod LENGTH
  logic [BITS:0] first_step;

  always_comb begin
    if (inverse[0])
      first_step = ({1'b0, inverse[BITS-1:0]} + 1'b1) >> 1;
    else if (inverse[BITS-1:0] == BITS'(LENGTH - 1))
      first_step = '0;
    else
      first_step = ({1'b0, inverse[BITS-1:0]} + (BITS+1)'(LENGTH + 1)) >> 1;
  end

  // Modular subtract and add, both outcomes formed in parallel
  logic [BITS:0]   phase_difference;
  logic [BITS:0]   phase_wrapped;
  logic [BITS:0]   step_sum;
  logic [BITS:0]   step_over;
  logic [BITS-1:0] phase_next;
  logic [BITS-1:0] step_next;

  assign phase_difference = {1'b0, phase} - {1'b0, step};
  assign phase_wrapped    = {1'b0, phase} + (BITS+1)'(LENGTH) - {1'b0, step};
  assign phase_next       = phase_difference[BITS] ? phase_wrapped[BITS-1:0] : phase_difference[BITS-1:0];

  assign step_sum  = {1'b0, step} + {1'b0, stride};
  assign step_over = {1'b0, step} + {1'b0, stride} - (BITS+1)'(LENGTH);
  assign step_next = step_over[BITS] ? step_sum[BITS-1:0] : step_over[BITS-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      index   <= 10'd0;
    end else if (start) begin
      running <= 1'b1;
      index   <= 10'd0;
    end else if (running) begin
      running <= index != 10'(LENGTH - 1);
      index   <= index + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      phase  <= '0;
      step   <= first_step[BITS-1:0];
      stride <= inverse[BITS-1:0];
    end else if (running) begin
      phase  <= phase_next;
      step   <= step_next;
    end
  end

  // ============================================================
  // Angle
  // ============================================================

  logic [SUM_BITS-1:0] product_high;
  logic [SUM_BITS-1:0] product_low;
  logic [SUM_BITS-1:0] product_sum;
  logic [9:0]          angle;

  always_ff @(posedge clk) begin
    product_high <= SUM_BITS'(phase) * SUM_BITS'(HIGH_FACTOR);
    product_low  <= SUM_BITS'(phase) * SUM_BITS'(LOW_FACTOR) + SUM_BITS'(ROUNDING);
  end

  assign product_sum = (product_high << SPLIT) + product_low;

  always_ff @(posedge clk) begin
    angle <= product_sum[SHIFT +: 10];
  end

  // ============================================================
  // Sine table
  // ============================================================

  twiddle_rom rom (
    .clk    (clk),
    .angle  (angle),
    .cosine (ref_i),
    .sine   (ref_q)
  );

  // Valid from phase to table output
  logic [ROOT_GEN_LATENCY-2:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (rst)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[ROOT_GEN_LATENCY-3:0], running};
  end

  assign ref_valid = valid_pipe[ROOT_GEN_LATENCY-2];

  // ============================================================
  // Assertions
  // ============================================================

  always_ff @(posedge clk) begin
    if (!rst && start) begin
      assert ((int'(root) * int'(inverse)) % LENGTH == 1)
        else $error("root_gen: %0d is not the inverse of root %0d", inverse, root);
      assert (!running || index == 10'(LENGTH - 1))
        else $error("root_gen: start during a sequence");
    end
  end

endmodule
