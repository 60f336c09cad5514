// ============================================================
// peak_detector.sv  Window maxima, threshold test and records
// ============================================================

module peak_detector #(
  parameter int FORMAT = 0
) (
  input  logic        clk,
  input  logic        rst,

  // Static settings of the format
  input  logic [8:0]  ncs,
  input  logic [6:0]  nwin,
  input  logic [7:0]  threshold_factor,
  input  logic [31:0] detection_floor,

  // Root descriptors in grant order
  input  logic        descriptor_valid,
  output logic        descriptor_ready,
  input  logic [7:0]  descriptor_occasion,
  input  logic [3:0]  descriptor_slot,
  input  logic        descriptor_last,
  input  logic        descriptor_dropped,
  input  logic        descriptor_buffer,

  input  logic        profile_done,
  input  logic        profile_buffer,
  input  logic [41:0] profile_sum,

  // Long profile read port, data two cycles after the request
  output logic        read_enable,
  output logic        read_buffer,
  output logic [9:0]  read_point,
  input  logic [31:0] read_data,

  // Fourth-pass points of a short root
  input  logic        point_valid,
  input  logic        point_set,
  input  logic [7:0]  point,
  input  logic [31:0] point_power,

  output logic        record_valid,
  output logic [63:0] record_data,
  input  logic        record_ready,

  // Buffer or window set released for the next root
  output logic        free_valid,
  output logic        free_buffer,

  output logic        busy
);

  localparam int         LOG2_NFFT = (FORMAT == 0) ? 10 : 8;
  localparam logic       FORMAT_BIT = (FORMAT == 0) ? 1'b0 : 1'b1;
  localparam logic [6:0] NO_WINDOW = 7'h7F;

  // ------------------------------------------------------------
  // Descriptor queue
  // ------------------------------------------------------------

  logic [14:0] queue [4];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic [14:0] head;
  logic [7:0]  head_occasion;
  logic [3:0]  head_slot;
  logic        head_last;
  logic        head_dropped;
  logic        head_buffer;

  assign descriptor_ready = !rst && queue_count != 3'd4;
  assign queue_push       = descriptor_valid && descriptor_ready;
  assign head             = queue[queue_read];
  assign head_occasion    = head[14:7];
  assign head_slot        = head[6:3];
  assign head_last        = head[2];
  assign head_dropped     = head[1];
  assign head_buffer      = head[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= 2'd0;
      queue_read  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push)
        queue_write <= queue_write + 2'd1;
      if (queue_pop)
        queue_read <= queue_read + 2'd1;
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push)
      queue[queue_write] <= {descriptor_occasion, descriptor_slot, descriptor_last,
                             descriptor_dropped, descriptor_buffer};
  end

  // ------------------------------------------------------------
  // Mean and threshold of each finished profile
  // ------------------------------------------------------------

  // M = PS >> log2(Nfft) and T = (M * THR) >> 4, from four 8x8
  // products in three stages. T above 32 bits only sets limit_over.
  logic        mean_valid_1;
  logic        mean_valid_2;
  logic        mean_buffer_1;
  logic        mean_buffer_2;
  logic [31:0] mean_1;
  logic [31:0] mean_2;
  logic [15:0] partial_1 [4];
  logic [23:0] product_low_2;
  logic [23:0] product_high_2;
  logic [39:0] product;
  logic [31:0] profile_mean;

  logic [31:0] mean [2];
  logic [31:0] limit [2];
  logic [1:0]  limit_over;
  logic        limit_written;
  logic        limit_buffer;

  assign profile_mean = profile_sum[LOG2_NFFT +: 32];
  assign product      = 40'(product_low_2) + (40'(product_high_2) << 16);

  always_ff @(posedge clk) begin
    if (rst) begin
      mean_valid_1  <= 1'b0;
      mean_valid_2  <= 1'b0;
      limit_written <= 1'b0;
    end else begin
      mean_valid_1  <= profile_done;
      mean_valid_2  <= mean_valid_1;
      limit_written <= mean_valid_2;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      partial_1[k] <= profile_mean[8*k +: 8] * threshold_factor;
    mean_1         <= profile_mean;
    mean_buffer_1  <= profile_buffer;
    product_low_2  <= 24'(partial_1[0]) + (24'(partial_1[1]) << 8);
    product_high_2 <= 24'(partial_1[2]) + (24'(partial_1[3]) << 8);
    mean_2         <= mean_1;
    mean_buffer_2  <= mean_buffer_1;
    limit_buffer   <= mean_buffer_2;
    if (mean_valid_2) begin
      mean[mean_buffer_2]       <= mean_2;
      limit[mean_buffer_2]      <= product[35:4];
      limit_over[mean_buffer_2] <= product[39:36] != 4'd0;
    end
  end

  // ------------------------------------------------------------
  // Root sequencing
  // ------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    DRAIN,
    FINISH,
    RELEASE
  } state_t;

  state_t      state;
  logic [1:0]  done;
  logic [1:0]  done_set;
  logic        out_free;
  logic        start;
  logic        run_finished;
  logic        pipeline_empty;
  logic        dropped_load;
  logic        end_load;
  logic        detection_load;
  logic [63:0] detection_record;
  logic        flight_busy;

  logic [7:0]  root_occasion;
  logic        root_last;
  logic        root_buffer;
  logic [31:0] root_mean;
  logic [31:0] root_limit;
  logic        root_limit_over;
  logic [7:0]  root_base;
  logic [7:0]  detections;

  assign out_free     = !record_valid || record_ready;
  assign start        = state == IDLE && queue_count != 3'd0 && !head_dropped && done[head_buffer];
  assign dropped_load = state == IDLE && queue_count != 3'd0 && head_dropped && out_free;
  assign end_load     = root_last && out_free && (state == FINISH || (state == DRAIN && pipeline_empty));
  assign queue_pop    = dropped_load || state == RELEASE;

  always_ff @(posedge clk) begin
    if (rst)
      state <= IDLE;
    else
      case (state)
        IDLE:    if (start) state <= RUN;
        RUN:     if (run_finished) state <= DRAIN;
        DRAIN:
          if (pipeline_empty && root_last && !out_free)
            state <= FINISH;
          else if (pipeline_empty)
            state <= RELEASE;
        FINISH:  if (out_free) state <= RELEASE;
        RELEASE: state <= IDLE;
        default: state <= IDLE;
      endcase
  end

  // Floor folded into the limit in the two cycles after the start, off
  // the start path: when FLOOR > T the limit becomes FLOOR - 1, so the
  // 1.0 window test P > limit reads P >= FLOOR, which implies P > T.
  // FLOOR is compared with T in halves in the first cycle and loaded in
  // the second; the first window test reads the limit four cycles after
  // the start.
  logic        fold_1;
  logic        fold_2;
  logic        fold_high_greater;
  logic        fold_high_equal;
  logic        fold_low_greater;
  logic        floor_binds;

  assign floor_binds = fold_2 && (fold_high_greater || (fold_high_equal && fold_low_greater));

  always_ff @(posedge clk) begin
    if (rst) begin
      fold_1 <= 1'b0;
      fold_2 <= 1'b0;
    end else begin
      fold_1 <= start;
      fold_2 <= fold_1;
    end
  end

  always_ff @(posedge clk) begin
    fold_high_greater <= detection_floor[31:16] > root_limit[31:16];
    fold_high_equal   <= detection_floor[31:16] == root_limit[31:16];
    fold_low_greater  <= detection_floor[15:0] > root_limit[15:0];
  end

  always_ff @(posedge clk) begin
    if (start) begin
      root_occasion   <= head_occasion;
      root_last       <= head_last;
      root_buffer     <= head_buffer;
      root_mean       <= mean[head_buffer];
      root_limit_over <= limit_over[head_buffer];
      root_base       <= 8'(11'(head_slot) * 11'(nwin));
    end
    if (start)
      root_limit <= limit[head_buffer];
    else if (floor_binds)
      root_limit <= detection_floor - 32'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      done <= 2'b00;
    else
      for (int b = 0; b < 2; b++)
        if (done_set[b])
          done[b] <= 1'b1;
        else if (state == RELEASE && root_buffer == 1'(b))
          done[b] <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid  <= 1'b0;
      free_buffer <= 1'b0;
    end else begin
      free_valid  <= state == RELEASE;
      free_buffer <= root_buffer;
    end
  end

  // ------------------------------------------------------------
  // Record output
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
      record_data  <= 64'd0;
      detections   <= 8'd0;
    end else begin
      if (detection_load || end_load || dropped_load)
        record_valid <= 1'b1;
      else if (record_ready)
        record_valid <= 1'b0;

      if (detection_load)
        record_data <= detection_record;
      else if (end_load)
        record_data <= {2'b01, FORMAT_BIT, root_occasion, detections, 13'd0, root_mean};
      else if (dropped_load)
        record_data <= {2'b10, FORMAT_BIT, head_occasion, 53'd0};

      if (end_load)
        detections <= 8'd0;
      else if (detection_load && detections != 8'hFF)
        detections <= detections + 8'd1;
    end
  end

  // A record must never meet a full output register
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(detection_load && !out_free))
      else $error("peak_detector: detection record lost");
      assert (!(detection_load && (end_load || dropped_load)))
      else $error("peak_detector: two records in one cycle");
    end
  end

  // ------------------------------------------------------------
  // Long format: scan through the read port
  // ------------------------------------------------------------

  if (FORMAT == 0) begin : long_scan

    localparam int DIVIDER_LATENCY = 6;

    // The scan runs q = 1..1023 then q = 0, that is t = 1023 down to
    // 0. It issues a read only while the output register can take a
    // record in this cycle. A window end reaches the output 7 or 8
    // cycles after its read, and window ends are at least 15 reads
    // apart for Ncs >= 13, so an issued read never meets a full
    // output register.
    logic       issue;
    logic [9:0] scan_q;
    logic [9:0] scan_t;

    assign issue        = state == RUN && out_free;
    assign run_finished = issue && scan_q == 10'd0;
    assign read_enable  = issue;
    assign read_buffer  = root_buffer;
    assign read_point   = scan_t;

    always_ff @(posedge clk) begin
      if (start) begin
        scan_q <= 10'd1;
        scan_t <= 10'd1023;
      end else if (issue) begin
        scan_q <= scan_q + 10'd1;
        scan_t <= scan_t - 10'd1;
      end
    end

    // Window index of every point
    logic [6:0]  window;
    logic [12:0] advance;

    window_divider #(
      .FORMAT (0)
    ) divider (
      .clk     (clk),
      .ncs     (ncs),
      .q       (scan_q),
      .window  (window),
      .advance (advance)
    );

    // Points in flight, aligned with the divider
    logic [DIVIDER_LATENCY:1] flight_valid;
    logic [DIVIDER_LATENCY:1] flight_last;
    logic [31:0]              data_3;
    logic [31:0]              data_4;
    logic [31:0]              data_5;
    logic [31:0]              data_6;
    logic                     high_greater_6;
    logic                     high_equal_6;
    logic                     low_greater_6;

    always_ff @(posedge clk) begin
      if (rst) begin
        flight_valid <= '0;
        flight_last  <= '0;
      end else begin
        flight_valid <= {flight_valid[DIVIDER_LATENCY-1:1], issue};
        flight_last  <= {flight_last[DIVIDER_LATENCY-1:1], issue && scan_q == 10'd0};
      end
    end

    always_ff @(posedge clk) begin
      if (flight_valid[2])
        data_3 <= read_data;
      data_4         <= data_3;
      data_5         <= data_4;
      data_6         <= data_5;
      high_greater_6 <= data_5[31:16] > root_limit[31:16];
      high_equal_6   <= data_5[31:16] == root_limit[31:16];
      low_greater_6  <= data_5[15:0] > root_limit[15:0];
    end

    // The limit is final three cycles after the start
    always @(posedge clk) begin
      if (!rst && (fold_1 || fold_2))
        assert (flight_valid[DIVIDER_LATENCY-1:4] == '0)
        else $error("peak_detector: a window test reads the limit while the floor is folded in");
    end

    // Stage M1: compares against the running maximum and the point
    // ahead, which may become the maximum in the same cycle.
    logic [6:0]  key;
    logic [6:0]  last_key;
    logic        in_window;

    logic        m2_valid;
    logic        m2_last;
    logic        m2_in_window;
    logic        m2_new;
    logic [6:0]  m2_key;
    logic [31:0] m2_power;
    logic [12:0] m2_advance;
    logic        m2_detect;
    logic        m2_not_below_max;
    logic        m2_not_below_previous;
    logic        m2_forward;
    logic        m2_update;

    logic [6:0]  current_key;
    logic [31:0] max_power;
    logic [12:0] max_advance;
    logic        max_detect;
    logic        final_pending;

    assign in_window = window < nwin;
    assign key       = in_window ? window : NO_WINDOW;

    always_ff @(posedge clk) begin
      if (rst) begin
        m2_valid      <= 1'b0;
        m2_last       <= 1'b0;
        final_pending <= 1'b0;
      end else begin
        m2_valid      <= flight_valid[DIVIDER_LATENCY];
        m2_last       <= flight_last[DIVIDER_LATENCY];
        final_pending <= m2_valid && m2_last;
      end
    end

    always_ff @(posedge clk) begin
      m2_in_window          <= in_window;
      m2_new                <= key != last_key;
      m2_key                <= key;
      m2_power              <= data_6;
      m2_advance            <= advance;
      m2_detect             <= !root_limit_over && (high_greater_6 || (high_equal_6 && low_greater_6));
      m2_not_below_max      <= data_6 >= max_power;
      m2_not_below_previous <= data_6 >= m2_power;
      m2_forward            <= m2_valid && m2_update;
    end

    always_ff @(posedge clk) begin
      if (start)
        last_key <= NO_WINDOW;
      else if (flight_valid[DIVIDER_LATENCY])
        last_key <= key;
    end

    // Stage M2: running maximum. Points arrive in falling t, so an
    // equal power replaces the maximum to keep the lowest t.
    assign m2_update = m2_valid && m2_in_window
                    && (m2_new || (m2_forward ? m2_not_below_previous : m2_not_below_max));

    always_ff @(posedge clk) begin
      if (m2_update) begin
        max_power   <= m2_power;
        max_advance <= m2_advance;
        max_detect  <= m2_detect;
      end
      if (start)
        current_key <= NO_WINDOW;
      else if (m2_valid && m2_new)
        current_key <= m2_key;
    end

    // A window ends at the first point of the next key, and window 0
    // ends after q = 0, the last point.
    logic window_end;

    assign window_end       = (m2_valid && m2_new) || final_pending;
    assign detection_load   = window_end && current_key != NO_WINDOW && max_detect;
    assign detection_record = {2'b00, FORMAT_BIT, root_occasion, root_base + {2'b00, current_key[5:0]},
                               max_advance, max_power};
    assign pipeline_empty   = flight_valid == '0 && !m2_valid && !final_pending;
    assign flight_busy      = !pipeline_empty;
    assign done_set         = {limit_written && limit_buffer, limit_written && !limit_buffer};

  end

  // ------------------------------------------------------------
  // Short format: window maxima in two 64x64 macros
  // ------------------------------------------------------------

  else begin : short_windows

    localparam int DIVIDER_LATENCY = 6;
    localparam int RESULT_DEPTH    = 4;

    // Window entry {t, TA, P} in the low 53 bits of a word. A cleared
    // entry holds P = 0 at t = 255, which every point of the window
    // replaces or equals exactly.
    localparam logic [52:0] CLEAR_ENTRY = {8'hFF, 13'd0, 32'd0};

    assign read_enable = 1'b0;
    assign read_buffer = 1'b0;
    assign read_point  = 10'd0;

    // Window index and timing advance of every streamed point
    logic [7:0]  lag;
    logic [6:0]  window;
    logic [12:0] advance;

    assign lag = 8'd0 - point;

    window_divider #(
      .FORMAT (1)
    ) divider (
      .clk     (clk),
      .ncs     (ncs),
      .q       (lag),
      .window  (window),
      .advance (advance)
    );

    // Points in flight, aligned with the divider. profile_done comes
    // one cycle after the last point and follows it as a marker.
    logic [DIVIDER_LATENCY:1] flight_valid;
    logic [DIVIDER_LATENCY:1] flight_marker;
    logic                     flight_set        [1:DIVIDER_LATENCY];
    logic                     flight_marker_set [1:DIVIDER_LATENCY];
    logic [7:0]               flight_point      [1:DIVIDER_LATENCY];
    logic [31:0]              flight_power      [1:DIVIDER_LATENCY];

    always_ff @(posedge clk) begin
      if (rst) begin
        flight_valid  <= '0;
        flight_marker <= '0;
      end else begin
        flight_valid  <= {flight_valid[DIVIDER_LATENCY-1:1], point_valid};
        flight_marker <= {flight_marker[DIVIDER_LATENCY-1:1], profile_done};
      end
    end

    always_ff @(posedge clk) begin
      flight_set[1]        <= point_set;
      flight_marker_set[1] <= profile_buffer;
      flight_point[1]      <= point;
      flight_power[1]      <= point_power;
      for (int s = 2; s <= DIVIDER_LATENCY; s++) begin
        flight_set[s]        <= flight_set[s-1];
        flight_marker_set[s] <= flight_marker_set[s-1];
        flight_point[s]      <= flight_point[s-1];
        flight_power[s]      <= flight_power[s-1];
      end
    end

    // ------------------------------------------------------------
    // Clear after reset
    // ------------------------------------------------------------

    // Macro contents are unknown after reset. Both sets are written
    // with cleared entries when the first root descriptor arrives,
    // over 700 cycles before its first fourth-pass point, and from
    // then on the window tests clear what they read. A clear right
    // after reset would keep the format busy, so a configuration
    // write in that time would answer ERROR.
    logic [6:0] clear_count;
    logic       clearing;
    logic       sets_cleared;

    assign clearing = !clear_count[6];

    always_ff @(posedge clk) begin
      if (rst) begin
        clear_count  <= 7'd64;
        sets_cleared <= 1'b0;
      end else if (queue_push && !descriptor_dropped && !sets_cleared) begin
        clear_count  <= 7'd0;
        sets_cleared <= 1'b1;
      end else if (clearing) begin
        clear_count <= clear_count + 7'd1;
      end
    end

    // ------------------------------------------------------------
    // Fill stage S0: read request
    // ------------------------------------------------------------

    // A point reads its window entry here and writes a new maximum in
    // S4. A point three cycles ahead on the same entry may write it in
    // the cycle of this read, which the macro does not allow, so the
    // read is dropped and S3 takes that point's result instead.
    logic        s0_valid;
    logic        s0_set;
    logic [5:0]  s0_index;
    logic        s0_read;

    logic        s1_valid;
    logic        s1_set;
    logic [5:0]  s1_index;
    logic        s1_read;
    logic [7:0]  s1_point;
    logic [31:0] s1_power;
    logic [12:0] s1_advance;

    logic        s2_valid;
    logic        s2_set;
    logic [5:0]  s2_index;
    logic        s2_read;
    logic [7:0]  s2_point;
    logic [31:0] s2_power;
    logic [12:0] s2_advance;

    logic        s3_valid;
    logic        s3_set;
    logic [5:0]  s3_index;
    logic [7:0]  s3_point;
    logic [31:0] s3_power;
    logic [12:0] s3_advance;
    logic [52:0] s3_entry;
    logic        s3_hit_1;
    logic        s3_hit_2;
    logic        s3_hit_3;
    logic [52:0] s3_old;
    logic        s3_beats;
    logic [52:0] s3_result;

    logic        result_valid [1:3];
    logic        result_set   [1:3];
    logic [5:0]  result_index [1:3];
    logic [52:0] result_entry [1:3];

    assign s0_valid = flight_valid[DIVIDER_LATENCY] && window < nwin;
    assign s0_set   = flight_set[DIVIDER_LATENCY];
    assign s0_index = window[5:0];
    assign s0_read  = s0_valid && !(s3_valid && s3_set == s0_set && s3_index == s0_index);

    always_ff @(posedge clk) begin
      if (rst) begin
        s1_valid <= 1'b0;
        s2_valid <= 1'b0;
        s3_valid <= 1'b0;
      end else begin
        s1_valid <= s0_valid;
        s2_valid <= s1_valid;
        s3_valid <= s2_valid;
      end
    end

    // ------------------------------------------------------------
    // Fill stages S1 and S2: macro read and forwarding select
    // ------------------------------------------------------------

    logic [63:0] memory_read_data [2];

    always_ff @(posedge clk) begin
      s1_set     <= s0_set;
      s1_index   <= s0_index;
      s1_read    <= s0_read;
      s1_point   <= flight_point[DIVIDER_LATENCY];
      s1_power   <= flight_power[DIVIDER_LATENCY];
      s1_advance <= advance;

      s2_set     <= s1_set;
      s2_index   <= s1_index;
      s2_read    <= s1_read;
      s2_point   <= s1_point;
      s2_power   <= s1_power;
      s2_advance <= s1_advance;

      s3_set     <= s2_set;
      s3_index   <= s2_index;
      s3_point   <= s2_point;
      s3_power   <= s2_power;
      s3_advance <= s2_advance;
      if (s2_read)
        s3_entry <= memory_read_data[s2_set][52:0];
      s3_hit_1   <= s3_valid && s3_set == s2_set && s3_index == s2_index;
      s3_hit_2   <= result_valid[1] && result_set[1] == s2_set && result_index[1] == s2_index;
      s3_hit_3   <= result_valid[2] && result_set[2] == s2_set && result_index[2] == s2_index;
    end

    // ------------------------------------------------------------
    // Fill stage S3: compare and new maximum
    // ------------------------------------------------------------

    // Result k belongs to the point k cycles ahead, whose write this
    // read has missed. The nearest one on the same entry wins, because
    // it already includes the older ones. Ties go to the lower t.
    assign s3_old    = s3_hit_1 ? result_entry[1]
                     : s3_hit_2 ? result_entry[2]
                     : s3_hit_3 ? result_entry[3]
                     : s3_entry;
    assign s3_beats  = s3_power > s3_old[31:0]
                    || (s3_power == s3_old[31:0] && s3_point < s3_old[52:45]);
    assign s3_result = s3_beats ? {s3_point, s3_advance, s3_power} : s3_old;

    always_ff @(posedge clk) begin
      if (rst) begin
        result_valid[1] <= 1'b0;
        result_valid[2] <= 1'b0;
        result_valid[3] <= 1'b0;
      end else begin
        result_valid[1] <= s3_valid;
        result_valid[2] <= result_valid[1];
        result_valid[3] <= result_valid[2];
      end
    end

    always_ff @(posedge clk) begin
      result_set[1]   <= s3_set;
      result_index[1] <= s3_index;
      result_entry[1] <= s3_result;
      for (int k = 2; k <= 3; k++) begin
        result_set[k]   <= result_set[k-1];
        result_index[k] <= result_index[k-1];
        result_entry[k] <= result_entry[k-1];
      end
    end

    // The marker passes S1 after the last point has read, and the
    // first window test reads after that point has written.
    logic marker_1;
    logic marker_set_1;

    always_ff @(posedge clk) begin
      if (rst)
        marker_1 <= 1'b0;
      else
        marker_1 <= flight_marker[DIVIDER_LATENCY];
      marker_set_1 <= flight_marker_set[DIVIDER_LATENCY];
    end

    assign done_set = {marker_1 && marker_set_1, marker_1 && !marker_set_1};

    always @(posedge clk) begin
      if (!rst && point_valid) begin
        assert (!done[point_set] && !(state != IDLE && root_buffer == point_set))
        else $error("peak_detector: point for window set %0d while it is in use", point_set);
        assert (!clearing)
        else $error("peak_detector: point during the clear after reset");
      end
    end

    // ------------------------------------------------------------
    // Window tests
    // ------------------------------------------------------------

    // Windows 1..NWIN-1, then 0. A macro read cannot be held, so a
    // test is issued only with a free place in the result queue, and
    // a full output register stops the issue, not the stages.
    logic                    test_issue;
    logic [6:0]              test_count;
    logic [5:0]              test_index;
    logic [2:0]              pending;
    logic                    test_1_valid;
    logic [5:0]              test_1_window;
    logic                    test_2_valid;
    logic [5:0]              test_2_window;
    logic                    test_3_valid;
    logic [5:0]              test_3_window;
    logic [44:0]             test_entry;
    logic                    test_detect;
    logic                    test_retire;
    logic [50:0]             test_result;

    assign test_issue   = state == RUN && pending != 3'(RESULT_DEPTH);
    assign test_index   = (test_count == nwin) ? 6'd0 : test_count[5:0];
    assign run_finished = test_issue && test_count == nwin;

    always_ff @(posedge clk) begin
      if (start)
        test_count <= 7'd1;
      else if (test_issue)
        test_count <= test_count + 7'd1;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        test_1_valid <= 1'b0;
        test_2_valid <= 1'b0;
        test_3_valid <= 1'b0;
      end else begin
        test_1_valid <= test_issue;
        test_2_valid <= test_1_valid;
        test_3_valid <= test_2_valid;
      end
    end

    always_ff @(posedge clk) begin
      test_1_window <= test_index;
      test_2_window <= test_1_window;
      test_3_window <= test_2_window;
      if (test_2_valid)
        test_entry <= memory_read_data[root_buffer][44:0];
    end

    assign test_detect = test_3_valid && !root_limit_over && test_entry[31:0] > root_limit;

    // The limit is final three cycles after the start
    always @(posedge clk) begin
      if (!rst && (fold_1 || fold_2))
        assert (!test_3_valid)
        else $error("peak_detector: a window test reads the limit while the floor is folded in");
    end
    assign test_result = {test_3_window, test_entry[44:32], test_entry[31:0]};

    // Result queue, passed by when empty
    logic [50:0] result_queue [RESULT_DEPTH];
    logic [1:0]  result_write;
    logic [1:0]  result_read;
    logic [2:0]  result_count;
    logic        result_push;
    logic        result_pop;
    logic        result_bypass;
    logic [50:0] result_head;

    assign result_bypass = test_detect && result_count == 3'd0 && out_free;
    assign result_pop    = result_count != 3'd0 && out_free;
    assign result_push   = test_detect && !result_bypass;
    assign result_head   = (result_count == 3'd0) ? test_result : result_queue[result_read];
    assign test_retire   = test_3_valid && !result_push;

    always_ff @(posedge clk) begin
      if (rst) begin
        result_write <= 2'd0;
        result_read  <= 2'd0;
        result_count <= 3'd0;
        pending      <= 3'd0;
      end else begin
        if (result_push)
          result_write <= result_write + 2'd1;
        if (result_pop)
          result_read <= result_read + 2'd1;
        result_count <= result_count + 3'(result_push) - 3'(result_pop);
        pending      <= pending + 3'(test_issue) - 3'(test_retire) - 3'(result_pop);
      end
    end

    always_ff @(posedge clk) begin
      if (result_push)
        result_queue[result_write] <= test_result;
    end

    assign detection_load   = result_bypass || result_pop;
    assign detection_record = {2'b00, FORMAT_BIT, root_occasion, root_base + {2'b00, result_head[50:45]},
                               result_head[44:0]};
    assign pipeline_empty   = pending == 3'd0;

    // ------------------------------------------------------------
    // Macro ports
    // ------------------------------------------------------------

    // Every macro input comes from a flop. The fill and the tests of
    // one set never overlap, and the tests of a set clear each entry
    // in the cycle after its read.
    logic memory_writing [2];

    for (genvar h = 0; h < 2; h++) begin : window_set
      logic        fill_read;
      logic        test_read;
      logic        fill_write;
      logic        test_clear;
      logic        read_enable_q;
      logic [5:0]  read_address_q;
      logic        write_enable_q;
      logic [5:0]  write_address_q;
      logic [52:0] write_data_q;

      assign fill_read  = s0_read && s0_set == 1'(h);
      assign test_read  = test_issue && root_buffer == 1'(h);
      assign fill_write = s3_valid && s3_beats && s3_set == 1'(h);
      assign test_clear = test_1_valid && root_buffer == 1'(h);

      always_ff @(posedge clk) begin
        if (rst)
          read_enable_q <= 1'b0;
        else
          read_enable_q <= fill_read || test_read;
        if (fill_read)
          read_address_q <= s0_index;
        else if (test_read)
          read_address_q <= test_index;
      end

      always_ff @(posedge clk) begin
        if (rst)
          write_enable_q <= 1'b0;
        else
          write_enable_q <= clearing || fill_write || test_clear;
        if (clearing) begin
          write_address_q <= clear_count[5:0];
          write_data_q    <= CLEAR_ENTRY;
        end else if (fill_write) begin
          write_address_q <= s3_index;
          write_data_q    <= s3_result;
        end else if (test_clear) begin
          write_address_q <= read_address_q;
          write_data_q    <= CLEAR_ENTRY;
        end
      end

      sram_rf_64x64 memory (
        .clk   (clk),
        .we    (write_enable_q),
        .waddr (write_address_q),
        .wdata ({11'd0, write_data_q}),
        .re    (read_enable_q),
        .raddr (read_address_q),
        .rdata (memory_read_data[h])
      );

      assign memory_writing[h] = write_enable_q;

      always @(posedge clk) begin
        if (!rst) begin
          assert (!(fill_read && test_read))
          else $error("peak_detector: fill and test read window set %0d together", h);
          assert (!(fill_write && test_clear))
          else $error("peak_detector: fill and test write window set %0d together", h);
        end
      end
    end

    assign flight_busy = flight_valid != '0 || flight_marker != '0 || marker_1 || s1_valid || s2_valid
                      || s3_valid || clearing || memory_writing[0] || memory_writing[1];

  end

  // ------------------------------------------------------------
  // Activity
  // ------------------------------------------------------------

  assign busy = queue_count != 3'd0 || state != IDLE || done != 2'b00 || record_valid
             || mean_valid_1 || mean_valid_2 || limit_written || flight_busy;

endmodule
