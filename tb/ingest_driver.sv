// ============================================================
// ingest_driver.sv  Ingest port driver from case files
// ============================================================

`timescale 1ns / 100fs

module ingest_driver (
  input  logic         short_format,
  input  logic         drive_strobe,
  input  logic         sample_strobe,
  input  logic [63:0]  cycle,
  output logic         valid,
  output logic [127:0] data,
  output logic         last,
  input  logic         ready
);

  localparam int MAX_BEATS     = 1 << 17;
  localparam int MAX_OCCASIONS = 2048;

  // ------------------------------------------------------------
  // Case data
  // ------------------------------------------------------------
  logic [127:0] memory [0:MAX_BEATS-1];
  int           occasions;
  int           beat_count [MAX_OCCASIONS];
  int           first_beat [MAX_OCCASIONS];
  longint       last_cycle [MAX_OCCASIONS];

  int           errors;
  longint       beats_accepted;
  int           occasions_accepted;
  longint       first_accept_cycle;
  real          first_accept_time;

  // ------------------------------------------------------------
  // Job state
  // ------------------------------------------------------------
  logic         active;
  int           occasion;
  int           beat;
  int           end_occasion;
  int           gap_mode;
  logic         accepted;
  logic         start_pending;
  int           start_occasion;
  int           start_count;
  logic         stop_pending;
  logic         in_occasion;
  logic         checking;
  int           low_cycles;
  logic [31:0]  random_state;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic string port_name();
    return short_format ? "in_s" : "in_l";
  endfunction

  function automatic void report_error(input string message);
    errors++;
    $display("ERROR %0.3f ns %s: %s", $realtime, port_name(), message);
  endfunction

  initial begin
    errors             = 0;
    occasions          = 0;
    active             = 1'b0;
    accepted           = 1'b0;
    start_pending      = 1'b0;
    stop_pending       = 1'b0;
    in_occasion        = 1'b0;
    checking           = 1'b0;
    low_cycles         = 0;
    gap_mode           = 0;
    beats_accepted     = 0;
    occasions_accepted = 0;
    first_accept_cycle = -1;
    first_accept_time  = 0.0;
    random_state       = 32'h6b8b4567;
    valid              = 1'b0;
    last               = 1'b0;
    data               = '0;
  end

  // ------------------------------------------------------------
  // Case file
  // ------------------------------------------------------------
  // Word 0 is the occasion count, then one beat count per occasion, then the beats.
  task automatic load(input string file);
    int position;
    for (int i = 0; i < MAX_BEATS; i++)
      memory[i] = '1;
    $readmemh(file, memory);
    if (memory[0] === '1 || memory[0] > MAX_OCCASIONS) begin
      report_error($sformatf("cannot read %s", file));
      occasions = 0;
      return;
    end
    occasions = int'(memory[0]);
    position  = 1 + occasions;
    for (int k = 0; k < occasions; k++) begin
      beat_count[k] = int'(memory[1 + k]);
      first_beat[k] = position;
      last_cycle[k] = -1;
      position      = position + beat_count[k];
      if (beat_count[k] < 1 || position > MAX_BEATS)
        report_error($sformatf("bad beat count %0d for occasion %0d in %s", beat_count[k], k, file));
    end

    // Unread words keep the all-ones fill, which no beat of a case uses in practice
    if (occasions > 0 && memory[position - 1] === '1)
      report_error($sformatf("%s ends before its last beat", file));
    if (position < MAX_BEATS && memory[position] !== '1)
      report_error($sformatf("%s holds more beats than its counts", file));
  endtask

  // ------------------------------------------------------------
  // Sample before the edge
  // ------------------------------------------------------------
  always @(posedge sample_strobe) begin
    if (checking && $isunknown(ready))
      report_error("ready is unknown");
    if (checking && in_occasion && ready !== 1'b1) begin
      if (low_cycles == 0)
        report_error($sformatf("ready fell inside occasion %0d at beat %0d of %0d, valid %b",
                               occasion, beat, beat_count[occasion], valid));
      low_cycles++;
    end else if (low_cycles > 0) begin
      $display("%s_ready was low for %0d cycles inside occasion %0d", port_name(), low_cycles, occasion);
      low_cycles = 0;
    end
    accepted = valid && ready;
    if (accepted) begin
      in_occasion = !last;
      if (first_accept_cycle < 0) begin
        first_accept_cycle = longint'(cycle);
        first_accept_time  = $realtime;
      end
      beats_accepted++;
      if (last) begin
        last_cycle[occasion] = longint'(cycle);
        occasions_accepted++;
      end
    end
  end

  // ------------------------------------------------------------
  // Drive after the edge
  // ------------------------------------------------------------
  always @(posedge drive_strobe) begin
    logic present;

    // Advance past an accepted beat
    if (accepted && active) begin
      beat++;
      if (beat == beat_count[occasion]) begin
        beat = 0;
        occasion++;
        if (occasion == end_occasion)
          active = 1'b0;
      end
    end

    // New or stopped job
    if (stop_pending) begin
      stop_pending = 1'b0;
      active       = 1'b0;
    end
    if (start_pending) begin
      start_pending = 1'b0;
      in_occasion   = 1'b0;
      occasion      = start_occasion;
      end_occasion  = start_occasion + start_count;
      beat          = 0;
      active        = start_count > 0;
      valid         = 1'b0;
    end

    // A presented beat is held until it is taken
    if (!active) begin
      present = 1'b0;
    end else if (valid && !accepted) begin
      present = 1'b1;
    end else begin
      present = gap_mode == 0 || next_random() % 4 != 0;
    end
    accepted = 1'b0;

    if (present) begin
      valid = 1'b1;
      data  = memory[first_beat[occasion] + beat];
      last  = beat == beat_count[occasion] - 1;
    end else begin
      valid = 1'b0;
      data  = {next_random(), next_random(), next_random(), next_random()};
      last  = next_random() % 2 == 1;
    end
  end

  // ------------------------------------------------------------
  // Test interface
  // ------------------------------------------------------------
  task automatic start(input int first, input int count, input int mode);
    start_occasion = first;
    start_count    = count;
    gap_mode       = mode;
    start_pending  = 1'b1;
    @(posedge drive_strobe);
  endtask

  task automatic stop();
    stop_pending = 1'b1;
    @(posedge drive_strobe);
  endtask

  task automatic wait_idle();
    while (active || start_pending)
      @(posedge drive_strobe);
  endtask

  task automatic seed(input logic [31:0] value);
    random_state = value == 0 ? 32'h1 : value;
  endtask

  function automatic longint beats_total();
    longint total;
    total = 0;
    for (int k = 0; k < occasions; k++)
      total += beat_count[k];
    return total;
  endfunction

  function automatic logic busy();
    return active || start_pending;
  endfunction

endmodule
