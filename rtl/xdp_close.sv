// ============================================================================
// xdp_close.sv
// Stripe solve over the dual-diagonal parity part
// ============================================================================

module xdp_close (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  input  logic          start,
  input  logic [1:0]    slot,
  input  logic [2:0]    m,
  input  logic [7:0]    b,
  input  logic [1:0]    x,
  input  logic [3:0]    written,
  output logic          done,

  // background port into the parity store
  output logic          bg_req,
  output logic          bg_we,
  output logic [2:0]    bg_bank,
  output logic [7:0]    bg_row,
  output logic [255:0]  bg_wdata,
  input  logic          bg_gnt,
  input  logic          bg_rvalid,
  input  logic [255:0]  bg_rdata
);

endmodule
