// ============================================================
// reset_sync.sv  Core reset synchronizer
// ============================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  // Both stages sample the pin without a reset of their own, so
  // the output asserts two edges after rst_n falls and releases
  // two edges after it rises.
  logic meta;
  logic held;

  always_ff @(posedge clk) begin
    meta <= rst_n_async;
    held <= meta;
  end

  assign rst = ~held;

endmodule
