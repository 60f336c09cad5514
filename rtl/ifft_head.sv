// ============================================================
// ifft_head.sv  First radix-2^2 stage pair of the long IFFT
// ============================================================

module ifft_head (
  input  logic        clk,
  input  logic        rst,

  // A frame is 1,024 consecutive samples, tagged on its first. It may
  // enter only while empty is high or 1024*m cycles after the last one.
  input  logic        in_valid,
  input  logic [31:0] in_sample,
  input  logic        in_frame_start,
  input  logic [1:0]  in_antenna,
  input  logic        in_buffer,

  // First output HEAD_LATENCY = 776 cycles after the first input (768
  // of delay, one entry, two butterfly and five multiplier registers).
  // The four quarters follow back to back, each with out_frame_start.
  output logic        out_valid,
  output logic [31:0] out_sample,
  output logic        out_frame_start,
  output logic [1:0]  out_antenna,
  output logic        out_buffer,
  output logic [1:0]  out_quarter,

  output logic        empty
);

  // ------------------------------------------------------------
  // Latencies
  // ------------------------------------------------------------

  // Offsets count cycles from the entry register to each unit input
  localparam int FRAME           = 1024;
  localparam int TWIDDLE_LATENCY = 5;
  localparam int LOOKUP_LEAD     = 3;
  localparam int OFFSET_STAGE_1  = 0;
  localparam int OFFSET_STAGE_2  = OFFSET_STAGE_1 + 512 + 1;
  localparam int OFFSET_TWIDDLE  = OFFSET_STAGE_2 + 256 + 1;
  localparam int OFFSET_OUTPUT   = OFFSET_TWIDDLE + TWIDDLE_LATENCY;
  localparam int HEAD_LATENCY    = OFFSET_OUTPUT + 1;

  // The output tags load one cycle before the first output. The frame
  // is still in the entry slot then, because HEAD_LATENCY < FRAME.
  localparam int OUTPUT_LOAD_PHASE = (OFFSET_OUTPUT - 1) % FRAME;

  // ------------------------------------------------------------
  // Entry register
  // ------------------------------------------------------------

  logic        entry_valid;
  logic [31:0] entry_sample;
  logic        entry_frame_start;
  logic [1:0]  entry_antenna;
  logic        entry_buffer;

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
    entry_antenna <= in_antenna;
    entry_buffer  <= in_buffer;
  end

  // ------------------------------------------------------------
  // Phase counter and frame tags
  // ------------------------------------------------------------

  // count is the frame position of the sample in the entry register.
  // It advances while a frame is in flight and returns to zero once
  // the last output has left.
  logic [9:0] count;
  logic [9:0] next_output_position;
  logic       slot_valid;
  logic [1:0] slot_antenna;
  logic       slot_buffer;
  logic       slot_next_valid;
  logic       output_load;
  logic       output_next_valid;
  logic       running;

  assign slot_next_valid      = (count == 10'd0) ? entry_valid : slot_valid;
  assign output_load          = count == 10'(OUTPUT_LOAD_PHASE);
  assign output_next_valid    = output_load ? slot_valid : out_valid;
  assign next_output_position = count - 10'(OUTPUT_LOAD_PHASE);

  always_ff @(posedge clk) begin
    if (rst) begin
      count      <= 10'd0;
      slot_valid <= 1'b0;
    end else begin
      count      <= (slot_next_valid || output_next_valid) ? count + 10'd1 : 10'd0;
      slot_valid <= slot_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (count == 10'd0) begin
      slot_antenna <= entry_antenna;
      slot_buffer  <= entry_buffer;
    end
  end

  assign running = entry_valid || slot_valid || out_valid;
  assign empty   = !running;

  // ------------------------------------------------------------
  // Entry checks
  // ------------------------------------------------------------

  // A frame starts at phase zero and fills all 1,024 cycles of its slot
  always_ff @(posedge clk) begin
    if (!rst && entry_valid)
      assert (entry_frame_start == (count == 10'd0))
      else $error("ifft_head: frame start at phase %0d", count);
    if (!rst && count != 10'd0)
      assert (entry_valid == slot_valid)
      else $error("ifft_head: frame broken at phase %0d", count);
  end

  // ------------------------------------------------------------
  // Stage pair L = 1024
  // ------------------------------------------------------------

  logic [9:0]  position_stage_1;
  logic [9:0]  position_stage_2;
  logic [9:0]  position_twiddle;
  logic [31:0] sample_stage_1;
  logic [31:0] sample_stage_2;

  assign position_stage_1 = count - 10'(OFFSET_STAGE_1);
  assign position_stage_2 = count - 10'(OFFSET_STAGE_2);
  assign position_twiddle = count - 10'(OFFSET_TWIDDLE - LOOKUP_LEAD);

  ifft_stage #(
    .DELAY  (512),
    .ROTATE (1'b1)
  ) stage_1 (
    .clk        (clk),
    .running    (running),
    .position   (position_stage_1[9:0]),
    .in_sample  (entry_sample),
    .out_sample (sample_stage_1)
  );

  ifft_stage #(
    .DELAY  (256),
    .ROTATE (1'b0)
  ) stage_2 (
    .clk        (clk),
    .running    (running),
    .position   (position_stage_2[8:0]),
    .in_sample  (sample_stage_1),
    .out_sample (sample_stage_2)
  );

  ifft_twiddle #(
    .LENGTH (1024)
  ) twiddle (
    .clk                (clk),
    .lookahead_position (position_twiddle),
    .in_sample          (sample_stage_2),
    .out_sample         (out_sample)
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
      out_frame_start <= output_next_valid && next_output_position[7:0] == 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    out_quarter <= next_output_position[9:8];
    if (output_load) begin
      out_antenna <= slot_antenna;
      out_buffer  <= slot_buffer;
    end
  end

endmodule
