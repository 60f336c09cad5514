// ============================================================
// sram_sp_256x64.sv  Single-port 256x64 RAM macro wrapper
// ============================================================

module sram_sp_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  fakeram_256x64 macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  // ------------------------------------------------------------
  // Read latency and read-after-write checks
  // ------------------------------------------------------------

  // rdata must hold the last word written to an address in the
  // cycle after that address is read, which fails for any latency
  // other than one cycle and for a write that merges into the old word.
  logic        read_issued;
  logic [7:0]  read_address;
  // Starts at 0 whatever the simulator's start state, so that no
  // word is compared before the first write.
  logic        write_seen = 1'b0;
  logic [7:0]  write_address;
  logic [63:0] write_word;

  always_ff @(posedge clk) begin
    read_issued  <= ce & ~we;
    read_address <= addr;
    if (ce & we) begin
      write_seen    <= 1'b1;
      write_address <= addr;
      write_word    <= wdata;
    end
  end

  always @(posedge clk) begin
    if (read_issued && write_seen && read_address == write_address)
      assert (rdata === write_word)
      else $error("sram_sp_256x64: read of address %0d returned %h, last written %h", read_address, rdata, write_word);
  end

endmodule
