// ============================================================
// bin_buffer_short.sv  Short-format bin buffer, two macro pairs
// ============================================================

module bin_buffer_short (
  input  logic         clk,

  input  logic         wr_en,
  input  logic         wr_buffer,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,

  input  logic         rd_en,
  input  logic [8:0]   rd_addr,
  output logic [127:0] rd_data
);

  // ============================================================
  // Macro pairs
  // ============================================================

  // One pair per occasion buffer. Ingest fills one pair while the
  // correlator reads the other, so a read and a write in one cycle
  // are normal here as long as they go to different pairs.
  logic [1:0]  pair_write;
  logic [1:0]  pair_read;
  logic [63:0] macro_rdata [2][2];

  for (genvar pair = 0; pair < 2; pair++) begin : pairs
    assign pair_write[pair] = wr_en & (wr_buffer == 1'(pair));
    assign pair_read[pair]  = rd_en & (rd_addr[8] == 1'(pair));

    for (genvar half = 0; half < 2; half++) begin : halves
      sram_sp_256x64 sram (
        .clk   (clk),
        .ce    (pair_write[pair] | pair_read[pair]),
        .we    (pair_write[pair]),
        .addr  (pair_write[pair] ? wr_addr : rd_addr[7:0]),
        .wdata (wr_data[64*half +: 64]),
        .rdata (macro_rdata[pair][half])
      );
    end
  end

  // ============================================================
  // Read data register
  // ============================================================

  logic read_issued;
  logic read_pair;

  always_ff @(posedge clk) begin
    read_issued <= rd_en;
    read_pair   <= rd_addr[8];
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
        else $error("bin_buffer_short: read and write on one macro pair in one cycle");
  end

endmodule
