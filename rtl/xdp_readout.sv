// ============================================================================
// xdp_readout.sv
// Parity readout buffer and output port
// ============================================================================

module xdp_readout (
  input  logic          clk,
  input  logic          reset,
  input  logic          port_reset,
  input  logic          scan_en,

  input  logic          start,
  input  logic [1:0]    slot,
  input  logic [2:0]    m,
  output logic          done,

  // background port into the parity store, reads only
  output logic          bg_req,
  output logic [2:0]    bg_bank,
  output logic [7:0]    bg_row,
  input  logic          bg_gnt,
  input  logic          bg_rvalid,
  input  logic [255:0]  bg_rdata,

  // parity out
  output logic          pr_valid,
  input  logic          pr_ready,
  output logic [127:0]  pr_data,
  output logic          pr_last,
  output logic [1:0]    pr_slot,
  output logic [1:0]    pr_unit
);

endmodule
