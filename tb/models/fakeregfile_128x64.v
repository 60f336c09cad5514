// ============================================================
// fakeregfile_128x64.v  Behavioural model of the 128x64 1R1W macro
// ============================================================

module fakeregfile_128x64 (
  output reg  [63:0]  rdata_out,
  input  wire [6:0]   raddr_in,
  input  wire         ren_in,
  input  wire [63:0]  wdata_in,
  input  wire [6:0]   waddr_in,
  input  wire         wen_in,
  input  wire [63:0]  wmask_in,
  input  wire         rclk,
  input  wire         wclk
);

  reg [63:0] mem [0:127];

  integer i;

  // Write port, mask bit 1 writes
  always @(posedge wclk) begin
    if (wen_in !== 1'b0 && ($isunknown(wen_in) || $isunknown(waddr_in))) begin
      for (i = 0; i < 128; i = i + 1)
        mem[i] <= 64'bx;
    end else if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port
  // The views give no outcome for a read and a write of one word on the
  // same edge, so the model returns unknowns then.
  always @(posedge rclk) begin
    if (ren_in !== 1'b0 && ($isunknown(ren_in) || $isunknown(raddr_in)))
      rdata_out <= 64'bx;
    else if (ren_in && wen_in === 1'b1 && raddr_in == waddr_in)
      rdata_out <= 64'bx;
    else if (ren_in)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= 64'bx;
  end

endmodule
