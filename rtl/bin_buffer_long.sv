// ============================================================
// bin_buffer_long.sv  Long-format bin buffer, four macro pairs
// ============================================================

module bin_buffer_long (
  input  logic         clk,

  input  logic         wr_en,
  input  logic [9:0]   wr_addr,
  input  logic [127:0] wr_data,

  input  logic         rd_en,
  input  logic [9:0]   rd_addr,
  output logic [127:0] rd_data
);

  // ============================================================
  // Macro pairs
  // ============================================================

  // Bin k sits in pair k[9:8] at address k[7:0]. The low macro of a
  // pair holds antennas 0 and 1, the high macro antennas 2 and 3.
  logic [3:0]  pair_write;
  logic [3:0]  pair_read;
  logic [63:0] macro_rdata [4][2];

  for (genvar pair = 0; pair < 4; pair++) begin : pairs
    assign pair_write[pair] = wr_en & (wr_addr[9:8] == 2'(pair));
    assign pair_read[pair]  = rd_en & (rd_addr[9:8] == 2'(pair));

    for (genvar half = 0; half < 2; half++) begin : halves
      sram_sp_256x64 sram (
        .clk   (clk),
        .ce    (pair_write[pair] | pair_read[pair]),
        .we    (pair_write[pair]),
        .addr  (pair_write[pair] ? wr_addr[7:0] : rd_addr[7:0]),
        .wdata (wr_data[64*half +: 64]),
        .rdata (macro_rdata[pair][half])
      );
    end
  end

  // ============================================================
  // Read data register
  // ============================================================

  // Only the pair select sits between the macros and this register,
  // and it loads only in the cycle after a read, so the unknown
  // output of an idle macro never enters the logic.
  logic       read_issued;
  logic [1:0] read_pair;

  always_ff @(posedge clk) begin
    read_issued <= rd_en;
    read_pair   <= rd_addr[9:8];
  end

  always_ff @(posedge clk) begin
    if (read_issued)
      rd_data <= {macro_rdata[read_pair][1], macro_rdata[read_pair][0]};
  end

  // ============================================================
  // Assertions
  // ============================================================

  always_ff @(posedge clk) begin
    if (wr_en && rd_en)
      assert ((pair_write & pair_read) == '0)
        else $error("bin_buffer_long: read and write on one macro pair in one cycle");
  end

endmodule
