// ============================================================
// ifft_tail.sv  256-point radix-2^2 IFFT pipeline
// ============================================================

module ifft_tail (
  input  logic        clk,
  input  logic        rst,

  // A block is 256 consecutive samples, tagged on its first. It may
  // enter only while empty is high or 256*m cycles after the last one.
  input  logic        in_valid,
  input  logic [31:0] in_sample,
  input  logic        in_frame_start,
  input  logic        in_format,
  input  logic [1:0]  in_antenna,
  input  logic        in_buffer,
  input  logic [1:0]  in_quarter,

  // First output TAIL_LATENCY = 279 cycles after the first input, then
  // the other 255 without a gap, in bit-reversed order
  output logic        out_valid,
  output logic [31:0] out_sample,
  output logic        out_frame_start,
  output logic        out_format,
  output logic [1:0]  out_antenna,
  output logic        out_buffer,
  output logic [1:0]  out_quarter,

  output logic        empty
);

  // ------------------------------------------------------------
  // Latencies
  // ------------------------------------------------------------

  // Offsets count cycles from the entry register to each unit input
  localparam int BLOCK            = 256;
  localparam int TWIDDLE_LATENCY  = 5;
  localparam int LOOKUP_LEAD      = 3;
  localparam int OFFSET_STAGE_1   = 0;
  localparam int OFFSET_STAGE_2   = OFFSET_STAGE_1 + 128 + 1;
  localparam int OFFSET_TWIDDLE_1 = OFFSET_STAGE_2 + 64 + 1;
  localparam int OFFSET_STAGE_3   = OFFSET_TWIDDLE_1 + TWIDDLE_LATENCY;
  localparam int OFFSET_STAGE_4   = OFFSET_STAGE_3 + 32 + 1;
  localparam int OFFSET_TWIDDLE_2 = OFFSET_STAGE_4 + 16 + 1;
  localparam int OFFSET_STAGE_5   = OFFSET_TWIDDLE_2 + TWIDDLE_LATENCY;
  localparam int OFFSET_STAGE_6   = OFFSET_STAGE_5 + 8 + 1;
  localparam int OFFSET_TWIDDLE_3 = OFFSET_STAGE_6 + 4 + 1;
  localparam int OFFSET_STAGE_7   = OFFSET_TWIDDLE_3 + TWIDDLE_LATENCY;
  localparam int OFFSET_STAGE_8   = OFFSET_STAGE_7 + 2 + 1;
  localparam int OFFSET_OUTPUT    = OFFSET_STAGE_8 + 1 + 1;
  localparam int TAIL_LATENCY     = OFFSET_OUTPUT + 1;

  // The output tags load one cycle before the first output, from the
  // slot register that holds the block by then.
  localparam int OUTPUT_LOAD_PHASE = (OFFSET_OUTPUT - 1) % BLOCK;
  localparam int TAG_SLOTS         = (OFFSET_OUTPUT - 2) / BLOCK + 1;

  // ------------------------------------------------------------
  // Entry register
  // ------------------------------------------------------------

  logic        entry_valid;
  logic [31:0] entry_sample;
  logic        entry_frame_start;
  logic        entry_format;
  logic [1:0]  entry_antenna;
  logic        entry_buffer;
  logic [1:0]  entry_quarter;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid       <= 1'b0;
      entry_frame_start <= 1'b0;
    end else begin
      entry_valid       <= in_valid;
      entry_frame_start <= in_valid && in_frame_start;
    end
  end

  always_ff @(posedge clk) begin
    entry_sample  <= in_sample;
    entry_format  <= in_format;
    entry_antenna <= in_antenna;
    entry_buffer  <= in_buffer;
    entry_quarter <= in_quarter;
  end

  // ------------------------------------------------------------
  // Phase counter and block tags
  // ------------------------------------------------------------

  // count is the block position of the sample in the entry register.
  // It advances while a block is in flight and returns to zero once
  // the last output has left.
  logic [7:0]  count;
  logic        slot_valid   [TAG_SLOTS];
  logic        slot_format  [TAG_SLOTS];
  logic [1:0]  slot_antenna [TAG_SLOTS];
  logic        slot_buffer  [TAG_SLOTS];
  logic [1:0]  slot_quarter [TAG_SLOTS];
  logic        slot_next_valid [TAG_SLOTS];
  logic        output_next_valid;
  logic        in_flight_next;
  logic        running;

  always_comb begin
    for (int s = 0; s < TAG_SLOTS; s++)
      slot_next_valid[s] = slot_valid[s];
    if (count == 8'd0) begin
      slot_next_valid[0] = entry_valid;
      for (int s = 1; s < TAG_SLOTS; s++)
        slot_next_valid[s] = slot_valid[s - 1];
    end
  end

  assign output_next_valid = (count == 8'(OUTPUT_LOAD_PHASE)) ? slot_valid[TAG_SLOTS - 1] : out_valid;

  always_comb begin
    in_flight_next = output_next_valid;
    for (int s = 0; s < TAG_SLOTS; s++)
      in_flight_next = in_flight_next || slot_next_valid[s];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 8'd0;
      for (int s = 0; s < TAG_SLOTS; s++)
        slot_valid[s] <= 1'b0;
    end else begin
      count <= in_flight_next ? count + 8'd1 : 8'd0;
      for (int s = 0; s < TAG_SLOTS; s++)
        slot_valid[s] <= slot_next_valid[s];
    end
  end

  always_ff @(posedge clk) begin
    if (count == 8'd0) begin
      slot_format[0]  <= entry_format;
      slot_antenna[0] <= entry_antenna;
      slot_buffer[0]  <= entry_buffer;
      slot_quarter[0] <= entry_quarter;
      for (int s = 1; s < TAG_SLOTS; s++) begin
        slot_format[s]  <= slot_format[s - 1];
        slot_antenna[s] <= slot_antenna[s - 1];
        slot_buffer[s]  <= slot_buffer[s - 1];
        slot_quarter[s] <= slot_quarter[s - 1];
      end
    end
  end

  always_comb begin
    running = entry_valid || out_valid;
    for (int s = 0; s < TAG_SLOTS; s++)
      running = running || slot_valid[s];
  end

  assign empty = !running;

  // ------------------------------------------------------------
  // Entry checks
  // ------------------------------------------------------------

  // A block starts at phase zero and fills all 256 cycles of its slot
  always_ff @(posedge clk) begin
    if (!rst && entry_valid)
      assert (entry_frame_start == (count == 8'd0))
      else $error("ifft_tail: block start at phase %0d", count);
    if (!rst && count != 8'd0)
      assert (entry_valid == slot_valid[0])
      else $error("ifft_tail: block broken at phase %0d", count);
  end

  // ------------------------------------------------------------
  // Stage pair L = 256
  // ------------------------------------------------------------

  logic [7:0]  position_stage_1;
  logic [7:0]  position_stage_2;
  logic [7:0]  position_twiddle_1;
  logic [31:0] sample_stage_1;
  logic [31:0] sample_stage_2;
  logic [31:0] sample_twiddle_1;

  assign position_stage_1   = count - 8'(OFFSET_STAGE_1);
  assign position_stage_2   = count - 8'(OFFSET_STAGE_2);
  assign position_twiddle_1 = count - 8'(OFFSET_TWIDDLE_1 - LOOKUP_LEAD);

  ifft_stage #(
    .DELAY  (128),
    .ROTATE (1'b1)
  ) stage_1 (
    .clk        (clk),
    .running    (running),
    .position   (position_stage_1[7:0]),
    .in_sample  (entry_sample),
    .out_sample (sample_stage_1)
  );

  ifft_stage #(
    .DELAY  (64),
    .ROTATE (1'b0)
  ) stage_2 (
    .clk        (clk),
    .running    (running),
    .position   (position_stage_2[6:0]),
    .in_sample  (sample_stage_1),
    .out_sample (sample_stage_2)
  );

  ifft_twiddle #(
    .LENGTH (256)
  ) twiddle_1 (
    .clk                (clk),
    .lookahead_position (position_twiddle_1[7:0]),
    .in_sample          (sample_stage_2),
    .out_sample         (sample_twiddle_1)
  );

  // ------------------------------------------------------------
  // Stage pair L = 64
  // ------------------------------------------------------------

  logic [7:0]  position_stage_3;
  logic [7:0]  position_stage_4;
  logic [7:0]  position_twiddle_2;
  logic [31:0] sample_stage_3;
  logic [31:0] sample_stage_4;
  logic [31:0] sample_twiddle_2;

  assign position_stage_3   = count - 8'(OFFSET_STAGE_3);
  assign position_stage_4   = count - 8'(OFFSET_STAGE_4);
  assign position_twiddle_2 = count - 8'(OFFSET_TWIDDLE_2 - LOOKUP_LEAD);

  ifft_stage #(
    .DELAY  (32),
    .ROTATE (1'b1)
  ) stage_3 (
    .clk        (clk),
    .running    (running),
    .position   (position_stage_3[5:0]),
    .in_sample  (sample_twiddle_1),
    .out_sample (sample_stage_3)
  );

  ifft_stage #(
    .DELAY  (16),
    .ROTATE (1'b0)
  ) stage_4 (
    .clk        (clk),
    .running    (running),
    .position   (position_stage_4[4:0]),
    .in_sample  (sample_stage_3),
    .out_sample (sample_stage_4)
  );

  ifft_twiddle #(
    .LENGTH (64)
  ) twiddle_2 (
    .clk                (clk),
    .lookahead_position (position_twiddle_2[5:0]),
    .in_sample          (sample_stage_4),
    .out_sample         (sample_twiddle_2)
  );

  // ------------------------------------------------------------
  // Stage pair L = 16
  // ------------------------------------------------------------

  logic [7:0]  position_stage_5;
  logic [7:0]  position_stage_6;
  logic [7:0]  position_twiddle_3;
  logic [31:0] sample_stage_5;
  logic [31:0] sample_stage_6;
  logic [31:0] sample_twiddle_3;

  assign position_stage_5   = count - 8'(OFFSET_STAGE_5);
  assign position_stage_6   = count - 8'(OFFSET_STAGE_6);
  assign position_twiddle_3 = count - 8'(OFFSET_TWIDDLE_3 - LOOKUP_LEAD);

  ifft_stage #(
    .DELAY  (8),
    .ROTATE (1'b1)
  ) stage_5 (
    .clk        (clk),
    .running    (running),
    .position   (position_stage_5[3:0]),
    .in_sample  (sample_twiddle_2),
    .out_sample (sample_stage_5)
  );

  ifft_stage #(
    .DELAY  (4),
    .ROTATE (1'b0)
  ) stage_6 (
    .clk        (clk),
    .running    (running),
    .position   (position_stage_6[2:0]),
    .in_sample  (sample_stage_5),
    .out_sample (sample_stage_6)
  );

  ifft_twiddle #(
    .LENGTH (16)
  ) twiddle_3 (
    .clk                (clk),
    .lookahead_position (position_twiddle_3[3:0]),
    .in_sample          (sample_stage_6),
    .out_sample         (sample_twiddle_3)
  );

  // ------------------------------------------------------------
  // Stage pair L = 4
  // ------------------------------------------------------------

  logic [7:0] position_stage_7;
  logic [7:0] position_stage_8;
  logic [31:0] sample_stage_7;

  assign position_stage_7 = count - 8'(OFFSET_STAGE_7);
  assign position_stage_8 = count - 8'(OFFSET_STAGE_8);

  ifft_stage #(
    .DELAY  (2),
    .ROTATE (1'b1)
  ) stage_7 (
    .clk        (clk),
    .running    (running),
    .position   (position_stage_7[1:0]),
    .in_sample  (sample_twiddle_3),
    .out_sample (sample_stage_7)
  );

  ifft_stage #(
    .DELAY  (1),
    .ROTATE (1'b0)
  ) stage_8 (
    .clk        (clk),
    .running    (running),
    .position   (position_stage_8[0:0]),
    .in_sample  (sample_stage_7),
    .out_sample (out_sample)
  );

  // ------------------------------------------------------------
  // Output tags
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid       <= 1'b0;
      out_frame_start <= 1'b0;
    end else begin
      out_valid       <= output_next_valid;
      out_frame_start <= (count == 8'(OUTPUT_LOAD_PHASE)) && slot_valid[TAG_SLOTS - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (count == 8'(OUTPUT_LOAD_PHASE)) begin
      out_format  <= slot_format[TAG_SLOTS - 1];
      out_antenna <= slot_antenna[TAG_SLOTS - 1];
      out_buffer  <= slot_buffer[TAG_SLOTS - 1];
      out_quarter <= slot_quarter[TAG_SLOTS - 1];
    end
  end

endmodule
