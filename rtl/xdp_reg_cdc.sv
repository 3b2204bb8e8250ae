// ============================================================================
// xdp_reg_cdc.sv
// Register port and its clock-domain crossing
// ============================================================================

module xdp_reg_cdc (
  // firmware domain
  input  logic          fw_clk,
  input  logic          fw_reset,
  input  logic          fw_port_reset,
  input  logic          reg_req,
  output logic          reg_ack,
  input  logic          reg_we,
  input  logic [11:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic [31:0]   reg_rdata,
  output logic          reg_irq,

  // core domain
  input  logic          clk,
  input  logic          core_reset,
  output logic          core_req,
  output logic          core_we,
  output logic [11:0]   core_addr,
  output logic [31:0]   core_wdata,
  input  logic          core_done,
  input  logic [31:0]   core_rdata,
  input  logic          core_irq
);

endmodule
