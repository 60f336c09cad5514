// ============================================================
// fakeram_256x64.v  Behavioural model of the 256x64 RAM macro
// ============================================================

module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];

  integer i;

  // Unknown control corrupts the whole array, as a real macro may
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && ($isunknown(ce_in) || $isunknown(we_in) || $isunknown(addr_in))) begin
      for (i = 0; i < 256; i = i + 1)
        mem[i] <= 64'bx;
      rd_out <= 64'bx;
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out       <= 64'bx;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 64'bx;
    end
  end

endmodule
