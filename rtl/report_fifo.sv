// ============================================================
// report_fifo.sv  Report queue and report port register
// ============================================================

// Sixteen records behind the rpt_* output register. When both
// detectors offer a record in one cycle, the format taken alternates.
// rpt_ready acts in its own cycle: the output register loads when it
// is empty or its record is taken, and the queue pops as it loads.
module report_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,

  input  logic        long_valid,
  output logic        long_ready,
  input  logic [63:0] long_data,

  input  logic        short_valid,
  output logic        short_ready,
  input  logic [63:0] short_data,

  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,

  output logic        busy
);

  // ------------------------------------------------------------
  // Queue
  // ------------------------------------------------------------

  logic [63:0] entry [16];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  count;
  logic        full;
  logic        short_first;
  logic        push;
  logic        pop;
  logic        load;
  logic [63:0] push_data;

  // Only registered state and the offers feed the ready outputs
  assign full        = count[4];
  assign long_ready  = !rst && !full && (!short_valid || !short_first);
  assign short_ready = !rst && !full && (!long_valid || short_first);
  assign push        = (long_valid && long_ready) || (short_valid && short_ready);
  assign push_data   = (short_valid && short_ready) ? short_data : long_data;

  assign load = !rpt_valid || rpt_ready;
  assign pop  = load && count != 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      count         <= 5'd0;
      short_first   <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 4'd1;
      if (pop)
        read_pointer <= read_pointer + 4'd1;
      count <= count + 5'(push) - 5'(pop);
      if (long_valid && short_valid && !full)
        short_first <= !short_first;
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      entry[write_pointer] <= push_data;
  end

  // ------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      rpt_valid <= 1'b0;
      rpt_data  <= 64'd0;
    end else if (port_rst) begin
      rpt_valid <= 1'b0;
    end else if (load) begin
      rpt_valid <= count != 5'd0;
      if (count != 5'd0)
        rpt_data <= entry[read_pointer];
    end
  end

  assign busy = count != 5'd0 || rpt_valid;

endmodule
