// ============================================================
// sram_rf_128x64.sv  One-read one-write 128x64 macro wrapper
// ============================================================

module sram_rf_128x64 (
  input  logic        clk,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  fakeregfile_128x64 macro (
    .rdata_out (rdata),
    .raddr_in  (raddr),
    .ren_in    (re),
    .wdata_in  (wdata),
    .waddr_in  (waddr),
    .wen_in    (we),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .wclk      (clk)
  );

  // ------------------------------------------------------------
  // Read latency and read-after-write checks
  // ------------------------------------------------------------

  // rdata must hold the last word written to an address in the
  // cycle after that address is read, which fails for any latency
  // other than one cycle and for a write that merges into the old word.
  logic        read_issued;
  logic [6:0]  read_address;
  // Starts at 0 whatever the simulator's start state, so that no
  // word is compared before the first write.
  logic        write_seen = 1'b0;
  logic [6:0]  write_address;
  logic [63:0] write_word;

  always_ff @(posedge clk) begin
    read_issued  <= re;
    read_address <= raddr;
    if (we) begin
      write_seen    <= 1'b1;
      write_address <= waddr;
      write_word    <= wdata;
    end
  end

  always @(posedge clk) begin
    if (read_issued && write_seen && read_address == write_address)
      assert (rdata === write_word)
      else $error("sram_rf_128x64: read of address %0d returned %h, last written %h", read_address, rdata, write_word);
  end

  // The macro gives no outcome for a read and a write of one word
  // on the same edge, so the owner must keep them apart.
  always @(posedge clk) begin
    if (re && we)
      assert (raddr != waddr)
      else $error("sram_rf_128x64: read and write of address %0d in one cycle", raddr);
  end

endmodule
