// ============================================================
// ifft_delay_line.sv  Feedback delay line of a butterfly stage
// ============================================================

module ifft_delay_line #(
  // Up to 32 in flip-flops. 64 and 128 in a 64x64 macro, 256 in a
  // 128x64 macro and 512 in two, at two samples a word.
  parameter int DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   running,
  input  logic [$clog2(DEPTH):0] position,

  // out_sample is in_sample of DEPTH cycles before, while running is high
  input  logic [31:0]            in_sample,
  output logic [31:0]            out_sample
);

  localparam int WORDS = DEPTH / 2;

  generate
    if (DEPTH <= 32) begin : flops

      // ------------------------------------------------------------
      // Shift register
      // ------------------------------------------------------------

      // Every tap holds the inverse of the one before it. The kit's
      // flip-flops have only an inverted output, so this leaves no
      // inverter between taps.
      logic [31:0] taps [DEPTH];

      always_ff @(posedge clk) begin
        taps[0] <= ~in_sample;
        for (int i = 1; i < DEPTH; i++)
          taps[i] <= ~taps[i - 1];
      end

      if (DEPTH % 2 == 1) begin : odd
        assign out_sample = ~taps[DEPTH - 1];
      end else begin : even
        assign out_sample = taps[DEPTH - 1];
      end

    end else begin : macros

      localparam int ADDRESS_BITS = $clog2(WORDS);
      localparam int MACRO_WORDS  = (WORDS <= 64) ? 64 : 128;
      localparam int MACROS       = (WORDS + MACRO_WORDS - 1) / MACRO_WORDS;

      // ------------------------------------------------------------
      // Write side
      // ------------------------------------------------------------

      // Samples at positions 2k and 2k+1 form word k, written in the
      // cycle after the odd sample arrives.
      logic [ADDRESS_BITS-1:0] pair_index;
      logic [31:0]             even_sample;
      logic [63:0]             write_word;
      logic [ADDRESS_BITS-1:0] write_address;
      logic [MACROS-1:0]       write_enable;

      assign pair_index = position[ADDRESS_BITS:1];

      always_ff @(posedge clk) begin
        even_sample   <= in_sample;
        write_word    <= {in_sample, even_sample};
        write_address <= pair_index;
      end

      // ------------------------------------------------------------
      // Read side
      // ------------------------------------------------------------

      // Word k is read at position 2k + DEPTH - 2, registered in the next
      // cycle and sent out over the two cycles after that. The read and
      // the write of one cycle are therefore always two words apart, so
      // a macro never sees one address read and written together.
      logic [ADDRESS_BITS-1:0] next_read_address;
      logic [ADDRESS_BITS-1:0] read_address;
      logic [MACROS-1:0]       read_enable;
      logic [MACROS-1:0]       read_issued;
      logic [63:0]             read_data [MACROS];
      logic [63:0]             read_word;

      assign next_read_address = pair_index + ADDRESS_BITS'(2);

      always_ff @(posedge clk) begin
        read_address <= next_read_address;
        read_issued  <= read_enable;
      end

      // ------------------------------------------------------------
      // Macros
      // ------------------------------------------------------------

      // With two macros the top word-address bit selects the macro
      for (genvar m = 0; m < MACROS; m++) begin : bank
        logic write_here;
        logic read_here;

        if (MACROS == 1) begin : single
          assign write_here = 1'b1;
          assign read_here  = 1'b1;
        end else begin : split
          assign write_here = pair_index[ADDRESS_BITS-1] == m;
          assign read_here  = next_read_address[ADDRESS_BITS-1] == m;
        end

        always_ff @(posedge clk) begin
          write_enable[m] <= running && position[0] && write_here;
          read_enable[m]  <= running && position[0] && read_here;
        end

        if (WORDS <= 64) begin : shape_64x64
          logic [5:0] write_macro_address;
          logic [5:0] read_macro_address;

          assign write_macro_address = 6'(write_address);
          assign read_macro_address  = 6'(read_address);

          sram_rf_64x64 memory (
            .clk   (clk),
            .we    (write_enable[m]),
            .waddr (write_macro_address),
            .wdata (write_word),
            .re    (read_enable[m]),
            .raddr (read_macro_address),
            .rdata (read_data[m])
          );
        end else begin : shape_128x64
          sram_rf_128x64 memory (
            .clk   (clk),
            .we    (write_enable[m]),
            .waddr (write_address[6:0]),
            .wdata (write_word),
            .re    (read_enable[m]),
            .raddr (read_address[6:0]),
            .rdata (read_data[m])
          );
        end
      end

      // Word select only, then the first flip-flop. The register loads
      // only after a read, because an idle macro drives unknowns.
      always_ff @(posedge clk) begin
        for (int m = 0; m < MACROS; m++)
          if (read_issued[m])
            read_word <= read_data[m];
      end

      assign out_sample = position[0] ? read_word[63:32] : read_word[31:0];

    end
  endgenerate

endmodule
