// ============================================================
// report_monitor.sv  Report port sink and record checker
// ============================================================

`timescale 1ns / 100fs

module report_monitor (
  input  logic        drive_strobe,
  input  logic        sample_strobe,
  input  logic [63:0] cycle,
  input  logic        rpt_valid,
  input  logic [63:0] rpt_data,
  output logic        rpt_ready
);

  localparam int MAX_RECORDS = 8192;

  localparam int READY_HIGH   = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_LOW    = 3;

  // ------------------------------------------------------------
  // Expected records, long in index 0 and short in index 1
  // ------------------------------------------------------------
  logic [63:0] expect_long [0:MAX_RECORDS];
  logic [63:0] expect_short [0:MAX_RECORDS];
  int          expected [2];
  int          received [2];
  int          okay_ends [2];
  int          dropped_ends [2];
  longint      end_cycle_long [MAX_RECORDS];
  longint      end_cycle_short [MAX_RECORDS];
  longint      last_record_cycle;
  real         last_record_time;
  int          records;
  int          errors;

  // ------------------------------------------------------------
  // Controls
  // ------------------------------------------------------------
  int          ready_mode;
  logic        checking;
  logic        stalled;
  logic [63:0] stalled_data;
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic void report_error(input string message);
    errors++;
    $display("ERROR %0.3f ns report: %s", $realtime, message);
  endfunction

  function automatic string format_name(input int format);
    return format == 0 ? "long" : "short";
  endfunction

  function automatic string describe(input logic [63:0] record);
    return $sformatf("%016x (type %0d format %0d occasion %0d field %0d ta %0d power %0d)",
                     record, record[63:62], record[61], record[60:53], record[52:45],
                     record[44:32], record[31:0]);
  endfunction

  initial begin
    errors            = 0;
    records           = 0;
    ready_mode        = READY_HIGH;
    checking          = 1'b0;
    stalled           = 1'b0;
    random_state      = 32'h66334873;
    last_record_cycle = -1;
    last_record_time  = 0.0;
    rpt_ready         = 1'b0;
    for (int f = 0; f < 2; f++) begin
      expected[f]     = 0;
      received[f]     = 0;
      okay_ends[f]    = 0;
      dropped_ends[f] = 0;
    end
  end

  // ------------------------------------------------------------
  // Case files
  // ------------------------------------------------------------
  // Word 0 is the record count. Unread words keep the all-ones fill, a record type that is never used.
  task automatic load(input string long_file, input string short_file);
    for (int i = 0; i <= MAX_RECORDS; i++) begin
      expect_long[i]  = '1;
      expect_short[i] = '1;
    end
    $readmemh(long_file, expect_long);
    $readmemh(short_file, expect_short);
    expected[0] = check_count(long_file, expect_long[0]);
    expected[1] = check_count(short_file, expect_short[0]);
    if (expected[0] > 0 && expect_long[expected[0]] === '1)
      report_error($sformatf("%s ends before its last record", long_file));
    if (expect_long[expected[0] + 1] !== '1)
      report_error($sformatf("%s holds more records than its count", long_file));
    if (expected[1] > 0 && expect_short[expected[1]] === '1)
      report_error($sformatf("%s ends before its last record", short_file));
    if (expect_short[expected[1] + 1] !== '1)
      report_error($sformatf("%s holds more records than its count", short_file));
    restart();
  endtask

  function automatic int check_count(input string file, input logic [63:0] word);
    if (word === '1 || word >= MAX_RECORDS) begin
      report_error($sformatf("cannot read %s", file));
      return 0;
    end
    return int'(word);
  endfunction

  task automatic restart();
    for (int f = 0; f < 2; f++) begin
      received[f]     = 0;
      okay_ends[f]    = 0;
      dropped_ends[f] = 0;
    end
    records           = 0;
    stalled           = 1'b0;
    last_record_cycle = -1;
  endtask

  // ------------------------------------------------------------
  // Sample before the edge
  // ------------------------------------------------------------
  always @(posedge sample_strobe) begin
    if (checking) begin
      if ($isunknown(rpt_valid))
        report_error("rpt_valid is unknown");
      if (stalled && !rpt_valid)
        report_error("rpt_valid fell before the record was taken");
      else if (stalled && rpt_data !== stalled_data)
        report_error($sformatf("rpt_data changed while stalled: %016x to %016x", stalled_data, rpt_data));
    end
    stalled      = checking && rpt_valid && !rpt_ready;
    stalled_data = rpt_data;
    if (checking && rpt_valid && rpt_ready)
      take(rpt_data);
  end

  task automatic take(input logic [63:0] record);
    int          format;
    int          index;
    logic [63:0] wanted;
    format            = int'(record[61]);
    index             = received[format];
    last_record_cycle = longint'(cycle);
    last_record_time  = $realtime;
    records++;
    if (record[63:62] == 2'd3 || $isunknown(record)) begin
      report_error($sformatf("record of unused type %s", describe(record)));
      return;
    end
    if (index >= expected[format]) begin
      report_error($sformatf("%s record beyond the %0d expected: %s",
                             format_name(format), expected[format], describe(record)));
      return;
    end
    wanted = format == 0 ? expect_long[index + 1] : expect_short[index + 1];
    if (record !== wanted)
      report_error($sformatf("%s record %0d: expected %s, seen %s",
                             format_name(format), index, describe(wanted), describe(record)));
    received[format]++;
    if (record[63:62] == 2'd1) begin
      if (format == 0)
        end_cycle_long[okay_ends[0] + dropped_ends[0]] = longint'(cycle);
      else
        end_cycle_short[okay_ends[1] + dropped_ends[1]] = longint'(cycle);
      okay_ends[format]++;
    end
    if (record[63:62] == 2'd2) begin
      if (format == 0)
        end_cycle_long[okay_ends[0] + dropped_ends[0]] = longint'(cycle);
      else
        end_cycle_short[okay_ends[1] + dropped_ends[1]] = longint'(cycle);
      dropped_ends[format]++;
    end
  endtask

  // ------------------------------------------------------------
  // Drive after the edge
  // ------------------------------------------------------------
  always @(posedge drive_strobe) begin
    case (ready_mode)
      READY_HIGH:   rpt_ready = 1'b1;
      READY_TOGGLE: rpt_ready = !rpt_ready;
      READY_RANDOM: rpt_ready = next_random() % 2 == 1;
      READY_LOW:    rpt_ready = 1'b0;
      default:      rpt_ready = 1'b0;
    endcase
  end

  // ------------------------------------------------------------
  // Test interface
  // ------------------------------------------------------------
  function automatic logic complete();
    return received[0] == expected[0] && received[1] == expected[1];
  endfunction

  task automatic wait_complete();
    while (!complete())
      @(posedge drive_strobe);
  endtask

  task automatic seed(input logic [31:0] value);
    random_state = value == 0 ? 32'h1 : value;
  endtask

  function automatic longint end_cycle(input int format, input int occasion);
    return format == 0 ? end_cycle_long[occasion] : end_cycle_short[occasion];
  endfunction

  function automatic int ends(input int format);
    return okay_ends[format] + dropped_ends[format];
  endfunction

endmodule
