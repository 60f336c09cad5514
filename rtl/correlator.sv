// ============================================================
// correlator.sv  Bin read, reference multiply and zero padding
// ============================================================

module correlator #(
  parameter int FORMAT = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [9:0]   root,
  input  logic [9:0]   inverse,
  input  logic         buffer,

  output logic         rd_en,
  output logic [9:0]   rd_addr,
  input  logic [127:0] rd_data,

  output logic         out_valid,
  output logic [31:0]  out_sample,
  output logic         out_frame_start,
  output logic [1:0]   out_antenna,
  output logic         done
);

  localparam int LENGTH             = FORMAT == 1 ? 139 : 839;
  localparam int FRAME              = FORMAT == 1 ? 256 : 1024;
  localparam int ROOT_GEN_LATENCY   = 5;
  localparam int READ_LATENCY       = 2;
  localparam int MULTIPLY_STAGES    = 4;
  localparam int LEAD               = ROOT_GEN_LATENCY - READ_LATENCY - 1;

  // Cycles from start to the first out_valid
  localparam int CORRELATOR_LATENCY = ROOT_GEN_LATENCY + MULTIPLY_STAGES;

  // Tag register depth from a read to the operand select and to the
  // output register
  localparam int OPERAND_DELAY = READ_LATENCY;
  localparam int OUTPUT_DELAY  = READ_LATENCY + MULTIPLY_STAGES;

  // ============================================================
  // Root and frame sequence
  // ============================================================

  // The reference for bin k leaves the generator in the cycle the bin
  // reaches the operand register, so the generator starts LEAD cycles
  // before the first read of each frame. A start exactly 4 * FRAME
  // cycles after the previous one continues without a gap.
  logic       launch;
  logic       active;
  logic [9:0] position;
  logic [1:0] frame;
  logic       restart;
  logic [9:0] root_held;
  logic [9:0] inverse_held;
  logic       buffer_held;

  logic       frame_end;
  logic       sequence_end;

  assign frame_end    = position == 10'(FRAME - 1);
  assign sequence_end = frame_end & (frame == 2'd3);

  logic [LEAD-2:0] launch_pipe;

  always_ff @(posedge clk) begin
    if (rst)
      launch_pipe <= '0;
    else
      launch_pipe <= (LEAD-1)'({launch_pipe, start});
  end

  assign launch = launch_pipe[LEAD-2];

  always_ff @(posedge clk) begin
    if (rst) begin
      active   <= 1'b0;
      position <= 10'd0;
      frame    <= 2'd0;
      restart  <= 1'b0;
      rd_en    <= 1'b0;
      done     <= 1'b0;
    end else begin
      if (launch) begin
        active   <= 1'b1;
        position <= 10'd0;
        frame    <= 2'd0;
      end else if (active) begin
        position <= frame_end ? 10'd0 : position + 10'd1;
        frame    <= frame + 2'(frame_end);
        active   <= ~sequence_end;
      end
      restart <= active & (position == 10'(FRAME - LEAD - 1)) & (frame != 2'd3);
      rd_en   <= launch | (active & ~sequence_end & (frame_end | (position < 10'(LENGTH - 1))));
      done    <= active & (frame == 2'd3) & (position == 10'(LENGTH - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      root_held    <= root;
      inverse_held <= inverse;
      buffer_held  <= buffer;
    end
  end

  // Read address
  if (FORMAT == 0) begin : long_address
    assign rd_addr = position;
  end else begin : short_address
    assign rd_addr = {1'b0, buffer_held, position[7:0]};
  end

  // ============================================================
  // Reference generator
  // ============================================================

  logic        reference_valid;
  logic [15:0] reference_i;
  logic [15:0] reference_q;

  root_gen #(
    .FORMAT (FORMAT)
  ) generator (
    .clk       (clk),
    .rst       (rst),
    .start     (start | restart),
    .root      (start ? root : root_held),
    .inverse   (start ? inverse : inverse_held),
    .ref_valid (reference_valid),
    .ref_i     (reference_i),
    .ref_q     (reference_q)
  );

  // ============================================================
  // Slot tags
  // ============================================================

  // Each issue slot carries valid, padding, frame start and antenna
  // along the read and multiply pipeline.
  logic [OUTPUT_DELAY-1:0] tag_valid;
  logic [OUTPUT_DELAY-1:0] tag_pad;
  logic [OUTPUT_DELAY-1:0] tag_start;
  logic [1:0]              tag_antenna [OUTPUT_DELAY];

  // The antenna tag is reset with the valid tag, so out_antenna is
  // never unknown after reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
      for (int i = 0; i < OUTPUT_DELAY; i++)
        tag_antenna[i] <= 2'd0;
    end else begin
      tag_valid      <= {tag_valid[OUTPUT_DELAY-2:0], active};
      tag_antenna[0] <= frame;
      for (int i = 1; i < OUTPUT_DELAY; i++)
        tag_antenna[i] <= tag_antenna[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    tag_pad   <= {tag_pad[OUTPUT_DELAY-2:0], ~rd_en};
    tag_start <= {tag_start[OUTPUT_DELAY-2:0], position == 10'd0};
  end

  // ============================================================
  // Operand register
  // ============================================================

  logic [1:0]  select_antenna;
  logic        select_pad;
  logic [15:0] bin_i;
  logic [15:0] bin_q;

  assign select_antenna = tag_antenna[OPERAND_DELAY - 1];
  assign select_pad     = tag_pad[OPERAND_DELAY - 1];

  always_ff @(posedge clk) begin
    if (select_pad) begin
      bin_i <= 16'd0;
      bin_q <= 16'd0;
    end else begin
      bin_i <= rd_data[32*select_antenna +: 16];
      bin_q <= rd_data[32*select_antenna + 16 +: 16];
    end
  end

  // ============================================================
  // Complex multiply
  // ============================================================

  // Each 16x16 product is split into four 8x8 products of a signed high
  // byte and an unsigned low byte per operand, because one 16x9
  // multiply with its carry-propagate adder does not fit a cycle at
  // the slow corner. The parts are summed over the next two stages,
  // and the rounding constant 2^14 enters with the lowest part.
  logic signed [8:0] x_i_high;
  logic signed [8:0] x_i_low;
  logic signed [8:0] x_q_high;
  logic signed [8:0] x_q_low;
  logic signed [8:0] w_i_high;
  logic signed [8:0] w_i_low;
  logic signed [8:0] w_q_high;
  logic signed [8:0] w_q_low;

  assign x_i_high = {bin_i[15], bin_i[15:8]};
  assign x_i_low  = {1'b0, bin_i[7:0]};
  assign x_q_high = {bin_q[15], bin_q[15:8]};
  assign x_q_low  = {1'b0, bin_q[7:0]};
  assign w_i_high = {reference_i[15], reference_i[15:8]};
  assign w_i_low  = {1'b0, reference_i[7:0]};
  assign w_q_high = {reference_q[15], reference_q[15:8]};
  assign w_q_low  = {1'b0, reference_q[7:0]};

  // Stage 1: byte products, named by operand pair and byte pair
  logic signed [17:0] ii_hh;
  logic signed [17:0] ii_hl;
  logic signed [17:0] ii_lh;
  logic signed [17:0] ii_ll;
  logic signed [17:0] qq_hh;
  logic signed [17:0] qq_hl;
  logic signed [17:0] qq_lh;
  logic signed [17:0] qq_ll;
  logic signed [17:0] iq_hh;
  logic signed [17:0] iq_hl;
  logic signed [17:0] iq_lh;
  logic signed [17:0] iq_ll;
  logic signed [17:0] qi_hh;
  logic signed [17:0] qi_hl;
  logic signed [17:0] qi_lh;
  logic signed [17:0] qi_ll;

  always_ff @(posedge clk) begin
    ii_hh <= 18'(x_i_high) * 18'(w_i_high);
    ii_hl <= 18'(x_i_high) * 18'(w_i_low);
    ii_lh <= 18'(x_i_low) * 18'(w_i_high);
    ii_ll <= 18'(x_i_low) * 18'(w_i_low);
    qq_hh <= 18'(x_q_high) * 18'(w_q_high);
    qq_hl <= 18'(x_q_high) * 18'(w_q_low);
    qq_lh <= 18'(x_q_low) * 18'(w_q_high);
    qq_ll <= 18'(x_q_low) * 18'(w_q_low);
    iq_hh <= 18'(x_i_high) * 18'(w_q_high);
    iq_hl <= 18'(x_i_high) * 18'(w_q_low);
    iq_lh <= 18'(x_i_low) * 18'(w_q_high);
    iq_ll <= 18'(x_i_low) * 18'(w_q_low);
    qi_hh <= 18'(x_q_high) * 18'(w_i_high);
    qi_hl <= 18'(x_q_high) * 18'(w_i_low);
    qi_lh <= 18'(x_q_low) * 18'(w_i_high);
    qi_ll <= 18'(x_q_low) * 18'(w_i_low);
  end

  // Stage 2: real and imaginary parts at weights 2^16, 2^8 and 1
  logic signed [18:0] real_top;
  logic signed [19:0] real_middle;
  logic signed [18:0] real_bottom;
  logic signed [18:0] imag_top;
  logic signed [19:0] imag_middle;
  logic signed [18:0] imag_bottom;

  always_ff @(posedge clk) begin
    real_top    <= 19'(ii_hh) - 19'(qq_hh);
    real_middle <= 20'(ii_hl) + 20'(ii_lh) - 20'(qq_hl) - 20'(qq_lh);
    real_bottom <= 19'(ii_ll) - 19'(qq_ll) + 19'sd16384;
    imag_top    <= 19'(iq_hh) + 19'(qi_hh);
    imag_middle <= 20'(iq_hl) + 20'(iq_lh) + 20'(qi_hl) + 20'(qi_lh);
    imag_bottom <= 19'(iq_ll) + 19'(qi_ll) + 19'sd16384;
  end

  // Stage 3: full sums, shifted by 15
  logic signed [34:0] real_sum;
  logic signed [34:0] imag_sum;
  logic signed [17:0] real_scaled;
  logic signed [17:0] imag_scaled;

  assign real_sum = (35'(real_top) <<< 16) + (35'(real_middle) <<< 8) + 35'(real_bottom);
  assign imag_sum = (35'(imag_top) <<< 16) + (35'(imag_middle) <<< 8) + 35'(imag_bottom);

  always_ff @(posedge clk) begin
    real_scaled <= real_sum[32:15];
    imag_scaled <= imag_sum[32:15];
  end

  // Stage 4: saturation
  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767)
      return 16'h7fff;
    else if (value < -18'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    out_sample <= {saturate(imag_scaled), saturate(real_scaled)};
  end

  // ============================================================
  // Output tags
  // ============================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid       <= 1'b0;
      out_frame_start <= 1'b0;
      out_antenna     <= 2'd0;
    end else begin
      out_valid       <= tag_valid[OUTPUT_DELAY-1];
      out_frame_start <= tag_valid[OUTPUT_DELAY-1] & tag_start[OUTPUT_DELAY-1];
      out_antenna     <= tag_antenna[OUTPUT_DELAY-1];
    end
  end

  // ============================================================
  // Assertions
  // ============================================================

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (launch)
        assert (!active || sequence_end)
          else $error("correlator: start while a root is still being read");
      if (tag_valid[OPERAND_DELAY])
        assert (reference_valid == !tag_pad[OPERAND_DELAY])
          else $error("correlator: reference and bin out of step");
    end
  end

endmodule
