// ============================================================
// back_end_tb.sv  Accumulator, detectors and report queue bench
// ============================================================

`timescale 1ns/1ps

module back_end_tb;

  localparam int MAX_WORDS         = 200000;
  localparam int MAX_RECORDS       = 4096;
  localparam int MAX_PROFILE       = 40000;
  localparam int MAX_CYCLES        = 400000;
  localparam int EVENT_ROOT        = 0;
  localparam int EVENT_SETTINGS    = 2;
  localparam int EVENT_RESET       = 3;
  localparam int NO_CYCLE          = -1;
  localparam int FLAG_BLOCKED_FILL = 1;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.4705 clk = ~clk;

  int cycle = 0;
  int errors = 0;

  // ------------------------------------------------------------
  // Case files
  // ------------------------------------------------------------

  string       case_directory;
  string       ready_mode;
  logic [31:0] settings [9];
  logic [31:0] event_words [MAX_WORDS];
  logic [63:0] expect_long [MAX_RECORDS];
  logic [63:0] expect_short [MAX_RECORDS];
  logic [63:0] profile_long [MAX_PROFILE];
  logic [63:0] profile_short [MAX_PROFILE];

  // ------------------------------------------------------------
  // Units under test
  // ------------------------------------------------------------

  logic        in_valid = 1'b0;
  logic [31:0] in_sample = '0;
  logic        in_frame_start = 1'b0;
  logic        in_format = 1'b0;
  logic [1:0]  in_antenna = '0;
  logic        in_buffer = 1'b0;
  logic [1:0]  in_quarter = '0;

  logic        long_read_enable;
  logic        long_read_buffer;
  logic [9:0]  long_read_point;
  logic [31:0] long_read_data;
  logic        long_done;
  logic        long_done_buffer;
  logic [41:0] long_done_sum;
  logic        short_point_valid;
  logic        short_point_set;
  logic [7:0]  short_point;
  logic [31:0] short_point_power;
  logic        short_done;
  logic        short_done_set;
  logic [41:0] short_done_sum;
  logic        accumulator_busy;

  logic        descriptor_valid [2];
  logic        descriptor_ready [2];
  logic [7:0]  descriptor_occasion [2];
  logic [3:0]  descriptor_slot [2];
  logic        descriptor_last [2];
  logic        descriptor_dropped [2];
  logic        descriptor_buffer [2];
  logic        record_valid [2];
  logic [63:0] record_data [2];
  logic        record_ready [2];
  logic        free_valid [2];
  logic        free_buffer [2];
  logic        detector_busy [2];

  logic        rpt_valid;
  logic        rpt_ready = 1'b1;
  logic [63:0] rpt_data;
  logic        fifo_busy;

  logic [8:0]  ncs [2];
  logic [6:0]  nwin [2];
  logic [7:0]  threshold_factor [2];
  logic [31:0] detection_floor [2] = '{32'd0, 32'd0};

  initial begin
    for (int f = 0; f < 2; f++) begin
      descriptor_valid[f]    = 1'b0;
      descriptor_occasion[f] = '0;
      descriptor_slot[f]     = '0;
      descriptor_last[f]     = 1'b0;
      descriptor_dropped[f]  = 1'b0;
      descriptor_buffer[f]   = 1'b0;
    end
  end

  accumulator accumulator (
    .clk               (clk),
    .rst               (rst),
    .in_valid          (in_valid),
    .in_sample         (in_sample),
    .in_frame_start    (in_frame_start),
    .in_format         (in_format),
    .in_antenna        (in_antenna),
    .in_buffer         (in_buffer),
    .in_quarter        (in_quarter),
    .long_read_enable  (long_read_enable),
    .long_read_buffer  (long_read_buffer),
    .long_read_point   (long_read_point),
    .long_read_data    (long_read_data),
    .long_done         (long_done),
    .long_done_buffer  (long_done_buffer),
    .long_done_sum     (long_done_sum),
    .short_point_valid (short_point_valid),
    .short_point_set   (short_point_set),
    .short_point       (short_point),
    .short_point_power (short_point_power),
    .short_done        (short_done),
    .short_done_set    (short_done_set),
    .short_done_sum    (short_done_sum),
    .busy              (accumulator_busy)
  );

  peak_detector #(.FORMAT(0)) long_detector (
    .clk                 (clk),
    .rst                 (rst),
    .ncs                 (ncs[0]),
    .nwin                (nwin[0]),
    .threshold_factor    (threshold_factor[0]),
    .detection_floor     (detection_floor[0]),
    .descriptor_valid    (descriptor_valid[0]),
    .descriptor_ready    (descriptor_ready[0]),
    .descriptor_occasion (descriptor_occasion[0]),
    .descriptor_slot     (descriptor_slot[0]),
    .descriptor_last     (descriptor_last[0]),
    .descriptor_dropped  (descriptor_dropped[0]),
    .descriptor_buffer   (descriptor_buffer[0]),
    .profile_done        (long_done),
    .profile_buffer      (long_done_buffer),
    .profile_sum         (long_done_sum),
    .read_enable         (long_read_enable),
    .read_buffer         (long_read_buffer),
    .read_point          (long_read_point),
    .read_data           (long_read_data),
    .point_valid         (1'b0),
    .point_set           (1'b0),
    .point               (8'd0),
    .point_power         (32'd0),
    .record_valid        (record_valid[0]),
    .record_data         (record_data[0]),
    .record_ready        (record_ready[0]),
    .free_valid          (free_valid[0]),
    .free_buffer         (free_buffer[0]),
    .busy                (detector_busy[0])
  );

  logic        short_read_enable;
  logic        short_read_buffer;
  logic [9:0]  short_read_point;

  peak_detector #(.FORMAT(1)) short_detector (
    .clk                 (clk),
    .rst                 (rst),
    .ncs                 (ncs[1]),
    .nwin                (nwin[1]),
    .threshold_factor    (threshold_factor[1]),
    .detection_floor     (detection_floor[1]),
    .descriptor_valid    (descriptor_valid[1]),
    .descriptor_ready    (descriptor_ready[1]),
    .descriptor_occasion (descriptor_occasion[1]),
    .descriptor_slot     (descriptor_slot[1]),
    .descriptor_last     (descriptor_last[1]),
    .descriptor_dropped  (descriptor_dropped[1]),
    .descriptor_buffer   (descriptor_buffer[1]),
    .profile_done        (short_done),
    .profile_buffer      (short_done_set),
    .profile_sum         (short_done_sum),
    .read_enable         (short_read_enable),
    .read_buffer         (short_read_buffer),
    .read_point          (short_read_point),
    .read_data           (32'd0),
    .point_valid         (short_point_valid),
    .point_set           (short_point_set),
    .point               (short_point),
    .point_power         (short_point_power),
    .record_valid        (record_valid[1]),
    .record_data         (record_data[1]),
    .record_ready        (record_ready[1]),
    .free_valid          (free_valid[1]),
    .free_buffer         (free_buffer[1]),
    .busy                (detector_busy[1])
  );

  report_fifo report_fifo (
    .clk         (clk),
    .rst         (rst),
    .port_rst    (rst),
    .long_valid  (record_valid[0]),
    .long_ready  (record_ready[0]),
    .long_data   (record_data[0]),
    .short_valid (record_valid[1]),
    .short_ready (record_ready[1]),
    .short_data  (record_data[1]),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (rpt_ready),
    .rpt_data    (rpt_data),
    .busy        (fifo_busy)
  );

  // ------------------------------------------------------------
  // Expected values
  // ------------------------------------------------------------

  int          record_count [2];
  int          record_index [2];
  int          root_count [2];
  int          done_count [2];
  int          buffer_root [2];
  int          point_count;
  logic [255:0] point_seen;
  int          nfft [2] = '{1024, 256};
  int          last_sample_cycle [256];
  int          short_root_last_cycle;
  int          short_done_latency = NO_CYCLE;
  int          long_points_checked = 0;
  int          full_cycles = 0;
  int          done_while_held = 0;
  int          blocked_both = 0;
  int          blocked_fill = 0;
  int          short_points_checked = 0;

  function automatic logic [63:0] expected_power(input int format, input int root, input int t);
    int base;
    base = 1 + root * (nfft[format] + 1) + 1 + t;
    return (format == 0) ? profile_long[base] : profile_short[base];
  endfunction

  function automatic logic [63:0] expected_sum(input int format, input int root);
    int base;
    base = 1 + root * (nfft[format] + 1);
    return (format == 0) ? profile_long[base] : profile_short[base];
  endfunction

  // ------------------------------------------------------------
  // Monitors, sampled at the end of each cycle
  // ------------------------------------------------------------

  logic        read_1_valid = 1'b0;
  logic        read_1_buffer;
  logic [9:0]  read_1_point;
  logic        read_2_valid = 1'b0;
  logic        read_2_buffer;
  logic [9:0]  read_2_point;
  logic        previous_shown = 1'b0;
  logic [1:0]  buffer_free [2];
  logic        contest_seen = 1'b0;
  logic        last_winner_short = 1'b0;
  int          contests = 0;

  always @(posedge clk) begin
    if (!rst) begin

      // Long profile through the read port, two cycles after request
      if (read_2_valid)
        long_points_checked++;
      if (read_2_valid && long_read_data !== 32'(expected_power(0, buffer_root[read_2_buffer], int'(read_2_point)))) begin
        if (errors < 20)
          $display("ERROR cycle %0d: long root %0d P(%0d) = %0d, expected %0d", cycle,
                   buffer_root[read_2_buffer], read_2_point, long_read_data,
                   expected_power(0, buffer_root[read_2_buffer], int'(read_2_point)));
        errors++;
      end
      read_2_valid  = read_1_valid;
      read_2_buffer = read_1_buffer;
      read_2_point  = read_1_point;
      read_1_valid  = long_read_enable;
      read_1_buffer = long_read_buffer;
      read_1_point  = long_read_point;

      // Profile sums
      if (long_done) begin
        if (long_done_sum !== 42'(expected_sum(0, done_count[0]))) begin
          $display("ERROR cycle %0d: long root %0d sum %0d, expected %0d", cycle, done_count[0],
                   long_done_sum, expected_sum(0, done_count[0]));
          errors++;
        end
        buffer_root[long_done_buffer] = done_count[0];
        done_count[0]++;
      end

      // Short points stream before their done pulse
      if (short_point_valid) begin
        short_points_checked++;
        if (short_point_power !== 32'(expected_power(1, done_count[1], int'(short_point)))) begin
          if (errors < 20)
            $display("ERROR cycle %0d: short root %0d P(%0d) = %0d, expected %0d", cycle, done_count[1],
                     short_point, short_point_power, expected_power(1, done_count[1], int'(short_point)));
          errors++;
        end
        if (point_seen[short_point]) begin
          $display("ERROR cycle %0d: short point %0d streamed twice", cycle, short_point);
          errors++;
        end
        point_seen[short_point] = 1'b1;
        point_count++;
      end
      if (short_done) begin
        if (short_done_sum !== 42'(expected_sum(1, done_count[1])) || point_count != 256) begin
          $display("ERROR cycle %0d: short root %0d sum %0d after %0d points, expected %0d", cycle,
                   done_count[1], short_done_sum, point_count, expected_sum(1, done_count[1]));
          errors++;
        end
        if (short_done_latency == NO_CYCLE)
          short_done_latency = cycle - short_root_last_cycle;
        point_count = 0;
        point_seen  = '0;
        done_count[1]++;
      end

      // Queue full: neither detector can hand over a record
      if (!record_ready[0] && !record_ready[1])
        full_cycles++;
      if (short_done && !rpt_ready && full_cycles > 0)
        done_while_held++;

      // Short output stalled while both window sets are taken
      if (record_valid[1] && !record_ready[1] && buffer_free[1] == 2'b00) begin
        blocked_both++;
        if (short_point_valid)
          blocked_fill++;
      end

      // Alternate formats when both detectors offer a record
      if (record_valid[0] && record_valid[1] && (record_ready[0] || record_ready[1])) begin
        if (contest_seen && record_ready[1] == last_winner_short) begin
          $display("ERROR cycle %0d: report queue took format %0d twice in a row", cycle, record_ready[1]);
          errors++;
        end
        contest_seen      = 1'b1;
        last_winner_short = record_ready[1];
        contests++;
      end

      // Buffer release
      for (int f = 0; f < 2; f++)
        if (free_valid[f]) begin
          if (buffer_free[f][free_buffer[f]]) begin
            $display("ERROR cycle %0d: format %0d buffer %0d freed twice", cycle, f, free_buffer[f]);
            errors++;
          end
          buffer_free[f][free_buffer[f]] = 1'b1;
        end

      // Records on the report port, in order per format
      if (rpt_valid && !previous_shown && rpt_data[63:62] == 2'b01 && rpt_data[61]) begin
        int latency;
        latency = cycle - last_sample_cycle[rpt_data[60:53]];
        $display("short occasion %0d: end record %0d cycles after its last fourth-pass sample",
                 rpt_data[60:53], latency);
      end
      previous_shown = rpt_valid && !rpt_ready;
      if (rpt_valid && rpt_ready) begin
        int f;
        logic [63:0] expected;
        f = int'(rpt_data[61]);
        if (record_index[f] >= record_count[f]) begin
          $display("ERROR cycle %0d: extra record %h", cycle, rpt_data);
          errors++;
        end else begin
          expected = (f == 0) ? expect_long[1 + record_index[f]] : expect_short[1 + record_index[f]];
          if (rpt_data !== expected) begin
            if (errors < 20)
              $display("ERROR cycle %0d: format %0d record %0d is %h, expected %h", cycle, f,
                       record_index[f], rpt_data, expected);
            errors++;
          end
          record_index[f]++;
        end
      end
    end
    cycle++;
  end

  // ------------------------------------------------------------
  // Report port pacing
  // ------------------------------------------------------------

  localparam int PACE_ALWAYS = 0;
  localparam int PACE_TOGGLE = 1;
  localparam int PACE_RANDOM = 2;
  localparam int PACE_HOLD   = 3;

  int pace = PACE_ALWAYS;

  always @(negedge clk) begin
    case (pace)
      PACE_TOGGLE: rpt_ready <= !rpt_ready;
      PACE_RANDOM: rpt_ready <= 1'($urandom_range(0, 1));
      PACE_HOLD:   rpt_ready <= !(cycle >= int'(settings[6]) && cycle < int'(settings[7]));
      default:     rpt_ready <= 1'b1;
    endcase
  end

  // ------------------------------------------------------------
  // Stimulus in grant order
  // ------------------------------------------------------------

  task automatic push_descriptor(input int f, input int occasion, input int slot, input int last,
                                 input int dropped, input int buffer);
    @(negedge clk);
    descriptor_valid[f]    = 1'b1;
    descriptor_occasion[f] = 8'(occasion);
    descriptor_slot[f]     = 4'(slot);
    descriptor_last[f]     = 1'(last);
    descriptor_dropped[f]  = 1'(dropped);
    descriptor_buffer[f]   = 1'(buffer);
    do
      @(posedge clk);
    while (!descriptor_ready[f]);
    @(negedge clk);
    descriptor_valid[f] = 1'b0;
  endtask

  task automatic drive_root(input int f, input int buffer, input int position, input int occasion,
                            input int last, input int samples);
    for (int a = 0; a < 4; a++)
      for (int s = 0; s < nfft[f] && a * nfft[f] + s < samples; s++) begin
        in_valid       = 1'b1;
        in_sample      = event_words[position + a * nfft[f] + s];
        in_frame_start = (s % 256) == 0;
        in_format      = 1'(f);
        in_antenna     = 2'(a);
        in_buffer      = 1'(buffer);
        in_quarter     = 2'(s / 256);
        if (f == 1 && a == 3 && s == nfft[f] - 1) begin
          short_root_last_cycle = cycle;
          if (last != 0)
            last_sample_cycle[occasion] = cycle;
        end
        @(negedge clk);
      end
    in_valid       = 1'b0;
    in_frame_start = 1'b0;
  endtask

  // Both detectors must be idle in the first cycle after reset, so
  // that the format status allows configuration at once
  task automatic release_reset();
    rst = 1'b0;
    @(negedge clk);
    if (detector_busy[0] || detector_busy[1]) begin
      $display("ERROR cycle %0d: detector busy in the first cycle after reset", cycle);
      errors++;
    end
    repeat (2) @(negedge clk);
  endtask

  task automatic wait_idle();
    while (accumulator_busy || detector_busy[0] || detector_busy[1] || fifo_busy || rpt_valid)
      @(negedge clk);
  endtask

  initial begin
    int event_count;
    int position;
    int kind;
    int f;
    int buffer;
    int occasion;
    int slot;
    int last;
    int gap;

    if (!$value$plusargs("case=%s", case_directory)) begin
      $display("ERROR no +case=DIRECTORY");
      $finish;
    end
    if (!$value$plusargs("ready=%s", ready_mode))
      ready_mode = "always";
    if (ready_mode == "toggle")
      pace = PACE_TOGGLE;
    else if (ready_mode == "random")
      pace = PACE_RANDOM;
    else if (ready_mode == "hold")
      pace = PACE_HOLD;
    else if (ready_mode != "always") begin
      $display("ERROR unknown +ready=%s", ready_mode);
      $finish;
    end
    $readmemh({case_directory, "/settings.hex"}, settings);
    $readmemh({case_directory, "/events.hex"}, event_words);
    $readmemh({case_directory, "/expect_long.hex"}, expect_long);
    $readmemh({case_directory, "/expect_short.hex"}, expect_short);
    $readmemh({case_directory, "/profile_long.hex"}, profile_long);
    $readmemh({case_directory, "/profile_short.hex"}, profile_short);

    ncs[0]              = 9'(settings[0]);
    nwin[0]             = 7'(settings[1]);
    threshold_factor[0] = 8'(settings[2]);
    ncs[1]              = 9'(settings[3]);
    nwin[1]             = 7'(settings[4]);
    threshold_factor[1] = 8'(settings[5]);
    record_count[0]     = int'(expect_long[0]);
    record_count[1]     = int'(expect_short[0]);
    root_count[0]       = int'(profile_long[0]);
    root_count[1]       = int'(profile_short[0]);
    for (int k = 0; k < 2; k++) begin
      record_index[k] = 0;
      done_count[k]   = 0;
      buffer_root[k]  = 0;
      buffer_free[k]  = 2'b11;
    end
    point_count = 0;
    point_seen  = '0;
    $display("case %s, rpt_ready %s: %0d long and %0d short records expected", case_directory, ready_mode,
             record_count[0], record_count[1]);

    repeat (20) @(negedge clk);
    release_reset();

    event_count = int'(event_words[0]);
    position    = 1;
    for (int e = 0; e < event_count; e++) begin
      kind     = int'(event_words[position]);
      f        = int'(event_words[position + 1]);
      buffer   = int'(event_words[position + 2]);
      occasion = int'(event_words[position + 3]);
      slot     = int'(event_words[position + 4]);
      last     = int'(event_words[position + 5]);
      gap      = int'(event_words[position + 6]);
      position += 7;
      if (kind == EVENT_ROOT) begin
        while (!buffer_free[f][buffer])
          @(negedge clk);
        buffer_free[f][buffer] = 1'b0;
        push_descriptor(f, occasion, slot, last, 0, buffer);
        repeat (gap) @(negedge clk);
        drive_root(f, buffer, position, occasion, last, 4 * nfft[f]);
        position += 4 * nfft[f];
      end else if (kind == EVENT_SETTINGS) begin
        while (detector_busy[f] || accumulator_busy || buffer_free[f] != 2'b11)
          @(negedge clk);
        // header words 2 to 4 carry Ncs, NWIN and THR
        ncs[f]              = 9'(event_words[position - 5]);
        nwin[f]             = 7'(event_words[position - 4]);
        threshold_factor[f] = 8'(event_words[position - 3]);
      end else if (kind == EVENT_RESET) begin
        // The cut root streams part of its fourth pass, then a reset
        // drops it together with its profile
        wait_idle();
        buffer_free[f][buffer] = 1'b0;
        push_descriptor(f, occasion, slot, last, 0, buffer);
        drive_root(f, buffer, position, occasion, last, gap);
        position += 4 * nfft[f];
        rst = 1'b1;
        repeat (20) @(negedge clk);
        if (f == 1 && point_count == 0) begin
          $display("ERROR cycle %0d: reset came before any short point of the cut root", cycle);
          errors++;
        end
        done_count[f]++;
        point_count  = 0;
        point_seen   = '0;
        read_1_valid = 1'b0;
        read_2_valid = 1'b0;
        for (int k = 0; k < 2; k++)
          buffer_free[k] = 2'b11;
        release_reset();
      end else begin
        push_descriptor(f, occasion, 0, 1, 1, 0);
      end
    end

    while ((record_index[0] < record_count[0] || record_index[1] < record_count[1]
            || accumulator_busy || detector_busy[0] || detector_busy[1] || fifo_busy)
           && cycle < MAX_CYCLES)
      @(negedge clk);
    repeat (10) @(negedge clk);

    for (int k = 0; k < 2; k++) begin
      if (record_index[k] != record_count[k] || done_count[k] != root_count[k] || buffer_free[k] != 2'b11) begin
        $display("ERROR format %0d: %0d of %0d records, %0d of %0d profiles, buffers free %b", k,
                 record_index[k], record_count[k], done_count[k], root_count[k], buffer_free[k]);
        errors++;
      end
    end
    $display("report queue full for %0d cycles, %0d short profiles done meanwhile, %0d contested cycles",
             full_cycles, done_while_held, contests);
    $display("short output stalled with both window sets taken for %0d cycles, %0d with points streaming",
             blocked_both, blocked_fill);
    if (pace == PACE_HOLD && (settings[8] & FLAG_BLOCKED_FILL) != 0 && blocked_fill == 0) begin
      $display("ERROR the short output never stalled while points filled the other window set");
      errors++;
    end
    if (short_done_latency != NO_CYCLE)
      $display("short done pulse %0d cycles after the last sample of a short root", short_done_latency);
    $display("back end: %0d long and %0d short records, %0d long and %0d short profile points, %0d cycles, %0d errors",
             record_index[0], record_index[1], long_points_checked, short_points_checked, cycle, errors);
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL");
    $finish;
  end

endmodule
