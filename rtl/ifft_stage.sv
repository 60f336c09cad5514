// ============================================================
// ifft_stage.sv  Radix-2^2 single-path delay feedback stage
// ============================================================

module ifft_stage #(
  parameter int DELAY  = 8,
  // Set in the first butterfly of a pair, which turns the last quarter
  // of each 4*DELAY output block by +j
  parameter bit ROTATE = 1'b0
) (
  input  logic                   clk,
  input  logic                   running,

  // Block position of in_sample. Output-stream position s leaves
  // DELAY + 1 cycles after input position s arrived.
  input  logic [$clog2(DELAY):0] position,
  input  logic [31:0]            in_sample,
  output logic [31:0]            out_sample
);

  localparam int HALF_BIT = $clog2(DELAY);

  logic [31:0] stored_sample;
  logic [31:0] feedback_sample;

  ifft_delay_line #(
    .DEPTH (DELAY)
  ) delay_line (
    .clk        (clk),
    .running    (running),
    .position   (position),
    .in_sample  (feedback_sample),
    .out_sample (stored_sample)
  );

  // ------------------------------------------------------------
  // Butterfly
  // ------------------------------------------------------------

  logic signed [15:0] input_i;
  logic signed [15:0] input_q;
  logic signed [15:0] stored_i;
  logic signed [15:0] stored_q;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic               second_half;

  assign input_i  = in_sample[15:0];
  assign input_q  = in_sample[31:16];
  assign stored_i = stored_sample[15:0];
  assign stored_q = stored_sample[31:16];

  assign sum_i        = stored_i + input_i;
  assign sum_q        = stored_q + input_q;
  assign difference_i = stored_i - input_i;
  assign difference_q = stored_q - input_q;
  assign second_half  = position[HALF_BIT];

  assign feedback_sample = second_half ? {difference_q[16:1], difference_i[16:1]} : in_sample;

  // ------------------------------------------------------------
  // Rotation by +j
  // ------------------------------------------------------------

  // (I, Q) becomes (-Q, I). -(-32768) saturates to 32767, which is
  // the plain inversion of 0x8000.
  logic [31:0] passed_sample;

  generate
    if (ROTATE) begin : rotation
      logic [15:0] negated_q;
      logic        rotate_now;

      assign negated_q  = ~stored_q + 16'(stored_q != 16'sh8000);
      assign rotate_now = !position[HALF_BIT] && position[HALF_BIT-1];

      assign passed_sample = rotate_now ? {stored_i, negated_q} : stored_sample;
    end else begin : plain
      assign passed_sample = stored_sample;
    end
  endgenerate

  // ------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    out_sample <= second_half ? {sum_q[16:1], sum_i[16:1]} : passed_sample;
  end

endmodule
