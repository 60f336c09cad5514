// ============================================================
// ingest_tb.sv  Ingest and bin buffer bench, both formats
// ============================================================

`timescale 1ns / 1ps

module ingest_check #(
  parameter int FORMAT = 0,
  parameter int SEED   = 1
) (
  input  logic clk,
  input  int   cycle,
  output logic finished,
  output int   errors
);

  localparam int LENGTH      = FORMAT == 1 ? 139 : 839;
  localparam int MAX_SERIALS = 512;
  localparam int MAX_PLAN    = 512;

  string NAME = FORMAT == 1 ? "short" : "long";

  // ============================================================
  // Design under test
  // ============================================================

  logic         rst;
  logic         enable;
  logic         in_valid;
  logic         in_last;
  logic [127:0] in_data;
  logic         in_ready;
  logic         wr_en;
  logic [9:0]   wr_addr;
  logic [127:0] wr_data;
  logic         wr_buffer;
  logic         occ_valid;
  logic [7:0]   occ_number;
  logic         occ_dropped;
  logic         occ_buffer;
  logic         occ_pop;
  logic         buffer_release;
  logic         release_buffer_index;
  logic         count_error;
  logic         busy;

  logic         rd_en;
  logic [9:0]   rd_addr;
  logic [127:0] rd_data;

  ingest #(
    .FORMAT (FORMAT)
  ) dut (
    .clk                  (clk),
    .rst                  (rst),
    .port_rst             (rst),
    .enable               (enable),
    .in_valid             (in_valid),
    .in_last              (in_last),
    .in_data              (in_data),
    .in_ready             (in_ready),
    .wr_en                (wr_en),
    .wr_addr              (wr_addr),
    .wr_data              (wr_data),
    .wr_buffer            (wr_buffer),
    .occ_valid            (occ_valid),
    .occ_number           (occ_number),
    .occ_dropped          (occ_dropped),
    .occ_buffer           (occ_buffer),
    .occ_pop              (occ_pop),
    .buffer_release       (buffer_release),
    .release_buffer_index (release_buffer_index),
    .count_error          (count_error),
    .busy                 (busy)
  );

  // The bin buffer runs on a gated clock whose enable register follows
  // busy, as at the top level, so a write presented too early is lost.
  logic gate_enable;
  logic gated_clk;
  logic reading;

  always @(posedge clk) begin
    if (rst)
      gate_enable <= 1'b1;
    else
      gate_enable <= busy | reading;
  end

  clock_gate gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  if (FORMAT == 0) begin : long_buffer
    bin_buffer_long bins_long (
      .clk     (gated_clk),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data (rd_data)
    );
  end else begin : short_buffer
    bin_buffer_short bins_short (
      .clk       (gated_clk),
      .wr_en     (wr_en),
      .wr_buffer (wr_buffer),
      .wr_addr   (wr_addr[7:0]),
      .wr_data   (wr_data),
      .rd_en     (rd_en),
      .rd_addr   (rd_addr[8:0]),
      .rd_data   (rd_data)
    );
  end

  // Own generator, so both simulators see the same traffic
  logic [31:0] random_state;

  function automatic int random_below(input int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % 32'(limit));
  endfunction

  function automatic logic [127:0] beat_data(input int serial, input int k);
    logic [31:0] mix;
    mix = 32'(serial) * 32'h9e3779b9 ^ 32'(k) * 32'h85ebca6b;
    return {32'(serial), mix, ~mix, 16'(serial), 16'(k)};
  endfunction

  // ============================================================
  // Sender
  // ============================================================

  // Checks sample on the clock edge, so cycle numbers are those of the
  // cycle that just ended. A beat is held until it is taken.
  int   plan_count [MAX_PLAN];
  int   plan_length;
  int   plan_next;
  int   valid_percent;
  logic sender_pause;
  logic sender_abort;

  logic sending;
  int   serial;
  int   serial_count;
  int   beat;
  int   accept_cycle [MAX_SERIALS][1024];
  int   serial_beats [MAX_SERIALS];

  // Completed occasions in order, for the queue check
  int   expect_serial [MAX_SERIALS];
  int   expect_head;
  int   expect_tail;
  int   expect_number;
  int   dropped_sent;

  int   beats_accepted;

  task automatic sender_step();
    logic accepted;

    accepted = in_valid && in_ready;
    if (accepted) begin
      beats_accepted++;
      if (beat < LENGTH)
        accept_cycle[serial][beat] = cycle;
      if (in_last) begin
        serial_beats[serial]       = beat + 1;
        expect_serial[expect_tail] = serial;
        expect_tail++;
        if (beat + 1 != LENGTH)
          dropped_sent++;
        sending        = 1'b0;
        plan_next++;
      end else begin
        beat++;
      end
    end

    if (!in_valid || accepted) begin
      if (!sending && !sender_pause && plan_next < plan_length) begin
        sending      = 1'b1;
        serial       = serial_count;
        serial_count++;
        beat         = 0;
      end
      if (sending && random_below(100) < valid_percent) begin
        in_valid <= 1'b1;
        in_data  <= beat_data(serial, beat);
        in_last  <= beat == plan_count[plan_next] - 1;
      end else begin
        in_valid <= 1'b0;
      end
    end
  endtask

  // A reset drops the occasion being sent and starts it again as a new
  // one. Valid stays as it was, so the port is offered a beat during
  // the reset and in the first cycle after it.
  task automatic sender_restart();
    if (sending) begin
      serial = serial_count;
      serial_count++;
      beat   = 0;
      in_data <= beat_data(serial, 0);
      in_last <= plan_count[plan_next] == 1;
    end
  endtask

  // ============================================================
  // Arbiter model
  // ============================================================

  typedef enum int {IDLE, WAIT, READ, DRAIN} arbiter_state_t;

  arbiter_state_t state;
  int             delay_min;
  int             delay_max;
  int             wait_count;
  int             read_index;
  int             read_serial;
  logic           read_buffer;
  int             occasions_read;
  int             occasions_popped;
  logic           pop_hold;

  // Read history for the two-cycle read check
  logic           history_valid [4];
  int             history_serial [4];
  int             history_index [4];

  task automatic arbiter_step();
    occ_pop        <= 1'b0;
    buffer_release <= 1'b0;
    rd_en          <= 1'b0;

    case (state)
      IDLE: begin
        reading <= 1'b0;
        if (occ_valid && !occ_pop && !pop_hold) begin
          occasions_popped++;
          if (expect_head == expect_tail) begin
            $display("ERROR ingest %s: occasion %0d queued but none completed", NAME, occ_number);
            errors++;
          end else begin
            int s;
            s = expect_serial[expect_head];
            expect_head++;
            if (occ_number !== 8'(expect_number) || occ_dropped !== (serial_beats[s] != LENGTH)) begin
              $display("ERROR ingest %s: queue head number %0d dropped %0b, expected %0d dropped %0b (%0d beats)",
                       NAME, occ_number, occ_dropped, 8'(expect_number), serial_beats[s] != LENGTH, serial_beats[s]);
              errors++;
            end
            expect_number++;
            occ_pop <= 1'b1;
            if (!occ_dropped) begin
              read_serial = s;
              read_buffer = occ_buffer;
              wait_count  = delay_min + random_below(delay_max - delay_min + 1);
              reading    <= 1'b1;
              state       = WAIT;
            end
          end
        end
      end

      WAIT: begin
        if (wait_count <= 0) begin
          read_index = 0;
          state      = READ;
        end else begin
          wait_count--;
        end
      end

      READ: begin
        rd_en      <= 1'b1;
        rd_addr    <= FORMAT == 1 ? {1'b0, read_buffer, 8'(read_index)} : 10'(read_index);
        read_index++;
        if (read_index == LENGTH) begin
          wait_count = 3;
          state      = DRAIN;
        end
      end

      DRAIN: begin
        wait_count--;
        if (wait_count == 0) begin
          buffer_release       <= 1'b1;
          release_buffer_index <= read_buffer;
          occasions_read++;
          state = IDLE;
        end
      end
    endcase
  endtask

  task automatic arbiter_restart();
    state   = IDLE;
    reading <= 1'b0;
    rd_en   <= 1'b0;
    occ_pop <= 1'b0;
    buffer_release <= 1'b0;
    expect_head    = expect_tail;
    expect_number  = 0;
  endtask

  // ============================================================
  // Clocked bench processes
  // ============================================================

  int   writes_pending_serial [$];
  int   writes_pending_index [$];
  int   count_errors_seen;
  int   writes_seen;
  logic expect_stopped;
  logic restarted;
  int   stall_cycles;
  int   overlap_cycles;
  int   reset_cycles;

  always @(posedge clk) begin
    // in_ready is a flop with a synchronous reset, so it falls at the
    // first edge of the reset and stays low into the cycle after it.
    if (rst) begin
      if (in_ready && reset_cycles > 0) begin
        $display("ERROR ingest %s: in_ready high in reset", NAME);
        errors++;
      end
      reset_cycles++;
      writes_pending_serial.delete();
      writes_pending_index.delete();
      for (int i = 0; i < 4; i++)
        history_valid[i] = 1'b0;
      if (sender_abort && !restarted) begin
        sender_restart();
        arbiter_restart();
        restarted = 1'b1;
      end
    end else begin
      if (in_ready && reset_cycles > 0) begin
        $display("ERROR ingest %s: in_ready high in the first cycle after reset", NAME);
        errors++;
      end
      reset_cycles = 0;
      restarted    = 1'b0;

      // Beats into the write order, before the write check
      if (in_valid && in_ready && beat < LENGTH) begin
        writes_pending_serial.push_back(serial);
        writes_pending_index.push_back(beat);
      end

      // Writes: order, address, data, timing and gate
      if (wr_en) begin
        writes_seen++;
        if (writes_pending_serial.size() == 0) begin
          $display("ERROR ingest %s: write of bin %0d with no beat pending", NAME, wr_addr);
          errors++;
        end else begin
          int s;
          int k;
          s = writes_pending_serial.pop_front();
          k = writes_pending_index.pop_front();
          if (wr_addr !== 10'(k) || wr_data !== beat_data(s, k)) begin
            $display("ERROR ingest %s: write of bin %0d data %h, expected bin %0d of occasion %0d",
                     NAME, wr_addr, wr_data, k, s);
            errors++;
          end
          if (cycle != accept_cycle[s][k] + 2) begin
            $display("ERROR ingest %s: bin %0d of occasion %0d taken in cycle %0d, written in %0d",
                     NAME, k, s, accept_cycle[s][k], cycle);
            errors++;
          end
          if (!gate_enable) begin
            $display("ERROR ingest %s: write in cycle %0d with the bin-buffer clock stopped", NAME, cycle);
            errors++;
          end
        end
      end

      if (count_error)
        count_errors_seen++;

      // Coverage of the cases the phases aim at
      if (in_valid && !in_ready)
        stall_cycles++;
      if (wr_en && rd_en)
        overlap_cycles++;

      // Ready stays high from the first beat of an occasion to its last
      if (sending && beat > 0 && !in_ready) begin
        $display("ERROR ingest %s: in_ready low in cycle %0d inside an occasion at beat %0d", NAME, cycle, beat);
        errors++;
      end

      if (expect_stopped && in_ready) begin
        $display("ERROR ingest %s: in_ready high in cycle %0d while disabled at a boundary", NAME, cycle);
        errors++;
      end

      // Read data exactly two cycles after the read
      if (history_valid[(cycle + 2) % 4]) begin
        if (rd_data !== beat_data(history_serial[(cycle + 2) % 4], history_index[(cycle + 2) % 4])) begin
          if (errors < 20)
            $display("ERROR ingest %s: read of bin %0d of occasion %0d returned %h", NAME,
                     history_index[(cycle + 2) % 4], history_serial[(cycle + 2) % 4], rd_data);
          errors++;
        end
      end
      history_valid[cycle % 4]  = rd_en;
      history_serial[cycle % 4] = read_serial;
      history_index[cycle % 4]  = int'(rd_addr[7:0]) + (FORMAT == 0 ? 256 * int'(rd_addr[9:8]) : 0);

      sender_step();
      arbiter_step();
    end
  end

  // ============================================================
  // Phases
  // ============================================================

  task automatic run_plan(input int percent, input int minimum, input int maximum);
    valid_percent = percent;
    delay_min     = minimum;
    delay_max     = maximum;
    wait (plan_next == plan_length);
    wait_idle();
  endtask

  task automatic wait_idle();
    int quiet;

    quiet = 0;
    while (quiet < 8) begin
      @(posedge clk);
      if (!sending && !in_valid && !occ_valid && state == IDLE && expect_head == expect_tail)
        quiet++;
      else
        quiet = 0;
    end
    if (busy || wr_en) begin
      $display("ERROR ingest %s: busy with nothing pending", NAME);
      errors++;
    end
    if (in_ready !== enable) begin
      $display("ERROR ingest %s: in_ready %0b when idle with enable %0b", NAME, in_ready, enable);
      errors++;
    end
    if (count_errors_seen != dropped_sent) begin
      $display("ERROR ingest %s: %0d count errors reported, %0d occasions dropped", NAME, count_errors_seen, dropped_sent);
      errors++;
    end
  endtask

  task automatic add_occasion(input int count);
    plan_count[plan_length] = count;
    plan_length++;
  endtask

  task automatic reset_pulse();
    sender_abort <= 1'b1;
    rst          <= 1'b1;
    repeat (16) @(posedge clk);
    rst          <= 1'b0;
    sender_abort <= 1'b0;
  endtask

  int phase_start;

  initial begin
    random_state         = 32'(SEED) * 32'h2545f491 + 32'h1;
    errors               = 0;
    finished             = 1'b0;
    rst                  = 1'b1;
    enable               = 1'b0;
    in_valid             = 1'b0;
    in_last              = 1'b0;
    in_data              = '0;
    occ_pop              = 1'b0;
    buffer_release       = 1'b0;
    release_buffer_index = 1'b0;
    rd_en                = 1'b0;
    rd_addr              = '0;
    reading              = 1'b0;
    state                = IDLE;
    plan_length          = 0;
    plan_next            = 0;
    sender_pause         = 1'b0;
    sender_abort         = 1'b0;
    sending              = 1'b0;
    serial_count         = 0;
    expect_head          = 0;
    expect_tail          = 0;
    expect_number        = 0;
    dropped_sent         = 0;
    count_errors_seen    = 0;
    writes_seen          = 0;
    beats_accepted       = 0;
    occasions_read       = 0;
    occasions_popped     = 0;
    expect_stopped       = 1'b0;
    restarted            = 1'b0;
    pop_hold             = 1'b0;
    stall_cycles         = 0;
    overlap_cycles        = 0;
    reset_cycles         = 0;
    valid_percent        = 100;
    delay_min            = 0;
    delay_max            = 0;

    repeat (16) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    enable <= 1'b1;

    // Good occasions back to back
    for (int i = 0; i < 4; i++)
      add_occasion(LENGTH);
    run_plan(100, 2, 6);
    $display("ingest %s: back-to-back occasions done in cycle %0d", NAME, cycle);

    // Gaps on the port, random arbiter delay
    for (int i = 0; i < 3; i++)
      add_occasion(LENGTH);
    run_plan(60, 0, 50);
    $display("ingest %s: occasions with gaps done in cycle %0d", NAME, cycle);

    // Short and long counts
    add_occasion(LENGTH);
    add_occasion(LENGTH - 5);
    add_occasion(LENGTH + 7);
    add_occasion(1);
    add_occasion(LENGTH);
    add_occasion(2);
    add_occasion(LENGTH);
    add_occasion(LENGTH + 1);
    add_occasion(LENGTH - 1);
    add_occasion(LENGTH);
    run_plan(90, 0, 20);
    $display("ingest %s: count errors done in cycle %0d", NAME, cycle);

    // Full occasion queue: four dropped occasions wait unread, and the
    // port stays closed until the first is taken
    pop_hold = 1'b1;
    phase_start = plan_next;
    for (int i = 0; i < 4; i++)
      add_occasion(5);
    add_occasion(LENGTH);
    add_occasion(LENGTH);
    valid_percent = 100;
    wait (plan_next == phase_start + 4);
    repeat (200) @(posedge clk);
    pop_hold = 1'b0;
    run_plan(100, 0, 10);
    $display("ingest %s: full queue done in cycle %0d", NAME, cycle);

    // Back-pressure from a slow arbiter
    for (int i = 0; i < 4; i++)
      add_occasion(LENGTH);
    run_plan(100, 400, 400);
    $display("ingest %s: back-pressure done in cycle %0d", NAME, cycle);

    // Disable in mid-occasion: it completes, then the port stays closed
    for (int i = 0; i < 3; i++)
      add_occasion(LENGTH);
    valid_percent = 100;
    delay_min     = 0;
    delay_max     = 10;
    phase_start   = plan_next;
    wait (plan_next == phase_start && sending && beat == LENGTH / 2);
    @(posedge clk);
    enable <= 1'b0;
    wait (plan_next == phase_start + 1);
    repeat (2) @(posedge clk);
    expect_stopped = 1'b1;
    repeat (300) @(posedge clk);
    expect_stopped = 1'b0;
    enable <= 1'b1;

    // Disable between occasions
    wait (plan_next == phase_start + 1 && sending);
    sender_pause = 1'b1;
    wait (plan_next == phase_start + 2);
    repeat (5) @(posedge clk);
    enable <= 1'b0;
    repeat (2) @(posedge clk);
    sender_pause   = 1'b0;
    expect_stopped = 1'b1;
    repeat (200) @(posedge clk);
    expect_stopped = 1'b0;
    enable <= 1'b1;
    run_plan(100, 0, 10);
    $display("ingest %s: disable done in cycle %0d", NAME, cycle);

    // Reset in mid-occasion, with a beat offered throughout
    for (int i = 0; i < 3; i++)
      add_occasion(LENGTH);
    valid_percent = 100;
    phase_start   = plan_next;
    wait (plan_next == phase_start + 1 && sending && beat == LENGTH / 3);
    @(posedge clk);
    reset_pulse();
    count_errors_seen = 0;
    dropped_sent      = 0;
    run_plan(100, 0, 10);
    $display("ingest %s: reset done in cycle %0d", NAME, cycle);

    // Occasion numbers wrap
    if (FORMAT == 1) begin
      for (int i = 0; i < 260; i++)
        add_occasion(i % 23 == 5 ? LENGTH - 3 : LENGTH);
      run_plan(100, 0, 0);
      $display("ingest %s: number wrap done in cycle %0d", NAME, cycle);
    end

    $display("ingest %s: %0d beats taken, %0d writes, %0d occasions queued, %0d read back",
             NAME, beats_accepted, writes_seen, occasions_popped, occasions_read);
    $display("ingest %s: %0d stalled cycles, %0d cycles with a read and a write",
             NAME, stall_cycles, overlap_cycles);
    if (stall_cycles < 1000 || (FORMAT == 1 && overlap_cycles < 1000)) begin
      $display("ERROR ingest %s: back-pressure or ping-pong not exercised", NAME);
      errors++;
    end
    finished = 1'b1;
  end

endmodule

module ingest_tb;

  logic clk = 1'b0;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  logic finished_long;
  logic finished_short;
  int   errors_long;
  int   errors_short;

  ingest_check #(.FORMAT(0), .SEED(11)) long_check (
    .clk (clk), .cycle (cycle), .finished (finished_long), .errors (errors_long)
  );

  ingest_check #(.FORMAT(1), .SEED(23)) short_check (
    .clk (clk), .cycle (cycle), .finished (finished_short), .errors (errors_short)
  );

  initial begin
    fork
      wait (finished_long && finished_short);
      begin
        repeat (400000) @(posedge clk);
        $display("ERROR ingest_tb: watchdog");
      end
    join_any
    @(posedge clk);
    $display("ingest: long %0d errors, short %0d errors, %0d cycles", errors_long, errors_short, cycle);
    if (errors_long == 0 && errors_short == 0 && finished_long && finished_short)
      $display("TEST PASS");
    else
      $display("TEST FAIL");
    $finish;
  end

endmodule
