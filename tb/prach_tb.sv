// ============================================================
// prach_tb.sv  Self-checking top-level testbench
// ============================================================

`timescale 1ns / 100fs

// ------------------------------------------------------------
// Probe results
// ------------------------------------------------------------
// Filled by the probes of prach_probes.sv, which only the probe bench binds into the design.
// The sign-off bench stays at the ports, so these stay empty there.
package bench_probes;

  localparam int GATES = 6;
  localparam int ROLES = 6;

  int     errors            = 0;
  logic   started           = 1'b0;
  logic   idle_window       = 1'b0;
  real    idle_end_time     = -1.0;

  // Root gates
  int     gate_probes [GATES]            = '{default: 0};
  longint idle_edges [GATES]             = '{default: 0};
  real    last_gate_edge [GATES]         = '{default: -1.0};
  real    first_edge_after_idle [GATES]  = '{default: -1.0};
  int     input_probes [GATES]           = '{default: 0};
  longint inputs_checked [GATES]         = '{default: 0};
  real    first_input_after_idle [GATES] = '{default: -1.0};

  // Macro reads by role
  int     macro_probes [ROLES]  = '{default: 0};
  longint reads_timed [ROLES]   = '{default: 0};
  int     latency_min [ROLES]   = '{default: 0};
  int     latency_max [ROLES]   = '{default: 0};

  // Core register handshake
  int     handshake_probes      = 0;
  longint requests_checked      = 0;
  longint responses_checked     = 0;
  longint requests_cut          = 0;

  // Detection floor
  int     floor_probes          = 0;
  longint folds_checked         = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic logic contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string gate_name(input int gate);
    case (gate)
      0:       return "long_path";
      1:       return "short_path";
      2:       return "tail";
      3:       return "accumulator";
      4:       return "detector";
      default: return "config";
    endcase
  endfunction

  function automatic int gate_of(input string path);
    for (int gate = 0; gate < GATES; gate++)
      if (contains(path, {gate_name(gate), "_gate"}))
        return gate;
    return -1;
  endfunction

  function automatic string role_name(input int role);
    case (role)
      0:       return "long_bins";
      1:       return "short_bins";
      2:       return "long_profiles";
      3:       return "short_profile";
      4:       return "window_sets";
      default: return "delay_lines";
    endcase
  endfunction

  // Probed units behind each gate: both bin buffers and correlators, the tail, the
  // accumulator, both peak detectors with the report FIFO, the configuration registers
  function automatic int gate_units(input int gate);
    case (gate)
      0:       return 2;
      1:       return 2;
      4:       return 3;
      default: return 1;
    endcase
  endfunction

  function automatic int role_macros(input int role);
    case (role)
      0:       return 8;
      1:       return 4;
      2:       return 4;
      3:       return 1;
      4:       return 2;
      default: return 5;
    endcase
  endfunction

  // The short profile's instance name also holds "profiles", so it is tested first
  function automatic int role_of(input string path);
    if (contains(path, "long_bins"))
      return 0;
    if (contains(path, "short_bins"))
      return 1;
    if (contains(path, "short_profile"))
      return 3;
    if (contains(path, "profiles"))
      return 2;
    if (contains(path, "window_set"))
      return 4;
    if (contains(path, "delay_line"))
      return 5;
    return -1;
  endfunction

  function automatic void note_latency(input int role, input int cycles);
    if (reads_timed[role] == 0 || cycles < latency_min[role])
      latency_min[role] = cycles;
    if (reads_timed[role] == 0 || cycles > latency_max[role])
      latency_max[role] = cycles;
    reads_timed[role]++;
  endfunction

endpackage

module prach_tb;

  // ------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------
  localparam logic [11:0] ID             = 12'h000;
  localparam logic [11:0] STATUS         = 12'h004;
  localparam logic [11:0] CTRL           = 12'h008;
  localparam logic [11:0] FMT_STATUS     = 12'h00c;
  localparam logic [11:0] BUSY_COUNT     = 12'h010;
  localparam logic [11:0] LONG_NCS       = 12'h020;
  localparam logic [11:0] LONG_NWIN      = 12'h024;
  localparam logic [11:0] LONG_THR       = 12'h028;
  localparam logic [11:0] LONG_LIST_LEN  = 12'h02c;
  localparam logic [11:0] SHORT_NCS      = 12'h030;
  localparam logic [11:0] SHORT_NWIN     = 12'h034;
  localparam logic [11:0] SHORT_THR      = 12'h038;
  localparam logic [11:0] SHORT_LIST_LEN = 12'h03c;
  localparam logic [11:0] LONG_FLOOR     = 12'h040;
  localparam logic [11:0] SHORT_FLOOR    = 12'h044;
  localparam logic [11:0] LONG_ROOT      = 12'h100;
  localparam logic [11:0] SHORT_ROOT     = 12'h200;

  localparam logic [31:0] ID_VALUE        = 32'h50524348;
  localparam logic [31:0] LONG_EN         = 32'h001;
  localparam logic [31:0] SHORT_EN        = 32'h002;
  localparam logic [31:0] CONFIGURED      = 32'h100;
  localparam logic [31:0] CORE_RESET      = 32'h1;
  localparam logic [31:0] CORE_RESET_SEEN = 32'h2;
  localparam logic [31:0] IDLE_BITS       = 32'h03;
  localparam logic [31:0] ERROR_BITS      = 32'h30;

  localparam int OKAY          = 0;
  localparam int ERROR         = 1;

  localparam int LONG_N        = 839;
  localparam int SHORT_N       = 139;
  localparam int LONG_SAMPLES  = 4096;
  localparam int SHORT_SAMPLES = 1024;

  localparam int BACK_TO_BACK  = 0;
  localparam int GAPS          = 1;

  localparam int READY_HIGH    = 0;
  localparam int READY_TOGGLE  = 1;
  localparam int READY_RANDOM  = 2;
  localparam int READY_LOW     = 3;

  localparam int MAX_ERRORS    = 20;
  localparam int RESET_CYCLES  = 16;
  localparam int RESET_LATENCY = 3;
  localparam int DRAIN_CYCLES  = 2000;

  // ------------------------------------------------------------
  // Run settings
  // ------------------------------------------------------------
  real    period_ns;
  string  test_name;
  string  case_directory;
  int     seed;
  longint watchdog_limit;
  int     errors;
  logic   probes_expected;

  // ------------------------------------------------------------
  // Clocks and strobes
  // ------------------------------------------------------------
  // Inputs change at the drive strobe, a fifth of a period after the rising edge, and outputs
  // are sampled at the sample strobe, a fifth of a period before the next one.
  logic        clk;
  logic        clk_drive;
  logic        clk_sample;
  logic [63:0] cycle;
  logic        hclk;
  logic        hclk_drive;
  logic        hclk_sample;

  initial begin
    int period_ps;
    int high_ps;
    int low_ps;
    int offset_ps;

    clk        = 1'b0;
    clk_drive  = 1'b0;
    clk_sample = 1'b0;
    cycle      = '0;
    #0.5;
    period_ps = int'(period_ns * 1000.0);
    high_ps   = period_ps / 2;
    low_ps    = period_ps - high_ps;
    offset_ps = period_ps / 5;
    forever begin
      clk   = 1'b1;
      cycle = cycle + 1;
      #(offset_ps / 1000.0);
      clk_drive = 1'b1;
      #((high_ps - offset_ps) / 1000.0);
      clk       = 1'b0;
      clk_drive = 1'b0;
      #((low_ps - offset_ps) / 1000.0);
      clk_sample = 1'b1;
      #(offset_ps / 1000.0);
      clk_sample = 1'b0;
    end
  end

  // 4 ns, about 4.25 clk periods. The half-picosecond start keeps every hclk event off the
  // whole-picosecond clk events, so no edge of one clock meets an edge of the other.
  real hclk_start_ns;

  initial begin
    hclk        = 1'b0;
    hclk_drive  = 1'b0;
    hclk_sample = 1'b0;
    if (!$value$plusargs("hclk_start_ns=%f", hclk_start_ns))
      hclk_start_ns = 1.3705;
    #(hclk_start_ns);
    forever begin
      hclk = 1'b1;
      #1.0 hclk_drive = 1'b1;
      #1.0 hclk = 1'b0;
      hclk_drive = 1'b0;
      #1.5 hclk_sample = 1'b1;
      #0.5 hclk_sample = 1'b0;
    end
  end

  // ------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------
  logic         rst_n;
  logic         in_l_valid;
  logic         in_l_ready;
  logic [127:0] in_l_data;
  logic         in_l_last;
  logic         in_s_valid;
  logic         in_s_ready;
  logic [127:0] in_s_data;
  logic         in_s_last;
  logic         rpt_valid;
  logic         rpt_ready;
  logic [63:0]  rpt_data;
  logic         ahb_hresetn;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  prach_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .in_l_valid    (in_l_valid),
    .in_l_ready    (in_l_ready),
    .in_l_data     (in_l_data),
    .in_l_last     (in_l_last),
    .in_s_valid    (in_s_valid),
    .in_s_ready    (in_s_ready),
    .in_s_data     (in_s_data),
    .in_s_last     (in_s_last),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .rpt_data      (rpt_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // ------------------------------------------------------------
  // Port agents
  // ------------------------------------------------------------
  ingest_driver u_long (
    .short_format  (1'b0),
    .drive_strobe  (clk_drive),
    .sample_strobe (clk_sample),
    .cycle         (cycle),
    .valid         (in_l_valid),
    .data          (in_l_data),
    .last          (in_l_last),
    .ready         (in_l_ready)
  );

  ingest_driver u_short (
    .short_format  (1'b1),
    .drive_strobe  (clk_drive),
    .sample_strobe (clk_sample),
    .cycle         (cycle),
    .valid         (in_s_valid),
    .data          (in_s_data),
    .last          (in_s_last),
    .ready         (in_s_ready)
  );

  report_monitor u_report (
    .drive_strobe  (clk_drive),
    .sample_strobe (clk_sample),
    .cycle         (cycle),
    .rpt_valid     (rpt_valid),
    .rpt_data      (rpt_data),
    .rpt_ready     (rpt_ready)
  );

  ahb_master u_ahb (
    .drive_strobe  (hclk_drive),
    .sample_strobe (hclk_sample),
    .hresetn       (ahb_hresetn),
    .hsel          (ahb_hsel),
    .haddr         (ahb_haddr),
    .htrans        (ahb_htrans),
    .hwrite        (ahb_hwrite),
    .hsize         (ahb_hsize),
    .hwdata        (ahb_hwdata),
    .hready        (ahb_hready),
    .hreadyout     (ahb_hreadyout),
    .hrdata        (ahb_hrdata),
    .hresp         (ahb_hresp)
  );

  // ------------------------------------------------------------
  // Errors and the end of a run
  // ------------------------------------------------------------
  function automatic int total_errors();
    return errors + u_ahb.errors + u_long.errors + u_short.errors + u_report.errors + bench_probes::errors;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.3f ns %s: %s", $realtime, test_name, message);
  endfunction

  // Read latencies by macro role, gate inputs and core handshakes. The probe bench (+probes)
  // must bind every gate and macro probe, and the workload must time a read of every role.
  // The unit and handshake probes need the RTL hierarchy: where one of them is bound all
  // must be, and every run makes core register accesses.
  function automatic void report_probes();
    string name;
    string counts;
    logic  hierarchy;
    if (!probes_expected && !probes_bound())
      return;

    for (int gate = 0; gate < bench_probes::GATES; gate++)
      if (bench_probes::gate_probes[gate] != 1)
        fail($sformatf("%0d probes on the %s root gate, expected 1", bench_probes::gate_probes[gate],
                       bench_probes::gate_name(gate)));

    for (int role = 0; role < bench_probes::ROLES; role++) begin
      name = bench_probes::role_name(role);
      if (bench_probes::macro_probes[role] != bench_probes::role_macros(role))
        fail($sformatf("%0d %s macros probed, expected %0d", bench_probes::macro_probes[role], name,
                       bench_probes::role_macros(role)));
      $display("FIGURE read_latency_%s_count %0d", name, bench_probes::reads_timed[role]);
      if (bench_probes::reads_timed[role] > 0) begin
        $display("FIGURE read_latency_%s_min %0d", name, bench_probes::latency_min[role]);
        $display("FIGURE read_latency_%s_max %0d", name, bench_probes::latency_max[role]);
      end else if (test_name == "workload") begin
        fail($sformatf("no %s read timed in the workload", name));
      end
    end

    hierarchy = bench_probes::input_probes.sum() + bench_probes::handshake_probes != 0;
    if (!hierarchy) begin
      $display("gated unit inputs and core register handshakes not checked: this design view is flat");
      return;
    end

    counts = "";
    for (int gate = 0; gate < bench_probes::GATES; gate++) begin
      counts = {counts, $sformatf(" %s %0d", bench_probes::gate_name(gate), bench_probes::inputs_checked[gate])};
      if (bench_probes::input_probes[gate] != bench_probes::gate_units(gate))
        fail($sformatf("%0d inputs of %s units probed, expected %0d", bench_probes::input_probes[gate],
                       bench_probes::gate_name(gate), bench_probes::gate_units(gate)));
    end
    $display("gated unit inputs checked against their root gates:%s", counts);

    if (bench_probes::handshake_probes != 1)
      fail($sformatf("%0d core register handshake probes, expected 1", bench_probes::handshake_probes));
    $display("FIGURE core_handshakes %0d", bench_probes::requests_checked);
    $display("core register handshakes: %0d requests and %0d responses held, %0d requests cut by an AHB reset",
             bench_probes::requests_checked, bench_probes::responses_checked, bench_probes::requests_cut);
    if (bench_probes::requests_checked == 0 || bench_probes::responses_checked == 0)
      fail("no core register handshake checked");

    if (bench_probes::floor_probes != 2)
      fail($sformatf("%0d detection floor probes, expected 2", bench_probes::floor_probes));
    $display("detection floor held through %0d folds", bench_probes::folds_checked);
    if (bench_probes::folds_checked == 0 && test_name == "workload")
      fail("no floor fold checked in the workload");
  endfunction

  task automatic finish_run();
    report_probes();
    $display("FIGURE cycles %0d", cycle);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, total_errors());
    end
    $finish;
  endtask

  always @(posedge clk_sample) begin
    if (total_errors() >= MAX_ERRORS) begin
      $display("stopping after %0d errors", total_errors());
      finish_run();
    end
    if (longint'(cycle) > watchdog_limit) begin
      fail($sformatf("watchdog at cycle %0d: %0d of %0d long and %0d of %0d short records",
                     cycle, u_report.received[0], u_report.expected[0],
                     u_report.received[1], u_report.expected[1]));
      finish_run();
    end
  end

  // ------------------------------------------------------------
  // Port state checks
  // ------------------------------------------------------------
  // From the third clk edge after rst_n falls until software enables a format again, no port
  // may offer or take a transfer. The first edges are the reset synchronizer and the output flop.
  logic core_reset_check;
  logic idle_check;
  logic x_check;
  int   port_messages;
  int   offered_in_reset [3];

  initial begin
    core_reset_check = 1'b0;
    idle_check       = 1'b0;
    x_check          = 1'b0;
    port_messages    = 0;
    offered_in_reset = '{0, 0, 0};
  end

  always @(posedge clk_sample) begin
    if (x_check && ($isunknown(in_l_ready) || $isunknown(in_s_ready) || $isunknown(rpt_valid)))
      fail("in_l_ready, in_s_ready or rpt_valid is unknown");
    if (core_reset_check && (in_l_ready !== 1'b0 || in_s_ready !== 1'b0 || rpt_valid !== 1'b0)
        && port_messages < 5) begin
      port_messages++;
      fail($sformatf("in core reset: in_l valid %b ready %b, in_s valid %b ready %b, rpt valid %b ready %b",
                     in_l_valid, in_l_ready, in_s_valid, in_s_ready, rpt_valid, rpt_ready));
    end
    if (core_reset_check) begin
      offered_in_reset[0] += int'(in_l_valid);
      offered_in_reset[1] += int'(in_s_valid);
      offered_in_reset[2] += int'(rpt_ready);
    end
    if (idle_check && (in_l_ready !== 1'b1 || in_s_ready !== 1'b1 || rpt_valid !== 1'b0)
        && port_messages < 5) begin
      port_messages++;
      fail($sformatf("idle window: in_l_ready %b in_s_ready %b rpt_valid %b",
                     in_l_ready, in_s_ready, rpt_valid));
    end
  end

  // ------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------
  function automatic string status_name(input int status);
    case (status)
      OKAY:    return "OKAY";
      ERROR:   return "ERROR";
      default: return "abandoned";
    endcase
  endfunction

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input int expected);
    int status;
    u_ahb.write(address, data, status);
    if (status != expected)
      fail($sformatf("write 0x%03x = 0x%08x: expected %s, got %s",
                     address, data, status_name(expected), status_name(status)));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, input int expected);
    int status;
    u_ahb.read(address, data, status);
    if (status != expected)
      fail($sformatf("read 0x%03x: expected %s, got %s",
                     address, status_name(expected), status_name(status)));
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    int          status;
    u_ahb.read(address, data, status);
    if (status != OKAY)
      fail($sformatf("read 0x%03x: expected OKAY, got %s", address, status_name(status)));
    else if ((data & mask) !== (value & mask))
      fail($sformatf("read 0x%03x: expected 0x%08x (mask 0x%08x), seen 0x%08x", address, value, mask, data));
  endtask

  // Response times of the register map: ID and STATUS with no wait state, unmapped, narrow and
  // misaligned transfers in ERROR at once, core registers within 32 hclk cycles plus the
  // inverse search of a ROOT write. The first core transfer after an AHB reset that cut a core
  // access short is exempt.
  int checked_transfers;
  int exempt_transfer;

  initial begin
    checked_transfers = 0;
    exempt_transfer   = -1;
  end

  function automatic logic mapped(input logic [11:0] address);
    return address <= BUSY_COUNT || (address >= LONG_NCS && address <= SHORT_FLOOR)
        || (address >= LONG_ROOT && address <= LONG_ROOT + 12'h03c)
        || (address >= SHORT_ROOT && address <= SHORT_ROOT + 12'h03c);
  endfunction

  function automatic void check_response(input int index);
    logic [11:0] address;
    int          status;
    int          waits;
    int          bound;
    address = u_ahb.address_of(index);
    status  = u_ahb.status_of(index);
    waits   = u_ahb.waits_of(index);
    if (!u_ahb.select_of(index) || status > ERROR || index == exempt_transfer)
      return;
    if (!mapped(address) || u_ahb.size_of(index) != 3'd2 || address[1:0] != 2'b00) begin
      if (status != ERROR || waits != 1)
        fail($sformatf("0x%03x size %0d: expected ERROR at once, got %s after %0d wait states",
                       address, u_ahb.size_of(index), status_name(status), waits));
    end else if (address <= STATUS) begin
      if (status != OKAY || waits != 0)
        fail($sformatf("0x%03x: expected OKAY with no wait state, got %s after %0d",
                       address, status_name(status), waits));
    end else begin
      bound = 32;
      if (u_ahb.write_of(index) && address >= LONG_ROOT)
        bound += int'($ceil((address >= SHORT_ROOT ? SHORT_N - 1 : LONG_N - 1) * period_ns / 4.0));
      if (waits > bound)
        fail($sformatf("0x%03x: %0d wait states, bound %0d", address, waits, bound));
    end
  endfunction

  logic ahb_trace;

  initial begin
    ahb_trace = $test$plusargs("ahb_trace");
  end

  always @(posedge hclk_sample) begin
    while (checked_transfers < u_ahb.pushed && u_ahb.status_of(checked_transfers) >= 0) begin
      if (ahb_trace)
        $display("%0.3f ns ahb %s 0x%03x size %0d wdata 0x%08x rdata 0x%08x %s after %0d wait states",
                 $realtime, u_ahb.write_of(checked_transfers) ? "write" : "read ",
                 u_ahb.address_of(checked_transfers), u_ahb.size_of(checked_transfers),
                 u_ahb.wdata_of(checked_transfers), u_ahb.rdata_of(checked_transfers),
                 status_name(u_ahb.status_of(checked_transfers)), u_ahb.waits_of(checked_transfers));
      check_response(checked_transfers);
      checked_transfers++;
    end
  end

  task automatic wait_core_ready(input string context_text);
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      ahb_read(STATUS, data, OKAY);
      polls++;
    end while (data[0] && polls < 200);
    if (data[0])
      fail($sformatf("%s: STATUS.CORE_RESET stays set", context_text));
    ahb_expect(FMT_STATUS, IDLE_BITS, 32'hffff_ffff);
  endtask

  // ------------------------------------------------------------
  // Case files
  // ------------------------------------------------------------
  logic [31:0] config_words [0:4096];
  int          config_writes;
  int          long_roots;
  int          short_roots;
  longint      expected_samples;

  task automatic load_case(input string name);
    string base;
    base = {case_directory, "/", name};
    for (int i = 0; i <= 4096; i++)
      config_words[i] = '1;
    $readmemh({base, ".cfg.hex"}, config_words);
    if (config_words[0] === '1 || config_words[0] > 2047) begin
      fail($sformatf("cannot read %s.cfg.hex", base));
      config_writes = 0;
    end else begin
      config_writes = int'(config_words[0]);
      if (config_words[2 * config_writes] === '1 || config_words[2 * config_writes + 1] !== '1)
        fail($sformatf("%s.cfg.hex does not hold %0d writes", base, config_writes));
    end
    u_long.load({base, ".long.hex"});
    u_short.load({base, ".short.hex"});
    u_report.load({base, ".expect_long.hex"}, {base, ".expect_short.hex"});

    // List lengths give the tail samples of every reported occasion
    long_roots  = 0;
    short_roots = 0;
    for (int i = 0; i < config_writes; i++) begin
      if (config_words[1 + 2 * i][11:0] == LONG_LIST_LEN)
        long_roots = int'(config_words[2 + 2 * i]);
      if (config_words[1 + 2 * i][11:0] == SHORT_LIST_LEN)
        short_roots = int'(config_words[2 + 2 * i]);
    end
    expected_samples = 0;
    for (int i = 1; i <= u_report.expected[0]; i++)
      if (u_report.expect_long[i][63:62] == 2'd1)
        expected_samples += longint'(long_roots) * LONG_SAMPLES;
    for (int i = 1; i <= u_report.expected[1]; i++)
      if (u_report.expect_short[i][63:62] == 2'd1)
        expected_samples += longint'(short_roots) * SHORT_SAMPLES;
    $display("case %s: %0d writes, %0d long and %0d short occasions, %0d long and %0d short records, %0d tail samples",
             name, config_writes, u_long.occasions, u_short.occasions,
             u_report.expected[0], u_report.expected[1], expected_samples);

    // Root searches, the tail work and every beat, with room to spare
    watchdog_limit = longint'(cycle) + 100000 + 2 * expected_samples
                   + 1000 * longint'(config_writes) + 2 * (u_long.beats_total() + u_short.beats_total());
  endtask

  // The writes go out in order. Port checks for a core reset end when a format is enabled.
  task automatic configure();
    logic [11:0] address;
    logic [31:0] data;
    logic        control_written;
    control_written = 1'b0;
    for (int i = 0; i < config_writes; i++) begin
      address = config_words[1 + 2 * i][11:0];
      data    = config_words[2 + 2 * i];
      if (address == CTRL) begin
        control_written = 1'b1;
        enable(data);
      end else begin
        ahb_write(address, data, OKAY);
      end
    end
    if (!control_written) begin
      data = CONFIGURED;
      if (long_roots > 0)
        data = data | LONG_EN;
      if (short_roots > 0)
        data = data | SHORT_EN;
      enable(data);
    end
  endtask

  // Last value that the case writes to a register, 0 if none
  function automatic logic [31:0] configured(input logic [11:0] address);
    logic [31:0] value;
    value = '0;
    for (int i = 0; i < config_writes; i++)
      if (config_words[1 + 2 * i][11:0] == address)
        value = config_words[2 + 2 * i];
    return value;
  endfunction

  // An enable has taken effect by the end of its CTRL write, and the bench calls this only
  // while the format's buffers are free
  task automatic enable(input logic [31:0] data);
    if ((data & (LONG_EN | SHORT_EN)) != 0)
      core_reset_check = 1'b0;
    ahb_write(CTRL, data, OKAY);
    @(posedge clk_sample);
    if ((data & LONG_EN) != 0 && in_l_ready !== 1'b1)
      fail("in_l_ready low after the CTRL write that enabled the long format");
    if ((data & SHORT_EN) != 0 && in_s_ready !== 1'b1)
      fail("in_s_ready low after the CTRL write that enabled the short format");
  endtask

  // ------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------
  // The agents set their own state at time zero, so the reset and the seeds wait for the first edge
  task automatic power_on_reset();
    rst_n = 1'b0;
    @(posedge clk_drive);
    u_long.seed(32'(seed) * 32'h9e3779b9);
    u_short.seed(32'(seed) * 32'h85ebca6b);
    u_report.seed(32'(seed) * 32'hc2b2ae35);
    u_ahb.start_reset(12);
    repeat (24) @(posedge clk_drive);
    rst_n = 1'b1;
    u_ahb.wait_reset_done();
    wait_core_ready("power-on reset");
    x_check               = 1'b1;
    bench_probes::started = 1'b1;
    u_report.checking     = 1'b1;
    u_long.checking       = 1'b1;
    u_short.checking      = 1'b1;
  endtask

  // rst_n falls at a clk drive point. Port checks start after the synchronizer and run until a
  // format is enabled again.
  longint reset_fall_cycle;

  task automatic start_core_reset();
    @(posedge clk_drive);
    u_long.checking  = 1'b0;
    u_short.checking = 1'b0;
    rst_n            = 1'b0;
    reset_fall_cycle = longint'(cycle);
    repeat (RESET_LATENCY) @(posedge clk_drive);
    u_report.checking = 1'b0;
    u_report.restart();
    port_messages     = 0;
    core_reset_check  = 1'b1;
  endtask

  // Drivers start again from the case's first beat, which they hold until it is taken
  task automatic restart_drivers();
    if (u_long.occasions > 0)
      u_long.start(0, u_long.occasions, BACK_TO_BACK);
    else
      u_long.stop();
    if (u_short.occasions > 0)
      u_short.start(0, u_short.occasions, BACK_TO_BACK);
    else
      u_short.stop();
    u_long.checking  = 1'b1;
    u_short.checking = 1'b1;
  endtask

  task automatic end_core_reset();
    rst_n = 1'b1;
    wait_core_ready("core reset");
  endtask

  // Minimum core reset with both ports idle, then the case's configuration again
  task automatic reset_and_configure();
    start_core_reset();
    u_long.stop();
    u_short.stop();
    repeat (RESET_CYCLES - RESET_LATENCY) @(posedge clk_drive);
    end_core_reset();
    configure();
    u_report.checking = 1'b1;
    u_long.checking   = 1'b1;
    u_short.checking  = 1'b1;
  endtask

  // ------------------------------------------------------------
  // Case traffic
  // ------------------------------------------------------------
  task automatic run_traffic(input int long_gaps, input int short_gaps);
    if (u_long.occasions > 0)
      u_long.start(0, u_long.occasions, long_gaps);
    if (u_short.occasions > 0)
      u_short.start(0, u_short.occasions, short_gaps);
    u_long.wait_idle();
    u_short.wait_idle();
    u_report.wait_complete();
  endtask

  // Nothing may follow the last expected record, and the busy counter must equal the tail
  // samples of the occasions reported.
  task automatic check_end(input logic [31:0] busy_before, input logic busy_check);
    logic [31:0] busy_after;
    logic [31:0] errors_wanted;
    longint      samples;
    repeat (DRAIN_CYCLES) @(posedge clk_drive);
    samples = longint'(u_report.okay_ends[0]) * long_roots * LONG_SAMPLES
            + longint'(u_report.okay_ends[1]) * short_roots * SHORT_SAMPLES;
    if (busy_check) begin
      ahb_read(BUSY_COUNT, busy_after, OKAY);
      if (busy_after - busy_before != samples[31:0])
        fail($sformatf("BUSY_COUNT advanced by %0d, the reported roots hold %0d tail samples",
                       busy_after - busy_before, samples));
    end
    errors_wanted = '0;
    if (u_report.dropped_ends[0] > 0)
      errors_wanted[4] = 1'b1;
    if (u_report.dropped_ends[1] > 0)
      errors_wanted[5] = 1'b1;
    ahb_expect(FMT_STATUS, IDLE_BITS | errors_wanted, IDLE_BITS | ERROR_BITS);
    $display("%0d long and %0d short records checked, %0d long and %0d short occasions dropped",
             u_report.received[0], u_report.received[1],
             u_report.dropped_ends[0], u_report.dropped_ends[1]);
  endtask

  task automatic run_case(input string name, input int long_gaps, input int short_gaps, input int ready_mode);
    logic [31:0] busy_before;
    power_on_reset();
    load_case(name);
    configure();
    ahb_read(BUSY_COUNT, busy_before, OKAY);
    u_report.ready_mode = ready_mode;
    run_traffic(long_gaps, short_gaps);
    check_end(busy_before, 1'b1);
  endtask

  // ------------------------------------------------------------
  // Sustained workload
  // ------------------------------------------------------------
  task automatic test_workload();
    logic [31:0] busy_before;
    logic [31:0] busy_after;
    logic [31:0] data;
    real         idle_start;
    real         idle_end;
    real         busy_start;
    real         busy_end;
    longint      start_cycle;
    longint      elapsed;
    longint      samples;

    power_on_reset();
    load_case("workload");
    configure();

    // Idle window
    ahb_read(BUSY_COUNT, busy_before, OKAY);
    ahb_expect(FMT_STATUS, IDLE_BITS, IDLE_BITS | ERROR_BITS);
    repeat (200) @(posedge clk_drive);
    idle_start                = $realtime;
    idle_check                = 1'b1;
    bench_probes::idle_window = 1'b1;
    repeat (4000) @(posedge clk_drive);
    idle_check                  = 1'b0;
    idle_end                    = $realtime;
    bench_probes::idle_window   = 1'b0;
    bench_probes::idle_end_time = idle_end;
    check_idle_gates();
    ahb_read(BUSY_COUNT, data, OKAY);
    if (data != busy_before)
      fail($sformatf("BUSY_COUNT moved from %0d to %0d with nothing queued", busy_before, data));
    if (u_report.records != 0)
      fail("records seen in the idle window");

    // Sustained window, from the first accepted beat to the last record
    run_traffic(BACK_TO_BACK, BACK_TO_BACK);
    if (u_long.first_accept_cycle >= 0 && (u_short.first_accept_cycle < 0
        || u_long.first_accept_cycle < u_short.first_accept_cycle)) begin
      start_cycle = u_long.first_accept_cycle;
      busy_start  = u_long.first_accept_time;
    end else begin
      start_cycle = u_short.first_accept_cycle;
      busy_start  = u_short.first_accept_time;
    end
    busy_end = u_report.last_record_time;
    elapsed  = u_report.last_record_cycle - start_cycle;
    samples  = longint'(u_report.okay_ends[0]) * long_roots * LONG_SAMPLES
             + longint'(u_report.okay_ends[1]) * short_roots * SHORT_SAMPLES;

    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
    $display("FIGURE busy_start_ns %0.3f", busy_start);
    $display("FIGURE busy_end_ns %0.3f", busy_end);
    $display("FIGURE ifft_busy_pct %0.2f", 100.0 * samples / elapsed);
    $display("sustained window: %0d cycles, %0d tail samples from %0d long and %0d short occasions",
             elapsed, samples, u_report.okay_ends[0], u_report.okay_ends[1]);
    if (100 * samples < 95 * elapsed)
      fail($sformatf("IFFT busy in %0.2f%% of the sustained window, below 95%%", 100.0 * samples / elapsed));

    // The counter is read on both sides of the window with the tail idle, so it must match exactly
    check_end(busy_before, 1'b1);
    check_gate_opening();
    ahb_read(BUSY_COUNT, busy_after, OKAY);
    $display("BUSY_COUNT advanced by %0d over the window, %0.2f%% of its cycles",
             busy_after - busy_before, 100.0 * (busy_after - busy_before) / elapsed);
  endtask

  // Any probe bound inside the design
  function automatic logic probes_bound();
    return bench_probes::gate_probes.sum() + bench_probes::macro_probes.sum() + bench_probes::input_probes.sum()
         + bench_probes::handshake_probes != 0;
  endfunction

  // Every root gate must pass no edge in the idle window, whose power the idle figure takes. A
  // missing gate probe fails at the end of the run.
  function automatic void check_idle_gates();
    if (!probes_expected && !probes_bound())
      return;
    for (int gate = 0; gate < bench_probes::GATES; gate++) begin
      if (bench_probes::idle_edges[gate] != 0)
        fail($sformatf("the %s root gate passed %0d clock edges in the idle window, where it must stay closed",
                       bench_probes::gate_name(gate), bench_probes::idle_edges[gate]));
    end
  endfunction

  // Each gate opens again after the idle window. Where the unit probes are bound, every unit
  // input has been checked against its gate, and the lead of the gate over the first input
  // after the window is printed.
  function automatic void check_gate_opening();
    real opened;
    real first_input;
    if (!probes_expected && !probes_bound())
      return;
    for (int gate = 0; gate < bench_probes::GATES; gate++) begin
      opened      = bench_probes::first_edge_after_idle[gate];
      first_input = bench_probes::first_input_after_idle[gate];
      if (opened < 0.0) begin
        fail($sformatf("the %s root gate stayed closed after the idle window", bench_probes::gate_name(gate)));
      end else if (bench_probes::input_probes[gate] == 0) begin
        $display("root gate %s: closed in the idle window, first edge %0.0f cycles after it",
                 bench_probes::gate_name(gate), (opened - bench_probes::idle_end_time) / period_ns);
      end else if (first_input < 0.0) begin
        fail($sformatf("no input of the %s unit after the idle window", bench_probes::gate_name(gate)));
      end else begin
        $display("root gate %s: closed in the idle window, first edge %0.0f cycles after it, enabled %0.0f cycles before the unit's first input",
                 bench_probes::gate_name(gate), (opened - bench_probes::idle_end_time) / period_ns,
                 (first_input - opened) / period_ns + 1.0);
      end
    end
  endfunction

  // ------------------------------------------------------------
  // Short latency
  // ------------------------------------------------------------
  task automatic test_latency();
    longint lone;
    longint followed;
    longint following;
    longint spacing;

    power_on_reset();
    load_case("latency");
    configure();
    if (u_short.occasions < 2) begin
      fail($sformatf("the latency case needs two short occasions, it holds %0d", u_short.occasions));
      return;
    end

    // Occasion 0 alone with the IFFT free
    u_short.start(0, 1, BACK_TO_BACK);
    u_short.wait_idle();
    while (u_report.ends(1) < 1)
      @(posedge clk_drive);
    lone = u_report.end_cycle(1, 0) - u_short.last_cycle[0];
    repeat (200) @(posedge clk_drive);

    // A core reset restarts the occasion numbers, so occasion 0 runs again, now followed by
    // occasion 1 whose last bin comes one occasion later
    start_core_reset();
    u_short.stop();
    repeat (RESET_CYCLES - RESET_LATENCY) @(posedge clk_drive);
    end_core_reset();
    configure();
    u_report.checking = 1'b1;
    u_short.checking  = 1'b1;
    u_short.start(0, u_short.occasions, BACK_TO_BACK);
    u_short.wait_idle();
    while (u_report.ends(1) < u_short.occasions)
      @(posedge clk_drive);
    spacing   = u_short.last_cycle[1] - u_short.last_cycle[0];
    followed  = u_report.end_cycle(1, 0) - u_short.last_cycle[0];
    following = u_report.end_cycle(1, 1) - u_short.last_cycle[1];
    if (spacing != SHORT_N)
      fail($sformatf("last bins of short occasions 0 and 1 are %0d cycles apart, not %0d", spacing, SHORT_N));

    $display("FIGURE short_latency_cycles %0d", lone);
    $display("short latency: alone %0d, followed %0d, the follower %0d cycles", lone, followed, following);
    if (lone > 1500)
      fail($sformatf("lone short occasion: %0d cycles from last bin to end record, bound 1500", lone));
    if (followed > 1500)
      fail($sformatf("followed short occasion: %0d cycles from last bin to end record, bound 1500", followed));

    if (u_long.occasions > 0) begin
      u_long.start(0, u_long.occasions, BACK_TO_BACK);
      u_long.wait_idle();
    end
    u_report.wait_complete();
    check_end(32'h0, 1'b1);
  endtask

  // ------------------------------------------------------------
  // First grant after a core reset
  // ------------------------------------------------------------
  // With no earlier grant, a long and a short root that become ready in one cycle go long first.
  // The long root's first sample enters the tail H + 9 cycles after its grant, and the short
  // root is granted 9 cycles before the last of the long root's 4,096 samples enters, so its
  // first sample follows that one. The short root therefore enters the tail H + 4,096 cycles
  // later than it would alone, and its end record follows its last beat by the lone latency
  // plus H + 4,096 = 4,871 cycles. Granted first, it would report at the lone latency. Each
  // long record that meets the end record at the report FIFO can delay it by one cycle, so the
  // long occasion's records give the slack.
  localparam int HEAD_LATENCY = 775;

  task automatic test_first_grant();
    longint lone;
    longint shared;
    longint wanted;
    longint mark;

    if (u_long.occasions < 1 || u_short.occasions < 1) begin
      fail("the first-grant check needs an occasion of each format");
      return;
    end
    watchdog_limit = longint'(cycle) + 100000;

    // Short occasion 0 alone, IFFT free
    reset_and_configure();
    u_report.ready_mode = READY_HIGH;
    u_short.start(0, 1, BACK_TO_BACK);
    u_short.wait_idle();
    while (u_report.ends(1) < 1)
      @(posedge clk_drive);
    lone = u_report.end_cycle(1, 0) - u_short.last_cycle[0];

    // Short occasion 0 starts 700 beats after long occasion 0, so both last beats are taken at
    // one edge. A start issued between edges presents its first beat after the next edge, so
    // it is issued one beat early.
    reset_and_configure();
    mark = u_long.beats_accepted;
    u_long.start(0, 1, BACK_TO_BACK);
    while (u_long.beats_accepted - mark < LONG_N - SHORT_N - 1)
      @(posedge clk_drive);
    @(posedge clk_sample);
    u_short.start(0, 1, BACK_TO_BACK);
    u_long.wait_idle();
    u_short.wait_idle();
    if (u_long.last_cycle[0] != u_short.last_cycle[0])
      fail($sformatf("last beats taken at cycles %0d (long) and %0d (short), not at one edge",
                     u_long.last_cycle[0], u_short.last_cycle[0]));
    while (u_report.ends(0) < 1 || u_report.ends(1) < 1)
      @(posedge clk_drive);
    shared = u_report.end_cycle(1, 0) - u_short.last_cycle[0];
    wanted = lone + HEAD_LATENCY + LONG_SAMPLES;
    $display("short latency with both last beats at cycle %0d: %0d cycles, alone %0d, long root first %0d",
             u_short.last_cycle[0], shared, lone, wanted);
    if (shared < wanted || shared > wanted + u_report.received[0])
      fail($sformatf("short end record %0d cycles after its last beat, %0d to %0d with the long root granted first",
                     shared, wanted, wanted + u_report.received[0]));

    // The rest of the case
    u_long.start(1, u_long.occasions - 1, BACK_TO_BACK);
    u_short.start(1, u_short.occasions - 1, BACK_TO_BACK);
    u_long.wait_idle();
    u_short.wait_idle();
    u_report.wait_complete();
    check_end(32'h0, 1'b1);
  endtask

  // ------------------------------------------------------------
  // Short windows reconfigured
  // ------------------------------------------------------------
  // Short occasion 0 of the basic case runs again with two 64-sample windows per root. Its one
  // detection is the planted peak of root 0, and every other window of the case's layout held
  // only points below the threshold, so the peak stays the one detection, now with an advance
  // above 511. The profile does not depend on the windows, so power and mean stay as they were.
  // A few points lie in no window of the case's layout, and they are noise far from any peak.
  localparam int WIDE_NCS  = 64;
  localparam int WIDE_NWIN = 2;

  function automatic void short_window(input int t, input int ncs, output int v, output int advance);
    int q;
    int distance;
    int span;
    int remainder;
    q        = (256 - t) % 256;
    distance = q * SHORT_N;
    span     = ncs * 256;
    if (distance > (SHORT_N - ncs) * 256) begin
      v         = 0;
      remainder = SHORT_N * 256 - distance;
    end else begin
      v         = (distance + span - 1) / span;
      remainder = v * span - distance;
    end
    advance = remainder >> 4;
  endfunction

  task automatic test_short_windows();
    logic [63:0] detection;
    logic [63:0] closing;
    int          nwin;
    int          ncs;
    int          peak;
    int          v;
    int          advance;

    nwin      = int'(configured(SHORT_NWIN));
    ncs       = int'(configured(SHORT_NCS));
    detection = u_report.expect_short[1];
    closing   = u_report.expect_short[2];
    if (nwin == 0 || detection[63:62] != 2'd0 || detection[60:53] != 8'd0
        || closing[63:62] != 2'd1 || closing[60:53] != 8'd0 || closing[52:45] != 8'd1) begin
      fail("short occasion 0 of the case must hold exactly one detection");
      return;
    end

    // Point of the peak from its window and advance, then its window and advance in the new layout
    peak = -1;
    for (int t = 0; t < 256; t++) begin
      short_window(t, ncs, v, advance);
      if (v == int'(detection[52:45]) % nwin && advance == int'(detection[44:32]))
        peak = t;
    end
    if (peak < 0) begin
      fail("no point matches the detection's window and advance");
      return;
    end
    short_window(peak, WIDE_NCS, v, advance);
    detection[52:45] = 8'(int'(detection[52:45]) / nwin * WIDE_NWIN + v);
    detection[44:32] = 13'(advance);

    reset_and_configure();
    ahb_write(CTRL, configured(CTRL) & ~SHORT_EN, OKAY);
    ahb_write(SHORT_NCS, WIDE_NCS, OKAY);
    ahb_write(SHORT_NWIN, WIDE_NWIN, OKAY);
    enable(configured(CTRL));
    u_report.expected[0]     = 0;
    u_report.expected[1]     = 2;
    u_report.expect_short[1] = detection;
    u_report.expect_short[2] = closing;
    u_short.start(0, 1, BACK_TO_BACK);
    u_short.wait_idle();
    u_report.wait_complete();
    check_end(32'h0, 1'b1);
    $display("short occasion 0 with %0d-sample windows: point %0d, preamble index %0d, advance %0d",
             WIDE_NCS, peak, detection[52:45], advance);
  endtask

  // ------------------------------------------------------------
  // Detection floor
  // ------------------------------------------------------------
  // Each occasion of the floor case has its own long and short FLOOR, written while both formats
  // are disabled and idle. While an occasion runs, and again once its enables are cleared and
  // its roots are still in flight, floor writes must end in ERROR and change nothing.
  logic [31:0] floor_words [0:64];

  task automatic wait_formats_idle();
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      ahb_read(FMT_STATUS, data, OKAY);
      polls++;
    end while ((data & IDLE_BITS) != IDLE_BITS && polls < 2000);
    if ((data & IDLE_BITS) != IDLE_BITS)
      fail("formats not idle after their last records");
  endtask

  task automatic test_floor();
    logic [31:0] control;
    logic [31:0] long_floor;
    logic [31:0] short_floor;
    int          phases;
    longint      mark;

    load_case("floor");
    for (int i = 0; i <= 64; i++)
      floor_words[i] = '1;
    $readmemh({case_directory, "/floor.floors.hex"}, floor_words);
    phases = int'(floor_words[0]);
    if (floor_words[0] === '1 || phases != u_long.occasions || phases != u_short.occasions) begin
      fail("floor.floors.hex must give a long and a short floor for every occasion");
      return;
    end
    reset_and_configure();
    control = configured(CTRL);
    if (configured(LONG_FLOOR) != floor_words[1] || configured(SHORT_FLOOR) != floor_words[2])
      fail("the floor case must configure the floors of its first occasion");

    for (int k = 0; k < phases; k++) begin
      long_floor  = floor_words[1 + 2 * k];
      short_floor = floor_words[2 + 2 * k];
      if (k > 0) begin
        ahb_write(LONG_FLOOR, long_floor, OKAY);
        ahb_write(SHORT_FLOOR, short_floor, OKAY);
        enable(control);
      end
      ahb_expect(LONG_FLOOR, long_floor, 32'hffff_ffff);
      ahb_expect(SHORT_FLOOR, short_floor, 32'hffff_ffff);

      // Refused while enabled, with beats flowing
      mark = u_long.beats_accepted;
      u_long.start(k, 1, BACK_TO_BACK);
      u_short.start(k, 1, BACK_TO_BACK);
      while (u_long.beats_accepted - mark < 64)
        @(posedge clk_drive);
      ahb_write(LONG_FLOOR, ~long_floor, ERROR);
      ahb_write(SHORT_FLOOR, ~short_floor, ERROR);

      // Refused while disabled and not idle
      u_long.wait_idle();
      u_short.wait_idle();
      ahb_write(CTRL, CONFIGURED, OKAY);
      ahb_write(SHORT_FLOOR, ~short_floor, ERROR);
      ahb_write(LONG_FLOOR, ~long_floor, ERROR);
      ahb_expect(FMT_STATUS, 32'h0, IDLE_BITS);

      while (u_report.ends(0) <= k || u_report.ends(1) <= k)
        @(posedge clk_drive);
      wait_formats_idle();
      ahb_expect(LONG_FLOOR, long_floor, 32'hffff_ffff);
      ahb_expect(SHORT_FLOOR, short_floor, 32'hffff_ffff);
      $display("floor occasion %0d: long FLOOR %0d, short FLOOR %0d, %0d long and %0d short records so far",
               k, long_floor, short_floor, u_report.received[0], u_report.received[1]);
    end
    u_report.wait_complete();
    check_end(32'h0, 1'b1);
  endtask

  // ------------------------------------------------------------
  // Full root lists
  // ------------------------------------------------------------
  // Once the long occasion is in, every remaining root is ready. A ready root waits neither for
  // a profile buffer nor for a change of format, so the tail runs without a gap: 13 cycles to
  // the first sample, H in the head, the tail samples of every root, then at most 1,350 cycles
  // until the last long root has reported.
  localparam int LONG_DRAIN = 1350;

  task automatic test_list_max();
    longint span;
    longint bound;

    run_case("list_max", BACK_TO_BACK, BACK_TO_BACK, READY_HIGH);
    if (u_long.occasions < 1)
      return;
    span  = u_report.last_record_cycle - u_long.last_cycle[u_long.occasions - 1];
    bound = 13 + HEAD_LATENCY + expected_samples + LONG_DRAIN;
    $display("last record %0d cycles after the last long beat, bound %0d", span, bound);
    if (span > bound)
      fail($sformatf("last record %0d cycles after the last long beat, so the tail idled with roots ready (bound %0d)",
                     span, bound));
  endtask

  // ------------------------------------------------------------
  // Report back-pressure
  // ------------------------------------------------------------
  localparam int STALL_CYCLES = 8000;

  task automatic test_stall();
    logic [31:0] busy_before;
    logic [31:0] busy_held;
    logic [31:0] data;
    int          last_short;
    int          earlier_short;
    int          held_records;
    int          root;
    longint      stall_start;

    power_on_reset();
    load_case("stall");
    configure();
    ahb_read(BUSY_COUNT, busy_before, OKAY);
    if (u_short.occasions < 1) begin
      fail("the stall case needs a short occasion");
      return;
    end
    last_short    = u_short.occasions - 1;
    earlier_short = 0;
    for (int i = 1; i <= u_report.expected[1]; i++)
      if (u_report.expect_short[i][63:62] != 2'd0 && u_report.expect_short[i][60:53] != 8'(last_short))
        earlier_short = i;

    // Toggling until the first short occasion has reported
    u_report.ready_mode = READY_TOGGLE;
    if (u_long.occasions > 0)
      u_long.start(0, u_long.occasions, BACK_TO_BACK);
    if (last_short > 0)
      u_short.start(0, last_short, BACK_TO_BACK);
    while (last_short > 0 && u_report.ends(1) < 1)
      @(posedge clk_drive);

    // Random until everything but the last short occasion has reported
    u_report.ready_mode = READY_RANDOM;
    u_long.wait_idle();
    while (u_report.received[0] < u_report.expected[0] || u_report.received[1] < earlier_short)
      @(posedge clk_drive);

    // Held low from the last short occasion's last bin. The last sample of its second root
    // leaves the tail 4 + 9 + 2,047 + 276 = 2,336 cycles later. The FIFO and the output
    // register hold fewer records than the first root's 32 detections, so from then on the
    // first root's window tests wait with the second root's set full behind them.
    u_short.start(last_short, 1, BACK_TO_BACK);
    u_short.wait_idle();
    u_report.ready_mode = READY_LOW;
    @(posedge clk_sample);
    held_records = u_report.records;
    stall_start  = longint'(cycle);
    repeat (STALL_CYCLES / 2) @(posedge clk_drive);
    ahb_read(BUSY_COUNT, busy_held, OKAY);
    if (longint'(busy_held - busy_before) != expected_samples)
      fail($sformatf("BUSY_COUNT advanced by %0d before the stall ended, the case holds %0d tail samples",
                     busy_held - busy_before, expected_samples));

    // Enables cleared while the roots wait. The short format is not idle, so its list and
    // settings stay locked.
    ahb_write(CTRL, CONFIGURED, OKAY);
    ahb_write(SHORT_ROOT, 32'd5, ERROR);
    ahb_write(SHORT_THR, 32'd16, ERROR);
    ahb_expect(FMT_STATUS, 32'h1, IDLE_BITS);
    root = int'(configured(SHORT_ROOT));
    ahb_expect(SHORT_ROOT, (32'(inverse(root, SHORT_N)) << 16) | 32'(root), 32'hffff_ffff);

    while (longint'(cycle) - stall_start < STALL_CYCLES)
      @(posedge clk_drive);
    ahb_read(BUSY_COUNT, data, OKAY);
    if (data != busy_held)
      fail($sformatf("BUSY_COUNT moved from %0d to %0d while every root waited", busy_held, data));
    if (u_report.records != held_records)
      fail("records taken while rpt_ready was low");
    if (rpt_valid !== 1'b1)
      fail($sformatf("no record offered after %0d cycles of rpt_ready low", STALL_CYCLES));
    $display("rpt_ready low for %0d cycles after %0d of %0d records, %0d records of the last short occasion waiting",
             STALL_CYCLES, held_records, u_report.expected[0] + u_report.expected[1],
             u_report.expected[1] - earlier_short);
    u_report.ready_mode = READY_HIGH;

    u_report.wait_complete();
    check_end(busy_before, 1'b1);
  endtask

  // ------------------------------------------------------------
  // Beat-count errors
  // ------------------------------------------------------------
  task automatic test_errors();
    power_on_reset();
    load_case("errors");
    configure();
    ahb_expect(FMT_STATUS, IDLE_BITS, IDLE_BITS | ERROR_BITS);
    run_traffic(BACK_TO_BACK, BACK_TO_BACK);
    check_end(32'h0, 1'b1);
    if (u_report.dropped_ends[0] == 0 || u_report.dropped_ends[1] == 0)
      fail("the errors case must drop occasions on both ports");

    // Error flags clear on a write of one and ignore writes to the idle bits
    ahb_write(FMT_STATUS, IDLE_BITS, OKAY);
    ahb_expect(FMT_STATUS, IDLE_BITS | ERROR_BITS, IDLE_BITS | ERROR_BITS);
    ahb_write(FMT_STATUS, 32'h10, OKAY);
    ahb_expect(FMT_STATUS, IDLE_BITS | 32'h20, IDLE_BITS | ERROR_BITS);
    ahb_write(FMT_STATUS, 32'h20, OKAY);
    ahb_expect(FMT_STATUS, IDLE_BITS, IDLE_BITS | ERROR_BITS);
  endtask

  // ------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------
  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] control;
    int          racing;
    int          first_write;
    int          index;
    int          floor_write;
    int          polls;
    longint      mark;
    real         rise_time;

    power_on_reset();
    load_case("basic");
    configure();
    ahb_read(CTRL, control, OKAY);
    restart_drivers();

    // Core reset alone, in mid-traffic, with a record held at the port
    while (u_report.records < 2)
      @(posedge clk_drive);
    u_report.ready_mode = READY_LOW;
    while (rpt_valid !== 1'b1)
      @(posedge clk_drive);
    repeat (10) @(posedge clk_drive);
    $display("core reset after %0d long beats and %0d records, one record held", u_long.beats_accepted,
             u_report.records);
    start_core_reset();
    restart_drivers();
    u_report.ready_mode = READY_HIGH;

    // Core registers answer ERROR at once while STATUS shows the reset, and the sticky bit wins
    // over a clearing write
    polls = 0;
    do begin
      ahb_read(STATUS, data, OKAY);
      polls++;
    end while (!data[0] && polls < 20);
    if (!data[0])
      fail("STATUS.CORE_RESET never rose during a core reset of 64 cycles");
    u_ahb.push(1'b1, CTRL, 1'b0, 3'd2, 32'h0, 0, 2'b10, index);
    u_ahb.wait_done(index);
    if (u_ahb.status_of(index) != ERROR || u_ahb.waits_of(index) != 1)
      fail($sformatf("CTRL read during a core reset: %s after %0d wait states",
                     status_name(u_ahb.status_of(index)), u_ahb.waits_of(index)));
    u_ahb.push(1'b1, LONG_FLOOR, 1'b1, 3'd2, 32'h1, 0, 2'b10, floor_write);
    u_ahb.push(1'b1, SHORT_FLOOR, 1'b0, 3'd2, 32'h0, 0, 2'b10, index);
    u_ahb.wait_done(index);
    if (u_ahb.status_of(floor_write) != ERROR || u_ahb.waits_of(floor_write) != 1
        || u_ahb.status_of(index) != ERROR || u_ahb.waits_of(index) != 1)
      fail($sformatf("floors during a core reset: write %s after %0d, read %s after %0d wait states",
                     status_name(u_ahb.status_of(floor_write)), u_ahb.waits_of(floor_write),
                     status_name(u_ahb.status_of(index)), u_ahb.waits_of(index)));
    ahb_write(STATUS, CORE_RESET_SEEN, OKAY);
    ahb_expect(STATUS, CORE_RESET | CORE_RESET_SEEN, 32'h3);
    while (longint'(cycle) - reset_fall_cycle < 64)
      @(posedge clk_drive);

    // rst_n rises at an hclk drive point, together with the address phase of a core write, which
    // still sees CORE_RESET
    @(posedge hclk_sample);
    u_ahb.push(1'b1, LONG_THR, 1'b1, 3'd2, 32'ha5, 0, 2'b10, first_write);
    @(posedge hclk_drive);
    rst_n     = 1'b1;
    rise_time = $realtime;
    u_ahb.wait_done(first_write);
    if (u_ahb.status_of(first_write) != ERROR)
      fail($sformatf("LONG_THR write in the first hclk cycle after the core reset answered %s",
                     status_name(u_ahb.status_of(first_write))));

    // CORE_RESET falls within 3 clk and 3 hclk cycles, and core transfers then end OKAY
    while ($realtime < rise_time + 3.0 * period_ns + 12.0)
      @(posedge hclk_sample);
    u_ahb.push(1'b1, CTRL, 1'b0, 3'd2, 32'h0, 0, 2'b10, index);
    u_ahb.wait_done(index);
    check_read(index, 32'h0);
    ahb_expect(STATUS, CORE_RESET_SEEN, 32'h3);
    ahb_expect(LONG_THR, 32'h0, 32'hffff_ffff);
    u_ahb.push(1'b1, STATUS, 1'b1, 3'd2, CORE_RESET_SEEN, 0, 2'b10, index);
    u_ahb.push(1'b1, STATUS, 1'b0, 3'd2, 32'h0, 0, 2'b10, index);
    u_ahb.wait_done(index);
    check_read(index, 32'h0);
    if (u_report.records != 0)
      fail("records before the format was enabled again");

    // Reconfigured, the case runs again from the beat held through the reset
    configure();
    u_report.checking = 1'b1;

    // AHB reset alone, in mid-traffic, cutting a core-register read short
    mark = u_long.beats_accepted;
    while (u_long.beats_accepted - mark < LONG_N / 2 && u_long.busy())
      @(posedge clk_drive);
    ahb_read(BUSY_COUNT, data, OKAY);
    $display("AHB reset after %0d long beats and %0d records, BUSY_COUNT %0d",
             u_long.beats_accepted - mark, u_report.records, data);
    u_ahb.push(1'b1, FMT_STATUS, 1'b0, 3'd2, 32'h0, 0, 2'b10, racing);
    u_ahb.wait_cycles(2);
    u_ahb.start_reset(4);
    u_ahb.push(1'b1, BUSY_COUNT, 1'b1, 3'd2, 32'h0, 0, 2'b10, first_write);
    exempt_transfer = first_write;
    mark = longint'(cycle);
    u_ahb.wait_reset_done();
    u_ahb.wait_done(first_write);
    if (u_ahb.status_of(racing) == OKAY || u_ahb.status_of(racing) == ERROR)
      fail("the FMT_STATUS read ended before the AHB reset, so no core access was cut");
    if (u_ahb.status_of(first_write) != OKAY)
      fail($sformatf("BUSY_COUNT write in the first cycle after the AHB reset answered %s",
                     status_name(u_ahb.status_of(first_write))));
    if (u_ahb.accept_cycle_of(first_write) != u_ahb.release_cycle + 1)
      fail("the write after the AHB reset was not taken in the first hclk cycle");
    ahb_read(BUSY_COUNT, data, OKAY);
    if (longint'(data) > longint'(cycle) - mark)
      fail($sformatf("BUSY_COUNT reads %0d after a clearing write %0d cycles earlier", data, cycle - mark));
    ahb_expect(CTRL, control, 32'hffff_ffff);
    ahb_expect(STATUS, 32'h0, 32'h3);

    // A second AHB reset, this time with the bus idle, then ID in the first cycle
    u_ahb.start_reset(3);
    u_ahb.push(1'b1, ID, 1'b0, 3'd2, 32'h0, 0, 2'b10, index);
    u_ahb.wait_reset_done();
    u_ahb.wait_done(index);
    check_read(index, ID_VALUE);
    if (u_ahb.accept_cycle_of(index) != u_ahb.release_cycle + 1)
      fail("the ID read after the AHB reset was not taken in the first hclk cycle");
    ahb_write(CTRL, control, OKAY);
    ahb_expect(CTRL, control, 32'hffff_ffff);
    u_long.wait_idle();
    u_short.wait_idle();
    u_report.wait_complete();
    check_end(32'h0, 1'b0);

    // Minimum core reset with nothing queued, seen by the sticky bit. A core read issued as
    // rst_n falls must still complete. Both ports offer beats during the reset, and the case
    // runs from its first beat once configured.
    fork
      start_core_reset();
      u_ahb.push(1'b1, CTRL, 1'b0, 3'd2, 32'h0, 0, 2'b10, racing);
    join
    restart_drivers();
    while (longint'(cycle) - reset_fall_cycle < RESET_CYCLES)
      @(posedge clk_drive);
    rst_n = 1'b1;
    u_ahb.wait_done(racing);
    $display("CTRL read issued as rst_n fell answered %s", status_name(u_ahb.status_of(racing)));
    wait_core_ready("minimum core reset");
    ahb_expect(STATUS, CORE_RESET_SEEN, 32'h3);
    ahb_expect(CTRL, 32'h0, 32'hffff_ffff);
    ahb_write(STATUS, CORE_RESET_SEEN, OKAY);
    configure();
    u_report.checking = 1'b1;

    // Core reset, then an AHB reset before software reads STATUS
    start_core_reset();
    repeat (RESET_CYCLES - RESET_LATENCY) @(posedge clk_drive);
    rst_n = 1'b1;
    repeat (120) @(posedge clk_drive);
    u_ahb.start_reset(4);
    u_ahb.wait_reset_done();
    ahb_expect(STATUS, 32'h0, 32'h3);
    ahb_expect(CTRL, 32'h0, CONFIGURED);

    // Floor write in the first hclk cycle after an AHB reset, both formats disabled and idle
    u_ahb.start_reset(3);
    u_ahb.push(1'b1, LONG_FLOOR, 1'b1, 3'd2, 32'hffff_ffff, 0, 2'b10, floor_write);
    u_ahb.wait_reset_done();
    u_ahb.wait_done(floor_write);
    if (u_ahb.status_of(floor_write) != OKAY)
      fail($sformatf("LONG_FLOOR write in the first cycle after the AHB reset answered %s",
                     status_name(u_ahb.status_of(floor_write))));
    if (u_ahb.accept_cycle_of(floor_write) != u_ahb.release_cycle + 1)
      fail("the LONG_FLOOR write after the AHB reset was not taken in the first hclk cycle");
    ahb_write(SHORT_FLOOR, 32'h8000_0000, OKAY);
    ahb_expect(LONG_FLOOR, 32'hffff_ffff, 32'hffff_ffff);
    ahb_expect(SHORT_FLOOR, 32'h8000_0000, 32'hffff_ffff);

    // Floor write in the first hclk cycle after a minimum core reset, which clears both floors
    start_core_reset();
    repeat (RESET_CYCLES - RESET_LATENCY) @(posedge clk_drive);
    @(posedge hclk_sample);
    u_ahb.push(1'b1, SHORT_FLOOR, 1'b1, 3'd2, 32'h0000_0100, 0, 2'b10, floor_write);
    @(posedge hclk_drive);
    rst_n = 1'b1;
    u_ahb.wait_done(floor_write);
    if (u_ahb.status_of(floor_write) != ERROR)
      fail($sformatf("SHORT_FLOOR write in the first hclk cycle after the core reset answered %s",
                     status_name(u_ahb.status_of(floor_write))));
    wait_core_ready("floor core reset");
    ahb_expect(LONG_FLOOR, 32'h0, 32'hffff_ffff);
    ahb_expect(SHORT_FLOOR, 32'h0, 32'hffff_ffff);

    // Core resets in the fourth frame of a short root and then of a long root, each with the
    // IFFT free. Frames leave the correlator 13 cycles after the last beat, and each reset lands
    // half a frame into the fourth. The case then runs whole and reports as after power-on.
    watchdog_limit = longint'(cycle) + 100000 + 2 * expected_samples;
    reset_and_configure();
    u_short.start(0, 1, BACK_TO_BACK);
    u_short.wait_idle();
    while (longint'(cycle) < u_short.last_cycle[0] + 13 + 3 * 256 + 128)
      @(posedge clk_drive);
    reset_and_configure();
    u_long.start(0, 1, BACK_TO_BACK);
    u_long.wait_idle();
    while (longint'(cycle) < u_long.last_cycle[0] + 13 + 3 * 1024 + 512)
      @(posedge clk_drive);
    if (u_report.records != 0)
      fail("records before the fourth frame ended");
    reset_and_configure();
    restart_drivers();
    u_long.wait_idle();
    u_short.wait_idle();
    u_report.wait_complete();
    check_end(32'h0, 1'b1);

    $display("in core reset: %0d cycles with in_l_valid, %0d with in_s_valid, %0d with rpt_ready, no transfer",
             offered_in_reset[0], offered_in_reset[1], offered_in_reset[2]);
    if (offered_in_reset[0] == 0 || offered_in_reset[1] == 0 || offered_in_reset[2] == 0)
      fail("a port saw no transfer offered during the core resets");
  endtask

  // ------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------
  function automatic int inverse(input int root, input int n);
    for (int v = 1; v < n; v++)
      if ((root * v) % n == 1)
        return v;
    return 0;
  endfunction

  task automatic test_registers();
    int          index [8];
    int          most_waits;
    int          long_list [16];
    int          short_list [16];
    logic [11:0] unmapped [16];

    power_on_reset();

    // Identity and reset values
    ahb_expect(ID, ID_VALUE, 32'hffff_ffff);
    ahb_expect(STATUS, 32'h0, 32'h3);
    ahb_expect(CTRL, 32'h0, 32'hffff_ffff);
    ahb_expect(FMT_STATUS, IDLE_BITS, 32'hffff_ffff);
    ahb_expect(BUSY_COUNT, 32'h0, 32'hffff_ffff);
    for (logic [11:0] a = LONG_NCS; a <= SHORT_FLOOR; a += 4)
      ahb_expect(a, 32'h0, 32'hffff_ffff);
    for (int i = 0; i < 16; i++) begin
      ahb_expect(LONG_ROOT + 12'(4 * i), 32'h0, 32'hffff_ffff);
      ahb_expect(SHORT_ROOT + 12'(4 * i), 32'h0, 32'hffff_ffff);
    end

    // Enables refused on the reset configuration
    ahb_write(CTRL, LONG_EN, ERROR);
    ahb_write(CTRL, SHORT_EN | CONFIGURED, ERROR);
    ahb_write(CTRL, CONFIGURED, OKAY);
    ahb_expect(CTRL, CONFIGURED, 32'hffff_ffff);

    // Write then read back to back, each register at both ends of its range
    write_read_back(LONG_NCS, 32'd13, 32'd419);
    write_read_back(SHORT_NCS, 32'd2, 32'd69);
    write_read_back(LONG_NWIN, 32'd1, 32'd64);
    write_read_back(SHORT_NWIN, 32'd1, 32'd64);
    write_read_back(LONG_THR, 32'd0, 32'd255);
    write_read_back(SHORT_THR, 32'd0, 32'd255);
    write_read_back(LONG_LIST_LEN, 32'd1, 32'd16);
    write_read_back(SHORT_LIST_LEN, 32'd1, 32'd16);
    write_read_back(LONG_FLOOR, 32'h0, 32'hffff_ffff);
    write_read_back(SHORT_FLOOR, 32'hffff_ffff, 32'h0);

    // Floors hold the whole word, each its own
    ahb_write(LONG_FLOOR, 32'ha5c3_0f81, OKAY);
    ahb_write(SHORT_FLOOR, 32'h5a3c_f07e, OKAY);
    ahb_expect(LONG_FLOOR, 32'ha5c3_0f81, 32'hffff_ffff);
    ahb_expect(SHORT_FLOOR, 32'h5a3c_f07e, 32'hffff_ffff);
    ahb_expect(SHORT_LIST_LEN, 32'd16, 32'hffff_ffff);

    // Burst of NONSEQ and SEQ writes with BUSY cycles, then reads with IDLE cycles between
    u_ahb.push(1'b1, LONG_NCS, 1'b1, 3'd2, 32'd100, 0, 2'b10, index[0]);
    u_ahb.push(1'b1, LONG_NWIN, 1'b1, 3'd2, 32'd8, 2, 2'b11, index[1]);
    u_ahb.push(1'b1, LONG_THR, 1'b1, 3'd2, 32'd40, 0, 2'b11, index[2]);
    u_ahb.push(1'b1, LONG_LIST_LEN, 1'b1, 3'd2, 32'd3, 0, 2'b11, index[3]);
    u_ahb.push(1'b1, LONG_NCS, 1'b0, 3'd2, 32'h0, 3, 2'b10, index[4]);
    u_ahb.push(1'b1, LONG_NWIN, 1'b0, 3'd2, 32'h0, 1, 2'b10, index[5]);
    u_ahb.push(1'b1, LONG_THR, 1'b0, 3'd2, 32'h0, 2, 2'b10, index[6]);
    u_ahb.push(1'b1, LONG_LIST_LEN, 1'b0, 3'd2, 32'h0, 0, 2'b11, index[7]);
    u_ahb.wait_done(index[7]);
    for (int i = 0; i < 4; i++)
      if (u_ahb.status_of(index[i]) != OKAY)
        fail($sformatf("burst write %0d answered %s", i, status_name(u_ahb.status_of(index[i]))));
    check_read(index[4], 32'd100);
    check_read(index[5], 32'd8);
    check_read(index[6], 32'd40);
    check_read(index[7], 32'd3);

    // Transfers to another slave, which inserts wait states, leave the registers alone
    u_ahb.push(1'b0, LONG_THR, 1'b1, 3'd2, 32'd77, 0, 2'b10, index[0]);
    u_ahb.push(1'b1, LONG_THR, 1'b0, 3'd2, 32'h0, 0, 2'b10, index[1]);
    u_ahb.push(1'b0, CTRL, 1'b1, 3'd2, LONG_EN, 0, 2'b10, index[2]);
    u_ahb.push(1'b0, LONG_THR, 1'b0, 3'd2, 32'h0, 0, 2'b10, index[3]);
    u_ahb.push(1'b1, CTRL, 1'b0, 3'd2, 32'h0, 0, 2'b10, index[4]);
    u_ahb.wait_done(index[4]);
    check_read(index[1], 32'd40);
    check_read(index[4], CONFIGURED);

    // Identity and status registers back to back with core registers
    u_ahb.push(1'b1, ID, 1'b0, 3'd2, 32'h0, 0, 2'b10, index[0]);
    u_ahb.push(1'b1, CTRL, 1'b0, 3'd2, 32'h0, 0, 2'b10, index[1]);
    u_ahb.push(1'b1, STATUS, 1'b0, 3'd2, 32'h0, 0, 2'b10, index[2]);
    u_ahb.push(1'b1, ID, 1'b0, 3'd2, 32'h0, 0, 2'b10, index[3]);
    u_ahb.wait_done(index[3]);
    check_read(index[0], ID_VALUE);
    check_read(index[1], CONFIGURED);
    check_read(index[2], 32'h0);
    check_read(index[3], ID_VALUE);
    $display("wait states: ID %0d, CTRL %0d, STATUS %0d", u_ahb.waits_of(index[0]),
             u_ahb.waits_of(index[1]), u_ahb.waits_of(index[2]));

    // Out-of-range values
    out_of_range(LONG_NCS, 12, 100);
    out_of_range(LONG_NCS, 420, 100);
    out_of_range(SHORT_NCS, 1, 69);
    out_of_range(SHORT_NCS, 70, 69);
    out_of_range(LONG_NWIN, 0, 8);
    out_of_range(LONG_NWIN, 65, 8);
    out_of_range(SHORT_NWIN, 0, 64);
    out_of_range(SHORT_NWIN, 65, 64);
    out_of_range(LONG_LIST_LEN, 0, 3);
    out_of_range(LONG_LIST_LEN, 17, 3);
    out_of_range(SHORT_LIST_LEN, 0, 16);
    out_of_range(SHORT_LIST_LEN, 17, 16);
    out_of_range(LONG_ROOT + 12'd12, 0, 0);
    out_of_range(LONG_ROOT + 12'd12, 839, 0);
    out_of_range(SHORT_ROOT + 12'd12, 0, 0);
    out_of_range(SHORT_ROOT + 12'd12, 139, 0);

    // A set bit above the field is out of range
    out_of_range(LONG_THR, 256, 40);
    out_of_range(LONG_NCS, 32'h1_000d, 100);
    out_of_range(SHORT_LIST_LEN, 32'h8000_0001, 16);
    out_of_range(LONG_ROOT + 12'd12, 32'h1_0001, 0);
    out_of_range(SHORT_ROOT + 12'd12, 32'h100, 0);

    // Enables refused while a listed root is zero
    ahb_write(CTRL, CONFIGURED | LONG_EN, ERROR);
    ahb_write(SHORT_NWIN, 32'd2, OKAY);
    ahb_write(CTRL, CONFIGURED | SHORT_EN, ERROR);
    ahb_expect(CTRL, CONFIGURED, 32'hffff_ffff);

    // Sizes other than a word
    for (int size = 0; size < 2; size++) begin
      u_ahb.push(1'b1, LONG_THR, 1'b1, 3'(size), 32'd9, 0, 2'b10, index[0]);
      u_ahb.push(1'b1, CTRL, 1'b0, 3'(size), 32'h0, 0, 2'b10, index[1]);
      u_ahb.push(1'b1, ID, 1'b0, 3'(size), 32'h0, 0, 2'b10, index[2]);
      u_ahb.push(1'b1, LONG_THR, 1'b0, 3'd2, 32'h0, 0, 2'b10, index[3]);
      u_ahb.wait_done(index[3]);
      for (int i = 0; i < 3; i++)
        if (u_ahb.status_of(index[i]) != ERROR)
          fail($sformatf("size %0d access %0d answered %s", size, i, status_name(u_ahb.status_of(index[i]))));
      check_read(index[3], 32'd40);
    end

    // Narrow and misaligned floor transfers
    for (int size = 0; size < 2; size++) begin
      u_ahb.push(1'b1, LONG_FLOOR, 1'b1, 3'(size), 32'h0, 0, 2'b10, index[0]);
      u_ahb.push(1'b1, SHORT_FLOOR + 12'd2, 1'b1, 3'(size), 32'h0, 0, 2'b10, index[1]);
      u_ahb.push(1'b1, LONG_FLOOR + 12'd1, 1'b0, 3'd2, 32'h0, 0, 2'b10, index[2]);
      u_ahb.wait_done(index[2]);
      for (int i = 0; i < 3; i++)
        if (u_ahb.status_of(index[i]) != ERROR)
          fail($sformatf("narrow floor access %0d of size %0d answered %s", i, size,
                         status_name(u_ahb.status_of(index[i]))));
    end
    ahb_expect(LONG_FLOOR, 32'ha5c3_0f81, 32'hffff_ffff);
    ahb_expect(SHORT_FLOOR, 32'h5a3c_f07e, 32'hffff_ffff);

    // Unmapped and misaligned addresses
    unmapped = '{12'h014, 12'h018, 12'h01c, 12'h050, 12'h0fc, 12'h140, 12'h1fc, 12'h240, 12'h800, 12'hffc,
                 12'h001, 12'h006, 12'h00a, 12'h02b, 12'h101, 12'h202};
    for (int i = 0; i < 16; i++) begin
      u_ahb.push(1'b1, unmapped[i], 1'b1, 3'd2, 32'h1, 0, 2'b10, index[0]);
      u_ahb.push(1'b1, unmapped[i], 1'b0, 3'd2, 32'h0, 0, 2'b10, index[1]);
      u_ahb.wait_done(index[1]);
      if (u_ahb.status_of(index[0]) != ERROR || u_ahb.status_of(index[1]) != ERROR)
        fail($sformatf("unmapped 0x%03x: write %s, read %s", unmapped[i],
                       status_name(u_ahb.status_of(index[0])), status_name(u_ahb.status_of(index[1]))));
    end

    // Root lists read back with their modular inverses
    long_list  = '{1, 2, 838, 837, 419, 420, 25, 129, 600, 3, 5, 7, 11, 13, 17, 19};
    short_list = '{1, 2, 138, 137, 69, 70, 25, 129, 60, 3, 5, 7, 11, 13, 17, 19};
    most_waits = 0;
    for (int i = 0; i < 16; i++) begin
      u_ahb.push(1'b1, LONG_ROOT + 12'(4 * i), 1'b1, 3'd2, 32'(long_list[i]), 0, 2'b10, index[0]);
      u_ahb.push(1'b1, LONG_ROOT + 12'(4 * i), 1'b0, 3'd2, 32'h0, 0, 2'b10, index[1]);
      u_ahb.push(1'b1, SHORT_ROOT + 12'(4 * i), 1'b1, 3'd2, 32'(short_list[i]), 0, 2'b10, index[2]);
      u_ahb.push(1'b1, SHORT_ROOT + 12'(4 * i), 1'b0, 3'd2, 32'h0, 0, 2'b10, index[3]);
      u_ahb.wait_done(index[3]);
      if (u_ahb.status_of(index[0]) != OKAY || u_ahb.status_of(index[2]) != OKAY)
        fail($sformatf("root writes to entry %0d answered %s and %s", i,
                       status_name(u_ahb.status_of(index[0])), status_name(u_ahb.status_of(index[2]))));
      check_read(index[1], (32'(inverse(long_list[i], LONG_N)) << 16) | 32'(long_list[i]));
      check_read(index[3], (32'(inverse(short_list[i], SHORT_N)) << 16) | 32'(short_list[i]));
      if (u_ahb.waits_of(index[0]) > most_waits)
        most_waits = u_ahb.waits_of(index[0]);
      if (long_list[i] == LONG_N - 1)
        $display("LONG_ROOT write of root %0d (its own inverse): %0d wait states, %0.0f clk cycles",
                 long_list[i], u_ahb.waits_of(index[0]), u_ahb.waits_of(index[0]) * 4.0 / period_ns);
    end
    $display("longest LONG_ROOT write: %0d wait states", most_waits);

    // Enables refused when NWIN * NCS exceeds N, accepted at exactly N - 1
    ahb_write(LONG_NCS, 32'd419, OKAY);
    ahb_write(LONG_NWIN, 32'd3, OKAY);
    ahb_write(CTRL, CONFIGURED | LONG_EN, ERROR);
    ahb_write(SHORT_NCS, 32'd69, OKAY);
    ahb_write(SHORT_NWIN, 32'd3, OKAY);
    ahb_write(CTRL, CONFIGURED | SHORT_EN, ERROR);
    ahb_expect(CTRL, CONFIGURED, 32'hffff_ffff);
    ahb_write(LONG_NWIN, 32'd2, OKAY);
    ahb_write(SHORT_NWIN, 32'd2, OKAY);
    ahb_write(CTRL, CONFIGURED | LONG_EN, OKAY);
    ahb_expect(CTRL, CONFIGURED | LONG_EN, 32'hffff_ffff);

    // Long settings locked while enabled, short still open
    ahb_write(LONG_NCS, 32'd20, ERROR);
    ahb_write(LONG_NWIN, 32'd1, ERROR);
    ahb_write(LONG_THR, 32'd1, ERROR);
    ahb_write(LONG_LIST_LEN, 32'd1, ERROR);
    ahb_write(LONG_ROOT, 32'd5, ERROR);
    ahb_write(LONG_FLOOR, 32'h0000_1000, ERROR);
    ahb_write(SHORT_THR, 32'd33, OKAY);
    ahb_write(SHORT_FLOOR, 32'h0002_0001, OKAY);
    ahb_write(CTRL, CONFIGURED | LONG_EN | SHORT_EN, OKAY);
    ahb_write(SHORT_THR, 32'd34, ERROR);
    ahb_write(SHORT_ROOT + 12'd4, 32'd9, ERROR);
    ahb_write(SHORT_FLOOR, 32'hffff_ffff, ERROR);
    ahb_expect(LONG_FLOOR, 32'ha5c3_0f81, 32'hffff_ffff);
    ahb_expect(SHORT_FLOOR, 32'h0002_0001, 32'hffff_ffff);
    ahb_expect(LONG_NCS, 32'd419, 32'hffff_ffff);
    ahb_expect(LONG_NWIN, 32'd2, 32'hffff_ffff);
    ahb_expect(LONG_THR, 32'd40, 32'hffff_ffff);
    ahb_expect(LONG_LIST_LEN, 32'd3, 32'hffff_ffff);
    ahb_expect(LONG_ROOT, (32'(inverse(1, LONG_N)) << 16) | 32'd1, 32'hffff_ffff);
    ahb_expect(SHORT_THR, 32'd33, 32'hffff_ffff);
    ahb_expect(SHORT_ROOT + 12'd4, (32'(inverse(2, SHORT_N)) << 16) | 32'd2, 32'hffff_ffff);
    ahb_write(CTRL, 32'h0, OKAY);
    ahb_expect(CTRL, CONFIGURED, 32'hffff_ffff);
    ahb_write(LONG_THR, 32'd41, OKAY);
    ahb_expect(LONG_THR, 32'd41, 32'hffff_ffff);

    // Floors back to 0 for the traffic below, which expects the records of no floor
    ahb_write(LONG_FLOOR, 32'h0, OKAY);
    ahb_write(SHORT_FLOOR, 32'h0, OKAY);
    ahb_expect(LONG_FLOOR, 32'h0, 32'hffff_ffff);
    ahb_expect(SHORT_FLOOR, 32'h0, 32'hffff_ffff);

    // Busy counter clears on a write
    ahb_write(BUSY_COUNT, 32'h1234, OKAY);
    ahb_expect(BUSY_COUNT, 32'h0, 32'hffff_ffff);

    test_enable_clear();
    test_invalid_enables();
  endtask

  task automatic write_read_back(input logic [11:0] address, input logic [31:0] low, input logic [31:0] high);
    int first_write;
    int first_read;
    int second_write;
    int second_read;
    u_ahb.push(1'b1, address, 1'b1, 3'd2, low, 0, 2'b10, first_write);
    u_ahb.push(1'b1, address, 1'b0, 3'd2, 32'h0, 0, 2'b10, first_read);
    u_ahb.push(1'b1, address, 1'b1, 3'd2, high, 0, 2'b10, second_write);
    u_ahb.push(1'b1, address, 1'b0, 3'd2, 32'h0, 0, 2'b10, second_read);
    u_ahb.wait_done(second_read);
    if (u_ahb.status_of(first_write) != OKAY || u_ahb.status_of(second_write) != OKAY)
      fail($sformatf("writes to 0x%03x answered %s and %s", address,
                     status_name(u_ahb.status_of(first_write)), status_name(u_ahb.status_of(second_write))));
    check_read(first_read, low);
    check_read(second_read, high);
  endtask

  task automatic check_read(input int index, input logic [31:0] value);
    if (u_ahb.status_of(index) != OKAY)
      fail($sformatf("read %0d answered %s", index, status_name(u_ahb.status_of(index))));
    else if (u_ahb.rdata_of(index) !== value)
      fail($sformatf("read %0d: expected 0x%08x, seen 0x%08x", index, value, u_ahb.rdata_of(index)));
  endtask

  task automatic out_of_range(input logic [11:0] address, input logic [31:0] value, input int kept);
    logic [31:0] data;
    ahb_write(address, value, ERROR);
    ahb_read(address, data, OKAY);
    if (address >= LONG_ROOT ? data[9:0] != 10'(kept) : data != 32'(kept))
      fail($sformatf("0x%03x holds 0x%08x after a refused write of 0x%08x", address, data, value));
  endtask

  // Clearing an enable in mid-occasion stops the port at the occasion's end. The occasion still
  // reports, and the next occasion keeps its number once the format is enabled again.
  task automatic test_enable_clear();
    logic [31:0] control;
    logic [31:0] threshold;
    int          root;

    load_case("basic");
    configure();
    ahb_read(CTRL, control, OKAY);
    threshold = configured(LONG_THR);
    root      = int'(configured(LONG_ROOT + 12'd4));
    if (u_long.occasions < 2) begin
      fail("the basic case needs two long occasions");
      return;
    end

    u_long.start(0, u_long.occasions, BACK_TO_BACK);
    while (u_long.beats_accepted < LONG_N / 2)
      @(posedge clk_drive);
    ahb_write(CTRL, control & ~LONG_EN, OKAY);
    while (u_long.occasions_accepted < 1)
      @(posedge clk_drive);

    // Disabled but not idle, so the list entry keeps its root and inverse
    ahb_write(LONG_THR, threshold, ERROR);
    ahb_write(LONG_ROOT + 12'd4, 32'd5, ERROR);
    ahb_write(LONG_FLOOR, 32'hffff_ffff, ERROR);
    ahb_expect(FMT_STATUS, 32'h0, 32'h1);
    while (u_report.ends(0) < 1)
      @(posedge clk_drive);
    repeat (DRAIN_CYCLES) @(posedge clk_drive);
    if (u_long.occasions_accepted != 1 || u_long.beats_accepted != u_long.beat_count[0])
      fail($sformatf("%0d long beats taken after the enable was cleared in occasion 0",
                     u_long.beats_accepted - u_long.beat_count[0]));
    ahb_expect(FMT_STATUS, IDLE_BITS, IDLE_BITS | ERROR_BITS);
    ahb_expect(LONG_ROOT + 12'd4, (32'(inverse(root, LONG_N)) << 16) | 32'(root), 32'hffff_ffff);
    ahb_write(LONG_THR, threshold, OKAY);
    ahb_expect(LONG_FLOOR, 32'h0, 32'hffff_ffff);
    ahb_write(LONG_FLOOR, 32'h0, OKAY);
    $display("long occasion 0 reported %0d records with its enable cleared", u_report.received[0]);

    enable(control);
    u_short.start(0, u_short.occasions, BACK_TO_BACK);
    u_long.wait_idle();
    u_short.wait_idle();
    u_report.wait_complete();
    check_end(32'h0, 1'b1);
  endtask

  // An enable is refused when any one part of the configuration is missing. Only a core reset
  // returns NCS, NWIN, LIST_LEN and the roots to zero, so each case starts from one. A refused
  // enable must leave both ports closed, which the core reset checks watch.
  task automatic test_invalid_enables();
    for (int missing = 0; missing < 4; missing++) begin
      start_core_reset();
      repeat (RESET_CYCLES - RESET_LATENCY) @(posedge clk_drive);
      end_core_reset();
      if (missing != 0) begin
        ahb_write(LONG_NCS, 32'd13, OKAY);
        ahb_write(SHORT_NCS, 32'd2, OKAY);
      end
      if (missing != 1) begin
        ahb_write(LONG_NWIN, 32'd1, OKAY);
        ahb_write(SHORT_NWIN, 32'd1, OKAY);
      end
      if (missing != 2) begin
        ahb_write(LONG_LIST_LEN, 32'd1, OKAY);
        ahb_write(SHORT_LIST_LEN, 32'd1, OKAY);
      end
      if (missing != 3) begin
        ahb_write(LONG_ROOT, 32'd1, OKAY);
        ahb_write(SHORT_ROOT, 32'd1, OKAY);
      end
      ahb_write(CTRL, CONFIGURED | LONG_EN, ERROR);
      ahb_write(CTRL, CONFIGURED | SHORT_EN, ERROR);
    end

    // A zero root at each position of the list, filled one entry at a time
    for (int slot = 0; slot < 16; slot++) begin
      ahb_write(LONG_LIST_LEN, 32'(slot + 1), OKAY);
      ahb_write(SHORT_LIST_LEN, 32'(slot + 1), OKAY);
      ahb_write(CTRL, CONFIGURED | LONG_EN, ERROR);
      ahb_write(CTRL, CONFIGURED | SHORT_EN, ERROR);
      ahb_write(LONG_ROOT + 12'(4 * slot), 32'd1, OKAY);
      ahb_write(SHORT_ROOT + 12'(4 * slot), 32'd1, OKAY);
    end

    // Sixteen roots of 17 windows give preamble indices past 255, and 16 windows reach 255
    ahb_write(LONG_NWIN, 32'd17, OKAY);
    ahb_write(SHORT_NWIN, 32'd17, OKAY);
    ahb_write(CTRL, CONFIGURED | LONG_EN, ERROR);
    ahb_write(CTRL, CONFIGURED | SHORT_EN, ERROR);
    ahb_write(LONG_NWIN, 32'd16, OKAY);
    ahb_write(SHORT_NWIN, 32'd16, OKAY);
    ahb_expect(CTRL, 32'h0, 32'hffff_ffff);
    enable(CONFIGURED | LONG_EN | SHORT_EN);
    ahb_expect(CTRL, CONFIGURED | LONG_EN | SHORT_EN, 32'hffff_ffff);
  endtask

  // ------------------------------------------------------------
  // Run selection
  // ------------------------------------------------------------
  initial begin
    errors         = 0;
    watchdog_limit = 400000;
    rst_n          = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if (!$value$plusargs("cases=%s", case_directory))
      case_directory = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    probes_expected = $test$plusargs("probes");
    $display("run %s, clk %0.3f ns, seed %0d", test_name, period_ns, seed);

    if (test_name == "basic") begin
      run_case("basic", BACK_TO_BACK, BACK_TO_BACK, READY_HIGH);
      test_short_windows();
      test_floor();
    end
    else if (test_name == "workload")
      test_workload();
    else if (test_name == "latency")
      test_latency();
    else if (test_name == "shift_large")
      run_case("shift_large", GAPS, BACK_TO_BACK, READY_HIGH);
    else if (test_name == "shift_small")
      run_case("shift_small", BACK_TO_BACK, GAPS, READY_RANDOM);
    else if (test_name == "list_max")
      test_list_max();
    else if (test_name == "list_one") begin
      run_case("list_one", GAPS, GAPS, READY_RANDOM);
      test_first_grant();
    end
    else if (test_name == "mixed")
      run_case("mixed", BACK_TO_BACK, BACK_TO_BACK, READY_HIGH);
    else if (test_name == "stall")
      test_stall();
    else if (test_name == "errors")
      test_errors();
    else if (test_name == "resets")
      test_resets();
    else if (test_name == "registers")
      test_registers();
    else
      fail($sformatf("unknown test %s", test_name));
    finish_run();
  end

endmodule
