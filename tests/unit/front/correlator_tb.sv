// ============================================================
// correlator_tb.sv  Correlator and bin buffer bench, both formats
// ============================================================

`timescale 1ns / 1ps

module correlator_check #(
  parameter int FORMAT = 0
) (
  input  logic clk,
  input  logic rst,
  input  int   cycle,
  output logic finished,
  output int   errors
);

  localparam int LENGTH   = FORMAT == 1 ? 139 : 839;
  localparam int FRAME    = FORMAT == 1 ? 256 : 1024;
  localparam int BUFFERS  = FORMAT == 1 ? 2 : 1;
  localparam int LATENCY  = 9;
  localparam int DONE_AT  = 3 * FRAME + LENGTH + 2;
  localparam int MAX_JOBS = 16;

  string NAME = FORMAT == 1 ? "short" : "long";

  logic [127:0] bin_words [BUFFERS * LENGTH];
  logic [31:0]  jobs [MAX_JOBS + 1];
  logic [31:0]  expect_words [MAX_JOBS * 4 * FRAME];
  int           job_count;
  int           start_cycle [MAX_JOBS];
  logic         job_buffer [MAX_JOBS];

  // ------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------

  logic         start;
  logic [9:0]   root;
  logic [9:0]   inverse;
  logic         buffer;
  logic         rd_en;
  logic [9:0]   rd_addr;
  logic [127:0] rd_data;
  logic         out_valid;
  logic [31:0]  out_sample;
  logic         out_frame_start;
  logic [1:0]   out_antenna;
  logic         done;

  logic         wr_en;
  logic [9:0]   wr_addr;
  logic         wr_buffer;
  logic [127:0] wr_data;

  correlator #(
    .FORMAT (FORMAT)
  ) dut (
    .clk             (clk),
    .rst             (rst),
    .start           (start),
    .root            (root),
    .inverse         (inverse),
    .buffer          (buffer),
    .rd_en           (rd_en),
    .rd_addr         (rd_addr),
    .rd_data         (rd_data),
    .out_valid       (out_valid),
    .out_sample      (out_sample),
    .out_frame_start (out_frame_start),
    .out_antenna     (out_antenna),
    .done            (done)
  );

  if (FORMAT == 0) begin : long_buffer
    bin_buffer_long bins_long (
      .clk     (clk),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data (rd_data)
    );
  end else begin : short_buffer
    bin_buffer_short bins_short (
      .clk       (clk),
      .wr_en     (wr_en),
      .wr_buffer (wr_buffer),
      .wr_addr   (wr_addr[7:0]),
      .wr_data   (wr_data),
      .rd_en     (rd_en),
      .rd_addr   (rd_addr[8:0]),
      .rd_data   (rd_data)
    );
  end

  // ------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------

  initial begin
    string directory;
    int    gap;

    errors    = 0;
    finished  = 1'b0;
    start     = 1'b0;
    root      = '0;
    inverse   = '0;
    buffer    = 1'b0;
    wr_en     = 1'b0;
    wr_addr   = '0;
    wr_buffer = 1'b0;
    wr_data   = '0;
    if (!$value$plusargs("vectors=%s", directory))
      directory = "build/unit/front/vectors";
    $readmemh({directory, "/correlator_", NAME, "_bins.hex"}, bin_words);
    $readmemh({directory, "/correlator_", NAME, "_jobs.hex"}, jobs);
    $readmemh({directory, "/correlator_", NAME, "_expect.hex"}, expect_words);
    job_count = jobs[0];
    if (job_count < 1 || job_count > MAX_JOBS) begin
      $display("ERROR correlator %s: job file holds %0d jobs", NAME, job_count);
      errors++;
      job_count = 0;
    end

    wait (!rst);
    repeat (2) @(posedge clk);

    // Fill the buffers through the write port
    for (int b = 0; b < BUFFERS; b++) begin
      for (int k = 0; k < LENGTH; k++) begin
        @(posedge clk);
        wr_en     <= 1'b1;
        wr_addr   <= 10'(k);
        wr_buffer <= 1'(b);
        wr_data   <= bin_words[b * LENGTH + k];
      end
    end
    @(posedge clk);
    wr_en <= 1'b0;
    repeat (3) @(posedge clk);

    // Roots, back to back unless the job asks for a gap
    for (int j = 0; j < job_count; j++) begin
      @(posedge clk);
      start         <= 1'b1;
      root          <= jobs[j + 1][9:0];
      inverse       <= jobs[j + 1][19:10];
      buffer        <= jobs[j + 1][20];
      job_buffer[j] = jobs[j + 1][20];
      @(posedge clk);
      start <= 1'b0;
      gap   = int'(jobs[j + 1][31:21]);
      repeat (4 * FRAME - 2 + gap) @(posedge clk);
    end
    repeat (LATENCY + 8) @(posedge clk);
    finished = 1'b1;
  end

  // ------------------------------------------------------------
  // Checkers
  // ------------------------------------------------------------

  // Checks sample on the clock edge, so cycle numbers are those of the
  // cycle that just ended.
  int starts;
  int samples;
  int previous_cycle;
  int dones;
  int reads;
  int read_job;
  int read_in_job;

  initial begin
    starts      = 0;
    samples     = 0;
    dones       = 0;
    reads       = 0;
    read_job    = 0;
    read_in_job = 0;
  end

  always @(posedge clk) begin
    if (!rst && start) begin
      start_cycle[starts] = cycle;
      starts++;
    end
  end

  // Output stream
  always @(posedge clk) begin
    if (!rst && out_valid) begin
      int job;
      int index;

      job   = samples / (4 * FRAME);
      index = samples % (4 * FRAME);
      if (job >= job_count) begin
        $display("ERROR correlator %s: output after the last root", NAME);
        errors++;
      end else begin
        if (index == 0 && cycle != start_cycle[job] + LATENCY) begin
          $display("ERROR correlator %s root %0d: first output in cycle %0d, start in %0d",
                   NAME, job, cycle, start_cycle[job]);
          errors++;
        end
        if (index != 0 && cycle != previous_cycle + 1) begin
          $display("ERROR correlator %s root %0d: gap before sample %0d", NAME, job, index);
          errors++;
        end
        if (out_antenna !== 2'(index / FRAME) || out_frame_start !== (index % FRAME == 0)) begin
          $display("ERROR correlator %s root %0d sample %0d: antenna %0d frame start %0b",
                   NAME, job, index, out_antenna, out_frame_start);
          errors++;
        end
        if (out_sample !== expect_words[samples]) begin
          if (errors < 20)
            $display("ERROR correlator %s root %0d antenna %0d k=%0d: got %h expected %h", NAME, job,
                     index / FRAME, index % FRAME, out_sample, expect_words[samples]);
          errors++;
        end
      end
      previous_cycle = cycle;
      samples++;
    end
    if (!rst && !out_valid && out_frame_start) begin
      $display("ERROR correlator %s: frame start without valid", NAME);
      errors++;
    end
  end

  // Done pulse
  always @(posedge clk) begin
    if (!rst && done) begin
      if (dones >= starts || cycle != start_cycle[dones] + DONE_AT) begin
        $display("ERROR correlator %s: done in cycle %0d for root %0d", NAME, cycle, dones);
        errors++;
      end
      dones++;
    end
  end

  // Reads stay below LENGTH and in the root's own buffer
  always @(posedge clk) begin
    if (!rst && rd_en) begin
      if (FORMAT == 0 && rd_addr >= 10'(LENGTH)) begin
        $display("ERROR correlator %s: read of bin %0d", NAME, rd_addr);
        errors++;
      end
      if (FORMAT == 1 && (rd_addr[7:0] >= 8'(LENGTH) || rd_addr[9] || rd_addr[8] !== job_buffer[read_job])) begin
        $display("ERROR correlator %s: read address %h for root %0d", NAME, rd_addr, read_job);
        errors++;
      end
      reads++;
      read_in_job++;
      if (read_in_job == 4 * LENGTH) begin
        read_in_job = 0;
        read_job++;
      end
    end
    if (finished) begin
      if (samples != job_count * 4 * FRAME || dones != job_count || reads != job_count * 4 * LENGTH) begin
        $display("ERROR correlator %s: %0d samples, %0d done pulses, %0d reads for %0d roots",
                 NAME, samples, dones, reads, job_count);
        errors++;
      end
    end
  end

endmodule

module correlator_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  logic finished_long;
  logic finished_short;
  int   errors_long;
  int   errors_short;

  correlator_check #(.FORMAT(0)) long_check (
    .clk (clk), .rst (rst), .cycle (cycle), .finished (finished_long), .errors (errors_long)
  );

  correlator_check #(.FORMAT(1)) short_check (
    .clk (clk), .rst (rst), .cycle (cycle), .finished (finished_short), .errors (errors_short)
  );

  initial begin
    repeat (16) @(posedge clk);
    rst <= 1'b0;
    fork
      wait (finished_long && finished_short);
      begin
        repeat (60000) @(posedge clk);
        $display("ERROR correlator_tb: watchdog");
      end
    join_any
    @(posedge clk);
    $display("correlator: long %0d errors, short %0d errors, %0d cycles", errors_long, errors_short, cycle);
    if (errors_long == 0 && errors_short == 0 && finished_long && finished_short)
      $display("TEST PASS");
    else
      $display("TEST FAIL");
    $finish;
  end

endmodule
