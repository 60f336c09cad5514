// ============================================================
// reset_sync.sv  Core reset synchronizer
// ============================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic port_rst,
  output logic rst
);

  // The stages sample the pin without a reset of their own. port_rst
  // asserts two edges after rst_n falls and rst one edge later, so the
  // port flops drop ready and valid before the logic behind them is
  // in reset and no transfer is taken by logic in reset.
  logic meta;
  logic held;
  logic late;

  always_ff @(posedge clk) begin
    meta <= rst_n_async;
    held <= meta;
    late <= held;
  end

  assign port_rst = ~held;
  assign rst      = ~late;

endmodule
