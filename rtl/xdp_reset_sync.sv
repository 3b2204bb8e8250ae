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
  logic scan_mode_n;
  logic pin_reset;
  logic stage2_reset;
  logic stage3_reset;

  assign scan_mode_n  = !scan_mode;
  assign pin_reset    = !rst_n;
  assign stage2_reset = !stage2_n;
  assign stage3_reset = !stage3_n;

  // Each bypass is a kit AND-OR cell. Synthesis builds a plain mux with a
  // consensus term that keeps the reset pin in the functional path even
  // with scan_mode at 0, where only the synchronizer may lead from the pin.
  AO22x1_ASAP7_75t_R u_port_bypass (
    .A1 (scan_mode),
    .A2 (pin_reset),
    .B1 (scan_mode_n),
    .B2 (stage2_reset),
    .Y  (port_reset)
  );

  AO22x1_ASAP7_75t_R u_logic_bypass (
    .A1 (scan_mode),
    .A2 (pin_reset),
    .B1 (scan_mode_n),
    .B2 (stage3_reset),
    .Y  (reset)
  );

endmodule
