// ============================================================
// ingest.sv  Ingest port, bin-buffer write and occasion queue
// ============================================================

module ingest #(
  parameter int FORMAT = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         enable,

  input  logic         in_valid,
  input  logic         in_last,
  input  logic [127:0] in_data,
  output logic         in_ready,

  output logic         wr_en,
  output logic [9:0]   wr_addr,
  output logic [127:0] wr_data,
  output logic         wr_buffer,

  output logic         occ_valid,
  output logic [7:0]   occ_number,
  output logic         occ_dropped,
  output logic         occ_buffer,
  input  logic         occ_pop,

  input  logic         buffer_release,
  input  logic         release_buffer_index,

  output logic         count_error,
  output logic         busy
);

  localparam int LENGTH      = FORMAT == 1 ? 139 : 839;
  localparam int BUFFERS     = FORMAT == 1 ? 2 : 1;
  localparam int QUEUE_DEPTH = 4;

  // ============================================================
  // Occasion tracking at the port
  // ============================================================

  logic               accept;
  logic               open;
  logic [9:0]         count;
  logic               buffer;
  logic [BUFFERS-1:0] buffer_busy;

  // Occasions started and not yet popped from the queue
  logic [2:0]         held;

  logic               starting;
  logic               chosen;
  logic [9:0]         beat_index;
  logic               in_range;
  logic               closing;
  logic               complete;
  logic               occasion_buffer;
  logic               pop;

  // Buffer choice
  if (BUFFERS == 1) begin : single_buffer
    assign chosen = 1'b0;
  end else begin : two_buffers
    assign chosen = buffer_busy[0];
  end

  assign accept          = in_valid & in_ready;
  assign starting        = accept & ~open;
  assign beat_index      = open ? count : 10'd0;
  assign in_range        = beat_index < 10'(LENGTH);
  assign closing         = accept & in_last;
  assign complete        = beat_index == 10'(LENGTH - 1);
  assign occasion_buffer = open ? buffer : chosen;
  assign pop             = occ_pop & occ_valid;

  // ============================================================
  // Edge registers
  // ============================================================

  // Every beat taken is written or discarded in the next cycle, so the
  // edge registers never hold a beat back.
  logic         edge_write;
  logic         edge_close;
  logic         edge_drop;
  logic [9:0]   edge_index;
  logic         edge_buffer;
  logic [127:0] edge_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      edge_write <= 1'b0;
      edge_close <= 1'b0;
      edge_drop  <= 1'b0;
    end else begin
      edge_write <= accept & in_range;
      edge_close <= closing;
      edge_drop  <= closing & ~complete;
    end
  end

  always_ff @(posedge clk) begin
    edge_index  <= beat_index;
    edge_buffer <= occasion_buffer;
    edge_data   <= in_data;
  end

  // ============================================================
  // Buffers and occasion count
  // ============================================================

  // A dropped occasion frees its buffer from the edge register, one
  // cycle after its last beat.
  logic [BUFFERS-1:0] released;
  logic [BUFFERS-1:0] buffer_busy_next;
  logic [2:0]         held_after_pop;
  logic               resources;

  always_comb begin
    released = '0;
    if (edge_drop)
      released[BUFFERS == 1 ? 0 : edge_buffer] = 1'b1;
    if (buffer_release)
      released[BUFFERS == 1 ? 0 : release_buffer_index] = 1'b1;

    buffer_busy_next = buffer_busy & ~released;
    if (starting)
      buffer_busy_next[chosen] = 1'b1;
  end

  assign held_after_pop = held - 3'(pop);
  assign resources      = ~&(buffer_busy & ~released) & (held_after_pop < 3'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      open        <= 1'b0;
      count       <= 10'd0;
      buffer_busy <= '0;
      held        <= 3'd0;
    end else begin
      if (accept) begin
        open  <= ~in_last;
        count <= in_last ? 10'd0 : in_range ? beat_index + 10'd1 : 10'(LENGTH);
      end
      buffer_busy <= buffer_busy_next;
      held        <= held_after_pop + 3'(starting);
    end
  end

  always_ff @(posedge clk) begin
    if (starting)
      buffer <= chosen;
  end

  // ============================================================
  // Port ready
  // ============================================================

  // Once an occasion has started, ready stays high until its last beat.
  // The ready flop therefore sees the beat of this cycle, so that it
  // falls right after a last beat when no buffer and queue entry are
  // free for another occasion. A new occasion needs the enable, and a
  // one-beat occasion is followed by one cycle of low ready.
  always_ff @(posedge clk) begin
    if (rst || port_rst)
      in_ready <= 1'b0;
    else if (accept)
      in_ready <= ~in_last | (enable & resources & ~starting);
    else
      in_ready <= open | (enable & resources);
  end

  // ============================================================
  // Bin-buffer write
  // ============================================================

  logic push;
  logic push_dropped;
  logic push_buffer;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en       <= 1'b0;
      push        <= 1'b0;
      count_error <= 1'b0;
    end else begin
      wr_en       <= edge_write;
      push        <= edge_close;
      count_error <= edge_drop;
    end
  end

  always_ff @(posedge clk) begin
    wr_addr      <= edge_index;
    wr_data      <= edge_data;
    wr_buffer    <= edge_buffer;
    push_dropped <= edge_drop;
    push_buffer  <= edge_buffer;
  end

  // The gated clock of the bin buffer opens one cycle after busy
  assign busy = edge_write | wr_en;

  // ============================================================
  // Occasion queue
  // ============================================================

  // Entry 0 is the head, so the queue outputs come straight from flops.
  // An occasion enters in the cycle after its last write is presented.
  logic [QUEUE_DEPTH-1:0] entry_valid;
  logic [QUEUE_DEPTH-1:0] entry_dropped;
  logic [QUEUE_DEPTH-1:0] entry_buffer;
  logic [7:0]             entry_number [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] valid_next;
  logic [QUEUE_DEPTH-1:0] dropped_next;
  logic [QUEUE_DEPTH-1:0] buffer_next;
  logic [7:0]             number_next [QUEUE_DEPTH];
  logic [7:0]             number;
  logic                   placed;

  always_comb begin
    valid_next   = pop ? entry_valid >> 1 : entry_valid;
    dropped_next = pop ? entry_dropped >> 1 : entry_dropped;
    buffer_next  = pop ? entry_buffer >> 1 : entry_buffer;
    for (int i = 0; i < QUEUE_DEPTH - 1; i++)
      number_next[i] = pop ? entry_number[i + 1] : entry_number[i];
    number_next[QUEUE_DEPTH - 1] = entry_number[QUEUE_DEPTH - 1];

    placed = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (push && !placed && !valid_next[i]) begin
        valid_next[i]   = 1'b1;
        dropped_next[i] = push_dropped;
        buffer_next[i]  = push_buffer;
        number_next[i]  = number;
        placed          = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid   <= '0;
      entry_dropped <= '0;
      entry_buffer  <= '0;
      for (int i = 0; i < QUEUE_DEPTH; i++)
        entry_number[i] <= 8'd0;
      number        <= 8'd0;
    end else begin
      entry_valid   <= valid_next;
      entry_dropped <= dropped_next;
      entry_buffer  <= buffer_next;
      for (int i = 0; i < QUEUE_DEPTH; i++)
        entry_number[i] <= number_next[i];
      if (push)
        number <= number + 8'd1;
    end
  end

  assign occ_valid   = entry_valid[0];
  assign occ_number  = entry_number[0];
  assign occ_dropped = entry_dropped[0];
  assign occ_buffer  = entry_buffer[0];

  // ============================================================
  // Assertions
  // ============================================================

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(starting && (&buffer_busy || held == 3'(QUEUE_DEPTH))))
        else $error("ingest: occasion started with no free buffer or queue entry");
      assert (!(push && entry_valid[QUEUE_DEPTH - 1] && !pop))
        else $error("ingest: occasion queue overflow");
      assert (!(buffer_release && !buffer_busy[BUFFERS == 1 ? 0 : release_buffer_index]))
        else $error("ingest: release of a buffer that holds no occasion");
    end
  end

endmodule
