// ============================================================================
// xdp_reset_sync.sv
// Reset synchronizer with early port reset
// ============================================================================

module xdp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic port_reset,
  output logic reset
);

  logic stage1_n;
  logic stage2_n;
  logic stage3_n;

  // Assertion and release are both synchronous. The handshake outputs see
  // stage 2, one cycle before the logic behind them sees stage 3, so no port
  // completes a transfer with logic that is already in reset.
  always_ff @(posedge clk) begin
    stage1_n <= rst_n;
    stage2_n <= stage1_n;
    stage3_n <= stage2_n;
  end

  // scan bypass
  assign port_reset = scan_mode ? !rst_n : !stage2_n;
  assign reset      = scan_mode ? !rst_n : !stage3_n;

endmodule
