// ============================================================
// ifft_arbiter.sv  Root scheduling onto the shared IFFT tail
// ============================================================

module ifft_arbiter #(
  parameter int HEAD_LATENCY              = 776,
  parameter int LONG_CORRELATOR_LATENCY   = 8,
  parameter int SHORT_CORRELATOR_LATENCY  = 8
) (
  input  logic              clk,
  input  logic              rst,

  input  logic [4:0]        long_list_len,
  input  logic [15:0][9:0]  long_roots,
  input  logic [15:0][9:0]  long_inverses,
  input  logic [4:0]        short_list_len,
  input  logic [15:0][9:0]  short_roots,
  input  logic [15:0][9:0]  short_inverses,

  input  logic              long_occ_valid,
  input  logic [7:0]        long_occ_number,
  input  logic              long_occ_dropped,
  output logic              long_occ_pop,
  output logic              long_buffer_release,

  input  logic              short_occ_valid,
  input  logic [7:0]        short_occ_number,
  input  logic              short_occ_dropped,
  input  logic              short_occ_buffer,
  output logic              short_occ_pop,
  output logic              short_buffer_release,
  output logic              short_release_buffer_index,

  output logic              long_start,
  output logic [9:0]        long_root,
  output logic [9:0]        long_inverse,
  input  logic              long_done,
  input  logic              long_out_frame_start,
  input  logic [1:0]        long_out_antenna,
  output logic              long_out_buffer,

  output logic              short_start,
  output logic [9:0]        short_root,
  output logic [9:0]        short_inverse,
  output logic              short_bin_buffer,
  input  logic              short_done,
  input  logic              short_out_frame_start,
  input  logic [1:0]        short_out_antenna,
  output logic              short_out_buffer,

  input  logic              head_empty,
  input  logic              tail_empty,
  output logic              tail_expected,

  input  logic              long_profile_release,
  input  logic              long_profile_release_index,
  input  logic              short_profile_release,
  input  logic              short_profile_release_index,

  input  logic              long_desc_ready,
  output logic              long_desc_valid,
  output logic [7:0]        long_desc_occasion,
  output logic [3:0]        long_desc_slot,
  output logic              long_desc_last,
  output logic              long_desc_dropped,
  output logic              long_desc_buffer,

  input  logic              short_desc_ready,
  output logic              short_desc_valid,
  output logic [7:0]        short_desc_occasion,
  output logic [3:0]        short_desc_slot,
  output logic              short_desc_last,
  output logic              short_desc_dropped,
  output logic              short_desc_buffer,

  output logic              long_busy,
  output logic              short_busy,
  output logic              long_feeding,
  output logic              short_feeding,
  output logic              tail_pending,
  output logic              profile_busy
);

  // ------------------------------------------------------------
  // Schedule constants
  // ------------------------------------------------------------

  // A root granted in cycle t starts its correlator in t+1, and its
  // first sample reaches the tail input LEAD cycles after that.
  localparam int LONG_LEAD   = LONG_CORRELATOR_LATENCY + HEAD_LATENCY;
  localparam int SHORT_LEAD  = SHORT_CORRELATOR_LATENCY;
  localparam int LONG_SPAN   = 4096;
  localparam int SHORT_SPAN  = 1024;
  localparam int LONG_FEED   = LONG_LEAD + LONG_SPAN;
  localparam int SHORT_FEED  = SHORT_LEAD + SHORT_SPAN;
  localparam int COUNT_WIDTH = 13;

  localparam logic [COUNT_WIDTH-1:0] LONG_POINT  = COUNT_WIDTH'(LONG_LEAD + 1);
  localparam logic [COUNT_WIDTH-1:0] SHORT_POINT = COUNT_WIDTH'(SHORT_LEAD + 1);

  // ------------------------------------------------------------
  // Tail commitment
  // ------------------------------------------------------------

  // committed counts the cycles, from this one on, that belong to
  // granted roots: the lead-in of a root granted on an empty IFFT,
  // then every cycle in which a sample enters the tail.
  logic [COUNT_WIDTH-1:0] committed;
  logic [COUNT_WIDTH-1:0] lead;
  logic                   all_empty;

  assign all_empty = (committed == '0) & head_empty & tail_empty;

  // ------------------------------------------------------------
  // Profile buffers and window sets
  // ------------------------------------------------------------

  logic [1:0] long_profile_used;
  logic [1:0] short_profile_used;
  logic       long_next_buffer;
  logic       short_next_buffer;

  assign profile_busy = (|long_profile_used) | (|short_profile_used);

  // ------------------------------------------------------------
  // Root readiness
  // ------------------------------------------------------------

  logic [3:0] long_slot;
  logic [3:0] short_slot;
  logic       long_pop_wait;
  logic       short_pop_wait;
  logic       long_head;
  logic       short_head;
  logic       long_ready;
  logic       short_ready;
  logic       long_drop;
  logic       short_drop;
  logic       long_last;
  logic       short_last;
  logic       prefer_short;
  logic       grant_long;
  logic       grant_short;

  assign long_head  = long_occ_valid & ~long_pop_wait & long_desc_ready;
  assign short_head = short_occ_valid & ~short_pop_wait & short_desc_ready;

  assign long_drop  = long_head & long_occ_dropped;
  assign short_drop = short_head & short_occ_dropped;

  assign long_ready  = long_head & ~long_occ_dropped & ~long_profile_used[long_next_buffer];
  assign short_ready = short_head & ~short_occ_dropped & ~short_profile_used[short_next_buffer];

  assign long_last  = ({1'b0, long_slot} == long_list_len - 5'd1);
  assign short_last = ({1'b0, short_slot} == short_list_len - 5'd1);

  // Each format is granted only at its own slot point, so the long
  // point passes when the short format holds the turn and is ready.
  always_comb begin
    grant_long  = 1'b0;
    grant_short = 1'b0;
    if (all_empty) begin
      if (long_ready && (!short_ready || !prefer_short))
        grant_long = 1'b1;
      else if (short_ready)
        grant_short = 1'b1;
    end else if (committed == LONG_POINT) begin
      grant_long = long_ready & ~(short_ready & prefer_short);
    end else if (committed == SHORT_POINT) begin
      grant_short = short_ready;
    end
  end

  // ------------------------------------------------------------
  // Commitment counters
  // ------------------------------------------------------------

  logic [COUNT_WIDTH-1:0] long_feed;
  logic [COUNT_WIDTH-1:0] short_feed;

  always_ff @(posedge clk) begin
    if (rst) begin
      committed    <= '0;
      lead         <= '0;
      long_feed    <= '0;
      short_feed   <= '0;
      prefer_short <= 1'b0;
    end else begin
      if (grant_long)
        committed <= COUNT_WIDTH'(LONG_LEAD + LONG_SPAN);
      else if (grant_short)
        committed <= COUNT_WIDTH'(SHORT_LEAD + SHORT_SPAN);
      else if (committed != '0)
        committed <= committed - 1'b1;

      if (all_empty && grant_long)
        lead <= COUNT_WIDTH'(LONG_LEAD);
      else if (all_empty && grant_short)
        lead <= COUNT_WIDTH'(SHORT_LEAD);
      else if (lead != '0)
        lead <= lead - 1'b1;

      if (grant_long)
        long_feed <= COUNT_WIDTH'(LONG_FEED);
      else if (long_feed != '0)
        long_feed <= long_feed - 1'b1;

      if (grant_short)
        short_feed <= COUNT_WIDTH'(SHORT_FEED);
      else if (short_feed != '0)
        short_feed <= short_feed - 1'b1;

      if (grant_long)
        prefer_short <= 1'b1;
      else if (grant_short)
        prefer_short <= 1'b0;
    end
  end

  assign tail_expected = (committed != '0) & (lead == '0);
  assign tail_pending  = committed != '0;
  assign long_feeding  = long_feed != '0;
  assign short_feeding = short_feed != '0;

  // ------------------------------------------------------------
  // Occasion queues and root slots
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      long_slot      <= '0;
      short_slot     <= '0;
      long_occ_pop   <= 1'b0;
      short_occ_pop  <= 1'b0;
      long_pop_wait  <= 1'b0;
      short_pop_wait <= 1'b0;
    end else begin
      long_occ_pop  <= long_drop | (grant_long & long_last);
      short_occ_pop <= short_drop | (grant_short & short_last);

      // The queue head moves one cycle after the pop is seen
      long_pop_wait  <= long_drop | (grant_long & long_last) | long_occ_pop;
      short_pop_wait <= short_drop | (grant_short & short_last) | short_occ_pop;

      if (grant_long)
        long_slot <= long_last ? 4'd0 : long_slot + 4'd1;
      if (grant_short)
        short_slot <= short_last ? 4'd0 : short_slot + 4'd1;
    end
  end

  // ------------------------------------------------------------
  // Correlator starts
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      long_start  <= 1'b0;
      short_start <= 1'b0;
    end else begin
      long_start  <= grant_long;
      short_start <= grant_short;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_long) begin
      long_root    <= long_roots[long_slot];
      long_inverse <= long_inverses[long_slot];
    end
    if (grant_short) begin
      short_root       <= short_roots[short_slot];
      short_inverse    <= short_inverses[short_slot];
      short_bin_buffer <= short_occ_buffer;
    end
  end

  // ------------------------------------------------------------
  // Descriptors, in grant order
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      long_desc_valid  <= 1'b0;
      short_desc_valid <= 1'b0;
    end else begin
      long_desc_valid  <= grant_long | long_drop;
      short_desc_valid <= grant_short | short_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_long || long_drop) begin
      long_desc_occasion <= long_occ_number;
      long_desc_slot     <= long_drop ? 4'd0 : long_slot;
      long_desc_last     <= long_drop | long_last;
      long_desc_dropped  <= long_drop;
      long_desc_buffer   <= long_drop ? 1'b0 : long_next_buffer;
    end
    if (grant_short || short_drop) begin
      short_desc_occasion <= short_occ_number;
      short_desc_slot     <= short_drop ? 4'd0 : short_slot;
      short_desc_last     <= short_drop | short_last;
      short_desc_dropped  <= short_drop;
      short_desc_buffer   <= short_drop ? 1'b0 : short_next_buffer;
    end
  end

  // ------------------------------------------------------------
  // Profile buffer ownership
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      long_profile_used  <= '0;
      short_profile_used <= '0;
      long_next_buffer   <= 1'b0;
      short_next_buffer  <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (grant_long && long_next_buffer == 1'(b))
          long_profile_used[b] <= 1'b1;
        else if (long_profile_release && long_profile_release_index == 1'(b))
          long_profile_used[b] <= 1'b0;
        if (grant_short && short_next_buffer == 1'(b))
          short_profile_used[b] <= 1'b1;
        else if (short_profile_release && short_profile_release_index == 1'(b))
          short_profile_used[b] <= 1'b0;
      end
      if (grant_long)
        long_next_buffer <= ~long_next_buffer;
      if (grant_short)
        short_next_buffer <= ~short_next_buffer;
    end
  end

  // ------------------------------------------------------------
  // Roots inside the correlators
  // ------------------------------------------------------------

  // Each entry holds a root from its start until its correlator
  // reports the last bin read. Two entries suffice because a root
  // starts only once the previous one of its format has issued
  // nearly all of its reads. Entry 0 is the oldest.
  logic       long_grant_buffer;
  logic       long_grant_last;
  logic       short_grant_buffer;
  logic       short_grant_last;
  logic       short_grant_pair;
  logic [1:0] long_track_valid;
  logic [1:0] long_track_last;
  logic [1:0] short_track_valid;
  logic [1:0] short_track_last;
  logic [1:0] short_track_pair;

  always_ff @(posedge clk) begin
    if (grant_long) begin
      long_grant_buffer <= long_next_buffer;
      long_grant_last   <= long_last;
    end
    if (grant_short) begin
      short_grant_buffer <= short_next_buffer;
      short_grant_last   <= short_last;
      short_grant_pair   <= short_occ_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      long_track_valid  <= '0;
      short_track_valid <= '0;
    end else begin
      case ({long_start, long_done})
        2'b10: long_track_valid <= {long_track_valid[0], 1'b1};
        2'b01: long_track_valid <= {1'b0, long_track_valid[1]};
        default: begin
        end
      endcase
      case ({short_start, short_done})
        2'b10: short_track_valid <= {short_track_valid[0], 1'b1};
        2'b01: short_track_valid <= {1'b0, short_track_valid[1]};
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (long_done)
      long_track_last[0] <= long_track_last[1];
    if (long_start && (long_done ? long_track_valid[1] : long_track_valid[0]))
      long_track_last[1] <= long_grant_last;
    else if (long_start)
      long_track_last[0] <= long_grant_last;

    if (short_done) begin
      short_track_last[0] <= short_track_last[1];
      short_track_pair[0] <= short_track_pair[1];
    end
    if (short_start && (short_done ? short_track_valid[1] : short_track_valid[0])) begin
      short_track_last[1] <= short_grant_last;
      short_track_pair[1] <= short_grant_pair;
    end else if (short_start) begin
      short_track_last[0] <= short_grant_last;
      short_track_pair[0] <= short_grant_pair;
    end
  end

  // ------------------------------------------------------------
  // Bin buffer release
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      long_buffer_release        <= 1'b0;
      short_buffer_release       <= 1'b0;
      short_release_buffer_index <= 1'b0;
    end else begin
      long_buffer_release        <= long_done & long_track_last[0];
      short_buffer_release       <= short_done & short_track_last[0];
      short_release_buffer_index <= short_track_pair[0];
    end
  end

  // ------------------------------------------------------------
  // Profile buffer tags at the correlator outputs
  // ------------------------------------------------------------

  // A root's samples leave its correlator after its last read, so the
  // tag is taken from the tracking entry that held the root when its
  // first frame began, and held for the rest of the root.
  logic long_tag_queue_valid;
  logic long_tag_queue;
  logic short_tag_queue_valid;
  logic short_tag_queue;
  logic long_tag_held;
  logic short_tag_held;
  logic long_root_begins;
  logic short_root_begins;

  assign long_root_begins  = long_out_frame_start & (long_out_antenna == 2'd0);
  assign short_root_begins = short_out_frame_start & (short_out_antenna == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      long_tag_queue_valid  <= 1'b0;
      short_tag_queue_valid <= 1'b0;
    end else begin
      if (long_start)
        long_tag_queue_valid <= 1'b1;
      else if (long_root_begins)
        long_tag_queue_valid <= 1'b0;
      if (short_start)
        short_tag_queue_valid <= 1'b1;
      else if (short_root_begins)
        short_tag_queue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (long_start)
      long_tag_queue <= long_grant_buffer;
    if (short_start)
      short_tag_queue <= short_grant_buffer;
    if (long_root_begins)
      long_tag_held <= long_tag_queue;
    if (short_root_begins)
      short_tag_held <= short_tag_queue;
  end

  assign long_out_buffer  = long_root_begins ? long_tag_queue : long_tag_held;
  assign short_out_buffer = short_root_begins ? short_tag_queue : short_tag_held;

  // ------------------------------------------------------------
  // Status
  // ------------------------------------------------------------

  assign long_busy  = (|long_profile_used) | long_feeding | (|long_track_valid) | long_desc_valid;
  assign short_busy = (|short_profile_used) | short_feeding | (|short_track_valid) | short_desc_valid;

  // ------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst) begin
      assert (!(grant_long && grant_short))
      else $error("ifft_arbiter: both formats granted in one cycle");
      assert (!(long_root_begins && !long_tag_queue_valid))
      else $error("ifft_arbiter: long root output with no granted root");
      assert (!(short_root_begins && !short_tag_queue_valid))
      else $error("ifft_arbiter: short root output with no granted root");
      assert (!(long_done && long_track_valid == 2'b00))
      else $error("ifft_arbiter: long correlator done with no root");
      assert (!(short_done && short_track_valid == 2'b00))
      else $error("ifft_arbiter: short correlator done with no root");
    end
  end

endmodule
