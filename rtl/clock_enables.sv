// ============================================================
// clock_enables.sv  Root clock gate enables and format idle flags
// ============================================================

module clock_enables (
  input  logic clk,
  input  logic rst,

  input  logic in_l_valid,
  input  logic in_l_ready,
  input  logic in_l_last,
  input  logic in_s_valid,
  input  logic in_s_ready,
  input  logic in_s_last,
  input  logic long_ingest_busy,
  input  logic short_ingest_busy,
  input  logic long_occ_valid,
  input  logic short_occ_valid,
  input  logic long_arbiter_busy,
  input  logic short_arbiter_busy,
  input  logic long_feeding,
  input  logic short_feeding,
  input  logic tail_pending,
  input  logic tail_empty,
  input  logic profile_busy,
  input  logic long_detector_busy,
  input  logic short_detector_busy,
  input  logic report_busy,
  input  logic config_request,
  input  logic config_active,

  output logic long_path_enable,
  output logic short_path_enable,
  output logic tail_enable,
  output logic accumulator_enable,
  output logic detector_enable,
  output logic config_enable,
  output logic long_idle,
  output logic short_idle
);

  // ------------------------------------------------------------
  // Partial occasions at the ports
  // ------------------------------------------------------------

  logic long_partial;
  logic short_partial;

  always_ff @(posedge clk) begin
    if (rst) begin
      long_partial  <= 1'b0;
      short_partial <= 1'b0;
    end else begin
      if (in_l_valid && in_l_ready)
        long_partial <= ~in_l_last;
      if (in_s_valid && in_s_ready)
        short_partial <= ~in_s_last;
    end
  end

  // ------------------------------------------------------------
  // Format idle flags
  // ------------------------------------------------------------

  logic long_work;
  logic short_work;

  assign long_work  = long_partial | long_ingest_busy | long_occ_valid | long_arbiter_busy | long_detector_busy;
  assign short_work = short_partial | short_ingest_busy | short_occ_valid | short_arbiter_busy | short_detector_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      long_idle  <= 1'b1;
      short_idle <= 1'b1;
    end else begin
      long_idle  <= ~long_work;
      short_idle <= ~short_work;
    end
  end

  // ------------------------------------------------------------
  // Gate conditions
  // ------------------------------------------------------------

  localparam int GATES = 6;

  logic [GATES-1:0] wanted;

  assign wanted[0] = in_l_valid | long_partial | long_ingest_busy | long_occ_valid | long_feeding;
  assign wanted[1] = in_s_valid | short_partial | short_ingest_busy | short_occ_valid | short_feeding;
  assign wanted[2] = tail_pending | ~tail_empty;
  assign wanted[3] = profile_busy | ~tail_empty;
  assign wanted[4] = long_work | short_work | report_busy;
  assign wanted[5] = config_request | config_active | long_work | short_work;

  // ------------------------------------------------------------
  // Enable registers
  // ------------------------------------------------------------

  // Each gate stays open for HOLD cycles after its condition clears,
  // so the last pulse or flag that a gated unit drives back into the
  // free clock domain is seen to fall. Reset opens every gate, so
  // every gated flop sees the reset.
  localparam int HOLD = 7;

  logic [GATES-1:0]      open;
  logic [GATES-1:0][2:0] hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      open <= '1;
      for (int g = 0; g < GATES; g++)
        hold[g] <= 3'(HOLD);
    end else begin
      for (int g = 0; g < GATES; g++) begin
        if (wanted[g])
          hold[g] <= 3'(HOLD);
        else if (hold[g] != 3'd0)
          hold[g] <= hold[g] - 3'd1;
        open[g] <= wanted[g] | (hold[g] != 3'd0);
      end
    end
  end

  assign long_path_enable   = open[0];
  assign short_path_enable  = open[1];
  assign tail_enable        = open[2];
  assign accumulator_enable = open[3];
  assign detector_enable    = open[4];
  assign config_enable      = open[5];

endmodule
