// ============================================================
// accumulator.sv  Power-delay profile over four antennas
// ============================================================

// The four frames of a root arrive without a gap, antenna 0 to 3,
// and stream position s of a frame holds point t = bitrev(s).
module accumulator (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic [31:0] in_sample,
  input  logic        in_frame_start,
  input  logic        in_format,
  input  logic [1:0]  in_antenna,
  input  logic        in_buffer,
  input  logic [1:0]  in_quarter,

  // Long profile read port, data two cycles after the request
  input  logic        long_read_enable,
  input  logic        long_read_buffer,
  input  logic [9:0]  long_read_point,
  output logic [31:0] long_read_data,

  // Done pulses in cycle L+8 for a last sample in cycle L
  output logic        long_done,
  output logic        long_done_buffer,
  output logic [41:0] long_done_sum,

  // Fourth short pass, last point in cycle L+7
  output logic        short_point_valid,
  output logic        short_point_set,
  output logic [7:0]  short_point,
  output logic [31:0] short_point_power,

  output logic        short_done,
  output logic        short_done_set,
  output logic [41:0] short_done_sum,

  output logic        busy
);

  localparam logic LONG  = 1'b0;
  localparam logic SHORT = 1'b1;

  // ------------------------------------------------------------
  // Stage A: input register and stream position
  // ------------------------------------------------------------

  // Tags are taken at each block start and held for the block
  logic        a_valid;
  logic [31:0] a_sample;
  logic        a_format;
  logic [1:0]  a_antenna;
  logic        a_buffer;
  logic [9:0]  a_position;
  logic        a_first;
  logic        a_last;
  logic [9:0]  next_position;
  logic        next_format;
  logic [1:0]  next_antenna;
  logic        next_first;

  assign next_position = in_frame_start ? {in_quarter & {2{~in_format}}, 8'd0} : a_position + 10'd1;
  assign next_format   = in_frame_start ? in_format : a_format;
  assign next_antenna  = in_frame_start ? in_antenna : a_antenna;
  assign next_first    = in_frame_start && in_antenna == 2'd0 && (in_format == SHORT || in_quarter == 2'd0);

  always_ff @(posedge clk) begin
    if (rst)
      a_valid <= 1'b0;
    else
      a_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      a_sample   <= in_sample;
      a_position <= next_position;
      a_format   <= next_format;
      a_antenna  <= next_antenna;
      a_first    <= next_first;
      a_last     <= next_antenna == 2'd3 && (next_format == SHORT ? next_position[7:0] == 8'hFF : next_position == 10'h3FF);
      if (in_frame_start)
        a_buffer <= in_buffer;
    end
  end

  // Both samples of a profile word must arrive in consecutive cycles
  always @(posedge clk) begin
    if (!rst && a_valid && !a_position[0])
      assert (in_valid && !in_frame_start)
      else $error("accumulator: gap inside a profile word at position %0d", a_position);
  end

  // ------------------------------------------------------------
  // Stage B: 8x8 partial products
  // ------------------------------------------------------------

  // x^2 = (xh^2 << 16) + (xh*xl << 9) + xl^2 with xh the signed high
  // byte and xl the unsigned low byte of x.
  logic               b_valid;
  logic        [14:0] b_i_high_square;
  logic        [15:0] b_i_low_square;
  logic signed [16:0] b_i_cross;
  logic        [14:0] b_q_high_square;
  logic        [15:0] b_q_low_square;
  logic signed [16:0] b_q_cross;
  logic               b_format;
  logic [1:0]         b_antenna;
  logic               b_buffer;
  logic [9:0]         b_position;
  logic               b_first;
  logic               b_last;

  logic signed [7:0]  i_high;
  logic signed [7:0]  q_high;
  logic signed [8:0]  i_low;
  logic signed [8:0]  q_low;
  logic signed [15:0] i_high_square;
  logic signed [15:0] q_high_square;

  assign i_high        = a_sample[15:8];
  assign q_high        = a_sample[31:24];
  assign i_low         = {1'b0, a_sample[7:0]};
  assign q_low         = {1'b0, a_sample[23:16]};
  assign i_high_square = i_high * i_high;
  assign q_high_square = q_high * q_high;

  always_ff @(posedge clk) begin
    if (rst)
      b_valid <= 1'b0;
    else
      b_valid <= a_valid;
  end

  always_ff @(posedge clk) begin
    b_i_high_square <= i_high_square[14:0];
    b_q_high_square <= q_high_square[14:0];
    b_i_low_square  <= a_sample[7:0] * a_sample[7:0];
    b_q_low_square  <= a_sample[23:16] * a_sample[23:16];
    b_i_cross       <= i_high * i_low;
    b_q_cross       <= q_high * q_low;
    b_format        <= a_format;
    b_antenna       <= a_antenna;
    b_buffer        <= a_buffer;
    b_position      <= a_position;
    b_first         <= a_first;
    b_last          <= a_last;
  end

  // ------------------------------------------------------------
  // Stage C: square and cross sums
  // ------------------------------------------------------------

  logic               c_valid;
  logic [31:0]        c_square_sum;
  logic signed [17:0] c_cross_sum;
  logic               c_format;
  logic [1:0]         c_antenna;
  logic               c_buffer;
  logic [9:0]         c_position;
  logic               c_first;
  logic               c_last;

  always_ff @(posedge clk) begin
    if (rst)
      c_valid <= 1'b0;
    else
      c_valid <= b_valid;
  end

  always_ff @(posedge clk) begin
    c_square_sum <= 32'({b_i_high_square, b_i_low_square}) + 32'({b_q_high_square, b_q_low_square});
    c_cross_sum  <= 18'(b_i_cross) + 18'(b_q_cross);
    c_format     <= b_format;
    c_antenna    <= b_antenna;
    c_buffer     <= b_buffer;
    c_position   <= b_position;
    c_first      <= b_first;
    c_last       <= b_last;
  end

  // ------------------------------------------------------------
  // Stage D: power rshift(I^2 + Q^2, 2)
  // ------------------------------------------------------------

  logic               d_valid;
  logic [29:0]        d_power;
  logic               d_format;
  logic [1:0]         d_antenna;
  logic               d_buffer;
  logic [9:0]         d_position;
  logic               d_first;
  logic               d_last;
  logic signed [32:0] power_full;

  assign power_full = $signed({1'b0, c_square_sum}) + ($signed(33'(c_cross_sum)) <<< 9);

  always_ff @(posedge clk) begin
    if (rst)
      d_valid <= 1'b0;
    else
      d_valid <= c_valid;
  end

  always_ff @(posedge clk) begin
    d_power    <= power_full[31:2];
    d_format   <= c_format;
    d_antenna  <= c_antenna;
    d_buffer   <= c_buffer;
    d_position <= c_position;
    d_first    <= c_first;
    d_last     <= c_last;
  end

  // ------------------------------------------------------------
  // Profile sum
  // ------------------------------------------------------------

  // Summing every power of the root gives the sum of the final
  // profile. The low 24 bits add in one cycle and their carry joins
  // the high 18 bits in the next.
  logic [23:0] sum_low;
  logic [17:0] sum_high;
  logic        sum_carry;
  logic [5:0]  sum_high_addend;
  logic        sum_high_step;
  logic        sum_high_first;
  logic [24:0] sum_low_next;

  assign sum_low_next = 25'(d_first ? 24'd0 : sum_low) + 25'(d_power[23:0]);

  always_ff @(posedge clk) begin
    if (rst)
      sum_high_step <= 1'b0;
    else
      sum_high_step <= d_valid;
  end

  always_ff @(posedge clk) begin
    if (d_valid) begin
      sum_low         <= sum_low_next[23:0];
      sum_carry       <= sum_low_next[24];
      sum_high_addend <= d_power[29:24];
      sum_high_first  <= d_first;
    end
    if (sum_high_step)
      sum_high <= (sum_high_first ? 18'd0 : sum_high) + 18'(sum_high_addend) + 18'(sum_carry);
  end

  // ------------------------------------------------------------
  // Word pairing and the add of the old word
  // ------------------------------------------------------------

  // The even sample (point t) waits in stage E for the odd one
  // (point t + Nfft/2). Stage F adds the low halves, stage G the
  // high halves with the carries, and G is also the write data.
  logic [29:0] e_power;
  logic [63:0] old_word;
  logic        pair_now;
  logic [63:0] old_addend;

  logic        f_valid;
  logic        f_format;
  logic [1:0]  f_antenna;
  logic        f_buffer;
  logic [9:0]  f_position;
  logic [15:0] f_low_0;
  logic [15:0] f_low_1;
  logic        f_carry_0;
  logic        f_carry_1;
  logic [15:0] f_old_high_0;
  logic [15:0] f_old_high_1;
  logic [13:0] f_new_high_0;
  logic [13:0] f_new_high_1;
  logic [16:0] low_sum_0;
  logic [16:0] low_sum_1;

  assign pair_now   = d_valid && d_position[0];
  assign old_addend = (d_antenna == 2'd0) ? 64'd0 : old_word;
  assign low_sum_0  = 17'(old_addend[15:0]) + 17'(e_power[15:0]);
  assign low_sum_1  = 17'(old_addend[47:32]) + 17'(d_power[15:0]);

  always_ff @(posedge clk) begin
    if (d_valid && !d_position[0])
      e_power <= d_power;
  end

  always_ff @(posedge clk) begin
    if (rst)
      f_valid <= 1'b0;
    else
      f_valid <= pair_now;
  end

  always_ff @(posedge clk) begin
    if (pair_now) begin
      f_format     <= d_format;
      f_antenna    <= d_antenna;
      f_buffer     <= d_buffer;
      f_position   <= d_position;
      f_low_0      <= low_sum_0[15:0];
      f_low_1      <= low_sum_1[15:0];
      f_carry_0    <= low_sum_0[16];
      f_carry_1    <= low_sum_1[16];
      f_old_high_0 <= old_addend[31:16];
      f_old_high_1 <= old_addend[63:48];
      f_new_high_0 <= e_power[29:16];
      f_new_high_1 <= d_power[29:16];
    end
  end

  // ------------------------------------------------------------
  // Stage G: final word, write or short point stream
  // ------------------------------------------------------------

  // The write request leaves stage F with the word, so the macro
  // writes in the cycle after G forms it.
  logic [63:0] write_word;
  logic [15:0] high_sum_0;
  logic [15:0] high_sum_1;
  logic [8:0]  f_word;
  logic        f_stream;
  logic        f_write;

  assign high_sum_0 = f_old_high_0 + 16'(f_new_high_0) + 16'(f_carry_0);
  assign high_sum_1 = f_old_high_1 + 16'(f_new_high_1) + 16'(f_carry_1);

  // Word address of an even position: bitrev over the frame length
  always_comb begin
    for (int k = 0; k < 9; k++)
      f_word[k] = f_position[9 - k];
    if (f_format == SHORT) begin
      f_word[8] = 1'b0;
      for (int k = 0; k < 7; k++)
        f_word[k] = f_position[7 - k];
    end
  end

  assign f_stream = f_format == SHORT && f_antenna == 2'd3;
  assign f_write  = f_valid && !f_stream;

  always_ff @(posedge clk) begin
    if (f_valid)
      write_word <= {high_sum_1, f_low_1, high_sum_0, f_low_0};
  end

  // Point t in the cycle after the word is formed, point t + 128 in
  // the next, the latter from the held write word.
  logic       short_high_pending;
  logic [6:0] short_high_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      short_point_valid  <= 1'b0;
      short_high_pending <= 1'b0;
    end else begin
      short_point_valid  <= (f_valid && f_stream) || short_high_pending;
      short_high_pending <= f_valid && f_stream;
    end
  end

  always_ff @(posedge clk) begin
    if (f_valid && f_stream) begin
      short_point_set   <= f_buffer;
      short_point       <= {1'b0, f_word[6:0]};
      short_point_power <= {high_sum_0, f_low_0};
      short_high_word   <= f_word[6:0];
    end else if (short_high_pending) begin
      short_point       <= {1'b1, short_high_word};
      short_point_power <= write_word[63:32];
    end
  end

  // ------------------------------------------------------------
  // Read requests of passes 1 to 3
  // ------------------------------------------------------------

  // A word is read with its even sample in stage A and written with
  // the pair in stage F, five cycles later, so reads and writes of
  // one macro fall on opposite cycle parities within a root.
  logic       read_request;
  logic [8:0] read_word;

  assign read_request = a_valid && !a_position[0] && a_antenna != 2'd0;

  always_comb begin
    for (int k = 0; k < 9; k++)
      read_word[k] = a_position[9 - k];
    if (a_format == SHORT) begin
      read_word[8] = 1'b0;
      for (int k = 0; k < 7; k++)
        read_word[k] = a_position[7 - k];
    end
  end

  // ------------------------------------------------------------
  // Long profile buffers and ownership
  // ------------------------------------------------------------

  // A long buffer belongs to the accumulator from the first sample
  // of a root until its done pulse and to the long detector
  // otherwise. Its two macros share one address register because
  // at most one of them is accessed in any cycle.
  logic [1:0]  owned;
  logic [1:0]  long_ce [2];
  logic [1:0]  long_we;
  logic [7:0]  long_address [2];
  logic [63:0] long_rdata [2][2];

  logic        tail_done_3;
  logic        tail_format_3;
  logic        tail_buffer_3;

  always_ff @(posedge clk) begin
    if (rst)
      owned <= 2'b00;
    else
      for (int b = 0; b < 2; b++)
        if (a_valid && a_first && a_format == LONG && a_buffer == 1'(b))
          owned[b] <= 1'b1;
        else if (tail_done_3 && tail_format_3 == LONG && tail_buffer_3 == 1'(b))
          owned[b] <= 1'b0;
  end

  for (genvar b = 0; b < 2; b++) begin : long_buffer
    logic accumulator_read;
    logic accumulator_write;
    logic detector_read;

    assign accumulator_read  = read_request && a_format == LONG && a_buffer == 1'(b);
    assign accumulator_write = f_write && f_format == LONG && f_buffer == 1'(b);
    assign detector_read     = long_read_enable && long_read_buffer == 1'(b) && !owned[b];

    always_ff @(posedge clk) begin
      if (rst) begin
        long_ce[b] <= 2'b00;
        long_we[b] <= 1'b0;
      end else if (accumulator_read) begin
        long_ce[b] <= a_position[1] ? 2'b10 : 2'b01;
        long_we[b] <= 1'b0;
      end else if (accumulator_write) begin
        long_ce[b] <= f_word[8] ? 2'b10 : 2'b01;
        long_we[b] <= 1'b1;
      end else if (detector_read) begin
        long_ce[b] <= long_read_point[8] ? 2'b10 : 2'b01;
        long_we[b] <= 1'b0;
      end else begin
        long_ce[b] <= 2'b00;
        long_we[b] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (accumulator_read)
        long_address[b] <= read_word[7:0];
      else if (accumulator_write)
        long_address[b] <= f_word[7:0];
      else if (detector_read)
        long_address[b] <= long_read_point[7:0];
    end

    for (genvar m = 0; m < 2; m++) begin : macro
      sram_sp_256x64 profile (
        .clk   (clk),
        .ce    (long_ce[b][m]),
        .we    (long_we[b]),
        .addr  (long_address[b]),
        .wdata (write_word),
        .rdata (long_rdata[b][m])
      );
    end

    always @(posedge clk) begin
      if (!rst) begin
        assert (!(accumulator_read && accumulator_write))
        else $error("accumulator: read and write of long buffer %0d in one cycle", b);
        assert (!(long_read_enable && long_read_buffer == 1'(b) && owned[b]))
        else $error("accumulator: detector read of long buffer %0d while accumulating", b);
      end
    end
  end

  // ------------------------------------------------------------
  // Short profile macro
  // ------------------------------------------------------------

  // Half h of the macro (address bit 7) holds the root of window set h
  logic        short_ce;
  logic        short_we;
  logic [7:0]  short_address;
  logic [63:0] short_rdata;
  logic        short_read;
  logic        short_write;

  assign short_read  = read_request && a_format == SHORT;
  assign short_write = f_write && f_format == SHORT;

  always_ff @(posedge clk) begin
    if (rst) begin
      short_ce <= 1'b0;
      short_we <= 1'b0;
    end else begin
      short_ce <= short_read || short_write;
      short_we <= short_write && !short_read;
    end
  end

  always_ff @(posedge clk) begin
    if (short_read)
      short_address <= {a_buffer, read_word[6:0]};
    else if (short_write)
      short_address <= {f_buffer, f_word[6:0]};
  end

  sram_sp_256x64 short_profile (
    .clk   (clk),
    .ce    (short_ce),
    .we    (short_we),
    .addr  (short_address),
    .wdata (write_word),
    .rdata (short_rdata)
  );

  always @(posedge clk) begin
    if (!rst)
      assert (!(short_read && short_write))
      else $error("accumulator: read and write of the short profile in one cycle");
  end

  // ------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------

  // The macro output is used only in the cycle after a read, through
  // the word select and into the first register.
  logic       own_read_1;
  logic       own_read_2;
  logic       own_format_1;
  logic       own_format_2;
  logic       own_buffer_1;
  logic       own_buffer_2;
  logic       own_macro_1;
  logic       own_macro_2;
  logic       port_buffer_1;
  logic       port_buffer_2;
  logic       port_macro_1;
  logic       port_macro_2;
  logic       port_half_1;
  logic       port_half_2;
  logic [63:0] port_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      own_read_1 <= 1'b0;
      own_read_2 <= 1'b0;
    end else begin
      own_read_1 <= read_request;
      own_read_2 <= own_read_1;
    end
  end

  always_ff @(posedge clk) begin
    own_format_1  <= a_format;
    own_buffer_1  <= a_buffer;
    own_macro_1   <= a_position[1];
    own_format_2  <= own_format_1;
    own_buffer_2  <= own_buffer_1;
    own_macro_2   <= own_macro_1;
    port_buffer_1 <= long_read_buffer;
    port_macro_1  <= long_read_point[8];
    port_half_1   <= long_read_point[9];
    port_buffer_2 <= port_buffer_1;
    port_macro_2  <= port_macro_1;
    port_half_2   <= port_half_1;
  end

  always_ff @(posedge clk) begin
    if (own_read_2)
      old_word <= (own_format_2 == SHORT) ? short_rdata : long_rdata[own_buffer_2][own_macro_2];
  end

  assign port_word      = long_rdata[port_buffer_2][port_macro_2];
  assign long_read_data = port_half_2 ? port_word[63:32] : port_word[31:0];

  // ------------------------------------------------------------
  // Root completion
  // ------------------------------------------------------------

  // The last sample leaves stage D in cycle L+4. Its sum is complete
  // in two steps, and the done pulse follows the last short point.
  logic        tail_done_1;
  logic        tail_done_2;
  logic        tail_format_1;
  logic        tail_format_2;
  logic        tail_buffer_1;
  logic        tail_buffer_2;
  logic [23:0] done_sum_low;
  logic [17:0] done_sum_high;
  logic        done_buffer;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_done_1 <= 1'b0;
      tail_done_2 <= 1'b0;
      tail_done_3 <= 1'b0;
      long_done   <= 1'b0;
      short_done  <= 1'b0;
    end else begin
      tail_done_1 <= d_valid && d_last;
      tail_done_2 <= tail_done_1;
      tail_done_3 <= tail_done_2;
      long_done   <= tail_done_3 && tail_format_3 == LONG;
      short_done  <= tail_done_3 && tail_format_3 == SHORT;
    end
  end

  always_ff @(posedge clk) begin
    tail_format_1 <= d_format;
    tail_buffer_1 <= d_buffer;
    tail_format_2 <= tail_format_1;
    tail_buffer_2 <= tail_buffer_1;
    tail_format_3 <= tail_format_2;
    tail_buffer_3 <= tail_buffer_2;
    if (tail_done_1)
      done_sum_low <= sum_low;
    if (tail_done_2)
      done_sum_high <= sum_high;
    if (tail_done_3)
      done_buffer <= tail_buffer_3;
  end

  assign long_done_buffer = done_buffer;
  assign long_done_sum    = {done_sum_high, done_sum_low};
  assign short_done_set   = done_buffer;
  assign short_done_sum   = {done_sum_high, done_sum_low};

  // ------------------------------------------------------------
  // Activity
  // ------------------------------------------------------------

  assign busy = a_valid || b_valid || c_valid || d_valid || f_valid
             || short_high_pending || tail_done_1 || tail_done_2 || tail_done_3
             || own_read_1 || own_read_2 || owned != 2'b00;

endmodule
