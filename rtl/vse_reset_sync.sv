// Two-stage synchroniser that turns rst_core_n into the synchronous reset.
module vse_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // Held inactive in test mode so that shift and capture see no reset
  assign reset = ~stage2 & ~scan_mode;

endmodule
